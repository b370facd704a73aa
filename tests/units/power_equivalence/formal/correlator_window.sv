// Miter of release 1.1's frame sync correlator and the current one, with the window invariant
module correlator_window (
  input logic               clk,
  input logic               rst_n,
  input logic signed [11:0] tl_i,
  input logic signed [11:0] tl_q
);

  logic [1:0] slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
    end
  end

  logic [10:0] reference_metric;
  logic [10:0] current_metric;

  frame_sync_correlator_release_1_1 u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .tl_i       (tl_i),
    .tl_q       (tl_q),
    .metric     (reference_metric)
  );

  frame_sync_correlator u_current (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .tl_i       (tl_i),
    .tl_q       (tl_q),
    .metric     (current_metric)
  );

  // start from reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // equal metric and group sums
  always @* begin
    if (rst_n) begin
      assert (reference_metric == current_metric);
      assert (u_reference.lower_re == u_current.lower_re);
      assert (u_reference.lower_im == u_current.lower_im);
      assert (u_reference.upper_re == u_current.upper_re);
      assert (u_reference.upper_im == u_current.upper_im);
    end
  end

  // Invariant for the induction. The old window is the new one turned by 9 places in each
  // phase, with zeros in the two places past the 25 products, and every other register is
  // equal. Each phase has its own constant indices, because a modulo of the phase would make
  // the solver build dividers.
  always @* begin
    if (rst_n) begin
      assert (slot_phase != 2'd3);
      assert (u_reference.phase == 3'b001 << slot_phase);
      assert (u_current.phase == u_reference.phase);
      assert (u_current.real_turn == u_reference.real_turn);
      assert ({u_current.new_i, u_current.new_q, u_current.old_i, u_current.old_q}
              == {u_reference.new_i, u_reference.new_q, u_reference.old_i, u_reference.old_q});
      assert ({u_current.product_c, u_current.product_d, u_current.product_re}
              == {u_reference.product_c, u_reference.product_d, u_reference.product_re});
      assert ({u_current.partial_lower_re, u_current.partial_lower_im, u_current.partial_upper_re,
               u_current.partial_upper_im}
              == {u_reference.partial_lower_re, u_reference.partial_lower_im, u_reference.partial_upper_re,
                  u_reference.partial_upper_im});
      assert ({u_current.sum_re, u_current.sum_im, u_current.magnitude_re, u_current.magnitude_im}
              == {u_reference.sum_re, u_reference.sum_im, u_reference.magnitude_re, u_reference.magnitude_im});
      for (int phase = 0; phase < 3; phase++) begin
        for (int place = 0; place < 27; place++) begin
          if (slot_phase == phase && (place + 9 * phase) % 27 < 25) begin
            assert (u_reference.window_re[place] == u_current.window_re[(place + 9 * phase) % 27]);
            assert (u_reference.window_im[place] == u_current.window_im[(place + 9 * phase) % 27]);
          end else if (slot_phase == phase) begin
            assert (u_reference.window_re[place] == 6'sd0);
            assert (u_reference.window_im[place] == 6'sd0);
          end
        end
      end
    end
  end

endmodule
