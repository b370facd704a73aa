// test stub: passes head sample 0 through, consumes 2,1,3,2 in turn
module timing_loop (
  input  logic clk, input logic rst_n, input logic [1:0] slot_phase,
  input  logic signed [7:0] head_i0, head_q0, head_i1, head_q1, head_i2, head_q2,
  input  logic [3:0] cfg_kp_shift, cfg_ki_shift,
  output logic [1:0] consume,
  output logic signed [11:0] tl_i, tl_q
);
  logic [1:0] slot;
  always_comb begin
    case (slot)
      2'd0: consume = 2'd2;
      2'd1: consume = 2'd1;
      2'd2: consume = 2'd3;
      default: consume = 2'd2;
    endcase
  end
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin slot <= 0; tl_i <= 0; tl_q <= 0; end
    else if (slot_phase == 2) begin
      slot <= slot + 1;
      tl_i <= 12'(head_i0);
      tl_q <= 12'(head_q0);
    end
endmodule
