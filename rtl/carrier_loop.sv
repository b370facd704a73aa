// Carrier loop: phase accumulator, CORDIC derotator, delay and multiply detector, loop filter.
// Every symbol is turned by minus the accumulated phase and leaves three slots later. The
// detector reads the unit's own output over each known field, and at the field's end the
// loop filter updates the frequency word that the phase accumulator adds once a slot. The
// pilot phase estimator's phase step between neighbouring fields feeds a bounded pilot
// frequency term of the word.
module carrier_loop
  import maloja_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot_phase,
  input  logic signed [11:0]    fs_i,
  input  logic signed [11:0]    fs_q,
  input  logic [FLAG_WIDTH-1:0] fs_flags,
  input  logic [3:0]            cfg_kp_shift,
  input  logic [3:0]            cfg_ki_shift,
  input  logic signed [15:0]    fe_correction,
  input  logic                  fe_strobe,
  input  logic signed [25:0]    pp_step,
  input  logic                  pp_step_strobe,
  input  logic                  pp_step_header,
  output logic signed [13:0]    cl_i,
  output logic signed [13:0]    cl_q,
  output logic [FLAG_WIDTH-1:0] cl_flags,
  output logic [31:0]           frequency_word
);

  logic [23:0]        phase;
  logic signed [23:0] frequency;
  logic signed [21:0] detector_sum;
  logic               update;

  carrier_loop_derotator u_derotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .fs_i       (fs_i),
    .fs_q       (fs_q),
    .phase      (phase[23:8]),
    .cl_i       (cl_i),
    .cl_q       (cl_q)
  );

  // flags follow the symbol
  logic [FLAG_WIDTH-1:0] flags_first;
  logic [FLAG_WIDTH-1:0] flags_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_first <= '0;
      flags_second <= '0;
      cl_flags <= '0;
    end else if (slot_phase == 2'd2) begin
      flags_first <= fs_flags;
      flags_second <= flags_first;
      cl_flags <= flags_second;
    end
  end

  carrier_loop_detector u_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_phase   (slot_phase),
    .cl_i         (cl_i),
    .cl_q         (cl_q),
    .cl_flags     (cl_flags),
    .detector_sum (detector_sum),
    .update       (update)
  );

  carrier_loop_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_phase    (slot_phase),
    .update        (update),
    .detector_sum  (detector_sum),
    .cfg_kp_shift  (cfg_kp_shift),
    .cfg_ki_shift  (cfg_ki_shift),
    .fe_correction (fe_correction),
    .fe_strobe     (fe_strobe),
    .pp_step       (pp_step),
    .pp_step_strobe (pp_step_strobe),
    .pp_step_header (pp_step_header),
    .locked        (cl_flags[FLAG_LOCKED]),
    .pilots_on     (cl_flags[FLAG_PILOTS_ON]),
    .sof           (cl_flags[FLAG_SOF]),
    .known         (cl_flags[FLAG_KNOWN]),
    .phase         (phase),
    .frequency     (frequency)
  );

  assign frequency_word = {{8{frequency[23]}}, frequency};

endmodule
