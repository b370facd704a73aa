// Infrastructure test of maloja_sync with stub core units
`timescale 1ps / 1ps

module tb_infrastructure;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] SOFT_RESET    = 12'h004;
  localparam logic [11:0] CLOCK_STOP    = 12'h008;
  localparam logic [11:0] CLOCK_STATUS  = 12'h00C;
  localparam logic [11:0] FRAME_CONFIG  = 12'h010;
  localparam logic [11:0] SCRAMBLING    = 12'h014;
  localparam logic [11:0] TIMING_GAIN   = 12'h018;
  localparam logic [11:0] CARRIER_GAIN  = 12'h01C;
  localparam logic [11:0] SOF_THRESHOLD = 12'h020;
  localparam logic [11:0] SYNC_CONFIG   = 12'h024;
  localparam logic [11:0] FREQ_AVERAGE  = 12'h028;
  localparam logic [11:0] INPUT_CONFIG  = 12'h02C;
  localparam logic [11:0] OUTPUT_CONFIG = 12'h030;
  localparam logic [11:0] STATUS        = 12'h034;
  localparam logic [11:0] STICKY        = 12'h038;
  localparam logic [11:0] APPLIED_FRAME = 12'h03C;
  localparam logic [11:0] FRAME_COUNT   = 12'h040;
  localparam logic [11:0] FREQUENCY     = 12'h044;

  // clocks, half periods in ps
  int sclk_half = 5556;
  int cclk_half = 3704;
  int dclk_half = 4000;
  int pclk_half = 10000;
  logic sclk = 1'b0;
  logic cclk = 1'b0;
  logic dclk = 1'b0;
  logic pclk = 1'b0;

  always #(sclk_half) sclk = ~sclk;
  always #(cclk_half) cclk = ~cclk;
  // the DCLK source stops low, as a chip would stop it
  bit dclk_running = 1'b1;
  always #(dclk_half) if (dclk_running || dclk) dclk = ~dclk;
  always #(pclk_half) pclk = ~pclk;

  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic        sym_valid;
  logic        sym_ready = 1'b1;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic        sym_sof;
  logic        sym_pilot;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  maloja_sync dut (
    .sclk        (sclk),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .dclk        (dclk),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_sof     (sym_sof),
    .sym_pilot   (sym_pilot),
    .cclk        (cclk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $realtime, message);
  endfunction

  // APB master

  realtime write_done;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    write_done = $realtime;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) fail("write not completed at once");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // two writes with no idle cycle: the second setup phase starts at the edge that completes the
  // first
  task automatic apb_write_pair(input logic [11:0] address, input logic [31:0] first,
                                input logic [31:0] second);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = first;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) fail("write not completed at once");
    @(negedge pclk);
    apb_penable = 1'b0;
    apb_pwdata = second;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    write_done = $realtime;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) fail("write not completed at once");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) fail("read not completed at once");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                     expected, mask));
    end
  endtask

  task automatic wait_status(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input int limit);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(address, data);
      tries++;
    end while ((data & mask) !== expected && tries < limit);
    if ((data & mask) !== expected) begin
      fail($sformatf("0x%03h stayed 0x%08h, waited for 0x%08h under 0x%08h", address, data,
                     expected, mask));
    end
  endtask

  // sample source: sample n carries n[7:0] in I and n[15:8] in Q

  bit samples_on = 1'b0;
  bit sclk_standby = 1'b0;
  int sample_duty = 60;
  int sample_index = 0;

  // With sclk_standby set the front end offers nothing while SCLK's stop bit or gate is set.
  always @(negedge sclk) begin
    if (samples_on && !(sclk_standby && (dut.clock_stop[0] || dut.sclk_stop_seen))
        && $urandom_range(99) < sample_duty) begin
      smp_valid <= 1'b1;
      smp_i <= sample_index[7:0];
      smp_q <= sample_index[15:8];
      sample_index <= sample_index + 1;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // symbol sink

  int ready_percent = 100;
  bit ready_forced_low = 1'b0;

  always @(negedge dclk) begin
    sym_ready <= ~ready_forced_low & ($urandom_range(99) < ready_percent);
  end

  // Checker. In strict mode every symbol must be the next one of the stub chain: symbol m
  // carries sample s(m), s(0) = 0 and s(m + 1) = s(m) + 2, 1, 3, 2 in turn, a frame start every
  // 32 symbols and pilots at positions 20 to 23. After the first flush only the frame
  // structure is checked, because a flush cuts a frame and drops samples.

  bit strict = 1'b1;
  bit checking = 1'b1;
  bit inject_error = 1'b0;
  int invert_state = 0;
  int skip_state = 0;
  int expected_symbol = 0;
  int expected_sample = 0;
  int received = 0;
  int frame_position = 0;
  int last_in_phase = 0;
  bit have_last = 1'b0;
  bit expect_start = 1'b0;

  function automatic int consume_of(int symbol);
    int pattern [4] = '{2, 1, 3, 2};
    if (inject_error && symbol % 4 == 1) return 2;
    return pattern[symbol % 4];
  endfunction

  function automatic bit is_pilot(int position);
    return position >= 20 && position <= 23;
  endfunction

  function automatic logic [9:0] widen(logic [7:0] value);
    return {{2{value[7]}}, value};
  endfunction

  task automatic check_strict(logic [9:0] in_phase, logic [9:0] quadrature, logic sof,
                              logic pilot);
    logic [7:0] expected_q;
    // pilots may disappear once skipping is set
    while (skip_state != 0 && is_pilot(expected_symbol % 32)
           && in_phase !== widen(expected_sample[7:0])) begin
      skip_state = 2;
      expected_sample += consume_of(expected_symbol);
      expected_symbol++;
    end
    if (skip_state == 2 && pilot) fail("pilot symbol presented while skipping");
    expected_q = expected_sample[15:8];
    if (invert_state == 1 && expected_q != 8'd0 && expected_q != 8'h80
        && quadrature === widen(8'd0 - expected_q)) begin
      invert_state = 2;
    end
    if (invert_state == 2) expected_q = 8'd0 - expected_q;
    if (in_phase !== widen(expected_sample[7:0]) || quadrature !== widen(expected_q)
        || sof !== (expected_symbol % 32 == 0) || pilot !== is_pilot(expected_symbol % 32)) begin
      fail($sformatf("symbol %0d: got i %0h q %0h sof %0b pilot %0b, expected sample %0h",
                     expected_symbol, in_phase, quadrature, sof, pilot, expected_sample));
    end
    expected_sample += consume_of(expected_symbol);
    expected_symbol++;
  endtask

  task automatic check_frames(logic [9:0] in_phase, logic sof, logic pilot);
    int step;
    if (expect_start && !sof) fail("first symbol after the flush is not a frame start");
    expect_start = 1'b0;
    if (sof) begin
      frame_position = 0;
    end else begin
      frame_position++;
      while (skip_state != 0 && is_pilot(frame_position)) frame_position++;
      if (frame_position >= 32) fail($sformatf("frame start missing, i %0h", in_phase));
      step = (int'(in_phase[7:0]) - last_in_phase + 256) % 256;
      if (have_last && (step < 1 || step > 15)) begin
        fail($sformatf("sample step %0d inside a frame", step));
      end
    end
    if (pilot !== is_pilot(frame_position)) fail("pilot flag at the wrong position");
    last_in_phase = int'(in_phase[7:0]);
    have_last = 1'b1;
  endtask

  // After a flush that the DCLK side missed while stopped, its read side must clear before its
  // first read, and the port must resume with the first frame start that the core forms once the
  // flush has ended.
  bit read_clear_due = 1'b0;
  bit resume_due = 1'b0;
  bit flush_end_watch = 1'b0;
  bit flush_ended = 1'b0;
  bit first_start_known = 1'b0;
  logic [19:0] first_start;
  logic write_blocked_previous = 1'b0;
  int searches = 0;

  always @(posedge dut.dclk_gated) begin
    if (read_clear_due) begin
      if (dut.u_output_fifo.read_do) fail("DCLK side read before its pointer was cleared");
      if (dut.output_read_clear) read_clear_due = 1'b0;
    end
  end

  always @(posedge dut.cclk_gated) begin
    if (flush_end_watch) begin
      if (write_blocked_previous && !dut.output_write_blocked) flush_ended = 1'b1;
      if (flush_ended && !first_start_known && dut.u_symbol_writer.fresh && dut.pp_valid
          && dut.pp_sof && !dut.input_read_blocked) begin
        first_start = {dut.pp_q, dut.pp_i};
        first_start_known = 1'b1;
      end
    end
    write_blocked_previous = dut.output_write_blocked;
    if (dut.restart_search && dut.slot_end) searches++;
  end

  // protocol monitor and capture
  logic       previous_stall = 1'b0;
  logic [21:0] previous_symbol;

  always @(posedge dclk) begin
    if (previous_stall && dut.dclk_rst_n) begin
      if (sym_valid !== 1'b1 || {sym_pilot, sym_sof, sym_q, sym_i} !== previous_symbol) begin
        fail("offered symbol changed before it was taken");
      end
    end
    previous_stall = sym_valid & ~sym_ready;
    previous_symbol = {sym_pilot, sym_sof, sym_q, sym_i};
    if (sym_valid === 1'bx) fail("sym_valid unknown");
    if (sym_valid && sym_ready) begin
      received++;
      if (resume_due) begin
        if (!first_start_known) begin
          fail("symbol presented before the core formed a frame start after the flush");
        end else if ({sym_q, sym_i} !== first_start) begin
          fail($sformatf("first symbol after the flush %05h is not the first frame start %05h",
                         {sym_q, sym_i}, first_start));
        end
        resume_due = 1'b0;
      end
      if (checking) begin
        if (strict) begin
          check_strict(sym_i, sym_q, sym_sof, sym_pilot);
        end else begin
          check_frames(sym_i, sym_sof, sym_pilot);
        end
      end
    end
  end

  // Flush monitor at the output FIFO's write port. Once a flush has reached the CCLK side, the
  // next word written must be a frame start, and after an input flush it must not continue the
  // samples of the frame that was cut.
  bit input_flush_previous = 1'b0;
  bit output_flush_previous = 1'b0;
  bit start_due = 1'b0;
  bit jump_due = 1'b0;
  int last_written = -1;
  int written_after_flush = 0;

  always @(posedge dut.cclk_gated) begin
    logic [21:0] word;
    logic [7:0] quadrature;
    int sample;
    int step;
    if (dut.u_output_fifo.write_do) begin
      word = dut.output_write_data;
      quadrature = word[17:10];
      if (invert_state == 2) quadrature = 8'd0 - quadrature;
      sample = int'({quadrature, word[7:0]});
      step = (sample - last_written + 65536) % 65536;
      if (start_due && !word[20]) begin
        fail($sformatf("word %06h written first after a flush is not a frame start", word));
      end
      if (jump_due && last_written >= 0 && step <= 15) begin
        fail($sformatf("first frame start after an input flush continues the cut frame (step %0d)",
                       step));
      end
      if (start_due) written_after_flush++;
      start_due = 1'b0;
      jump_due = 1'b0;
      last_written = sample;
    end
    if (dut.input_read_blocked && input_flush_previous) begin
      start_due = 1'b1;
      jump_due = 1'b1;
    end
    if (dut.output_write_blocked && output_flush_previous) start_due = 1'b1;
    input_flush_previous = dut.input_read_blocked;
    output_flush_previous = dut.output_write_blocked;
  end

  // Flush order monitor. When a flush's clear request rises, each side must have acknowledged
  // the block or be stopped as the testbench left it: its CLOCK_STOP bit set (written or forced)
  // and its CLOCK_STATUS gate bit at 1. Flush 0 is the input FIFO (SCLK writes, CCLK reads),
  // flush 1 the output FIFO (CCLK writes, DCLK reads). Samples are taken at the falling PCLK
  // edge, so they hold the values that the next rising edge acts on.
  logic [1:0] clear_before = '0;
  logic [1:0] write_ready = '0;
  logic [1:0] read_ready = '0;
  longint write_ready_since [2] = '{0, 0};
  longint read_ready_since [2] = '{0, 0};
  longint pclk_count = 0;
  int clear_rises [2] = '{0, 0};
  int write_last [2] = '{0, 0};
  int read_last [2] = '{0, 0};

  always @(negedge pclk) begin
    logic [1:0] clear_now;
    logic [1:0] write_seen;
    logic [1:0] read_seen;
    logic [2:0] stopped;
    bit write_now;
    bit read_now;
    string names [2] = '{"input", "output"};
    pclk_count++;
    clear_now = {dut.u_output_flush.clear_request, dut.u_input_flush.clear_request};
    write_seen = {dut.u_output_flush.write_block_seen, dut.u_input_flush.write_block_seen};
    read_seen = {dut.u_output_flush.read_block_seen, dut.u_input_flush.read_block_seen};
    stopped = dut.clock_stop & dut.u_apb_registers.gate_closed;
    for (int flush = 0; flush < 2; flush++) begin
      if (dut.pclk_rst_n === 1'b1 && clear_now[flush] === 1'b1 && clear_before[flush] === 1'b0)
      begin
        clear_rises[flush]++;
        if (!write_ready[flush]) begin
          fail($sformatf("%s flush cleared before its write side blocked or stopped",
                         names[flush]));
        end
        if (!read_ready[flush]) begin
          fail($sformatf("%s flush cleared before its read side blocked or stopped",
                         names[flush]));
        end
        if (write_seen[flush] && write_ready_since[flush] > read_ready_since[flush]) begin
          write_last[flush]++;
        end
        if (read_seen[flush] && read_ready_since[flush] > write_ready_since[flush]) begin
          read_last[flush]++;
        end
      end
      write_now = (write_seen[flush] === 1'b1) || (stopped[flush] === 1'b1);
      read_now = (read_seen[flush] === 1'b1) || (stopped[flush + 1] === 1'b1);
      if (write_now && !write_ready[flush]) write_ready_since[flush] = pclk_count;
      if (read_now && !read_ready[flush]) read_ready_since[flush] = pclk_count;
      write_ready[flush] = write_now;
      read_ready[flush] = read_now;
    end
    clear_before = clear_now;
  end

  function automatic void report_flushes();
    $display("FIGURE input flush clears %0d, SCLK acknowledged last in %0d, CCLK in %0d",
             clear_rises[0], write_last[0], read_last[0]);
    $display("FIGURE output flush clears %0d, CCLK acknowledged last in %0d, DCLK in %0d",
             clear_rises[1], write_last[1], read_last[1]);
  endfunction

  // Flush integrity monitor. When a flush ends, every word and symbol written before the write
  // side's last pointer clear is stale: no FIFO read and no load into the port may return one.
  realtime input_written [256];
  realtime output_written [256];
  realtime symbol_written [int];
  realtime input_cleared_at = 0;
  realtime output_cleared_at = 0;
  realtime input_stale_before = -1;
  realtime output_stale_before = -1;
  logic input_request_before = 1'b0;
  logic output_request_before = 1'b0;
  int stale_reads_checked = 0;

  always @(posedge dut.sclk_gated) begin
    if (dut.u_input_fifo.write_do === 1'b1) begin
      input_written[dut.u_input_fifo.write_binary[7:0]] = $realtime;
    end
    if (dut.u_input_fifo.write_clear === 1'b1) input_cleared_at = $realtime;
  end

  always @(posedge dut.cclk_gated) begin
    if (dut.u_output_fifo.write_do === 1'b1) begin
      output_written[dut.u_output_fifo.write_binary[7:0]] = $realtime;
      symbol_written[int'(dut.output_write_data[19:0])] = $realtime;
    end
    if (dut.u_output_fifo.write_clear === 1'b1) output_cleared_at = $realtime;
    if (dut.u_input_fifo.read_do === 1'b1) begin
      stale_reads_checked++;
      if (input_written[dut.u_input_fifo.read_binary[7:0]] <= input_stale_before) begin
        fail($sformatf("input FIFO word written at %0t ps read after a flush that cleared at %0t ps",
                       input_written[dut.u_input_fifo.read_binary[7:0]], input_stale_before));
      end
    end
  end

  always @(posedge dut.dclk_gated) begin
    logic [19:0] symbol;
    if (dut.u_output_fifo.read_do === 1'b1) begin
      stale_reads_checked++;
      if (output_written[dut.u_output_fifo.read_binary[7:0]] <= output_stale_before) begin
        fail($sformatf("output FIFO word written at %0t ps read after a flush that cleared at %0t ps",
                       output_written[dut.u_output_fifo.read_binary[7:0]], output_stale_before));
      end
    end
    symbol = dut.u_output_stage.port_word[19:0];
    if (dut.u_output_stage.port_load === 1'b1 && dut.dclk_rst_n === 1'b1
        && symbol_written.exists(int'(symbol)) && symbol_written[int'(symbol)] <= output_stale_before) begin
      fail($sformatf("symbol %05h written at %0t ps reached the port after a flush that cleared at %0t ps",
                     symbol, symbol_written[int'(symbol)], output_stale_before));
    end
  end

  always @(posedge pclk) begin
    if (input_request_before === 1'b1 && dut.input_block_request === 1'b0) begin
      input_stale_before = input_cleared_at;
    end
    if (output_request_before === 1'b1 && dut.output_block_request === 1'b0) begin
      output_stale_before = output_cleared_at;
    end
    input_request_before = dut.input_block_request;
    output_request_before = dut.output_block_request;
  end

  // Gated clock monitor: every gated phase must last at least 45% of the source period.
  realtime source_rise [4];
  realtime source_fall [4];
  realtime source_period [4];
  realtime gated_rise [4];
  realtime gated_fall [4];
  int gated_pulses [4];

  realtime clock_change = 0;

  function automatic void gated_edge(int index, bit rising);
    realtime width;
    bit settled;
    settled = $realtime - clock_change > 100000.0;
    if (rising) begin
      width = $realtime - gated_fall[index];
      if (settled && gated_pulses[index] > 0 && source_period[index] > 0
          && width < 0.45 * source_period[index]) begin
        fail($sformatf("gated clock %0d low for %0t ps only", index, width));
      end
      gated_rise[index] = $realtime;
      gated_pulses[index]++;
    end else begin
      width = $realtime - gated_rise[index];
      if (settled && source_period[index] > 0 && width < 0.45 * source_period[index]) begin
        fail($sformatf("gated clock %0d high for %0t ps only", index, width));
      end
      gated_fall[index] = $realtime;
    end
  endfunction

  function automatic void source_edge(int index);
    if (source_rise[index] > 0) source_period[index] = $realtime - source_rise[index];
    source_rise[index] = $realtime;
  endfunction

  initial begin
    for (int index = 0; index < 4; index++) begin
      source_period[index] = 0;
      gated_pulses[index] = 0;
    end
  end

  always @(posedge sclk) source_edge(0);
  always @(posedge cclk) source_edge(1);
  always @(posedge dclk) source_edge(2);
  always @(posedge cclk) source_edge(3);
  always @(posedge dut.sclk_gated) gated_edge(0, 1'b1);
  always @(negedge dut.sclk_gated) gated_edge(0, 1'b0);
  always @(posedge dut.cclk_gated) gated_edge(1, 1'b1);
  always @(negedge dut.cclk_gated) gated_edge(1, 1'b0);
  always @(posedge dut.dclk_gated) gated_edge(2, 1'b1);
  always @(negedge dut.dclk_gated) gated_edge(2, 1'b0);
  always @(posedge dut.core_clk) gated_edge(3, 1'b1);
  always @(negedge dut.core_clk) gated_edge(3, 1'b0);

  // helpers

  task automatic wait_symbols(input int count, input int limit_ns);
    int target;
    realtime start;
    target = received + count;
    start = $realtime;
    while (received < target && $realtime - start < limit_ns * 1000.0) begin
      @(posedge dclk);
    end
    if (received < target) fail($sformatf("only %0d of %0d symbols arrived", received - target + count,
                                          count));
  endtask

  task automatic set_clocks(input int sclk_ps, input int cclk_ps, input int dclk_ps,
                            input int pclk_ps);
    sclk_half = sclk_ps / 2;
    cclk_half = cclk_ps / 2;
    dclk_half = dclk_ps / 2;
    pclk_half = pclk_ps / 2;
    clock_change = $realtime;
  endtask

  // restart latency: CCLK cycles from the PCLK edge of the restart write to sym_valid
  int restart_worst = 0;

  task automatic measure_restart();
    int cycles;
    realtime restart_time;
    apb_write(CLOCK_STOP, 32'h2);
    repeat (60) @(posedge cclk);
    while (sym_valid) @(posedge dclk);
    repeat (20) @(posedge dclk);
    if (sym_valid) fail("symbol offered while CCLK was stopped and the FIFO drained");
    apb_write(CLOCK_STOP, 32'h0);
    restart_time = write_done;
    cycles = 0;
    while (!sym_valid && cycles < 200) begin
      @(posedge cclk);
      cycles++;
    end
    // count the last partial cycle up to the sampling edge
    if (cycles > restart_worst) restart_worst = cycles;
    if (cycles > 32) fail($sformatf("restart took %0d CCLK cycles", cycles));
  endtask

  // clock stop event with the front end in standby for SCLK
  task automatic stop_event(input int domain, input int length);
    logic [31:0] bits;
    bits = 32'(1 << domain);
    if (domain == 0) begin
      samples_on = 1'b0;
      repeat (3) @(posedge sclk);
    end
    apb_write(CLOCK_STOP, bits);
    wait_status(CLOCK_STATUS, bits, bits, 20);
    case (domain)
      0: repeat (length) @(posedge sclk);
      1: repeat (length) @(posedge cclk);
      default: repeat (length) @(posedge dclk);
    endcase
    apb_write(CLOCK_STOP, 32'h0);
    wait_status(CLOCK_STATUS, 32'h7, 32'h0, 20);
    samples_on = 1'b1;
  endtask

  // Directed cases, one per run, each on running traffic with frame-level checks

  task automatic soft_reset_pulse(input int domain, input int hold_pclk);
    apb_write(SOFT_RESET, 32'(1 << domain));
    wait_status(CLOCK_STATUS, 32'(16 << domain), 32'(16 << domain), 20);
    repeat (hold_pclk) @(posedge pclk);
    apb_write(SOFT_RESET, 0);
    wait_status(CLOCK_STATUS, 32'(16 << domain), 0, 20);
  endtask

  // CCLK stopped at once, without the register write, to place the stop on a chosen edge
  task automatic force_cclk_stop();
    force dut.clock_stop = 3'b010;
  endtask

  // The release leaves the last forced value until the register's driver changes, so the
  // restart is forced first; CLOCK_STOP itself stays 0 through these cases.
  task automatic release_cclk_stop();
    force dut.clock_stop = 3'b000;
    release dut.clock_stop;
  endtask

  // F3: DCLK stopped with words queued, then a CCLK soft reset; no old word may leave
  task automatic case_stopped_reader();
    for (int trial = 0; trial < 6; trial++) begin
      apb_write(CLOCK_STOP, 32'h4);
      wait_status(CLOCK_STATUS, 32'h4, 32'h4, 20);
      while (dut.output_write_level < 9'd10) @(posedge cclk);
      soft_reset_pulse(1, $urandom_range(0, 10));
      repeat ($urandom_range(5, 60)) @(posedge pclk);
      expect_read(CLOCK_STATUS, 32'h400, 32'h400);
      expect_start = 1'b1;
      apb_write(CLOCK_STOP, 0);
      wait_status(CLOCK_STATUS, 32'h404, 0, 40);
      wait_symbols(100, 100000);
      if (expect_start) fail("no symbol after the DCLK restart");
    end
  endtask

  // F4: DCLK soft resets at every phase of the symbol writer, also with CCLK stopped while the
  // writer holds a word
  task automatic case_held_word();
    for (int trial = 0; trial < 16; trial++) begin
      wait_symbols($urandom_range(5, 40), 100000);
      if (trial % 2 == 1) begin
        @(negedge cclk);
        while (!(dut.slot_end && dut.u_symbol_writer.pp_valid)) @(negedge cclk);
        force_cclk_stop();
        repeat (6) @(posedge cclk);
        if (!dut.output_write_enable) fail("CCLK did not stop with a word held");
      end else begin
        #($urandom_range(0, 7407) * 1ps);
      end
      // the first symbol can come before the reset's release write has completed
      apb_write(SOFT_RESET, 32'h4);
      wait_status(CLOCK_STATUS, 32'h40, 32'h40, 20);
      expect_start = 1'b1;
      repeat ($urandom_range(0, 10)) @(posedge pclk);
      apb_write(SOFT_RESET, 0);
      wait_status(CLOCK_STATUS, 32'h40, 0, 20);
      if (trial % 2 == 1) begin
        repeat ($urandom_range(5, 30)) @(posedge pclk);
        release_cclk_stop();
      end
      wait_status(CLOCK_STATUS, 32'h672, 0, 40);
      wait_symbols(80, 100000);
    end
  endtask

  // F8: a long DCLK soft reset must neither overflow the input FIFO nor make the core reacquire
  task automatic case_long_output_reset();
    int frames_before;
    for (int trial = 0; trial < 2; trial++) begin
      apb_write(SOFT_RESET, 32'h4);
      wait_status(CLOCK_STATUS, 32'h40, 32'h40, 20);
      frames_before = int'(dut.frame_count);
      repeat (1000) @(posedge pclk);
      expect_read(STICKY, 32'h1, 0);
      expect_read(STATUS, 32'h3, 32'h2);
      if (int'(dut.frame_count) - frames_before < 8) fail("core held during the DCLK soft reset");
      apb_write(SOFT_RESET, 0);
      expect_start = 1'b1;
      wait_status(CLOCK_STATUS, 32'h670, 0, 40);
      wait_symbols(200, 100000);
    end
    expect_read(STICKY, '1, 0);
  endtask

  // F9: an overflow while CCLK is stopped inside the closing window of an input flush
  task automatic case_closing_window();
    int clears;
    for (int trial = 0; trial < 3; trial++) begin
      apb_write(SOFT_RESET, 32'h1);
      fork
        begin
          @(negedge pclk);
          while (!dut.u_input_flush.cleared) @(negedge pclk);
          force_cclk_stop();
        end
        begin
          repeat (10) @(posedge pclk);
          apb_write(SOFT_RESET, 0);
        end
      join
      wait_status(CLOCK_STATUS, 32'h12, 32'h2, 20);
      if (!dut.u_input_flush.releasing) fail("stop did not land in the closing window");
      sample_duty = 100;
      wait_status(STICKY, 32'h1, 32'h1, 400);
      sample_duty = 60;
      repeat (20) @(posedge pclk);
      expect_read(CLOCK_STATUS, 32'h200, 32'h200);
      clears = 0;
      release_cclk_stop();
      repeat (300) begin
        @(posedge cclk);
        if (dut.input_read_clear) clears++;
      end
      if (clears == 0) fail("the overflow that met the closing window was never flushed");
      wait_status(CLOCK_STATUS, 32'h200, 0, 40);
      apb_write(STICKY, 32'h1);
      wait_symbols(200, 200000);
    end
  endtask

  // F11: overflows cut frames at every position, the frame start just behind the cut included
  task automatic case_cut_frame();
    for (int trial = 0; trial < 8; trial++) begin
      wait_symbols($urandom_range(5, 40), 100000);
      @(negedge cclk);
      while (!(dut.slot_end && dut.fs_flags[1])) @(negedge cclk);
      repeat (3 * trial) @(negedge cclk);
      force_cclk_stop();
      sample_duty = 100;
      wait_status(STICKY, 32'h1, 32'h1, 400);
      sample_duty = 60;
      release_cclk_stop();
      wait_status(CLOCK_STATUS, 32'h200, 0, 40);
      apb_write(STICKY, 32'h1);
      wait_symbols(200, 200000);
    end
  endtask

  // DCLK gate closed, with the pin toggling or the source stopped, then a DCLK or CCLK soft
  // reset. The core must run and discard while DCLK stays stopped for 700 symbols' worth of
  // samples, without overflow, and the output must resume at the first frame start after the
  // flush.
  task automatic case_closed_decoder();
    int reset_domain [4] = '{2, 1, 1, 2};
    bit source_stop [4] = '{1'b0, 1'b0, 1'b1, 1'b1};
    logic [31:0] status;
    logic [31:0] sticky;
    int hold_start;
    int frames_before;
    int pulses_before;
    int searches_before;
    for (int trial = 0; trial < 4; trial++) begin
      wait_symbols($urandom_range(50, 100), 100000);
      apb_write(CLOCK_STOP, 32'h4);
      wait_status(CLOCK_STATUS, 32'h4, 32'h4, 20);
      pulses_before = gated_pulses[2];
      if (source_stop[trial]) begin
        dclk_running = 1'b0;
        repeat (4) @(posedge pclk);
      end

      searches_before = searches;
      apb_write(SOFT_RESET, 32'(1 << reset_domain[trial]));
      repeat (25) @(posedge pclk);
      apb_read(CLOCK_STATUS, status);
      $display("FIGURE trial %0d soft reset %0d, DCLK %0s: CLOCK_STATUS 0x%03h in reset", trial,
               reset_domain[trial], source_stop[trial] ? "source stopped" : "pin toggling",
               status);
      apb_write(SOFT_RESET, 0);
      wait_status(CLOCK_STATUS, 32'h70, 0, 40);
      repeat (20) @(posedge pclk);
      apb_read(CLOCK_STATUS, status);
      $display("FIGURE trial %0d: CLOCK_STATUS 0x%03h after the reset", trial, status);
      if (status !== 32'h404) fail($sformatf("CLOCK_STATUS 0x%03h, expected 0x404", status));

      // DCLK stays stopped for 1,400 samples, 700 symbols of the stub core
      hold_start = sample_index;
      frames_before = int'(dut.frame_count);
      do begin
        apb_read(STICKY, sticky);
      end while (sticky[0] == 1'b0 && sample_index - hold_start < 1400);
      if (sticky[0]) begin
        fail($sformatf("input FIFO overflow %0d samples into the DCLK stop",
                       sample_index - hold_start));
        apb_write(STICKY, 32'h1);
      end
      $display("FIGURE trial %0d: %0d samples, %0d frames formed with DCLK stopped", trial,
               sample_index - hold_start, int'(dut.frame_count) - frames_before);
      expect_read(STATUS, 32'h3, 32'h2);
      if (int'(dut.frame_count) - frames_before < 15) fail("core held while DCLK was stopped");
      if (!dut.output_write_cleared) fail("output FIFO write side not cleared");
      if (gated_pulses[2] != pulses_before) fail("gated DCLK ran while closed");
      expect_read(CLOCK_STATUS, '1, 32'h404);

      // restart: the source first, then the register
      if (source_stop[trial]) begin
        clock_change = $realtime;
        dclk_running = 1'b1;
        repeat (4) @(posedge dclk);
      end
      read_clear_due = 1'b1;
      resume_due = 1'b1;
      first_start_known = 1'b0;
      flush_ended = 1'b0;
      flush_end_watch = 1'b1;
      expect_start = 1'b1;
      apb_write(CLOCK_STOP, 0);
      wait_status(CLOCK_STATUS, '1, 0, 40);
      wait_symbols(200, 100000);
      flush_end_watch = 1'b0;
      if (read_clear_due) fail("DCLK side never cleared after the restart");
      if (resume_due) fail("no symbol after the restart");
      expect_read(STATUS, 32'h3, 32'h2);
      if (reset_domain[trial] == 2 && searches != searches_before) begin
        fail("frame synchronizer searched again after a DCLK soft reset");
      end
    end
    expect_read(STICKY, '1, 0);
  endtask

  // SOFT_RESET and CLOCK_STOP set together for each domain, pin toggling: the other side of
  // each flushed FIFO clears while the domain is stopped, and the flush ends after the restart
  task automatic case_stop_and_reset();
    logic [31:0] expected [3] = '{32'h201, 32'h602, 32'h404};
    logic [31:0] status;
    for (int domain = 0; domain < 3; domain++) begin
      wait_symbols($urandom_range(50, 100), 100000);
      if (domain == 0) begin
        samples_on = 1'b0;
        repeat (3) @(posedge sclk);
      end
      apb_write(CLOCK_STOP, 32'(1 << domain));
      wait_status(CLOCK_STATUS, 32'(1 << domain), 32'(1 << domain), 20);
      apb_write(SOFT_RESET, 32'(1 << domain));
      wait_status(CLOCK_STATUS, 32'(16 << domain), 32'(16 << domain), 20);
      repeat (25) @(posedge pclk);
      apb_read(CLOCK_STATUS, status);
      $display("FIGURE domain %0d stopped: CLOCK_STATUS 0x%03h in reset", domain, status);
      apb_write(SOFT_RESET, 0);
      wait_status(CLOCK_STATUS, 32'(16 << domain), 0, 20);
      repeat (20) @(posedge pclk);
      apb_read(CLOCK_STATUS, status);
      $display("FIGURE domain %0d stopped: CLOCK_STATUS 0x%03h after the reset", domain, status);
      if (status !== expected[domain]) begin
        fail($sformatf("CLOCK_STATUS 0x%03h, expected 0x%03h", status, expected[domain]));
      end
      case (domain)
        0: if (!dut.input_read_clear) fail("input FIFO read side not cleared while SCLK stopped");
        1: begin
          if (!dut.u_input_fifo.write_clear) fail("input FIFO write side not cleared");
          if (!dut.output_read_clear) fail("output FIFO read side not cleared");
        end
        default: if (!dut.output_write_cleared) fail("output FIFO write side not cleared");
      endcase
      // The front end offered nothing in standby, so its numbering skips ahead to mark the
      // break for the write port monitor, which looks for a jump after an input flush.
      if (domain == 0) sample_index += 256;
      if (domain == 2) read_clear_due = 1'b1;
      expect_start = 1'b1;
      apb_write(CLOCK_STOP, 0);
      wait_status(CLOCK_STATUS, '1, 0, 40);
      samples_on = 1'b1;
      wait_symbols(200, 200000);
      if (read_clear_due) fail("DCLK side never cleared after the restart");
      expect_read(STICKY, '1, 0);
    end
  endtask

  // A domain restarted and stopped again in the next access, right as the flush that waited for
  // it ends, then a soft reset of a running side: that side must clear at once, and with DCLK
  // stopped the core must run and discard without overflow. Trials 0 to 2 stop DCLK (pin
  // toggling, source stopped after the second stop, DCLK soft reset), trial 3 CCLK with an SCLK
  // soft reset and samples flowing, trial 4 SCLK with a CCLK soft reset, trial 5 CCLK with a
  // DCLK soft reset and the front end in standby.
  task automatic case_restop();
    int stopped_domain [6] = '{2, 2, 2, 1, 0, 1};
    int reset_domain [6] = '{1, 1, 2, 0, 1, 2};
    bit source_stop [6] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    logic [31:0] stop_bits;
    logic [31:0] reset_bits;
    logic [31:0] status;
    logic [31:0] sticky;
    int hold_start;
    int frames_before;
    int clears;
    bit cleared_at_once;
    bit reached;
    for (int trial = 0; trial < 6; trial++) begin
      stop_bits = 32'(1 << stopped_domain[trial]);
      reset_bits = 32'(1 << reset_domain[trial]);
      wait_symbols($urandom_range(50, 100), 100000);
      if (stopped_domain[trial] != 2) begin
        samples_on = 1'b0;
        repeat (3) @(posedge sclk);
      end

      // a flush that waits for the stopped domain
      apb_write(CLOCK_STOP, stop_bits);
      wait_status(CLOCK_STATUS, stop_bits, stop_bits, 20);
      soft_reset_pulse(reset_domain[trial], 10);
      repeat (20) @(posedge pclk);

      // restart and stop again in the next access, then wait for the gate
      if (stopped_domain[trial] == 0) sample_index += 256;
      apb_write_pair(CLOCK_STOP, 0, stop_bits);
      wait_status(CLOCK_STATUS, stop_bits, stop_bits, 20);
      if (source_stop[trial]) begin
        dclk_running = 1'b0;
        repeat (4) @(posedge pclk);
      end
      repeat (20) @(posedge pclk);

      // The last flush must have ended with the stopped side's block acknowledge left at 1
      // behind its closed gate, and still show pending.
      case (trial)
        3: reached = !dut.input_block_request && dut.u_input_fifo.read_block_acknowledge
                     && dut.flush_pending[0];
        4: reached = !dut.input_block_request && dut.u_input_fifo.write_block_acknowledge
                     && dut.flush_pending[0];
        5: reached = !dut.output_block_request && dut.u_output_fifo.write_block_acknowledge
                     && dut.flush_pending[1];
        default: reached = !dut.output_block_request && dut.u_output_fifo.read_block_acknowledge
                           && dut.flush_pending[1];
      endcase
      reached = reached && dut.u_apb_registers.gate_closed[stopped_domain[trial]];
      if (!reached) fail("the restart and stop did not leave a stale acknowledge");

      // the soft reset of a running side, which must clear within 60 PCLK cycles
      clears = 0;
      fork
        begin
          apb_write(SOFT_RESET, reset_bits);
          repeat (60) @(posedge pclk);
        end
        begin
          repeat (60) begin
            @(posedge pclk);
            case (trial)
              3: if (dut.u_input_fifo.write_clear) clears++;
              4: if (dut.input_read_clear) clears++;
              5: if (dut.output_read_clear) clears++;
              default: if (dut.u_output_fifo.write_clear) clears++;
            endcase
          end
        end
      join
      cleared_at_once = clears > 0;
      apb_write(SOFT_RESET, 0);
      wait_status(CLOCK_STATUS, 32'h70, 0, 40);
      repeat (20) @(posedge pclk);
      apb_read(CLOCK_STATUS, status);
      $display("FIGURE trial %0d, domain %0d stopped again, soft reset %0d: CLOCK_STATUS 0x%03h, %0s",
               trial, stopped_domain[trial], reset_domain[trial], status,
               cleared_at_once ? "running side cleared at once" : "running side not cleared");
      if (!cleared_at_once) fail("the running side did not clear while the other was stopped");

      // DCLK stays stopped for 1,400 samples, or CCLK while the input flush holds the SCLK side
      if (stopped_domain[trial] == 2 || reset_domain[trial] == 0) begin
        samples_on = 1'b1;
        hold_start = sample_index;
        frames_before = int'(dut.frame_count);
        do begin
          apb_read(STICKY, sticky);
        end while (sticky[0] == 1'b0 && sample_index - hold_start < 1400);
        if (sticky[0]) begin
          fail($sformatf("input FIFO overflow %0d samples into the stop",
                         sample_index - hold_start));
          apb_write(STICKY, 32'h1);
        end
        $display("FIGURE trial %0d: %0d samples, %0d frames formed with the domain stopped",
                 trial, sample_index - hold_start, int'(dut.frame_count) - frames_before);
        if (stopped_domain[trial] == 2 && int'(dut.frame_count) - frames_before < 15) begin
          fail("core held while DCLK was stopped");
        end
      end

      // restart
      if (source_stop[trial]) begin
        clock_change = $realtime;
        dclk_running = 1'b1;
        repeat (4) @(posedge dclk);
      end
      if (stopped_domain[trial] == 2) begin
        read_clear_due = 1'b1;
        resume_due = 1'b1;
        first_start_known = 1'b0;
        flush_ended = 1'b0;
        flush_end_watch = 1'b1;
      end
      expect_start = 1'b1;
      apb_write(CLOCK_STOP, 0);
      wait_status(CLOCK_STATUS, '1, 0, 40);
      samples_on = 1'b1;
      wait_symbols(200, 200000);
      flush_end_watch = 1'b0;
      if (read_clear_due) fail("DCLK side never cleared after the restart");
      if (resume_due) fail("no symbol after the restart");
      expect_read(STICKY, '1, 0);
    end
  endtask

  // Random stops, restarts, restarts followed by a stop in the next access, and soft resets,
  // with samples flowing and the monitors on. Every flush must end once all domains run again.
  task automatic case_restop_random();
    logic [31:0] stopped;
    logic [31:0] status;
    int domain;
    stopped = 0;
    checking = 1'b0;
    sclk_standby = 1'b1;
    for (int event_index = 0; event_index < 120; event_index++) begin
      domain = $urandom_range(2);
      case ($urandom_range(3))
        0: stopped = stopped ^ 32'(1 << domain);
        1: begin
          apb_write_pair(CLOCK_STOP, stopped & ~32'(1 << domain), stopped | 32'(1 << domain));
          stopped = stopped | 32'(1 << domain);
        end
        2: begin
          apb_write(SOFT_RESET, 32'(1 << domain));
          repeat ($urandom_range(0, 20)) @(posedge pclk);
          apb_write(SOFT_RESET, 0);
        end
        default: repeat ($urandom_range(1, 40)) @(posedge pclk);
      endcase
      apb_write(CLOCK_STOP, stopped);
      repeat ($urandom_range(0, 30)) @(posedge pclk);
    end
    apb_write(CLOCK_STOP, 0);
    wait_status(CLOCK_STATUS, '1, 0, 200);
    apb_read(CLOCK_STATUS, status);
    $display("FIGURE random stops: CLOCK_STATUS 0x%03h at the end", status);
    sclk_standby = 1'b0;
    apb_write(STICKY, '1);

    // frame checks again from the first frame start after a DCLK soft reset
    apb_write(SOFT_RESET, 32'h4);
    wait_status(CLOCK_STATUS, 32'h40, 32'h40, 20);
    repeat (3) @(posedge dclk);
    checking = 1'b1;
    have_last = 1'b0;
    expect_start = 1'b1;
    apb_write(SOFT_RESET, 0);
    wait_symbols(400, 200000);
    expect_read(STICKY, 32'h1, 0);
  endtask

  // Test sequence

  logic [31:0] data;
  logic [31:0] applied_before;
  string case_name;

  initial begin
    if ($test$plusargs("inject_error")) inject_error = 1'b1;

    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    if ($value$plusargs("case=%s", case_name)) begin
      $display("case %s", case_name);
      strict = 1'b0;
      expect_start = 1'b1;
      samples_on = 1'b1;
      wait_symbols(300, 200000);
      case (case_name)
        "stopped_reader": case_stopped_reader();
        "held_word": case_held_word();
        "long_output_reset": case_long_output_reset();
        "closing_window": case_closing_window();
        "cut_frame": case_cut_frame();
        "closed_decoder": case_closed_decoder();
        "stop_and_reset": case_stop_and_reset();
        "restop": case_restop();
        "restop_random": case_restop_random();
        default: fail({"unknown case ", case_name});
      endcase
      $display("words written first after a flush %0d", written_after_flush);
      $display("FIFO reads checked against flushes %0d", stale_reads_checked);
      if (written_after_flush == 0) fail("no flush was followed by a write");
      report_flushes();
      if (errors != 0) begin
        $display("FAIL: %0d errors", errors);
        $fatal(1, "infrastructure case failed");
      end
      $display("PASS");
      $finish;
    end

    // register reset values, masks, read-only and unmapped addresses
    $display("registers");
    expect_read(ID, '1, 32'h4D530100);
    expect_read(SOFT_RESET, '1, 0);
    expect_read(CLOCK_STOP, '1, 0);
    expect_read(CLOCK_STATUS, '1, 0);
    expect_read(FRAME_CONFIG, '1, 0);
    expect_read(SCRAMBLING, '1, 0);
    expect_read(TIMING_GAIN, '1, 32'hA04);
    expect_read(CARRIER_GAIN, '1, 32'hA06);
    expect_read(SOF_THRESHOLD, '1, 32'd320);
    expect_read(SYNC_CONFIG, '1, 32'h302);
    expect_read(FREQ_AVERAGE, '1, 32'h10);
    expect_read(INPUT_CONFIG, '1, 0);
    expect_read(OUTPUT_CONFIG, '1, 0);
    expect_read(STICKY, '1, 0);
    expect_read(STATUS, 32'h100, 0);

    apb_write(FRAME_CONFIG, '1);
    apb_write(SCRAMBLING, '1);
    apb_write(TIMING_GAIN, '1);
    apb_write(CARRIER_GAIN, '1);
    apb_write(SOF_THRESHOLD, '1);
    apb_write(SYNC_CONFIG, '1);
    apb_write(FREQ_AVERAGE, '1);
    apb_write(INPUT_CONFIG, '1);
    apb_write(OUTPUT_CONFIG, '1);
    expect_read(FRAME_CONFIG, '1, 32'hF);
    expect_read(SCRAMBLING, '1, 32'h3FFFF);
    expect_read(TIMING_GAIN, '1, 32'hF0F);
    expect_read(CARRIER_GAIN, '1, 32'hF0F);
    expect_read(SOF_THRESHOLD, '1, 32'hFFFF);
    expect_read(SYNC_CONFIG, '1, 32'hF0F);
    expect_read(FREQ_AVERAGE, '1, 32'hFF);
    expect_read(INPUT_CONFIG, '1, 32'h1);
    expect_read(OUTPUT_CONFIG, '1, 32'h1);

    apb_write(ID, '1);
    apb_write(CLOCK_STATUS, '1);
    apb_write(STATUS, '1);
    apb_write(APPLIED_FRAME, '1);
    apb_write(FRAME_COUNT, '1);
    apb_write(FREQUENCY, '1);
    apb_write(12'h048, '1);
    apb_write(12'hFFC, '1);
    expect_read(ID, '1, 32'h4D530100);
    expect_read(CLOCK_STATUS, '1, 0);
    expect_read(APPLIED_FRAME, '1, 0);
    expect_read(FRAME_COUNT, '1, 0);
    expect_read(12'h048, '1, 0);
    expect_read(12'hFFC, '1, 0);
    expect_read(12'h100, '1, 0);

    apb_write(FRAME_CONFIG, 0);
    apb_write(SCRAMBLING, 0);
    apb_write(TIMING_GAIN, 32'hA04);
    apb_write(CARRIER_GAIN, 32'h803);
    apb_write(SOF_THRESHOLD, 32'd320);
    apb_write(SYNC_CONFIG, 32'h302);
    apb_write(FREQ_AVERAGE, 32'h10);
    apb_write(INPUT_CONFIG, 0);
    apb_write(OUTPUT_CONFIG, 0);
    wait_status(STATUS, 32'h100, 0, 40);

    // soft reset and clock stop of every domain while idle
    apb_write(SOFT_RESET, 32'h7);
    expect_read(SOFT_RESET, '1, 32'h7);
    wait_status(CLOCK_STATUS, 32'h670, 32'h670, 20);
    apb_write(CLOCK_STOP, 32'h7);
    expect_read(CLOCK_STOP, '1, 32'h7);
    wait_status(CLOCK_STATUS, 32'h7, 32'h7, 20);
    apb_write(CLOCK_STOP, 32'h0);
    apb_write(SOFT_RESET, 32'h0);
    wait_status(CLOCK_STATUS, '1, 0, 40);

    // traffic at the nominal clocks
    $display("traffic");
    samples_on = 1'b1;
    wait_symbols(1500, 200000);
    expect_read(STATUS, 32'h3, 32'h2);
    apb_read(FRAME_COUNT, data);
    if (data == 0) fail("frame count did not move");
    apb_read(FREQUENCY, data);
    if (data[23:16] !== 8'h83) fail("frequency word does not show the applied gains");

    // clock ratios with stalls at the symbol port
    $display("clock ratios");
    sample_duty = 30;
    set_clocks(24000, 7408, 8000, 20000);
    wait_symbols(800, 400000);
    set_clocks(11112, 12000, 8000, 20000);
    wait_symbols(800, 400000);
    set_clocks(8000, 7408, 8000, 20000);
    ready_percent = 50;
    wait_symbols(800, 400000);
    set_clocks(11112, 7408, 20000, 30000);
    ready_percent = 70;
    wait_symbols(800, 400000);
    set_clocks(11112, 7408, 5000, 7000);
    ready_percent = 20;
    wait_symbols(500, 400000);
    set_clocks(11112, 7408, 8000, 20000);
    ready_percent = 100;
    sample_duty = 60;
    wait_symbols(300, 100000);

    // clock stops and restarts in random order
    $display("clock stops");
    for (int event_index = 0; event_index < 24; event_index++) begin
      stop_event($urandom_range(2), $urandom_range(10, 90));
      wait_symbols(20, 100000);
    end
    expect_read(STICKY, '1, 0);

    // graceful DCLK stop under sym_ready low
    $display("graceful stop");
    ready_forced_low = 1'b1;
    while (!sym_valid) @(posedge dclk);
    apb_write(CLOCK_STOP, 32'h4);
    repeat (10) @(posedge pclk);
    expect_read(CLOCK_STATUS, 32'h104, 32'h100);
    if (!sym_valid) fail("offered symbol withdrawn by the stop");
    ready_forced_low = 1'b0;
    wait_status(CLOCK_STATUS, 32'h104, 32'h004, 20);
    if (sym_valid) fail("symbol offered with DCLK stopped");
    if (gated_pulses[2] == 0) fail("no gated DCLK pulses seen");
    data = 32'(gated_pulses[2]);
    repeat (50) @(posedge dclk);
    if (gated_pulses[2] != int'(data)) fail("gated DCLK ran while closed");
    apb_write(CLOCK_STOP, 32'h0);
    wait_symbols(100, 100000);

    // a restart written while the stop is pending withdraws it
    ready_forced_low = 1'b1;
    while (!sym_valid) @(posedge dclk);
    apb_write(CLOCK_STOP, 32'h4);
    repeat (10) @(posedge pclk);
    apb_write(CLOCK_STOP, 32'h0);
    repeat (10) @(posedge pclk);
    expect_read(CLOCK_STATUS, 32'h104, 32'h000);
    ready_forced_low = 1'b0;
    wait_symbols(100, 100000);

    // restart latency
    $display("restart latency");
    for (int trial = 0; trial < 8; trial++) begin
      measure_restart();
      wait_symbols(50, 100000);
    end

    // posted writes while CCLK is stopped, the last one wins
    $display("posted writes");
    apb_read(APPLIED_FRAME, applied_before);
    apb_write(CLOCK_STOP, 32'h2);
    wait_status(CLOCK_STATUS, 32'h2, 32'h2, 20);
    apb_write(CARRIER_GAIN, 32'h105);
    apb_write(CARRIER_GAIN, 32'h206);
    apb_write(CARRIER_GAIN, 32'h307);
    expect_read(STATUS, 32'h100, 32'h100);
    expect_read(CARRIER_GAIN, '1, 32'h307);
    repeat (20) @(posedge pclk);
    expect_read(STATUS, 32'h100, 32'h100);
    apb_write(CLOCK_STOP, 32'h0);
    wait_status(STATUS, 32'h100, 0, 40);
    wait_symbols(80, 100000);
    expect_read(FREQUENCY, 32'hFF0000, 32'h370000);
    apb_read(APPLIED_FRAME, data);
    if (data == applied_before) fail("APPLIED_FRAME did not move");

    // spectral inversion and pilot skipping
    $display("inversion and skipping");
    invert_state = 1;
    apb_write(INPUT_CONFIG, 1);
    skip_state = 1;
    apb_write(OUTPUT_CONFIG, 1);
    wait_symbols(600, 200000);
    if (invert_state != 2) fail("spectral inversion never seen");
    if (skip_state != 2) fail("pilot skipping never seen");

    // From here flushes cut frames.
    strict = 1'b0;
    have_last = 1'b0;
    frame_position = (expected_symbol + 31) % 32;

    // each soft reset alone in mid-traffic, with an access right after it ends
    $display("soft resets");
    for (int domain = 0; domain < 3; domain++) begin
      $display("soft reset %0d at %0t ps", domain, $realtime);
      apb_write(SOFT_RESET, 32'(1 << domain));
      wait_status(CLOCK_STATUS, 32'(16 << domain), 32'(16 << domain), 20);
      if (domain == 2) begin
        repeat (3) @(posedge dclk);
        if (sym_valid) fail("sym_valid high during DCLK reset");
      end
      repeat (40) @(posedge pclk);
      expect_read(CLOCK_STATUS, 32'(domain == 2 ? 32'h400 : 32'h200),
                  32'(domain == 2 ? 32'h400 : 32'h200));
      apb_write(SOFT_RESET, 0);
      expect_read(ID, '1, 32'h4D530100);
      wait_status(CLOCK_STATUS, 32'h670, 0, 40);
      if (domain != 0) expect_start = 1'b1;
      wait_symbols(300, 200000);
    end
    expect_read(STICKY, '1, 0);

    // overflow while CCLK is stopped: the flush waits for the restart
    $display("overflow");
    apb_write(CLOCK_STOP, 32'h2);
    sample_duty = 100;
    repeat (700) @(posedge sclk);
    expect_read(STICKY, 32'h1, 32'h1);
    expect_read(CLOCK_STATUS, 32'h200, 32'h200);
    sample_duty = 60;
    apb_write(CLOCK_STOP, 32'h0);
    wait_status(CLOCK_STATUS, 32'h200, 0, 40);
    wait_symbols(300, 200000);
    apb_write(STICKY, 32'h1);
    expect_read(STICKY, '1, 0);

    // samples offered while the SCLK gate is closed
    $display("dropped samples");
    checking = 1'b0;
    apb_write(CLOCK_STOP, 32'h1);
    wait_status(CLOCK_STATUS, 32'h1, 32'h1, 20);
    repeat (20) @(posedge sclk);
    expect_read(STICKY, 32'h2, 32'h2);
    apb_write(CLOCK_STOP, 0);
    wait_status(CLOCK_STATUS, 32'h1, 32'h0, 20);
    repeat (10) @(posedge pclk);
    apb_write(STICKY, 32'h2);
    expect_read(STICKY, '1, 0);

    $display("FIGURE restart_cycles %0d", restart_worst);
    $display("symbols received %0d", received);
    report_flushes();
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "infrastructure test failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
