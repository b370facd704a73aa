// Release 1.1's frequency estimator against the current one, on the same gated core clock
`timescale 1ns/10ps

// One pair of estimators of a given size, with its own comparisons
module estimator_pair
  import maloja_pkg::*;
#(
  parameter int LAGS = 8
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot_phase,
  input  logic signed [13:0]    cl_i,
  input  logic signed [13:0]    cl_q,
  input  logic [FLAG_WIDTH-1:0] cl_flags,
  input  logic [7:0]            cfg_fields
);

  logic signed [15:0] reference_correction;
  logic signed [15:0] current_correction;
  logic               reference_strobe;
  logic               current_strobe;

  frequency_estimator_release_1_1 #(.LAGS(LAGS)) u_reference (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .slot_phase    (slot_phase),
    .cl_i          (cl_i),
    .cl_q          (cl_q),
    .cl_flags      (cl_flags),
    .cfg_fields    (cfg_fields),
    .fe_correction (reference_correction),
    .fe_strobe     (reference_strobe)
  );

  frequency_estimator #(.LAGS(LAGS)) u_current (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .slot_phase    (slot_phase),
    .cl_i          (cl_i),
    .cl_q          (cl_q),
    .cl_flags      (cl_flags),
    .cfg_fields    (cfg_fields),
    .fe_correction (current_correction),
    .fe_strobe     (current_strobe)
  );

  longint mismatches = 0;
  longint slots = 0;
  longint closed_slots = 0;
  longint strobes = 0;
  longint flushes = 0;
  longint strobes_by_fields [4] = '{0, 0, 0, 0};

  function automatic void report(string what);
    mismatches++;
    if (mismatches <= 5) begin
      $display("MISMATCH LAGS=%0d t=%0t %s", LAGS, $time, what);
    end
  endfunction

  // ports in every cycle of the free clock
  always @(negedge clk) begin
    if (rst_n && (reference_correction !== current_correction || reference_strobe !== current_strobe)) begin
      report($sformatf("outputs %0d/%0b against %0d/%0b", reference_correction, reference_strobe,
                       current_correction, current_strobe));
    end
  end

  // rings and history at every slot end
  for (genvar lag = 1; lag <= LAGS; lag++) begin : g_compare
    always @(negedge core_clk) begin
      if (rst_n && slot_phase == 2'd0) begin
        if (u_reference.g_lag[lag].u_lag.ring0 !== u_current.g_lag[lag].u_lag.ring0 ||
            u_reference.g_lag[lag].u_lag.ring1 !== u_current.g_lag[lag].u_lag.ring1 ||
            u_reference.g_lag[lag].u_lag.ring2 !== u_current.g_lag[lag].u_lag.ring2) begin
          report($sformatf("lag %0d ring %0d %0d %0d against %0d %0d %0d", lag,
                           u_reference.g_lag[lag].u_lag.ring0, u_reference.g_lag[lag].u_lag.ring1,
                           u_reference.g_lag[lag].u_lag.ring2, u_current.g_lag[lag].u_lag.ring0,
                           u_current.g_lag[lag].u_lag.ring1, u_current.g_lag[lag].u_lag.ring2));
        end
        if (u_reference.g_lag[lag].u_lag.entry_valid !== u_current.g_lag[lag].u_lag.entry_valid ||
            u_reference.g_lag[lag].u_lag.entry_c !== u_current.g_lag[lag].u_lag.entry_c ||
            u_reference.g_lag[lag].u_lag.entry_difference !== u_current.g_lag[lag].u_lag.entry_difference ||
            u_reference.g_lag[lag].u_lag.entry_negated !== u_current.g_lag[lag].u_lag.entry_negated) begin
          report($sformatf("lag %0d history entry", lag));
        end
      end
    end
  end

  // coverage
  always @(posedge core_clk) begin
    if (rst_n && slot_phase == 2'd2) begin
      slots++;
      if (!u_current.u_lag_gate.enable) begin
        closed_slots++;
      end
      if (u_reference.abort) begin
        flushes++;
      end
    end
    if (rst_n && reference_strobe && slot_phase == 2'd0) begin
      strobes++;
      if (cfg_fields < 8'd4) begin
        strobes_by_fields[cfg_fields[1:0]]++;
      end
    end
  end

  // figures of the run, and whether it reached the lag gate, flushes and every field count
  function automatic bit summary();
    $display("LAGS=%0d: %0d slots, %0d with the lag clock closed, %0d strobes (%0d/%0d/%0d/%0d at 0/1/2/3 fields), %0d flushes, %0d mismatches",
             LAGS, slots, closed_slots, strobes, strobes_by_fields[0], strobes_by_fields[1], strobes_by_fields[2],
             strobes_by_fields[3], flushes, mismatches);
    return closed_slots > 0 && flushes > 0 && strobes_by_fields[0] > 0 && strobes_by_fields[1] > 0 &&
           strobes_by_fields[2] > 0 && strobes_by_fields[3] > 0;
  endfunction

endmodule

module tb_estimator
  import maloja_pkg::*;
;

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
    end else if ($urandom % 400 == 0) begin
      stop_left = 1 + $urandom % 20;
      clock_run <= 1'b0;
      stops++;
      stops_by_phase[slot_phase]++;
    end
  end

  always @(posedge cclk) begin
    ready <= $urandom % 8 != 0;
    if (rst_n && slot_phase == 2'd0 && !ready) begin
      stalls++;
    end
  end

  // Pilot fields of random length among data slots, header-like known symbols and unlocked
  // stretches. Flags change at the slot edge as the carrier loop gives them, except in the
  // random stretches, where they change in any cycle.
  logic signed [13:0]    cl_i = '0;
  logic signed [13:0]    cl_q = '0;
  logic [FLAG_WIDTH-1:0] cl_flags = '0;
  logic [7:0]            cfg_fields = 8'd1;
  logic                  random_flags = 1'b0;
  int                    data_left = 0;
  int                    pilot_left = 0;
  int                    unlocked_left = 0;

  always @(posedge core_clk) begin
    cl_i <= 14'($urandom);
    cl_q <= 14'($urandom);
    if ($urandom % 3000 == 0) begin
      random_flags <= $urandom % 5 == 0;
    end
    if ($urandom % 5000 == 0) begin
      cfg_fields <= 8'($urandom % 4);
    end
  end

  always @(posedge core_clk) begin
    if (slot_phase == 2'd2) begin
      logic [FLAG_WIDTH-1:0] flags;
      flags = '0;
      if (unlocked_left > 0) begin
        unlocked_left--;
      end else if ($urandom % 4000 == 0) begin
        unlocked_left = 1 + $urandom % 60;
      end
      if (pilot_left > 0) begin
        flags[FLAG_KNOWN] = 1'b1;
        flags[FLAG_PILOT] = $urandom % 200 != 0;
        flags[FLAG_FIELD_LAST] = pilot_left == 1;
        pilot_left--;
        if (pilot_left == 0) begin
          data_left = 20 + $urandom % 300;
        end
      end else if (data_left > 0) begin
        data_left--;
        if (data_left == 0) begin
          pilot_left = ($urandom % 10 == 0) ? 1 + $urandom % 40 : 36;
        end
      end else begin
        data_left = 1 + $urandom % 50;
      end
      if ($urandom % 300 == 0) begin
        flags[FLAG_KNOWN] = 1'b1;
        flags[FLAG_FIELD_LAST] = $urandom % 2 == 1;
      end
      flags[FLAG_LOCKED] = unlocked_left == 0;
      cl_flags <= random_flags ? FLAG_WIDTH'($urandom) : flags;
    end else if (random_flags && $urandom % 2 == 0) begin
      cl_flags <= FLAG_WIDTH'($urandom);
    end
  end

  // the block's size and the module's default
  estimator_pair #(.LAGS(8)) u_pair_8 (.*);
  estimator_pair #(.LAGS(16)) u_pair_16 (.*);

  // Resets are asserted anywhere in a cycle and released at a falling edge, as the reset
  // synchronizer does.
  longint cycles;
  longint limit;
  int     seed;
  bit     covered_8;
  bit     covered_16;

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
      if ($urandom % 100000 == 0) begin
        #(1 + $urandom % 9);
        rst_n = 1'b0;
        resets++;
        repeat (1 + $urandom % 5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    $display("seed %0d: %0d cycles, %0d stops (%0d/%0d/%0d in phase 0/1/2), %0d stalls, %0d resets", seed, limit,
             stops, stops_by_phase[0], stops_by_phase[1], stops_by_phase[2], stalls, resets);
    covered_8 = u_pair_8.summary();
    covered_16 = u_pair_16.summary();
    if (u_pair_8.mismatches + u_pair_16.mismatches > 0) begin
      $display("ESTIMATOR FAIL");
    end else if (stops_by_phase[0] == 0 || stops_by_phase[1] == 0 || stops_by_phase[2] == 0 || stalls == 0 ||
                 resets == 0 || !covered_8 || !covered_16) begin
      $display("ESTIMATOR FAIL: the run missed stops, stalls, resets, flushes or a field count");
    end else begin
      $display("ESTIMATOR PASS");
    end
    $finish;
  end

endmodule
