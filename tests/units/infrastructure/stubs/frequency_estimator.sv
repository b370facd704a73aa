// test stub
module frequency_estimator
  import maloja_pkg::*;
#(parameter int LAGS = 16) (
  input  logic clk, input logic rst_n, input logic test_enable, input logic [1:0] slot_phase,
  input  logic signed [13:0] cl_i, cl_q, input logic [FLAG_WIDTH-1:0] cl_flags,
  input  logic [7:0] cfg_fields,
  output logic signed [15:0] fe_correction, output logic fe_strobe
);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin fe_correction <= 0; fe_strobe <= 0; end
    else if (slot_phase == 2) begin fe_correction <= 16'(cfg_fields); fe_strobe <= 0; end
endmodule
