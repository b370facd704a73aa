// Proportional-integral loop filter with power-of-two gains. Both paths start from the
// previous integrator value, so the two shifts and additions run side by side in slot
// phase 2, and each result saturates to its register width. The proportional path takes
// the error times 4 and the integral path times 512, both shifted right by their register
// field, so that the reset shifts give a quarter and a half of the error.
module timing_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [17:0] error,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  output logic signed [16:0] loop_word
);

  logic signed [23:0] integrator;

  // gain shifts
  logic signed [19:0] error_proportional;
  logic signed [26:0] error_integral;
  logic signed [19:0] proportional;
  logic signed [26:0] integral;

  assign error_proportional = {error, 2'b0};
  assign error_integral = {error, 9'b0};
  assign proportional = error_proportional >>> kp_shift;
  assign integral = error_integral >>> ki_shift;

  // sums and saturation
  logic signed [15:0] integrator_scaled;
  logic signed [22:0] loop_sum;
  logic signed [30:0] integrator_sum;
  logic               loop_fits;
  logic               integrator_fits;

  assign integrator_scaled = integrator[23:8];
  assign loop_sum = 23'(proportional) + 23'(integrator_scaled);
  assign integrator_sum = 31'(integral) + 31'(integrator);
  assign loop_fits = loop_sum[22:16] == {7{loop_sum[16]}};
  assign integrator_fits = integrator_sum[30:23] == {8{integrator_sum[23]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_word <= '0;
      integrator <= '0;
    end else if (slot_phase == 2'd2) begin
      if (loop_fits) begin
        loop_word <= loop_sum[16:0];
      end else begin
        loop_word <= {loop_sum[22], {16{!loop_sum[22]}}};
      end
      if (integrator_fits) begin
        integrator <= integrator_sum[23:0];
      end else begin
        integrator <= {integrator_sum[30], {23{!integrator_sum[30]}}};
      end
    end
  end

endmodule
