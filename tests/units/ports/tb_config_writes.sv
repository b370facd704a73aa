// Configuration writes one at a time, on maloja_sync with stub core units: each write of a
// configuration register, made alone, starts the transfer of its set into its clock domain, so
// that STATUS[8] (CONFIG_BUSY) reads 1 in the access right behind it and falls once the set has
// landed
`timescale 1ps / 1ps

module tb_config_writes;

  localparam logic [11:0] STATUS = 12'h034;
  localparam int REGISTERS = 9;
  // every configuration register, with a value that differs from its reset value in each field
  localparam logic [11:0] ADDRESS [REGISTERS] = '{
    12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
  localparam string NAME [REGISTERS] = '{
    "FRAME_CONFIG", "SCRAMBLING", "TIMING_GAIN", "CARRIER_GAIN", "SOF_THRESHOLD", "SYNC_CONFIG",
    "FREQ_AVERAGE", "INPUT_CONFIG", "OUTPUT_CONFIG"};
  localparam logic [31:0] VALUE [REGISTERS] = '{
    32'h0000_000B, 32'h0001_2345, 32'h0000_0903, 32'h0000_0904, 32'h0000_0155, 32'h0000_0201,
    32'h0000_0020, 32'h0000_0001, 32'h0000_0001};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h0000_0000, 32'h0000_0000, 32'h0000_0A04, 32'h0000_0A06, 32'h0000_0140, 32'h0000_0302,
    32'h0000_0010, 32'h0000_0000, 32'h0000_0000};

  logic sclk = 1'b0;
  logic cclk = 1'b0;
  logic dclk = 1'b0;
  logic pclk = 1'b0;

  always #5556 sclk = ~sclk;
  always #3704 cclk = ~cclk;
  always #4000 dclk = ~dclk;
  always #10000 pclk = ~pclk;

  logic        rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        sym_valid;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic        sym_sof;
  logic        sym_pilot;
  logic [7:0]  scan_out;

  maloja_sync dut (
    .sclk        (sclk),
    .smp_valid   (1'b0),
    .smp_i       (8'd0),
    .smp_q       (8'd0),
    .dclk        (dclk),
    .sym_valid   (sym_valid),
    .sym_ready   (1'b1),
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

  int edges_since_release = 0;

  always @(posedge pclk) begin
    if (rst_n !== 1'b1) edges_since_release <= 0;
    else if (edges_since_release < 1000) edges_since_release <= edges_since_release + 1;
  end

  // A transfer in the manner of an APB master, which waits for apb_pready in its access phase.
  // Returns which edge after the release of rst_n completed it (1 for the first).
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] value,
                          output logic [31:0] data, output int completed_at);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b", apb_pready));
    end
    completed_at = rst_n === 1'b1 ? edges_since_release + 1 : 0;
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr %b", apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // STATUS until CONFIG_BUSY reads 0; returns the number of reads
  task automatic wait_idle(input string what, output int reads);
    logic [31:0] data;
    int completed_at;
    reads = 0;
    do begin
      transfer(1'b0, STATUS, 32'h0, data, completed_at);
      reads++;
    end while (data[8] === 1'b1 && reads < 200);
    if (data[8] !== 1'b0)
      fail($sformatf("CONFIG_BUSY still %b after %0d reads, %s", data[8], reads, what));
  endtask

  initial begin
    logic [31:0] data;
    int completed_at;
    int reads;
    logic busy;

    repeat (3) @(posedge pclk);
    #2000 rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    wait_idle("after reset", reads);

    // each register alone with a new value, then alone again with its reset value, so that no
    // write rides on another's transfer
    for (int n = 0; n < REGISTERS; n++) begin
      for (int pass = 0; pass < 2; pass++) begin
        transfer(1'b1, ADDRESS[n], pass == 0 ? VALUE[n] : RESET_VALUE[n], data, completed_at);
        transfer(1'b0, STATUS, 32'h0, data, completed_at);
        busy = data[8];
        if (busy !== 1'b1)
          fail($sformatf("CONFIG_BUSY %b in the read right after a write of %s alone", data[8], NAME[n]));
        wait_idle($sformatf("write of %s", NAME[n]), reads);
        $display("%-13s write %0d: CONFIG_BUSY %b right after it, 0 after %0d more reads of STATUS",
                 NAME[n], pass, busy, reads);
        transfer(1'b0, ADDRESS[n], 32'h0, data, completed_at);
        if (data !== (pass == 0 ? VALUE[n] : RESET_VALUE[n]))
          fail($sformatf("%s reads 0x%08h after the write of 0x%08h", NAME[n], data,
                         pass == 0 ? VALUE[n] : RESET_VALUE[n]));
      end
    end

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "configuration write test failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd50_000_000);
    $display("FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
