// frequency_estimator_lag of release 1.1 (63e0197), kept as the reference of this check
// One lag of the frequency estimator: a history entry, a multiplier and a ring of three sums.
// The entry holds the pilot symbol LAG places back as c, c - d and -(c + d). In the three
// phases of a slot the multiplier forms c (a + b), a (-(c + d)) and b (c - d) from the
// broadcast operand, and the ring adds each to its own sum. In readout the rings of all lags
// form one shift chain towards lag 1.
module frequency_estimator_lag_release_1_1 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [8:0]  operand,
  input  logic               push,
  input  logic               clear_valid,
  input  logic               entry_in_valid,
  input  logic signed [7:0]  entry_in_c,
  input  logic signed [8:0]  entry_in_difference,
  input  logic signed [8:0]  entry_in_negated,
  output logic               entry_valid,
  output logic signed [7:0]  entry_c,
  output logic signed [8:0]  entry_difference,
  output logic signed [8:0]  entry_negated,
  input  logic               readout,
  input  logic signed [29:0] chain_in,
  output logic signed [29:0] chain_out
);

  // history entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_c <= '0;
      entry_difference <= '0;
      entry_negated <= '0;
    end else if (slot_phase == 2'd2 && push) begin
      entry_valid <= entry_in_valid && !clear_valid;
      entry_c <= entry_in_c;
      entry_difference <= entry_in_difference;
      entry_negated <= entry_in_negated;
    end
  end

  // history operand of this phase
  logic signed [8:0] history;

  always_comb begin
    case (slot_phase)
      2'd0: history = 9'(entry_c);
      2'd1: history = entry_negated;
      default: history = entry_difference;
    endcase
    if (!entry_valid) begin
      history = '0;
    end
  end

  logic signed [17:0] product;

  assign product = operand * history;

  // ring of the three sums
  logic signed [29:0] ring0;
  logic signed [29:0] ring1;
  logic signed [29:0] ring2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring0 <= '0;
      ring1 <= '0;
      ring2 <= '0;
    end else begin
      ring0 <= readout ? chain_in : ring2 + 30'(product);
      ring1 <= ring0;
      ring2 <= ring1;
    end
  end

  assign chain_out = ring2;

endmodule
