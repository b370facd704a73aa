// every flop of a netlist reports an unknown output when the reset testbench asks
`timescale 1ns/10ps
package flop_check_pkg;
  event check;
  int unknown_flops = 0;
endpackage

module flop_state_check (
  input wire q
);
  always @(flop_check_pkg::check) begin
    if ($isunknown(q)) begin
      flop_check_pkg::unknown_flops++;
      if (flop_check_pkg::unknown_flops <= 10) $display("unknown after reset: flop %m");
    end
  end
endmodule

bind sg13g2_sdfrbpq_1 flop_state_check u_state_check (.q(Q));
bind sg13g2_sdfrbpq_2 flop_state_check u_state_check (.q(Q));
bind sg13g2_sdfrbp_1 flop_state_check u_state_check (.q(Q));
bind sg13g2_sdfrbp_2 flop_state_check u_state_check (.q(Q));
bind sg13g2_dfrbpq_1 flop_state_check u_state_check (.q(Q));
bind sg13g2_dfrbpq_2 flop_state_check u_state_check (.q(Q));
bind sg13g2_dfrbp_1 flop_state_check u_state_check (.q(Q));
bind sg13g2_dfrbp_2 flop_state_check u_state_check (.q(Q));
