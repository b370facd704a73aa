// Release 1.1's frame sync correlator against the current one, on the same gated core clock
`timescale 1ns/10ps
module tb_correlator;

  localparam int TERMS = 25;
  localparam logic [TERMS-1:0] NEGATIVE = 25'h12D910F;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // clock stop at the root gate, slot stalls at the core gate
  logic       clock_run = 1'b1;
  logic       ready = 1'b1;
  logic       cclk;
  logic       core_clk;
  logic [1:0] slot_phase;

  sg13g2_slgcp_1 u_root_gate (.CLK(clk), .GATE(clock_run), .SCE(1'b0), .GCLK(cclk));
  sg13g2_slgcp_1 u_core_gate (.CLK(cclk), .GATE(slot_phase != 2'd0 || ready), .SCE(1'b0), .GCLK(core_clk));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
    end
  end

  longint stops = 0;
  longint stops_by_phase [3] = '{0, 0, 0};
  longint stalls = 0;
  longint resets = 0;
  int     stop_left = 0;

  always @(posedge clk) begin
    if (stop_left > 0) begin
      stop_left--;
      clock_run <= stop_left == 0;
    end else if ($urandom % 200 == 0) begin
      stop_left = 1 + $urandom % 12;
      clock_run <= 1'b0;
      stops++;
      stops_by_phase[slot_phase]++;
    end
  end

  always @(posedge cclk) begin
    ready <= $urandom % 6 != 0;
    if (rst_n && slot_phase == 2'd0 && !ready) begin
      stalls++;
    end
  end

  // Symbols change at the slot edge. Now and then the SOF's differential pattern is sent on
  // a QPSK point, so that the metric peaks; otherwise the symbols are random QPSK points or
  // random words over the full range, which saturate the 6-bit cut.
  logic signed [11:0] tl_i = '0;
  logic signed [11:0] tl_q = '0;
  int                 pattern_left = 0;

  always @(posedge core_clk) begin
    if (slot_phase == 2'd2) begin
      if (pattern_left > 0) begin
        if (NEGATIVE[TERMS - pattern_left]) begin
          tl_i <= -tl_i;
          tl_q <= -tl_q;
        end
        pattern_left--;
      end else if ($urandom % 100 == 0) begin
        tl_i <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
        tl_q <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
        pattern_left = TERMS;
      end else if ($urandom % 4 == 0) begin
        tl_i <= 12'($urandom);
        tl_q <= 12'($urandom);
      end else begin
        tl_i <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
        tl_q <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
      end
    end
  end

  logic [10:0] reference_metric;
  logic [10:0] current_metric;

  frame_sync_correlator_release_1_1 u_reference (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .tl_i       (tl_i),
    .tl_q       (tl_q),
    .metric     (reference_metric)
  );

  frame_sync_correlator u_current (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .tl_i       (tl_i),
    .tl_q       (tl_q),
    .metric     (current_metric)
  );

  // metric and accumulator in every cycle of the free clock
  longint mismatches = 0;
  longint peaks = 0;
  logic [10:0] highest = '0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (reference_metric !== current_metric || u_reference.sum_re !== u_current.sum_re ||
          u_reference.sum_im !== u_current.sum_im) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH t=%0t metric %0d against %0d, sum %0d %0d against %0d %0d", $time,
                   reference_metric, current_metric, u_reference.sum_re, u_reference.sum_im,
                   u_current.sum_re, u_current.sum_im);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && slot_phase == 2'd0) begin
      if (reference_metric > 11'd600) begin
        peaks++;
      end
      if (reference_metric > highest) begin
        highest = reference_metric;
      end
    end
  end

  // Resets are asserted anywhere in a cycle and released at a falling edge, as the reset
  // synchronizer does.
  longint cycles;
  longint limit;
  int     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 1000000;
    end
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    #23 rst_n = 1'b1;
    for (cycles = 0; cycles < limit; cycles++) begin
      @(posedge clk);
      if ($urandom % 50000 == 0) begin
        #(1 + $urandom % 9);
        rst_n = 1'b0;
        resets++;
        repeat (1 + $urandom % 3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    $display("seed %0d: %0d cycles, %0d stops (%0d/%0d/%0d in phase 0/1/2), %0d stalls, %0d resets", seed, limit,
             stops, stops_by_phase[0], stops_by_phase[1], stops_by_phase[2], stalls, resets);
    $display("%0d slots with a metric above 600, highest %0d, %0d mismatches", peaks, highest, mismatches);
    if (mismatches > 0) begin
      $display("CORRELATOR FAIL");
    end else if (stops_by_phase[0] == 0 || stops_by_phase[1] == 0 || stops_by_phase[2] == 0 || stalls == 0 ||
                 resets == 0 || peaks == 0) begin
      $display("CORRELATOR FAIL: the run missed stops, stalls, resets or metric peaks");
    end else begin
      $display("CORRELATOR PASS");
    end
    $finish;
  end

endmodule
