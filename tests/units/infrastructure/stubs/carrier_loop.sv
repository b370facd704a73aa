// test stub: one-slot pass-through; frequency word shows the applied gains and a slot count
module carrier_loop
  import maloja_pkg::*;
(
  input  logic clk, input logic rst_n, input logic [1:0] slot_phase,
  input  logic signed [11:0] fs_i, fs_q, input logic [FLAG_WIDTH-1:0] fs_flags,
  input  logic [3:0] cfg_kp_shift, cfg_ki_shift,
  input  logic signed [15:0] fe_correction, input logic fe_strobe,
  input  logic signed [25:0] pp_step, input logic pp_step_strobe, input logic pp_step_header,
  output logic signed [13:0] cl_i, cl_q, output logic [FLAG_WIDTH-1:0] cl_flags,
  output logic [31:0] frequency_word
);
  logic [15:0] slots;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin cl_i <= 0; cl_q <= 0; cl_flags <= 0; slots <= 0; end
    else if (slot_phase == 2) begin
      cl_i <= 14'(fs_i); cl_q <= 14'(fs_q); cl_flags <= fs_flags; slots <= slots + 1;
    end
  assign frequency_word = {8'd0, cfg_ki_shift, cfg_kp_shift, slots};
endmodule
