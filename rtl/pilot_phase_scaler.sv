// Gain scaling of the pilot phase unit and the quarter-turn step ahead of the rotation.
// One multiplier scales I in slot phase 0 and Q in phase 1, and at the end of phase 2 the
// symbol is turned by minus the phase's nearest quarter turn, leaving a residue of at most
// an eighth of a turn for the CORDIC stages.
module pilot_phase_scaler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [13:0] symbol_i,
  input  logic signed [13:0] symbol_q,
  input  logic [13:0]        gain,
  input  logic [15:0]        phase,
  output logic signed [15:0] turned_i,
  output logic signed [15:0] turned_q,
  output logic signed [14:0] residue
);

  localparam logic signed [17:0] SCALED_MAX = 18'sd8191;

  logic signed [13:0] operand;
  logic signed [28:0] product;
  logic signed [17:0] rounded;
  logic signed [13:0] scaled;

  assign operand = (slot_phase == 2'd0) ? symbol_i : symbol_q;
  assign product = operand * $signed({1'b0, gain});
  assign rounded = 18'((product + 29'sd1024) >>> 11);

  always_comb begin
    if (rounded > SCALED_MAX) begin
      scaled = 14'(SCALED_MAX);
    end else if (rounded < -SCALED_MAX) begin
      scaled = 14'(-SCALED_MAX);
    end else begin
      scaled = 14'(rounded);
    end
  end

  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else if (slot_phase == 2'd0) begin
      scaled_i <= scaled;
    end else if (slot_phase == 2'd1) begin
      scaled_q <= scaled;
    end
  end

  // quarter turn and residue
  logic [15:0] shifted;

  assign shifted = phase + 16'd8192;
  assign residue = $signed({1'b0, shifted[13:0]}) - 15'sd8192;

  always_comb begin
    case (shifted[15:14])
      2'd0: begin
        turned_i = 16'(scaled_i);
        turned_q = 16'(scaled_q);
      end
      2'd1: begin
        turned_i = 16'(scaled_q);
        turned_q = -16'(scaled_i);
      end
      2'd2: begin
        turned_i = -16'(scaled_i);
        turned_q = -16'(scaled_q);
      end
      default: begin
        turned_i = -16'(scaled_q);
        turned_q = 16'(scaled_i);
      end
    endcase
  end

endmodule
