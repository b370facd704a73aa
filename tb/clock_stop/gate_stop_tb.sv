// random stops and restarts of the three stoppable domains through CLOCK_STOP, without traffic
`timescale 1ns/10ps
module gate_stop_tb;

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
  int events = 200;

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

  initial begin #1.3; forever #(7.407 / 2) cclk = ~cclk; end
  initial begin #4.1; forever #(11.111 / 2) sclk = ~sclk; end
  initial begin #2.6; forever #(8.0 / 2) dclk = ~dclk; end
  initial begin #0.7; forever #(20.0 / 2) pclk = ~pclk; end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // each event flips one domain's stop bit and holds for a random 2 to 100 PCLK cycles
  initial begin
    logic [2:0] stop;
    int seed;
    stop = 3'b000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("events=%d", events)) events = 200;
    #163.0;
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    for (int count = 0; count < events; count++) begin
      stop[$urandom_range(2, 0)] ^= 1'b1;
      apb_write(12'h008, {29'd0, stop});
      repeat ($urandom_range(100, 2)) @(posedge pclk);
    end
    apb_write(12'h008, 32'd0);
    repeat (20) @(posedge pclk);
    $finish;
  end

endmodule
