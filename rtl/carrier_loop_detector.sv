// Delay and multiply detector over known fields, read from the loop's own output.
// Each symbol is rounded to 8 bits and turned back by its known quadrant, and the field sums
// Im(w(k) conj(w(k-1))) with one multiplier in phases 1 and 2. After the last symbol of a
// locked field the update flag asks the loop filter to take the sum in the next slot.
module carrier_loop_detector
  import maloja_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot_phase,
  input  logic signed [13:0]    cl_i,
  input  logic signed [13:0]    cl_q,
  input  logic [FLAG_WIDTH-1:0] cl_flags,
  output logic signed [21:0]    detector_sum,
  output logic                  update
);

  // round to radius 64 and hold to +-127
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;
  logic signed [7:0]  narrow_i;
  logic signed [7:0]  narrow_q;

  assign rounded_i = 11'((15'(cl_i) + 15'sd8) >>> 4);
  assign rounded_q = 11'((15'(cl_q) + 15'sd8) >>> 4);

  always_comb begin
    if (rounded_i > 11'sd127) begin
      narrow_i = 8'sd127;
    end else if (rounded_i < -11'sd127) begin
      narrow_i = -8'sd127;
    end else begin
      narrow_i = 8'(rounded_i);
    end
    if (rounded_q > 11'sd127) begin
      narrow_q = 8'sd127;
    end else if (rounded_q < -11'sd127) begin
      narrow_q = -8'sd127;
    end else begin
      narrow_q = 8'(rounded_q);
    end
  end

  // strip the known quadrant
  logic [1:0]        reference;
  logic signed [7:0] stripped_i;
  logic signed [7:0] stripped_q;

  assign reference = cl_flags[FLAG_REF_LSB +: 2];

  always_comb begin
    case (reference)
      2'd1: begin
        stripped_i = narrow_q;
        stripped_q = -narrow_i;
      end
      2'd2: begin
        stripped_i = -narrow_i;
        stripped_q = -narrow_q;
      end
      2'd3: begin
        stripped_i = -narrow_q;
        stripped_q = narrow_i;
      end
      default: begin
        stripped_i = narrow_i;
        stripped_q = narrow_q;
      end
    endcase
  end

  // symbol pair and field state, taken in phase 0
  logic signed [7:0] current_i;
  logic signed [7:0] current_q;
  logic signed [7:0] previous_i;
  logic signed [7:0] previous_q;
  logic              open;
  logic              start;
  logic              pair;
  logic              finish;
  logic              known;
  logic              last;

  assign known = cl_flags[FLAG_KNOWN];
  assign last = cl_flags[FLAG_FIELD_LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i <= '0;
      current_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
      open <= 1'b0;
      start <= 1'b0;
      pair <= 1'b0;
      finish <= 1'b0;
    end else if (slot_phase == 2'd0) begin
      current_i <= stripped_i;
      current_q <= stripped_q;
      previous_i <= current_i;
      previous_q <= current_q;
      open <= known && !last;
      start <= known && !open;
      pair <= known && open;
      finish <= known && open && last && cl_flags[FLAG_LOCKED];
    end
  end

  // one multiplier, two products
  logic signed [7:0]  left;
  logic signed [7:0]  right;
  logic signed [15:0] product;

  assign left = (slot_phase == 2'd1) ? current_q : current_i;
  assign right = (slot_phase == 2'd1) ? previous_i : previous_q;
  assign product = left * right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_sum <= '0;
      update <= 1'b0;
    end else begin
      if (slot_phase == 2'd1) begin
        if (start) begin
          detector_sum <= '0;
        end else if (pair) begin
          detector_sum <= detector_sum + 22'(product);
        end
      end
      if (slot_phase == 2'd2) begin
        if (pair) begin
          detector_sum <= detector_sum - 22'(product);
        end
        update <= finish;
      end
    end
  end

endmodule
