// Loop filter and phase accumulator of the carrier loop.
// An update sets the proportional term in phase 0 and adds to the integrator in phase 1,
// together with a sixteenth of a pending fine correction. In phase 2 of every slot the phase
// advances by the frequency word, and the word is formed again from the integral and
// proportional terms and the pilot frequency term, which takes a bounded quarter of each
// phase step that the pilot phase estimator measures between neighbouring fields once a step
// into a header or a fine estimate has shown the residual frequency inside the steps' unwrap
// range. While the term is armed, the integrator takes no detector update.
module carrier_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic               update,
  input  logic signed [21:0] detector_sum,
  input  logic [3:0]         cfg_kp_shift,
  input  logic [3:0]         cfg_ki_shift,
  input  logic signed [15:0] fe_correction,
  input  logic               fe_strobe,
  input  logic signed [25:0] pp_step,
  input  logic               pp_step_strobe,
  input  logic               pp_step_header,
  input  logic               locked,
  input  logic               pilots_on,
  input  logic               sof,
  input  logic               known,
  output logic [23:0]        phase,
  output logic signed [23:0] frequency
);

  // One shifter for both gains. The proportional path takes a further sixteenth, because its
  // detector noise is held for a whole span between known fields and would otherwise turn the
  // phase past the pilot phase estimator's unwrap range at low Es/N0.
  logic [4:0]         shift;
  logic signed [33:0] error;
  logic signed [33:0] shifted;

  assign shift = (slot_phase == 2'd0) ? {1'b0, cfg_kp_shift} + 5'd4 : {1'b0, cfg_ki_shift};
  assign error = {detector_sum, 12'b0};
  assign shifted = error >>> shift;

  // integrator with a sixteenth of the pending correction
  logic signed [31:0] integral;
  logic signed [33:0] proportional;
  logic signed [15:0] correction;
  logic               pending;
  logic signed [34:0] integral_sum;

  // While the pilot frequency term is armed it holds the frequency, and the detector's noise no
  // longer walks the integrator.
  assign integral_sum = 35'(integral) + (armed ? 35'sd0 : 35'(shifted))
                        + (pending ? 35'(correction) <<< 4 : 35'sd0);

  // Pilot frequency term: a quarter of each phase step of the pilot phase estimator (2^-26
  // cycle a slot, so shifted by 4 into the integrator's 2^-32). The steps are right only inside
  // the estimator's unwrap range, so the term is held to 2^20 either way: the fine corrections
  // break an alias that it holds once they have moved the integrator by the bound or less, and a
  // relock after it clears starts inside that range.
  // Steps of a frame started on a missed SOF are ignored, since its fields may lie elsewhere.
  // Steps between pilot fields unwrap right only below 1 / (2 x 1,476) cycle a symbol, 22,733
  // in the steps' units. The segment from the last pilot field to the next known SOF is shorter
  // in most formats and unwraps right further out (the pilot phase estimator marks no header
  // step where it is not shorter). The term follows the steps once armed: by a header step
  // inside that range that agrees with the last step between pilot fields within an eighth of a
  // period (in 16APSK short frames the header span's alias period is only 10,400 longer), or by a fine estimate (four times it, in the steps' units) that agrees with that
  // last step while the step lies within 17,050 of zero. The step into the header
  // of the frame that locks comes before the frame counts as locked; a step inside the range
  // is kept (lock step) and taken once the check has passed. Once a step between pilot fields
  // has come since lock (stepped), a header step inside the range that lies one alias period
  // from the last such step (within an eighth of it) shows that step aliased at the edge of the
  // range: the header step moves into the integrator with the term in phase 2 and arms the term.
  // Before that, the last step and the lock step can both be aliases far out, whose difference
  // falls in that window at some offsets. A header step beyond the range clears the term. If that header step differs from the last step between pilot fields by one
  // alias period (45,466, within a quarter of it), it is the residual itself: it moves into the
  // integrator with the term in phase 2, and the term stays armed. Otherwise it may be an alias
  // of its own. Two spans fix the residual only up to their joint aliases, so once a fine
  // estimate has come since lock (estimated) the header step must also lie within a quarter
  // period of four times the last estimate. The fine estimates below act only once a step
  // between pilot fields has come since lock (stepped). While the term is not armed, one that
  // lies one alias period from the last step (within a quarter period) votes for that alias;
  // three votes in a row for the same one, each within a quarter period of the one before, move
  // the step plus that period into the integrator with the term, and arm the term. A header
  // step in a bridged frame, which only an accepted held SOF gives, is ignored.
  localparam logic signed [30:0] PILOT_LIMIT = 31'sd1048576;
  localparam logic signed [15:0] TRANSFER_LIMIT = 16'sd2800;
  localparam logic signed [25:0] ALIAS_LIMIT = 26'sd22733;
  localparam logic signed [25:0] INSIDE_LIMIT = 26'sd17050;
  localparam logic signed [26:0] ALIAS_PERIOD = 27'sd45466;
  localparam logic signed [26:0] ALIAS_LOW = 27'sd34100;
  localparam logic signed [26:0] ALIAS_HIGH = 27'sd56832;
  localparam logic signed [26:0] AGREEMENT_LIMIT = 27'sd11366;
  localparam logic signed [26:0] ARMING_LIMIT = 27'sd5683;
  localparam logic signed [26:0] EDGE_LOW = 27'sd39783;
  localparam logic signed [26:0] EDGE_HIGH = 27'sd51149;
  localparam logic [1:0]         ALIAS_VOTES = 2'd3;

  logic signed [21:0] pilot_frequency;
  logic signed [30:0] pilot_sum;
  logic               bridged;
  logic               bridged_now;
  logic               armed;
  logic               aliased;
  logic               transfer;
  logic signed [25:0] last_step;
  logic signed [26:0] step_difference;
  logic signed [26:0] step_distance;
  logic               consistent;
  logic               edge_alias;
  logic               estimated;
  logic signed [26:0] estimate_difference;
  logic signed [26:0] estimate_distance;
  logic               agrees;
  logic signed [32:0] step_correction;
  logic               step_pending;

  // the step in use: the estimator's, or the lock step once the frame counts as locked
  logic signed [25:0] lock_step;
  logic               lock_step_valid;
  logic               use_lock_step;
  logic               step_strobe;
  logic signed [25:0] step;
  logic               step_header;
  logic               lock_step_inside;

  assign use_lock_step = !pp_step_strobe && lock_step_valid;
  assign step_strobe = pp_step_strobe || lock_step_valid;
  assign step = use_lock_step ? lock_step : pp_step;
  assign step_header = use_lock_step || pp_step_header;
  assign lock_step_inside = pp_step < ALIAS_LIMIT && pp_step > -ALIAS_LIMIT;

  assign pilot_sum = 31'(pilot_frequency) + (31'(step) <<< 4);
  assign bridged_now = sof ? !known : bridged;
  assign aliased = step >= ALIAS_LIMIT || step <= -ALIAS_LIMIT;
  assign step_difference = 27'(step) - 27'(last_step);
  assign step_distance = step_difference[26] ? -step_difference : step_difference;
  assign estimate_difference = (27'(correction) <<< 2) - 27'(step);
  assign estimate_distance = estimate_difference[26] ? -estimate_difference : estimate_difference;
  assign agrees = estimate_distance <= AGREEMENT_LIMIT;
  assign edge_alias = step_distance >= EDGE_LOW && step_distance <= EDGE_HIGH;
  assign consistent = step_distance >= ALIAS_LOW && step_distance <= ALIAS_HIGH
                      && (!estimated || agrees);

  // a fine estimate against the last step between pilot fields
  logic signed [26:0] fine_error;
  logic               fine_agrees;
  logic               step_inside;
  logic               vote_up;
  logic               vote_down;
  logic               vote;
  logic               vote_sign;
  logic               last_vote_sign;
  logic signed [26:0] vote_error;
  logic signed [27:0] vote_change;
  logic               vote_close;
  logic [1:0]         votes;
  logic               stepped;
  logic [1:0]         votes_next;
  logic               alias_move;
  logic signed [26:0] alias_residual;

  assign fine_error = (27'(fe_correction) <<< 2) - 27'(last_step);
  assign fine_agrees = fine_error <= AGREEMENT_LIMIT && fine_error >= -AGREEMENT_LIMIT;
  assign step_inside = last_step < INSIDE_LIMIT && last_step > -INSIDE_LIMIT;
  assign vote_up = !armed && fine_error >= ALIAS_LOW && fine_error <= ALIAS_HIGH;
  assign vote_down = !armed && fine_error <= -ALIAS_LOW && fine_error >= -ALIAS_HIGH;
  assign vote = vote_up || vote_down;
  assign vote_sign = vote_down;
  assign vote_change = 28'(fine_error) - 28'(vote_error);
  assign vote_close = vote_change <= 28'(AGREEMENT_LIMIT) && vote_change >= -28'(AGREEMENT_LIMIT);
  assign votes_next = (vote && votes != 2'd0 && vote_sign == last_vote_sign && vote_close) ? votes + 2'd1
                      : {1'b0, vote};
  assign alias_move = votes_next == ALIAS_VOTES;
  assign alias_residual = 27'(last_step) + (vote_sign ? -ALIAS_PERIOD : ALIAS_PERIOD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_frequency <= '0;
      bridged <= 1'b0;
      armed <= 1'b0;
      last_step <= '0;
      step_correction <= '0;
      step_pending <= 1'b0;
      estimated <= 1'b0;
      lock_step <= '0;
      lock_step_valid <= 1'b0;
      votes <= '0;
      last_vote_sign <= 1'b0;
      vote_error <= '0;
      stepped <= 1'b0;
    end else if (slot_phase == 2'd1) begin
      if (pp_step_strobe && !pp_step_header) begin
        last_step <= pp_step;
      end
      if (!locked || !pilots_on) begin
        pilot_frequency <= '0;
        bridged <= 1'b0;
        armed <= 1'b0;
        estimated <= 1'b0;
        votes <= '0;
        stepped <= 1'b0;
        if (sof) begin
          lock_step_valid <= 1'b0;
        end
        if (pp_step_strobe && pp_step_header && lock_step_inside) begin
          lock_step <= pp_step;
          lock_step_valid <= 1'b1;
        end
      end else begin
        bridged <= bridged_now;
        lock_step_valid <= 1'b0;
        if (pp_step_strobe && !pp_step_header) begin
          stepped <= 1'b1;
        end
        if (step_strobe && step_header && aliased && !bridged_now) begin
          if (consistent) begin
            step_correction <= 33'(pilot_frequency) + (33'(step) <<< 6);
            step_pending <= 1'b1;
          end
          pilot_frequency <= '0;
          armed <= consistent;
        end else if (step_strobe && step_header && !bridged_now && edge_alias && stepped) begin
          step_correction <= 33'(pilot_frequency) + (33'(step) <<< 6);
          step_pending <= 1'b1;
          pilot_frequency <= '0;
          armed <= 1'b1;
        end else if (step_strobe && !bridged_now
                     && (armed || (step_header && step_distance <= ARMING_LIMIT))) begin
          armed <= 1'b1;
          if (pilot_sum > PILOT_LIMIT) begin
            pilot_frequency <= 22'(PILOT_LIMIT);
          end else if (pilot_sum < -PILOT_LIMIT) begin
            pilot_frequency <= 22'(-PILOT_LIMIT);
          end else begin
            pilot_frequency <= 22'(pilot_sum);
          end
        end
        if (fe_strobe && stepped) begin
          if (fine_agrees && step_inside) begin
            armed <= 1'b1;
          end
          votes <= alias_move ? 2'd0 : votes_next;
          last_vote_sign <= vote_sign;
          vote_error <= fine_error;
          if (alias_move) begin
            step_correction <= 33'(pilot_frequency) + (33'(alias_residual) <<< 6);
            step_pending <= 1'b1;
            pilot_frequency <= '0;
            armed <= 1'b1;
          end
        end
      end
    end else if (slot_phase == 2'd2) begin
      step_pending <= 1'b0;
      if (fe_strobe) begin
        estimated <= 1'b1;
      end
      if (transfer) begin
        pilot_frequency <= '0;
      end
    end
  end

  // A fine estimate below TRANSFER_LIMIT (1.7e-4 cycle a symbol) shows that the term holds no
  // alias, so the term moves into the integrator, which keeps the offset through a relock.
  // The move leaves the sum unchanged and comes after the word is formed in phase 2.
  assign transfer = fe_strobe && fe_correction > -TRANSFER_LIMIT && fe_correction < TRANSFER_LIMIT;

  logic signed [34:0] transfer_sum;

  assign transfer_sum = 35'(integral) + (transfer ? 35'(pilot_frequency) : 35'sd0)
                        + (step_pending ? 35'(step_correction) : 35'sd0);

  // frequency word from the three terms
  logic signed [34:0] frequency_sum;
  logic signed [26:0] frequency_wide;

  assign frequency_sum = 35'(integral) + 35'(proportional) + 35'(pilot_frequency);
  assign frequency_wide = 27'(frequency_sum >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
      correction <= '0;
      pending <= 1'b0;
      phase <= '0;
      frequency <= '0;
    end else begin
      if (slot_phase == 2'd0 && update) begin
        proportional <= shifted;
      end
      if (slot_phase == 2'd1 && update) begin
        if (integral_sum > 35'sd2147483647) begin
          integral <= 32'sh7fffffff;
        end else if (integral_sum < -35'sd2147483648) begin
          integral <= 32'sh80000000;
        end else begin
          integral <= 32'(integral_sum);
        end
        pending <= 1'b0;
      end
      if (slot_phase == 2'd2) begin
        if (fe_strobe) begin
          correction <= fe_correction;
          pending <= 1'b1;
        end
        if (transfer || step_pending) begin
          if (transfer_sum > 35'sd2147483647) begin
            integral <= 32'sh7fffffff;
          end else if (transfer_sum < -35'sd2147483648) begin
            integral <= 32'sh80000000;
          end else begin
            integral <= 32'(transfer_sum);
          end
        end
        phase <= phase + frequency;
        if (frequency_wide > 27'sd8388607) begin
          frequency <= 24'sd8388607;
        end else if (frequency_wide < -27'sd8388608) begin
          frequency <= -24'sd8388608;
        end else begin
          frequency <= 24'(frequency_wide);
        end
      end
    end
  end

endmodule
