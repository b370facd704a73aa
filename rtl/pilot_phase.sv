// Feedforward pilot phase estimator. Every symbol enters a 1,536-symbol delay line while
// each known field's phase and amplitude are estimated. When a symbol leaves the delay
// line, phase and gain are interpolated between the fields on both sides of it, and the
// symbol is scaled, rotated and rounded to the 10-bit output.
module pilot_phase
  import maloja_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot_phase,
  input  logic signed [13:0]    cl_i,
  input  logic signed [13:0]    cl_q,
  input  logic [FLAG_WIDTH-1:0] cl_flags,
  output logic signed [9:0]     pp_i,
  output logic signed [9:0]     pp_q,
  output logic                  pp_valid,
  output logic                  pp_sof,
  output logic                  pp_pilot
);

  // delay line
  logic [31:0] write_word;
  logic [31:0] read_word;
  logic [10:0] pointer;
  logic [10:0] pointer_next;

  assign write_word = {cl_flags[FLAG_FIELD_LAST], cl_flags[FLAG_PILOT], cl_flags[FLAG_SOF],
                       cl_flags[FLAG_VALID], cl_q, cl_i};

  pilot_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_phase   (slot_phase),
    .write_word   (write_word),
    .read_word    (read_word),
    .pointer      (pointer),
    .pointer_next (pointer_next)
  );

  // field sums and estimates
  logic               field_end;
  logic signed [21:0] total_i;
  logic signed [21:0] total_q;
  logic               field_header;
  logic [10:0]        field_count;
  logic               field_pilots;

  pilot_phase_field u_field (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_phase   (slot_phase),
    .cl_i         (cl_i),
    .cl_q         (cl_q),
    .cl_flags     (cl_flags),
    .field_end    (field_end),
    .total_i      (total_i),
    .total_q      (total_q),
    .field_header (field_header),
    .field_count  (field_count),
    .field_pilots (field_pilots)
  );

  logic        result_valid;
  logic        take;
  logic [15:0] result_phase;
  logic [13:0] result_gain;
  logic [25:0] result_phase_step;
  logic [23:0] result_gain_step;
  logic [10:0] result_tag;

  pilot_phase_estimator u_estimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_phase        (slot_phase),
    .field_end         (field_end),
    .total_i           (total_i),
    .total_q           (total_q),
    .field_header      (field_header),
    .field_count       (field_count),
    .field_pilots      (field_pilots),
    .field_tag         (pointer_next),
    .take              (take),
    .result_valid      (result_valid),
    .result_phase      (result_phase),
    .result_gain       (result_gain),
    .result_phase_step (result_phase_step),
    .result_gain_step  (result_gain_step),
    .result_tag        (result_tag)
  );

  // interpolation
  logic signed [13:0] symbol_i;
  logic signed [13:0] symbol_q;
  logic [2:0]         symbol_flags;
  logic [15:0]        phase;
  logic [13:0]        gain;

  pilot_phase_interpolator u_interpolator (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_phase        (slot_phase),
    .word              (read_word),
    .pointer           (pointer),
    .result_valid      (result_valid),
    .result_phase      (result_phase),
    .result_gain       (result_gain),
    .result_phase_step (result_phase_step),
    .result_gain_step  (result_gain_step),
    .result_tag        (result_tag),
    .take              (take),
    .symbol_i          (symbol_i),
    .symbol_q          (symbol_q),
    .symbol_flags      (symbol_flags),
    .phase             (phase),
    .gain              (gain)
  );

  // scaling and rotation
  logic signed [15:0] stage_i [5];
  logic signed [15:0] stage_q [5];
  logic signed [14:0] stage_residue [5];
  logic [2:0]         stage_flags [5];

  pilot_phase_scaler u_scaler (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .symbol_i   (symbol_i),
    .symbol_q   (symbol_q),
    .gain       (gain),
    .phase      (phase),
    .turned_i   (stage_i[0]),
    .turned_q   (stage_q[0]),
    .residue    (stage_residue[0])
  );

  assign stage_flags[0] = symbol_flags;

  for (genvar stage = 0; stage < 4; stage++) begin : gen_rotation
    pilot_phase_rotator #(
      .FIRST (3 * stage)
    ) u_rotator (
      .clk         (clk),
      .rst_n       (rst_n),
      .slot_phase  (slot_phase),
      .in_i        (stage_i[stage]),
      .in_q        (stage_q[stage]),
      .in_residue  (stage_residue[stage]),
      .in_flags    (stage_flags[stage]),
      .out_i       (stage_i[stage + 1]),
      .out_q       (stage_q[stage + 1]),
      .out_residue (stage_residue[stage + 1]),
      .out_flags   (stage_flags[stage + 1])
    );
  end

  // rounding to the output
  function automatic logic signed [9:0] round_output(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'sd4) >>> 3;
    if (rounded > 17'sd511) begin
      return 10'sd511;
    end else if (rounded < -17'sd512) begin
      return -10'sd512;
    end else begin
      return 10'(rounded);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_i <= '0;
      pp_q <= '0;
      pp_valid <= 1'b0;
      pp_sof <= 1'b0;
      pp_pilot <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      pp_i <= round_output(stage_i[4]);
      pp_q <= round_output(stage_q[4]);
      pp_valid <= stage_flags[4][0];
      pp_sof <= stage_flags[4][1];
      pp_pilot <= stage_flags[4][2];
    end
  end

endmodule
