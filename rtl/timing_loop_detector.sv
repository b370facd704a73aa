// Gardner timing-error detector. In slot phase 0 it takes the difference between the
// last two on-time symbols, and in slot phase 1 it multiplies that difference by the
// mid-point between them, before the interpolator overwrites the mid-point.
module timing_loop_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [8:0]  midpoint_i,
  input  logic signed [8:0]  midpoint_q,
  input  logic signed [11:0] ontime_i,
  input  logic signed [11:0] ontime_q,
  output logic signed [17:0] error
);

  // The interpolants stay within +-1022, so the scaled symbols fit in 9 bits.
  logic signed [8:0] scaled_i;
  logic signed [8:0] scaled_q;

  assign scaled_i = ontime_i[11:3];
  assign scaled_q = ontime_q[11:3];

  logic signed [8:0] previous_i;
  logic signed [8:0] previous_q;
  logic signed [8:0] difference_i;
  logic signed [8:0] difference_q;

  // symbol difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      difference_i <= '0;
      difference_q <= '0;
    end else if (slot_phase == 2'd0) begin
      previous_i <= scaled_i;
      previous_q <= scaled_q;
      difference_i <= scaled_i - previous_i;
      difference_q <= scaled_q - previous_q;
    end
  end

  // error product
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  assign product_i = midpoint_i * difference_i;
  assign product_q = midpoint_q * difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (slot_phase == 2'd1) begin
      error <= product_i + product_q;
    end
  end

endmodule
