// four-state reset check: no control output or control register unknown after reset
`timescale 1ns/10ps
module reset_tb;

  logic cclk = 1'b0;
  logic sclk = 1'b0;
  logic dclk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire sym_valid;
  wire [9:0] sym_i;
  wire [9:0] sym_q;
  wire sym_sof;
  wire sym_pilot;
  wire [7:0] scan_out;
  int errors = 0;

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

  // functional clocks, started at unrelated phases
  initial begin #1.3; forever #(7.407 / 2) cclk = ~cclk; end
  initial begin #4.1; forever #(11.111 / 2) sclk = ~sclk; end
  initial begin #2.6; forever #(8.0 / 2) dclk = ~dclk; end
  initial begin #0.7; forever #(20.0 / 2) pclk = ~pclk; end

  task automatic known(input string name, input logic [63:0] value, input int width);
    string bits = "";
    logic unknown = 1'b0;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", value[bit_index])};
      if ($isunknown(value[bit_index])) unknown = 1'b1;
    end
    if (unknown) begin
      $display("unknown after reset: %s = %s", name, bits);
      errors++;
    end
  endtask

  task automatic check_ports(input string when);
    known({when, " sym_valid"}, sym_valid, 1);
    known({when, " apb_pready"}, apb_pready, 1);
    known({when, " apb_pslverr"}, apb_pslverr, 1);
    known({when, " scan_out"}, scan_out, 8);
  endtask

`ifdef CONTROL_STATE
  // control registers and nets of the top level, and the clocks behind the gates
  task automatic check_control();
    known("pclk_rst_n", dut.pclk_rst_n, 1);
    known("sclk_rst_n", dut.sclk_rst_n, 1);
    known("cclk_rst_n", dut.cclk_rst_n, 1);
    known("dclk_rst_n", dut.dclk_rst_n, 1);
    known("sclk_chip_rst_n", dut.sclk_chip_rst_n, 1);
    known("cclk_chip_rst_n", dut.cclk_chip_rst_n, 1);
    known("dclk_chip_rst_n", dut.dclk_chip_rst_n, 1);
    known("soft_reset", dut.soft_reset, 3);
    known("clock_stop", dut.clock_stop, 3);
    known("sclk_stop_seen", dut.sclk_stop_seen, 1);
    known("cclk_stop_seen", dut.cclk_stop_seen, 1);
    known("dclk_gate_closed", dut.dclk_gate_closed, 1);
    known("gate_closed", dut.gate_closed, 3);
    known("domain_in_reset", dut.domain_in_reset, 3);
    known("flush_pending", dut.flush_pending, 2);
    known("core_enable", dut.core_enable, 1);
    known("slot_phase", dut.slot_phase, 2);
    known("sync_state", dut.sync_state, 2);
    known("cclk_config_busy", dut.cclk_config_busy, 1);
    known("input_config_busy", dut.input_config_busy, 1);
    known("output_config_busy", dut.output_config_busy, 1);
    known("input_write_enable", dut.input_write_enable, 1);
    known("input_read_enable", dut.input_read_enable, 1);
    known("output_write_enable", dut.output_write_enable, 1);
    known("output_read_enable", dut.output_read_enable, 1);
    known("pp_valid", dut.pp_valid, 1);
    known("fe_strobe", dut.fe_strobe, 1);
    known("cfg_apply", dut.cfg_apply, 1);
  endtask

  // a gated clock must never be unknown once the reset is over
  logic clocks_watched = 1'b0;
  always @(dut.sclk_gated or dut.cclk_gated or dut.dclk_gated or dut.core_clk or clocks_watched) begin
    if (clocks_watched && $isunknown({dut.sclk_gated, dut.cclk_gated, dut.dclk_gated, dut.core_clk})) begin
      if (errors < 20) $display("unknown gated clock at %0t: sclk %b cclk %b dclk %b core %b",
                                $time, dut.sclk_gated, dut.cclk_gated, dut.dclk_gated, dut.core_clk);
      errors++;
    end
  end
`endif

`ifdef FLOP_STATE
  // every flop of the netlist
  task automatic check_flops();
    int counted;
    counted = flop_check_pkg::unknown_flops;
    -> flop_check_pkg::check;
    #0.1;
    if (flop_check_pkg::unknown_flops > counted) begin
      $display("unknown after reset: %0d flops", flop_check_pkg::unknown_flops - counted);
      errors++;
    end
  endtask
`endif

  // one APB read, data taken at the end of the access phase
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    #(20.0 - 2.0);
    known($sformatf("apb_pready in the read of 0x%03h", address), apb_pready, 1);
    if (apb_pready === 1'b1) begin
      known($sformatf("apb_prdata of 0x%03h", address), apb_prdata, 32);
      known($sformatf("apb_pslverr in the read of 0x%03h", address), apb_pslverr, 1);
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // reset for at least eight cycles of every clock, released between edges
    #163.0;
    rst_n = 1'b1;
    repeat (24) @(posedge pclk);
    #3.0;
    check_ports("after reset:");
`ifdef CONTROL_STATE
    check_control();
    clocks_watched = 1'b1;
`endif
`ifdef FLOP_STATE
    check_flops();
`endif

    // every mapped register, then one unmapped address
    for (int address = 'h000; address <= 'h044; address += 4) apb_read(address);
    apb_read(12'h100);
    repeat (8) @(posedge pclk);
    check_ports("after the reads:");
`ifdef CONTROL_STATE
    check_control();
`endif
`ifdef FLOP_STATE
    check_flops();
`endif

    if (errors) $fatal(1, "reset: %0d unknown values", errors);
    $display("RESET PASS");
    $finish;
  end

endmodule
