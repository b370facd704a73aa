// every flop of a netlist reports an unknown output when the reset testbench asks
`timescale 1ns/10ps
package flop_check_pkg;
  event check;
  int unknown_flops = 0;
endpackage

module flop_state_check (
  input wire q
);
  // Spare flops have their reset tied off and their outputs open until an ECO takes them
  // up, so they stay unknown. They are left out by name.
  bit spare = 1'b0;
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 7 <= path.len(); index++) begin
      if (path.substr(index, index + 6) == ".spare_") spare = 1'b1;
    end
  end

  always @(flop_check_pkg::check) begin
    if (!spare && $isunknown(q)) begin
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
