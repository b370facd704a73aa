// One CORDIC stage of the output rotation: three micro-rotations, one a cycle, starting at
// shift FIRST. The stage loads at the end of slot phase 2, iterates at the end of phases 0
// and 1, and its third micro-rotation feeds the next stage's load.
module pilot_phase_rotator #(
  parameter int FIRST = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [14:0] in_residue,
  input  logic [4:0]         in_flags,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic signed [14:0] out_residue,
  output logic [4:0]         out_flags
);

  logic signed [15:0] stage_i;
  logic signed [15:0] stage_q;
  logic signed [14:0] stage_residue;

  logic [3:0]         shift;
  logic signed [14:0] angle;
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;

  assign shift = 4'(FIRST) + {2'b00, slot_phase};
  assign shifted_i = stage_i >>> shift;
  assign shifted_q = stage_q >>> shift;

  always_comb begin
    case (shift)
      4'd0: angle = 15'sd8192;
      4'd1: angle = 15'sd4836;
      4'd2: angle = 15'sd2555;
      4'd3: angle = 15'sd1297;
      4'd4: angle = 15'sd651;
      4'd5: angle = 15'sd326;
      4'd6: angle = 15'sd163;
      4'd7: angle = 15'sd81;
      4'd8: angle = 15'sd41;
      4'd9: angle = 15'sd20;
      4'd10: angle = 15'sd10;
      default: angle = 15'sd5;
    endcase
  end

  // turn by minus the residue's sign
  always_comb begin
    if (!stage_residue[14]) begin
      out_i = stage_i + shifted_q;
      out_q = stage_q - shifted_i;
      out_residue = stage_residue - angle;
    end else begin
      out_i = stage_i - shifted_q;
      out_q = stage_q + shifted_i;
      out_residue = stage_residue + angle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_i <= '0;
      stage_q <= '0;
      stage_residue <= '0;
      out_flags <= '0;
    end else if (slot_phase == 2'd2) begin
      stage_i <= in_i;
      stage_q <= in_q;
      stage_residue <= in_residue;
      out_flags <= in_flags;
    end else begin
      stage_i <= out_i;
      stage_q <= out_q;
      stage_residue <= out_residue;
    end
  end

endmodule
