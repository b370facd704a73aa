// Folded CORDIC block of the derotator: two rotation-mode iterations a cycle, six a slot.
// It loads its input in slot phase 2 and holds the result after phase 1 of the next slot,
// which is where the following block or the output rounding takes it.
module carrier_loop_cordic #(
  parameter int FIRST = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,
  input  logic signed [16:0] in_z,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic signed [16:0] out_z
);

  // atan(2^-i) in 2^-18 cycle
  localparam logic signed [16:0] ATAN [12] = '{
    17'sd32768, 17'sd19344, 17'sd10221, 17'sd5188, 17'sd2604, 17'sd1303,
    17'sd652, 17'sd326, 17'sd163, 17'sd81, 17'sd41, 17'sd20
  };

  // pass 0 in phase 2, pass 1 in phase 0, pass 2 in phase 1
  logic [1:0] pass;

  always_comb begin
    case (slot_phase)
      2'd2: pass = 2'd0;
      2'd0: pass = 2'd1;
      default: pass = 2'd2;
    endcase
  end

  logic signed [17:0] x0;
  logic signed [17:0] y0;
  logic signed [16:0] z0;

  assign x0 = (slot_phase == 2'd2) ? in_x : out_x;
  assign y0 = (slot_phase == 2'd2) ? in_y : out_y;
  assign z0 = (slot_phase == 2'd2) ? in_z : out_z;

  // first iteration of the pair
  logic signed [17:0] shifted_x0;
  logic signed [17:0] shifted_y0;
  logic signed [16:0] angle0;

  always_comb begin
    case (pass)
      2'd0: begin
        shifted_x0 = x0 >>> (FIRST);
        shifted_y0 = y0 >>> (FIRST);
        angle0 = ATAN[FIRST];
      end
      2'd1: begin
        shifted_x0 = x0 >>> (FIRST + 2);
        shifted_y0 = y0 >>> (FIRST + 2);
        angle0 = ATAN[FIRST + 2];
      end
      default: begin
        shifted_x0 = x0 >>> (FIRST + 4);
        shifted_y0 = y0 >>> (FIRST + 4);
        angle0 = ATAN[FIRST + 4];
      end
    endcase
  end

  logic signed [17:0] x1;
  logic signed [17:0] y1;
  logic signed [16:0] z1;

  assign x1 = z0[16] ? x0 + shifted_y0 : x0 - shifted_y0;
  assign y1 = z0[16] ? y0 - shifted_x0 : y0 + shifted_x0;
  assign z1 = z0[16] ? z0 + angle0 : z0 - angle0;

  // second iteration of the pair
  logic signed [17:0] shifted_x1;
  logic signed [17:0] shifted_y1;
  logic signed [16:0] angle1;

  always_comb begin
    case (pass)
      2'd0: begin
        shifted_x1 = x1 >>> (FIRST + 1);
        shifted_y1 = y1 >>> (FIRST + 1);
        angle1 = ATAN[FIRST + 1];
      end
      2'd1: begin
        shifted_x1 = x1 >>> (FIRST + 3);
        shifted_y1 = y1 >>> (FIRST + 3);
        angle1 = ATAN[FIRST + 3];
      end
      default: begin
        shifted_x1 = x1 >>> (FIRST + 5);
        shifted_y1 = y1 >>> (FIRST + 5);
        angle1 = ATAN[FIRST + 5];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x <= '0;
      out_y <= '0;
      out_z <= '0;
    end else begin
      out_x <= z1[16] ? x1 + shifted_y1 : x1 - shifted_y1;
      out_y <= z1[16] ? y1 - shifted_x1 : y1 + shifted_x1;
      out_z <= z1[16] ? z1 + angle1 : z1 - angle1;
    end
  end

endmodule
