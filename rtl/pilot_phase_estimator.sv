// Field estimator of the pilot phase unit. A closed field's total goes through a serial
// vectoring CORDIC (phase and magnitude), then one shared divider forms the gain, the
// per-symbol gain step and the per-symbol phase step across the segment before the field.
// The phase step spans the slots between the middles of the two fields, the gain step the
// data symbols between them plus one.
// The schedule is fixed at 108 cycles from the slot that closed the field, and the
// descriptor is offered from the end of the 36th slot. The result registers are the
// second entry of the interpolator's queue, so a field that closes while the schedule
// runs, or while the last result still waits for the interpolator, is ignored.
// Random pi/2-BPSK bits in the place of the SOF pattern sum to a real multiple of the carrier
// phasor, at its phase or opposite it. A held SOF is taken only when its gain is at most twice
// the last field's, so that its sum reaches half the last field's amplitude, and when its phase
// step lies within a quarter turn over the segment of the last step that went to the carrier
// loop, or within 45 degrees while its sum is below two thirds of that amplitude. It then stands
// as a header whose gain is the last field's. Otherwise it leaves no result, step or previous
// field behind, and the field sums are told (rejected).
module pilot_phase_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic               field_end,
  input  logic signed [21:0] total_i,
  input  logic signed [21:0] total_q,
  input  logic               field_header,
  input  logic [10:0]        field_count,
  input  logic               field_pilots,
  input  logic [10:0]        field_tag,
  input  logic [1:0]         field_mode,
  input  logic               field_late,
  input  logic               field_held,
  input  logic               take,
  output logic               rejected,
  output logic               result_valid,
  output logic [15:0]        result_phase,
  output logic [13:0]        result_gain,
  output logic [25:0]        result_phase_step,
  output logic [23:0]        result_gain_step,
  output logic [10:0]        result_tag,
  output logic [1:0]         result_mode,
  output logic               result_late,
  output logic               step_strobe,
  output logic [25:0]        step_value,
  output logic               step_header
);

  localparam logic [27:0] GAIN_DIVIDEND_HEADER = 28'd154222688;
  localparam logic [27:0] GAIN_DIVIDEND_PILOT = 28'd213539106;

  // slots from a field's middle to the data after it (LEAD) and before it (TRAIL), one
  // rounded down and the other up by half a slot, so that their sums are exact
  localparam logic [22:0] LEAD_PILOT = 23'd18;
  localparam logic [22:0] LEAD_HEADER = 23'd77;
  localparam logic [22:0] TRAIL_PILOT = 23'd18;
  localparam logic [22:0] TRAIL_HEADER = 23'd13;

  // Schedule. The count starts at -1 for the quarter-turn step, so that the count of the
  // sixteen micro-rotations is their shift.
  localparam logic [6:0] PREROTATE = 7'h7F;
  localparam logic [6:0] VECTOR_LAST = 7'd15;
  localparam logic [6:0] GAIN_LOAD = 7'd16;
  localparam logic [6:0] GAIN_STORE = 7'd45;
  localparam logic [6:0] GAIN_STEP_LOAD = 7'd46;
  localparam logic [6:0] PHASE_STEP_LOAD = 7'd75;
  localparam logic [6:0] PHASE_STEP_STORE = 7'd104;
  localparam logic [6:0] STEP_CHECK = 7'd105;
  localparam logic [6:0] FINISH = 7'd106;

  logic        busy;
  logic        ready;
  logic        finish;
  logic [6:0]  cycle;
  logic        header;
  logic [10:0] count;
  logic        pilots;
  logic        held;
  logic        refused;
  logic        weak_sum;
  logic signed [25:0] previous_step;
  logic               previous_step_valid;
  logic signed [26:0] step_change;
  logic [26:0]        step_change_magnitude;
  logic [26:0]        step_tolerance;
  logic [26:0]        step_limit;

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic [15:0]        z;

  logic [15:0] previous_phase;
  logic [13:0] previous_gain;
  logic        previous_header;
  logic        negative;

  logic        divider_load;
  logic        divider_iterate;
  logic [27:0] divider_dividend;
  logic [22:0] divider_divisor;
  logic [27:0] quotient;

  // vectoring micro-rotation
  logic [3:0]         shift;
  logic [15:0]        angle;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign shift = cycle[3:0];
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;

  always_comb begin
    case (shift)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // divider operands
  logic [13:0] gain;
  logic signed [14:0] gain_difference;
  logic [14:0] gain_magnitude;
  logic signed [15:0] phase_difference;
  logic [15:0] phase_magnitude;
  logic [22:0] phase_span;

  assign gain = (quotient[27:14] != '0) ? 14'h3FFF : quotient[13:0];
  assign gain_difference = $signed({1'b0, result_gain}) - $signed({1'b0, previous_gain});
  assign gain_magnitude = gain_difference[14] ? 15'(-gain_difference) : 15'(gain_difference);
  assign phase_difference = $signed(z - previous_phase);
  assign phase_magnitude = phase_difference[15] ? 16'(-phase_difference) : 16'(phase_difference);
  assign phase_span = {12'd0, count} + (previous_header ? LEAD_HEADER : LEAD_PILOT)
                      + (header ? TRAIL_HEADER : TRAIL_PILOT);

  always_comb begin
    divider_load = 1'b0;
    divider_dividend = '0;
    divider_divisor = {12'd0, count} + 23'd1;
    case (cycle)
      GAIN_LOAD: begin
        divider_load = busy;
        divider_dividend = header ? GAIN_DIVIDEND_HEADER : GAIN_DIVIDEND_PILOT;
        divider_divisor = x[22:0];
      end
      GAIN_STEP_LOAD: begin
        divider_load = busy;
        divider_dividend = {3'd0, gain_magnitude, 10'd0};
      end
      PHASE_STEP_LOAD: begin
        divider_load = busy;
        divider_dividend = {2'd0, phase_magnitude, 10'd0};
        divider_divisor = phase_span;
      end
      default: begin
        divider_load = 1'b0;
      end
    endcase
  end

  assign divider_iterate = busy && !divider_load && cycle > GAIN_LOAD && cycle < PHASE_STEP_STORE;

  pilot_phase_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (divider_load),
    .iterate  (divider_iterate),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .quotient (quotient)
  );

  // sequencer and vectoring CORDIC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
      header <= 1'b0;
      count <= '0;
      pilots <= 1'b0;
      held <= 1'b0;
      result_tag <= '0;
      result_mode <= '0;
      result_late <= 1'b0;
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (!busy) begin
      if (slot_phase == 2'd2 && field_end && !ready) begin
        busy <= 1'b1;
        cycle <= PREROTATE;
        header <= field_header;
        count <= field_count;
        pilots <= field_pilots;
        held <= field_held;
        result_tag <= field_tag;
        result_mode <= field_mode;
        result_late <= field_late;
        x <= 24'(total_i);
        y <= 24'(total_q);
      end
    end else begin
      cycle <= cycle + 7'd1;
      if (cycle == FINISH) begin
        busy <= 1'b0;
      end
      if (cycle == PREROTATE) begin
        if (x < 0) begin
          x <= -x;
          y <= -y;
          z <= 16'd32768;
        end else begin
          z <= '0;
        end
      end else if (cycle <= VECTOR_LAST) begin
        if (y >= 0) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + angle;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - angle;
        end
      end
    end
  end

  // 2^26 / (4 (count + 31)), a quarter turn over each format's last segment before a header
  always_comb begin
    if (count <= 11'd360) begin
      step_tolerance = 27'd42908;
    end else if (count <= 11'd720) begin
      step_tolerance = 27'd22339;
    end else if (count <= 11'd900) begin
      step_tolerance = 27'd18020;
    end else if (count <= 11'd1080) begin
      step_tolerance = 27'd15101;
    end else if (count <= 11'd1170) begin
      step_tolerance = 27'd13969;
    end else begin
      step_tolerance = 27'd11405;
    end
  end

  // A sum below two thirds of the last field's amplitude leaves noise more say in its phase,
  // so the bound halves to 45 degrees there.
  assign step_limit = weak_sum ? step_tolerance >> 1 : step_tolerance;

  assign step_change = 27'($signed(result_phase_step)) - 27'(previous_step);
  assign step_change_magnitude = step_change[26] ? 27'(-step_change) : 27'(step_change);

  // gain, steps and the hand-over
  assign finish = busy && cycle == FINISH;
  assign rejected = finish && refused;

  // A segment of 1,440 data symbols or more that ends at a header spans the pilot spacing, so
  // its step aliases as the steps between pilot fields do, and it is no header step.
  localparam logic [10:0] PILOT_SPACING_DATA = 11'd1440;

  // The phase step goes to the carrier loop for one slot after the estimate, when both fields
  // belong to one stretch of pilot frames with no missed SOF between them and the count of
  // data symbols between them did not saturate. step_header marks a segment that ends at a
  // header, which is shorter than the pilot spacing in most formats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_strobe <= 1'b0;
      step_value <= '0;
      step_header <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      step_strobe <= finish && !refused && pilots && !result_late && count != 11'h7FF;
      if (finish && !refused) begin
        step_value <= result_phase_step;
        step_header <= header && count < PILOT_SPACING_DATA;
      end
    end
  end
  assign result_valid = ready || (finish && !refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      ready <= result_valid && !take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_phase <= '0;
      result_gain <= '0;
      result_phase_step <= '0;
      result_gain_step <= '0;
      previous_phase <= '0;
      previous_gain <= '0;
      previous_header <= 1'b0;
      negative <= 1'b0;
      refused <= 1'b0;
      weak_sum <= 1'b0;
      previous_step <= '0;
      previous_step_valid <= 1'b0;
    end else if (busy) begin
      case (cycle)
        GAIN_STORE: begin
          result_gain <= held ? previous_gain : gain;
          refused <= held && {1'b0, gain} > {previous_gain, 1'b0};
          weak_sum <= {1'b0, gain} > {1'b0, previous_gain} + {2'b0, previous_gain[13:1]};
        end
        STEP_CHECK: begin
          if (held && (!previous_step_valid || result_late || count == 11'h7FF
                       || step_change_magnitude > step_limit)) begin
            refused <= 1'b1;
          end
        end
        GAIN_STEP_LOAD: begin
          negative <= gain_difference[14];
        end
        PHASE_STEP_LOAD: begin
          result_gain_step <= !pilots ? '0 : negative ? 24'(-quotient) : quotient[23:0];
          negative <= phase_difference[15];
        end
        PHASE_STEP_STORE: begin
          result_phase_step <= !pilots ? '0 : negative ? 26'(-quotient) : quotient[25:0];
          result_phase <= z;
        end
        FINISH: begin
          if (!refused) begin
            previous_phase <= result_phase;
            previous_gain <= result_gain;
            previous_header <= header;
            previous_step <= result_phase_step;
            previous_step_valid <= pilots && !result_late && count != 11'h7FF;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
