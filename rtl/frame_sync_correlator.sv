// Differential SOF correlator: one product of consecutive symbols a slot into a 25-deep window,
// and the signed sum of the window against the SOF's differential pattern in three groups, one
// group a cycle. The cheap magnitude of the sum is ready two slots after the symbol arrived.
module frame_sync_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         phase,
  input  logic signed [11:0] tl_i,
  input  logic signed [11:0] tl_q,
  output logic [10:0]        metric
);

  localparam int TERMS = 25;

  // bit m-1 set where the product m enters the sum negated
  localparam logic [TERMS-1:0] NEGATIVE = 25'h12D910F;

  function automatic logic signed [5:0] saturate6(input logic signed [8:0] value);
    if (value > 9'sd31) begin
      return 6'sd31;
    end else if (value < -9'sd32) begin
      return -6'sd32;
    end else begin
      return value[5:0];
    end
  endfunction

  // symbol cut to 6 bits
  logic signed [5:0] new_i;
  logic signed [5:0] new_q;
  logic signed [5:0] old_i;
  logic signed [5:0] old_q;

  assign new_i = saturate6(9'(tl_i >>> 4));
  assign new_q = saturate6(9'(tl_q >>> 4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_i <= '0;
      old_q <= '0;
    end else if (phase[2]) begin
      old_i <= new_i;
      old_q <= new_q;
    end
  end

  // differential product, real part in phase 0 and imaginary part in phase 1
  logic signed [5:0]  left_c;
  logic signed [5:0]  left_d;
  logic signed [11:0] product_c;
  logic signed [11:0] product_d;
  logic signed [12:0] product;
  logic signed [5:0]  product_cut;
  logic signed [5:0]  product_re;
  logic signed [5:0]  product_im;

  assign left_c = phase[0] ? new_i : new_q;
  assign left_d = phase[0] ? new_q : new_i;
  assign product_c = left_c * old_i;
  assign product_d = left_d * old_q;
  assign product = phase[0] ? 13'(product_c) + 13'(product_d) : 13'(product_c) - 13'(product_d);
  assign product_cut = saturate6(product[12:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      if (phase[0]) begin
        product_re <= product_cut;
      end
      if (phase[1]) begin
        product_im <= product_cut;
      end
    end
  end

  // product window, oldest first
  logic signed [5:0] window_re [TERMS];
  logic signed [5:0] window_im [TERMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < TERMS; m++) begin
        window_re[m] <= '0;
        window_im[m] <= '0;
      end
    end else if (phase[2]) begin
      for (int m = 0; m < TERMS - 1; m++) begin
        window_re[m] <= window_re[m + 1];
        window_im[m] <= window_im[m + 1];
      end
      window_re[TERMS - 1] <= product_re;
      window_im[TERMS - 1] <= product_im;
    end
  end

  // group sums: products 1 to 9 in phase 0, 10 to 17 in phase 1, 18 to 25 in phase 2
  logic signed [9:0] group_re;
  logic signed [9:0] group_im;

  always_comb begin
    group_re = '0;
    group_im = '0;
    for (int j = 0; j < 9; j++) begin
      logic signed [5:0] term_re;
      logic signed [5:0] term_im;
      logic negative;
      term_re = '0;
      term_im = '0;
      negative = 1'b0;
      if (phase[0]) begin
        term_re = window_re[j];
        term_im = window_im[j];
        negative = NEGATIVE[j];
      end else if (j < 8 && phase[1]) begin
        term_re = window_re[9 + j];
        term_im = window_im[9 + j];
        negative = NEGATIVE[9 + j];
      end else if (j < 8) begin
        term_re = window_re[17 + j];
        term_im = window_im[17 + j];
        negative = NEGATIVE[17 + j];
      end
      if (negative) begin
        group_re = group_re - 10'(term_re);
        group_im = group_im - 10'(term_im);
      end else begin
        group_re = group_re + 10'(term_re);
        group_im = group_im + 10'(term_im);
      end
    end
  end

  // accumulator: the sum of a window is complete at the end of the next slot's phase 0
  logic signed [9:0]  partial_re;
  logic signed [9:0]  partial_im;
  logic signed [10:0] sum_re;
  logic signed [10:0] sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re <= '0;
      partial_im <= '0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      partial_re <= group_re;
      partial_im <= group_im;
      if (phase[1]) begin
        sum_re <= 11'(partial_re);
        sum_im <= 11'(partial_im);
      end else begin
        sum_re <= sum_re + 11'(partial_re);
        sum_im <= sum_im + 11'(partial_im);
      end
    end
  end

  // cheap magnitude, loaded in phase 1
  logic [9:0] magnitude_re;
  logic [9:0] magnitude_im;
  logic [9:0] larger;
  logic [9:0] smaller;

  assign magnitude_re = sum_re[10] ? 10'(-sum_re) : sum_re[9:0];
  assign magnitude_im = sum_im[10] ? 10'(-sum_im) : sum_im[9:0];
  assign larger = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
  assign smaller = (magnitude_re > magnitude_im) ? magnitude_im : magnitude_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (phase[1]) begin
      metric <= 11'(larger) + 11'(smaller >> 1);
    end
  end

endmodule
