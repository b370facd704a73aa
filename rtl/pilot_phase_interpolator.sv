// Interpolator of the pilot phase unit. The head descriptor belongs to the next FIELD_LAST
// in the read stream. A field symbol loads the phase and gain accumulators from the head, a
// data symbol adds the step registers, and the FIELD_LAST word pops the head when the head's
// tag matches the pointer. A field's phase belongs to its middle, so the first data symbol
// after a field adds the steps from there, 18.5 after a pilot field and 77.5 after a header.
// The field symbols that load the accumulators also load the frame's tracker mode, which
// data symbols carry on. A pilot field whose pop finds no result waiting is the last one
// before a missed SOF or a loss of lock. From there the phase goes on with the last
// segment's step, the gain holds, and the tracker runs in the mode of the frame's
// modulation. A missed SOF, whose header is read as data, loads the bridged frame's mode.
module pilot_phase_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_phase,
  input  logic [31:0] word,
  input  logic [10:0] pointer,
  input  logic        result_valid,
  input  logic [15:0] result_phase,
  input  logic [13:0] result_gain,
  input  logic [25:0] result_phase_step,
  input  logic [23:0] result_gain_step,
  input  logic [10:0] result_tag,
  input  logic [1:0]  result_mode,
  input  logic        result_late,
  input  logic [1:0]  segment_mode,
  input  logic [1:0]  bridge_mode,
  output logic        take,
  output logic signed [13:0] symbol_i,
  output logic signed [13:0] symbol_q,
  output logic [2:0]  symbol_flags,
  output logic [1:0]  symbol_mode,
  output logic [15:0] phase,
  output logic [13:0] gain
);

  localparam logic [6:0] HEADER_LAST = 7'd89;

  // head descriptor
  logic        head_valid;
  logic [15:0] head_phase;
  logic [13:0] head_gain;
  logic [25:0] head_phase_step;
  logic [23:0] head_gain_step;
  logic [10:0] head_tag;
  logic [1:0]  head_mode;

  // word fields; SOF with the PILOT bit is the SOF of a missed header
  logic valid;
  logic sof;
  logic pilot;
  logic field_last;

  assign valid = word[28];
  assign sof = word[29];
  assign pilot = word[30] && !word[29];
  assign field_last = word[31];

  logic [6:0] header_count;
  logic       missed_header;
  logic       missed_sof;
  logic       missed;
  logic       closed;
  logic       field;
  logic       pop;

  // the SOF of a missed or held header; a held one whose estimate stands at the head is known
  assign missed_sof = sof && word[30] && !head_valid;
  assign missed = sof ? missed_sof : missed_header;
  assign field = pilot || ((sof || header_count != 7'd0) && !missed);
  assign pop = field_last && head_valid && head_tag == pointer;

  logic [25:0] phase_accumulator;
  logic [23:0] gain_accumulator;
  logic [1:0]  frame_mode;
  logic        after_field;
  logic        field_header;
  logic [25:0] phase_increment;

  assign phase = phase_accumulator[25:10];
  assign gain = gain_accumulator[23:10];

  // Phase increment of the slot's data symbol, formed in its first two cycles so that the
  // accumulator adds a register: the step, or after a field 18.5 steps (pilot) or 77.5 (header).
  logic signed [25:0] step;
  logic signed [25:0] half_step;

  assign step = head_phase_step;
  assign half_step = step >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_increment <= '0;
    end else if (slot_phase == 2'd0) begin
      phase_increment <= field_header ? 26'((step <<< 6) + (step <<< 4)) : 26'((step <<< 4) + (step <<< 1));
    end else if (slot_phase == 2'd1) begin
      if (!after_field) begin
        phase_increment <= head_phase_step;
      end else if (field_header) begin
        phase_increment <= 26'(phase_increment - (step <<< 1) - half_step);
      end else begin
        phase_increment <= 26'(phase_increment + half_step);
      end
    end
  end

  // accumulators and symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_accumulator <= '0;
      gain_accumulator <= '0;
      closed <= 1'b0;
      header_count <= '0;
      missed_header <= 1'b0;
      symbol_i <= '0;
      symbol_q <= '0;
      symbol_flags <= '0;
      symbol_mode <= '0;
      frame_mode <= '0;
      after_field <= 1'b0;
      field_header <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      if (!field) begin
        phase_accumulator <= phase_accumulator + phase_increment;
        gain_accumulator <= gain_accumulator + head_gain_step;
      end else if (head_valid && (sof || !closed)) begin
        phase_accumulator <= {head_phase, 10'd0};
        gain_accumulator <= {head_gain, 10'd0};
        frame_mode <= head_mode;
      end

      after_field <= field;
      if (field) begin
        field_header <= sof || header_count != 7'd0;
      end

      if (field_last) begin
        closed <= 1'b1;
      end else if (!field || sof) begin
        closed <= 1'b0;
      end

      if (sof) begin
        header_count <= 7'd1;
      end else if (header_count != 7'd0 && header_count != HEADER_LAST) begin
        header_count <= header_count + 7'd1;
      end else begin
        header_count <= '0;
      end
      if (sof) begin
        missed_header <= missed_sof;
      end
      if (missed_sof) begin
        frame_mode <= bridge_mode;
      end
      if (pop && pilot && !take) begin
        frame_mode <= segment_mode;
      end

      symbol_i <= word[13:0];
      symbol_q <= word[27:14];
      symbol_flags <= {pilot, sof, valid};
      if (missed_sof) begin
        symbol_mode <= bridge_mode;
      end else begin
        symbol_mode <= field ? 2'd0 : frame_mode;
      end
    end
  end

  // The estimator's result registers are the queue's second entry. A result moves into
  // the head when the head is empty or pops in the same slot. The step registers outlive
  // the head: a late descriptor, whose segment runs over a missed SOF, keeps the phase step
  // and clears the gain step, and a pop with no result waiting clears the gain step. The pop
  // of a header of a frame without pilots (mode other than 0) also clears the phase step, so
  // the frame's data keep their header's phase.
  logic flatten;

  assign take = slot_phase == 2'd2 && result_valid && (!head_valid || pop);
  assign flatten = pop && head_mode != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_phase <= '0;
      head_gain <= '0;
      head_phase_step <= '0;
      head_gain_step <= '0;
      head_tag <= '0;
      head_mode <= '0;
    end else if (take) begin
      head_valid <= 1'b1;
      head_phase <= result_phase;
      head_gain <= result_gain;
      head_tag <= result_tag;
      head_mode <= result_mode;
      if (!result_late) begin
        head_phase_step <= result_phase_step;
      end else if (flatten) begin
        head_phase_step <= '0;
      end
      head_gain_step <= result_late ? '0 : result_gain_step;
    end else if (slot_phase == 2'd2 && pop) begin
      head_valid <= 1'b0;
      head_gain_step <= '0;
      if (flatten) begin
        head_phase_step <= '0;
      end
    end
  end

endmodule
