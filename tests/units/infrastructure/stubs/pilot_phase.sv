// test stub: fixed delay of four slots
module pilot_phase
  import maloja_pkg::*;
(
  input  logic clk, input logic rst_n, input logic [1:0] slot_phase,
  input  logic signed [13:0] cl_i, cl_q, input logic [FLAG_WIDTH-1:0] cl_flags,
  input  logic [1:0] cfg_modulation, input logic cfg_apply,
  output logic signed [9:0] pp_i, pp_q,
  output logic pp_valid, pp_sof, pp_pilot,
  output logic pp_step_strobe, output logic signed [25:0] pp_step,
  output logic pp_step_header
);
  logic [22:0] line [4];
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin for (int k = 0; k < 4; k++) line[k] <= 0; end
    else if (slot_phase == 2) begin
      line[0] <= {cl_flags[FLAG_PILOT], cl_flags[FLAG_SOF], cl_flags[FLAG_VALID], cl_q[9:0], cl_i[9:0]};
      for (int k = 1; k < 4; k++) line[k] <= line[k-1];
    end
  assign {pp_pilot, pp_sof, pp_valid, pp_q, pp_i} = line[3];
  assign pp_step_strobe = 1'b0;
  assign pp_step = '0;
  assign pp_step_header = 1'b0;
endmodule
