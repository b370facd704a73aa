// APB accesses against the chip reset, on maloja_sync with stub core units
`timescale 1ps / 1ps

module tb_apb_reset;

  localparam logic [11:0] SOF_THRESHOLD = 12'h020;
  localparam logic [11:0] FREQ_AVERAGE  = 12'h028;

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

  // pclk edges since rst_n rose; the register file leaves reset at the second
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

  // A write of 0x31BB to SOF_THRESHOLD whose setup phase starts with rst_n low. rst_n rises
  // after release_edges pclk edges into the transfer: with 0 the first access edge is the second
  // edge after the release, with 1 it is the first, and with 8 rst_n rises in the access phase.
  task automatic write_in_reset(input int release_edges);
    logic [31:0] data;
    int completed_at;

    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    fork
      transfer(1'b1, SOF_THRESHOLD, 32'h31BB, data, completed_at);
      begin
        @(negedge pclk);
        repeat (release_edges) @(posedge pclk);
        #2000 rst_n = 1'b1;
      end
    join
    $display("write with rst_n rising %0d edges in: completed at edge %0d after the release",
             release_edges, completed_at);
    if (completed_at < 3)
      fail($sformatf("write completed at edge %0d after the release, with the register file in reset",
                     completed_at));
    else if (completed_at > 3)
      fail($sformatf("write held until edge %0d after the release, the register file left reset at the second",
                     completed_at));

    transfer(1'b0, SOF_THRESHOLD, 32'h0, data, completed_at);
    if (data !== 32'h31BB) fail($sformatf("SOF_THRESHOLD reads 0x%08h after the write, expected 0x000031BB", data));
    transfer(1'b0, FREQ_AVERAGE, 32'h0, data, completed_at);
    if (data !== 32'h10) fail($sformatf("FREQ_AVERAGE reads 0x%08h, expected its reset value 0x10", data));
  endtask

  initial begin
    repeat (3) @(posedge pclk);
    write_in_reset(8);
    write_in_reset(1);
    write_in_reset(0);

    // The access after the release completes at once, and apb_pready stays high.
    repeat (6) @(posedge pclk);
    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b1) fail("apb_pready low out of reset");
    end

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "APB reset test failed");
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
