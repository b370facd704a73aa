// Differential SOF correlator: one product of consecutive symbols a slot into a 25-deep window,
// and the signed sum of the window against the SOF's differential pattern in three groups, one
// group a cycle. The cheap magnitude of the sum is ready four slots after the symbol arrived.
// The next-to-newest product also goes out to the header check.
module frame_sync_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [11:0] tl_i,
  input  logic signed [11:0] tl_q,
  output logic [10:0]        metric,
  output logic signed [5:0]  lagged_re,
  output logic signed [5:0]  lagged_im
);

  localparam int TERMS = 25;

  // bit m-1 set where the product m enters the sum negated
  localparam logic [TERMS-1:0] NEGATIVE = 25'h12D910F;

  // Own one-hot copies of the slot phase: one for the adders and window, one for the
  // multiplier operand select, so that neither drives a long buffer chain.
  logic [2:0] phase;
  logic       real_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'b001;
      real_turn <= 1'b1;
    end else begin
      case (slot_phase)
        2'd0: phase <= 3'b010;
        2'd1: phase <= 3'b100;
        default: phase <= 3'b001;
      endcase
      real_turn <= slot_phase == 2'd2;
    end
  end

  function automatic logic signed [5:0] saturate6(input logic signed [8:0] value);
    if (value > 9'sd31) begin
      return 6'sd31;
    end else if (value < -9'sd32) begin
      return -6'sd32;
    end else begin
      return value[5:0];
    end
  endfunction

  // symbols cut to 6 bits, the newest and the one before
  logic signed [5:0] new_i;
  logic signed [5:0] new_q;
  logic signed [5:0] old_i;
  logic signed [5:0] old_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_i <= '0;
      new_q <= '0;
      old_i <= '0;
      old_q <= '0;
    end else if (phase[2]) begin
      new_i <= saturate6(9'(tl_i >>> 4));
      new_q <= saturate6(9'(tl_q >>> 4));
      old_i <= new_i;
      old_q <= new_q;
    end
  end

  // differential product: real partial products in phase 0 and imaginary ones in phase 1,
  // each pair combined and cut in the following cycle
  logic signed [5:0]  left_c;
  logic signed [5:0]  left_d;
  logic signed [11:0] product_c;
  logic signed [11:0] product_d;
  logic signed [12:0] product;
  logic signed [5:0]  product_cut;
  logic signed [5:0]  product_re;

  assign left_c = real_turn ? new_i : new_q;
  assign left_d = real_turn ? new_q : new_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_c <= '0;
      product_d <= '0;
    end else begin
      product_c <= left_c * old_i;
      product_d <= left_d * old_q;
    end
  end

  assign product = phase[2] ? 13'(product_c) - 13'(product_d) : 13'(product_c) + 13'(product_d);
  assign product_cut = saturate6(product[12:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
    end else if (phase[1]) begin
      product_re <= product_cut;
    end
  end

  // Product window, shifted once a slot. Each slot phase's adders read nine places of it.
  logic signed [5:0] window_re [TERMS];
  logic signed [5:0] window_im [TERMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TERMS; k++) begin
        window_re[k] <= '0;
        window_im[k] <= '0;
      end
    end else if (phase[2]) begin
      for (int k = 0; k < TERMS - 1; k++) begin
        window_re[k] <= window_re[k + 1];
        window_im[k] <= window_im[k + 1];
      end
      window_re[TERMS - 1] <= product_re;
      window_im[TERMS - 1] <= product_cut;
    end
  end

  assign lagged_re = window_re[TERMS - 2];
  assign lagged_im = window_im[TERMS - 2];

  // group sums in two halves: products 1 to 9 in phase 0, 10 to 18 in phase 1, 19 to 25 in phase 2
  logic signed [9:0] lower_re;
  logic signed [9:0] lower_im;
  logic signed [9:0] upper_re;
  logic signed [9:0] upper_im;

  always_comb begin
    lower_re = '0;
    lower_im = '0;
    upper_re = '0;
    upper_im = '0;
    for (int j = 0; j < 9; j++) begin
      logic negative;
      logic signed [5:0] value_re;
      logic signed [5:0] value_im;
      logic signed [9:0] term_re;
      logic signed [9:0] term_im;
      if (phase[0]) begin
        negative = NEGATIVE[j];
        value_re = window_re[j];
        value_im = window_im[j];
      end else if (phase[1]) begin
        negative = NEGATIVE[9 + j];
        value_re = window_re[9 + j];
        value_im = window_im[9 + j];
      end else if (18 + j < TERMS) begin
        negative = NEGATIVE[(18 + j) % TERMS];
        value_re = window_re[(18 + j) % TERMS];
        value_im = window_im[(18 + j) % TERMS];
      end else begin
        negative = 1'b0;
        value_re = '0;
        value_im = '0;
      end
      term_re = negative ? -10'(value_re) : 10'(value_re);
      term_im = negative ? -10'(value_im) : 10'(value_im);
      if (j < 5) begin
        lower_re = lower_re + term_re;
        lower_im = lower_im + term_im;
      end else begin
        upper_re = upper_re + term_re;
        upper_im = upper_im + term_im;
      end
    end
  end

  // accumulator: the sum of a window is complete at the end of the next slot's phase 0
  logic signed [9:0]  partial_lower_re;
  logic signed [9:0]  partial_lower_im;
  logic signed [9:0]  partial_upper_re;
  logic signed [9:0]  partial_upper_im;
  logic signed [10:0] sum_re;
  logic signed [10:0] sum_im;
  logic signed [10:0] base_re;
  logic signed [10:0] base_im;

  assign base_re = phase[1] ? 11'sd0 : sum_re;
  assign base_im = phase[1] ? 11'sd0 : sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_lower_re <= '0;
      partial_lower_im <= '0;
      partial_upper_re <= '0;
      partial_upper_im <= '0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      partial_lower_re <= lower_re;
      partial_lower_im <= lower_im;
      partial_upper_re <= upper_re;
      partial_upper_im <= upper_im;
      sum_re <= base_re + 11'(partial_lower_re) + 11'(partial_upper_re);
      sum_im <= base_im + 11'(partial_lower_im) + 11'(partial_upper_im);
    end
  end

  // cheap magnitude: absolute values in phase 1, their combination in phase 2
  logic [9:0] magnitude_re;
  logic [9:0] magnitude_im;
  logic [9:0] larger;
  logic [9:0] smaller;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_re <= '0;
      magnitude_im <= '0;
    end else if (phase[1]) begin
      magnitude_re <= sum_re[10] ? 10'(-sum_re) : sum_re[9:0];
      magnitude_im <= sum_im[10] ? 10'(-sum_im) : sum_im[9:0];
    end
  end

  assign larger = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
  assign smaller = (magnitude_re > magnitude_im) ? magnitude_im : magnitude_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (phase[2]) begin
      metric <= 11'(larger) + 11'(smaller >> 1);
    end
  end

endmodule
