// One rail of the polyphase interpolator. Four multipliers, one per tap, form the
// mid-point interpolant in slot phase 1 and the on-time interpolant in slot phase 2.
// The two differ only in the sample window, which moves on by one sample between them.
// The mid-point serves only the detector, which takes it divided by four.
module timing_loop_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [5:0]  tap0,
  input  logic signed [8:0]  tap1,
  input  logic signed [8:0]  tap2,
  input  logic signed [5:0]  tap3,
  input  logic signed [7:0]  history_older,
  input  logic signed [7:0]  history_old,
  input  logic signed [7:0]  head0,
  input  logic signed [7:0]  head1,
  input  logic signed [7:0]  head2,
  output logic signed [8:0]  midpoint,
  output logic signed [11:0] ontime
);

  logic              ontime_cycle;
  logic signed [7:0] sample0;
  logic signed [7:0] sample1;
  logic signed [7:0] sample2;
  logic signed [7:0] sample3;

  // Decode phase 2 from phase 1 a cycle ahead, so the window select starts at a local
  // flop and not at the sequencer's slot_phase, which crosses the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ontime_cycle <= 1'b0;
    end else begin
      ontime_cycle <= slot_phase == 2'd1;
    end
  end

  // sample window
  assign sample0 = ontime_cycle ? history_old : history_older;
  assign sample1 = ontime_cycle ? head0 : history_old;
  assign sample2 = ontime_cycle ? head1 : head0;
  assign sample3 = ontime_cycle ? head2 : head1;

  // tap products and rounded sum
  logic signed [13:0] product0;
  logic signed [16:0] product1;
  logic signed [16:0] product2;
  logic signed [13:0] product3;
  logic signed [17:0] sum;

  assign product0 = tap0 * sample0;
  assign product1 = tap1 * sample1;
  assign product2 = tap2 * sample2;
  assign product3 = tap3 * sample3;
  assign sum = product0 + product1 + product2 + product3 + 18'sd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      midpoint <= '0;
      ontime <= '0;
    end else begin
      if (slot_phase == 2'd1) begin
        midpoint <= sum[16:8];
      end
      if (ontime_cycle) begin
        ontime <= sum[17:6];
      end
    end
  end

endmodule
