// Chip reset and soft reset of one clock domain
module domain_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic soft_reset,
  output logic chip_rst_n,
  output logic domain_rst_n,
  output logic soft_reset_seen
);

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (chip_rst_n)
  );

  sync_bit u_soft_reset_sync (
    .clk      (clk),
    .rst_n    (chip_rst_n),
    .data_in  (soft_reset),
    .data_out (soft_reset_seen)
  );

  // Both terms are registers on this clock, so a soft reset asserts and releases on an edge.
  assign domain_rst_n = scan_mode ? rst_n : (chip_rst_n & ~soft_reset_seen);

endmodule
