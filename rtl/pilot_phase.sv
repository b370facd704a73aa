// Feedforward pilot phase estimator. Every symbol enters a 1,536-symbol delay line while
// each known field's phase and amplitude are estimated. When a symbol leaves the delay
// line, phase and gain are interpolated between the fields on both sides of it, and the
// symbol is scaled, rotated and rounded to the 10-bit output. In frames without pilots a
// decision-directed tracker adds its own phase to the rotation of every data symbol.
module pilot_phase
  import maloja_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot_phase,
  input  logic signed [13:0]    cl_i,
  input  logic signed [13:0]    cl_q,
  input  logic [FLAG_WIDTH-1:0] cl_flags,
  input  logic [1:0]            cfg_modulation,
  input  logic                  cfg_apply,
  output logic signed [9:0]     pp_i,
  output logic signed [9:0]     pp_q,
  output logic                  pp_valid,
  output logic                  pp_sof,
  output logic                  pp_pilot,
  output logic                  pp_step_strobe,
  output logic signed [25:0]    pp_step,
  output logic                  pp_step_header
);

  // delay line
  logic [31:0] write_word;
  logic [31:0] read_word;
  logic [10:0] pointer;
  logic [10:0] pointer_next;

  // PILOT never comes with SOF, so the pair of bits marks the SOF of a missed or held header
  logic missed_sof;

  assign missed_sof = cl_flags[FLAG_SOF] && !cl_flags[FLAG_KNOWN];
  assign write_word = {cl_flags[FLAG_FIELD_LAST], cl_flags[FLAG_PILOT] || missed_sof, cl_flags[FLAG_SOF],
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
  logic               field_held;
  logic               rejected;
  logic signed [21:0] total_i;
  logic signed [21:0] total_q;
  logic               field_header;
  logic [10:0]        field_count;
  logic               field_pilots;
  logic [1:0]         field_mode;
  logic               field_late;
  logic [1:0]         segment_mode;
  logic [1:0]         bridge_mode;

  pilot_phase_field u_field (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_phase     (slot_phase),
    .cl_i           (cl_i),
    .cl_q           (cl_q),
    .cl_flags       (cl_flags),
    .cfg_modulation (cfg_modulation),
    .cfg_apply      (cfg_apply),
    .rejected       (rejected),
    .field_end      (field_end),
    .field_held     (field_held),
    .total_i        (total_i),
    .total_q        (total_q),
    .field_header   (field_header),
    .field_count    (field_count),
    .field_pilots   (field_pilots),
    .field_mode     (field_mode),
    .field_late     (field_late),
    .segment_mode   (segment_mode),
    .bridge_mode    (bridge_mode)
  );

  logic        result_valid;
  logic        take;
  logic [15:0] result_phase;
  logic [13:0] result_gain;
  logic [25:0] result_phase_step;
  logic [23:0] result_gain_step;
  logic [10:0] result_tag;
  logic [1:0]  result_mode;
  logic        result_late;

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
    .field_mode        (field_mode),
    .field_late        (field_late),
    .field_held        (field_held),
    .take              (take),
    .rejected          (rejected),
    .result_valid      (result_valid),
    .result_phase      (result_phase),
    .result_gain       (result_gain),
    .result_phase_step (result_phase_step),
    .result_gain_step  (result_gain_step),
    .result_tag        (result_tag),
    .result_mode       (result_mode),
    .result_late       (result_late),
    .step_strobe       (pp_step_strobe),
    .step_value        (pp_step),
    .step_header       (pp_step_header)
  );

  // interpolation
  logic signed [13:0] symbol_i;
  logic signed [13:0] symbol_q;
  logic [2:0]         symbol_flags;
  logic [1:0]         symbol_mode;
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
    .result_mode       (result_mode),
    .result_late       (result_late),
    .segment_mode      (segment_mode),
    .bridge_mode       (bridge_mode),
    .take              (take),
    .symbol_i          (symbol_i),
    .symbol_q          (symbol_q),
    .symbol_flags      (symbol_flags),
    .symbol_mode       (symbol_mode),
    .phase             (phase),
    .gain              (gain)
  );

  // tracking phase on data symbols of frames without pilots
  logic [15:0] track;
  logic [15:0] rotation_phase;

  assign rotation_phase = (symbol_mode != 2'd0) ? phase + track : phase;

  // scaling and rotation
  logic signed [15:0] stage_i [5];
  logic signed [15:0] stage_q [5];
  logic signed [14:0] stage_residue [5];
  logic [4:0]         stage_flags [5];

  pilot_phase_scaler u_scaler (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .symbol_i   (symbol_i),
    .symbol_q   (symbol_q),
    .gain       (gain),
    .phase      (rotation_phase),
    .turned_i   (stage_i[0]),
    .turned_q   (stage_q[0]),
    .residue    (stage_residue[0])
  );

  assign stage_flags[0] = {symbol_mode, symbol_flags};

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

  logic [1:0] output_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_i <= '0;
      pp_q <= '0;
      pp_valid <= 1'b0;
      pp_sof <= 1'b0;
      pp_pilot <= 1'b0;
      output_mode <= '0;
    end else if (slot_phase == 2'd2) begin
      pp_i <= round_output(stage_i[4]);
      pp_q <= round_output(stage_q[4]);
      pp_valid <= stage_flags[4][0];
      pp_sof <= stage_flags[4][1];
      pp_pilot <= stage_flags[4][2];
      output_mode <= stage_flags[4][4:3];
    end
  end

  // Decision-directed tracker. A vectoring CORDIC measures each output symbol's angle modulo
  // a quarter turn over two slots, and the distance to the nearest decision angle of the
  // symbol's mode is added to the tracking phase, which restarts from zero whenever the
  // interpolator holds a symbol of mode 0.
  localparam logic signed [13:0] RING_THRESHOLD = 14'sd1264;

  function automatic logic signed [13:0] turn_x(input logic signed [13:0] x, input logic signed [13:0] y,
                                                 input logic [2:0] shift);
    return y[13] ? x - (y >>> shift) : x + (y >>> shift);
  endfunction

  function automatic logic signed [13:0] turn_y(input logic signed [13:0] x, input logic signed [13:0] y,
                                                 input logic [2:0] shift);
    return y[13] ? y + (x >>> shift) : y - (x >>> shift);
  endfunction

  function automatic logic [13:0] turn_z(input logic signed [13:0] y, input logic [13:0] z,
                                         input logic [13:0] angle);
    return y[13] ? z - angle : z + angle;
  endfunction

  // quarter turns into the first quadrant
  logic signed [10:0] first_x;
  logic signed [10:0] first_y;

  always_comb begin
    case ({pp_i[9], pp_q[9]})
      2'b00: begin
        first_x = 11'(pp_i);
        first_y = 11'(pp_q);
      end
      2'b10: begin
        first_x = 11'(pp_q);
        first_y = -11'(pp_i);
      end
      2'b11: begin
        first_x = -11'(pp_i);
        first_y = -11'(pp_q);
      end
      default: begin
        first_x = -11'(pp_q);
        first_y = 11'(pp_i);
      end
    endcase
  end

  // minus 45 degrees, with two fraction bits
  logic signed [13:0] start_x;
  logic signed [13:0] start_y;

  assign start_x = (14'(first_x) + 14'(first_y)) <<< 2;
  assign start_y = (14'(first_y) - 14'(first_x)) <<< 2;

  // first slot: shifts 1 and 2 in phase 1, 3 and 4 in phase 2
  logic signed [13:0] first_stage_x;
  logic signed [13:0] first_stage_y;
  logic [13:0]        first_stage_z;
  logic [1:0]         first_stage_mode;

  logic               late;
  logic [2:0]         shift_a;
  logic [2:0]         shift_b;
  logic [13:0]        angle_a;
  logic [13:0]        angle_b;
  logic signed [13:0] a_x;
  logic signed [13:0] a_y;
  logic [13:0]        a_z;
  logic signed [13:0] b_x;
  logic signed [13:0] b_y;
  logic [13:0]        b_z;

  assign late = slot_phase[1];
  assign shift_a = late ? 3'd3 : 3'd1;
  assign shift_b = late ? 3'd4 : 3'd2;
  assign angle_a = late ? 14'd1297 : 14'd4836;
  assign angle_b = late ? 14'd651 : 14'd2555;

  assign a_x = turn_x(first_stage_x, first_stage_y, shift_a);
  assign a_y = turn_y(first_stage_x, first_stage_y, shift_a);
  assign a_z = turn_z(first_stage_y, first_stage_z, angle_a);
  assign b_x = turn_x(a_x, a_y, shift_b);
  assign b_y = turn_y(a_x, a_y, shift_b);
  assign b_z = turn_z(a_y, a_z, angle_b);

  // Second slot: shifts 5 and 6 in phase 0. Only the angle moves on, because X is all but
  // final for the ring test and Y is not needed after the last step.
  logic signed [13:0] second_stage_x;
  logic signed [13:0] second_stage_y;
  logic [13:0]        second_stage_z;
  logic [1:0]         second_stage_mode;

  logic signed [13:0] c_y;
  logic [13:0]        c_z;
  logic [13:0]        d_z;

  assign c_y = turn_y(second_stage_x, second_stage_y, 3'd5);
  assign c_z = turn_z(second_stage_y, second_stage_z, 14'd326);
  assign d_z = turn_z(c_y, c_z, 14'd163);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_x <= '0;
      first_stage_y <= '0;
      first_stage_z <= '0;
      first_stage_mode <= '0;
      second_stage_x <= '0;
      second_stage_y <= '0;
      second_stage_z <= '0;
      second_stage_mode <= '0;
    end else begin
      case (slot_phase)
        2'd0: begin
          first_stage_x <= start_x;
          first_stage_y <= start_y;
          first_stage_z <= 14'd8192;
          first_stage_mode <= output_mode;
          second_stage_z <= d_z;
        end
        2'd1: begin
          first_stage_x <= b_x;
          first_stage_y <= b_y;
          first_stage_z <= b_z;
        end
        default: begin
          second_stage_x <= b_x;
          second_stage_y <= b_y;
          second_stage_z <= b_z;
          second_stage_mode <= first_stage_mode;
        end
      endcase
    end
  end

  // distance to the nearest decision angle
  logic signed [14:0] outer_z;
  logic signed [13:0] error;

  assign outer_z = $signed({1'b0, second_stage_z});

  always_comb begin
    case (second_stage_mode)
      2'd1: begin
        error = $signed({~second_stage_z[13], second_stage_z[12:0]});
      end
      2'd2: begin
        error = $signed({second_stage_z[12], second_stage_z[12:0]});
      end
      2'd3: begin
        if (second_stage_x < RING_THRESHOLD) begin
          error = '0;
        end else if (second_stage_z < 14'd5461) begin
          error = 14'(outer_z - 15'sd2731);
        end else if (second_stage_z < 14'd10923) begin
          error = 14'(outer_z - 15'sd8192);
        end else begin
          error = 14'(outer_z - 15'sd13653);
        end
      end
      default: begin
        error = '0;
      end
    endcase
  end

  // Wrong-lock check for 16APSK. The outer ring repeats every 30 degrees, so the loop can
  // settle 30 or 60 degrees off, and only the inner ring tells. Over every 1,024 detected
  // symbols we sum the cosine and sine of four times each inner-ring angle (7 units, 1/32 of a
  // quarter turn a step), which point to 180 degrees in a correct lock and to 180 -+ 120 degrees
  // in a slip. When the sine sum stands out of the noise and the angle of the sums is more than
  // 60 degrees from 180, the tracking phase moves by 30 degrees.
  localparam logic [9:0] CHECK_LAST = 10'd1023;
  localparam logic signed [13:0] CHECK_MARGIN = 14'sd250;
  localparam logic [20:0] SLIP = 21'd174763;

  logic              inner;
  logic signed [3:0] inner_cos;
  logic signed [3:0] inner_sin;

  assign inner = second_stage_mode == 2'd3 && second_stage_x < RING_THRESHOLD;

  always_comb begin
    case (second_stage_z[13:9])
      5'd0: begin
        inner_cos = 4'sd7;
        inner_sin = 4'sd1;
      end
      5'd1: begin
        inner_cos = 4'sd7;
        inner_sin = 4'sd2;
      end
      5'd2: begin
        inner_cos = 4'sd6;
        inner_sin = 4'sd3;
      end
      5'd3: begin
        inner_cos = 4'sd5;
        inner_sin = 4'sd4;
      end
      5'd4: begin
        inner_cos = 4'sd4;
        inner_sin = 4'sd5;
      end
      5'd5: begin
        inner_cos = 4'sd3;
        inner_sin = 4'sd6;
      end
      5'd6: begin
        inner_cos = 4'sd2;
        inner_sin = 4'sd7;
      end
      5'd7: begin
        inner_cos = 4'sd1;
        inner_sin = 4'sd7;
      end
      5'd8: begin
        inner_cos = -4'sd1;
        inner_sin = 4'sd7;
      end
      5'd9: begin
        inner_cos = -4'sd2;
        inner_sin = 4'sd7;
      end
      5'd10: begin
        inner_cos = -4'sd3;
        inner_sin = 4'sd6;
      end
      5'd11: begin
        inner_cos = -4'sd4;
        inner_sin = 4'sd5;
      end
      5'd12: begin
        inner_cos = -4'sd5;
        inner_sin = 4'sd4;
      end
      5'd13: begin
        inner_cos = -4'sd6;
        inner_sin = 4'sd3;
      end
      5'd14: begin
        inner_cos = -4'sd7;
        inner_sin = 4'sd2;
      end
      5'd15: begin
        inner_cos = -4'sd7;
        inner_sin = 4'sd1;
      end
      5'd16: begin
        inner_cos = -4'sd7;
        inner_sin = -4'sd1;
      end
      5'd17: begin
        inner_cos = -4'sd7;
        inner_sin = -4'sd2;
      end
      5'd18: begin
        inner_cos = -4'sd6;
        inner_sin = -4'sd3;
      end
      5'd19: begin
        inner_cos = -4'sd5;
        inner_sin = -4'sd4;
      end
      5'd20: begin
        inner_cos = -4'sd4;
        inner_sin = -4'sd5;
      end
      5'd21: begin
        inner_cos = -4'sd3;
        inner_sin = -4'sd6;
      end
      5'd22: begin
        inner_cos = -4'sd2;
        inner_sin = -4'sd7;
      end
      5'd23: begin
        inner_cos = -4'sd1;
        inner_sin = -4'sd7;
      end
      5'd24: begin
        inner_cos = 4'sd1;
        inner_sin = -4'sd7;
      end
      5'd25: begin
        inner_cos = 4'sd2;
        inner_sin = -4'sd7;
      end
      5'd26: begin
        inner_cos = 4'sd3;
        inner_sin = -4'sd6;
      end
      5'd27: begin
        inner_cos = 4'sd4;
        inner_sin = -4'sd5;
      end
      5'd28: begin
        inner_cos = 4'sd5;
        inner_sin = -4'sd4;
      end
      5'd29: begin
        inner_cos = 4'sd6;
        inner_sin = -4'sd3;
      end
      5'd30: begin
        inner_cos = 4'sd7;
        inner_sin = -4'sd2;
      end
      default: begin
        inner_cos = 4'sd7;
        inner_sin = -4'sd1;
      end
    endcase
  end

  logic signed [13:0] check_cosines;
  logic signed [13:0] check_sines;
  logic [9:0]         check_count;
  logic               window_end;
  logic signed [13:0] sines_magnitude;
  logic signed [16:0] sines_scaled;
  logic signed [16:0] cosines_scaled;
  logic               slipped;
  logic [20:0]        correction;

  assign window_end = second_stage_mode == 2'd3 && check_count == CHECK_LAST;
  assign sines_magnitude = check_sines[13] ? -check_sines : check_sines;
  assign sines_scaled = 17'(sines_magnitude) <<< 2;
  assign cosines_scaled = 17'(check_cosines) - (17'(check_cosines) <<< 3);
  assign slipped = window_end && sines_magnitude > CHECK_MARGIN && sines_scaled > cosines_scaled;
  assign correction = !slipped ? 21'd0 : check_sines[13] ? SLIP : -SLIP;

  // sums load in phase 1, once the detector's angle is final
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_cosines <= '0;
      check_sines <= '0;
      check_count <= '0;
    end else if (slot_phase == 2'd1) begin
      if (inner) begin
        check_cosines <= check_cosines + 14'(inner_cos);
        check_sines <= check_sines + 14'(inner_sin);
      end
    end else if (slot_phase == 2'd2) begin
      if (symbol_mode == 2'd0 || window_end) begin
        check_cosines <= '0;
        check_sines <= '0;
      end
      if (symbol_mode == 2'd0) begin
        check_count <= '0;
      end else if (second_stage_mode == 2'd3) begin
        check_count <= check_count + 10'd1;
      end
    end
  end

  // first-order loop, gain 2^-5
  logic [20:0] track_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_phase <= '0;
    end else if (slot_phase == 2'd2) begin
      if (symbol_mode == 2'd0) begin
        track_phase <= '0;
      end else begin
        track_phase <= track_phase + 21'(error) + correction;
      end
    end
  end

  assign track = track_phase[20:5];

endmodule
