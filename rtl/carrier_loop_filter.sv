// Loop filter and phase accumulator of the carrier loop.
// An update sets the proportional term in phase 0 and adds to the integrator in phase 1,
// together with a sixteenth of a pending fine correction. In phase 2 of every slot the phase
// advances by the frequency word, and the word is formed again from the two terms.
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

  assign integral_sum = 35'(integral) + 35'(shifted) + (pending ? 35'(correction) <<< 4 : 35'sd0);

  // frequency word from both terms
  logic signed [34:0] frequency_sum;
  logic signed [26:0] frequency_wide;

  assign frequency_sum = 35'(integral) + 35'(proportional);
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
