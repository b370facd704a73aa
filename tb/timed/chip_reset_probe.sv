// chip reset edges in the log, against which the timing check report is read
`timescale 1ns/10ps
module chip_reset_probe (
  input wire rst_n
);
  always @(rst_n)
    $display("chip reset: rst_n %b at %0.3f ns", rst_n, $realtime);
endmodule

bind maloja_sync chip_reset_probe u_chip_reset_probe (.rst_n(rst_n));
