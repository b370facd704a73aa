// Known-field sums of the pilot phase estimator. Each KNOWN symbol is multiplied by the
// conjugate of its known symbol (times sqrt 2) with adders and a quarter-turn swap, and
// summed. The FIELD_LAST symbol closes the field: the total including its own term is
// offered to the estimator for that slot, and the sums restart. The unit also counts the
// data symbols of the segment and keeps the header window that the interpolator mirrors.
// The field's tracker mode comes from the unit's applied copy of the modulation. A segment
// that runs over a missed SOF (SOF without KNOWN) is marked late, and the mode of the bridged
// frame is kept for the interpolator, which reads it 1,537 slots later. The modulation's mode
// at the last field end is kept as well, for a tracker started after a frame's last pilots.
// A held SOF (HELD without KNOWN) is summed and closed as a field, and the data count of the
// segment before it is kept: when the estimator rejects the held SOF, which it does before the
// header's end, the segment runs on from that count and is marked late, as over a missed SOF.
module pilot_phase_field
  import maloja_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                slot_phase,
  input  logic signed [13:0]        cl_i,
  input  logic signed [13:0]        cl_q,
  input  logic [FLAG_WIDTH-1:0]     cl_flags,
  input  logic [1:0]                cfg_modulation,
  input  logic                      cfg_apply,
  input  logic                      rejected,
  output logic                      field_end,
  output logic                      field_held,
  output logic signed [21:0]        total_i,
  output logic signed [21:0]        total_q,
  output logic                      field_header,
  output logic [10:0]               field_count,
  output logic                      field_pilots,
  output logic [1:0]                field_mode,
  output logic                      field_late,
  output logic [1:0]                segment_mode,
  output logic [1:0]                bridge_mode
);

  localparam logic [6:0] HEADER_LAST = 7'd89;
  localparam logic [10:0] COUNT_MAX = 11'd2047;

  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic [6:0]         header_count;
  logic [10:0]        data_count;
  logic [10:0]        rejoin_count;
  logic               segment_pilots;
  logic               segment_late;
  logic [1:0]         modulation;

  logic sof;
  logic known;
  logic summed;
  logic pilot;
  logic data;
  logic [1:0] reference;

  assign sof = cl_flags[FLAG_SOF];
  assign known = cl_flags[FLAG_KNOWN];
  assign summed = known || cl_flags[FLAG_HELD];
  assign field_held = cl_flags[FLAG_HELD];
  assign pilot = cl_flags[FLAG_PILOT];
  assign reference = cl_flags[FLAG_REF_LSB +: 2];
  assign field_header = sof || header_count != 7'd0;
  assign data = !field_header && !pilot;
  assign field_end = cl_flags[FLAG_FIELD_LAST];
  assign field_late = segment_late;

  // product with the conjugate known symbol
  logic signed [15:0] sum_iq;
  logic signed [15:0] difference_qi;
  logic signed [15:0] term_i;
  logic signed [15:0] term_q;

  assign sum_iq = 16'(cl_i) + 16'(cl_q);
  assign difference_qi = 16'(cl_q) - 16'(cl_i);

  always_comb begin
    case (reference)
      2'd0: begin
        term_i = sum_iq;
        term_q = difference_qi;
      end
      2'd1: begin
        term_i = difference_qi;
        term_q = -sum_iq;
      end
      2'd2: begin
        term_i = -sum_iq;
        term_q = -difference_qi;
      end
      default: begin
        term_i = -difference_qi;
        term_q = sum_iq;
      end
    endcase
    if (!summed) begin
      term_i = '0;
      term_q = '0;
    end
  end

  assign total_i = sum_i + 22'(term_i);
  assign total_q = sum_q + 22'(term_q);

  // segment length and pilot mode
  assign field_count = (data && data_count != COUNT_MAX) ? data_count + 11'd1 : data_count;
  assign field_pilots = data ? cl_flags[FLAG_PILOTS_ON] : segment_pilots;

  // tracker mode: 0 off, 1 QPSK, 2 8PSK, 3 16APSK
  logic [1:0] modulation_mode;

  always_comb begin
    if (modulation == MOD_QPSK) begin
      modulation_mode = 2'd1;
    end else if (modulation == MOD_8PSK) begin
      modulation_mode = 2'd2;
    end else begin
      modulation_mode = 2'd3;
    end
  end

  assign field_mode = cl_flags[FLAG_PILOTS_ON] ? 2'd0 : modulation_mode;

  // Mode of a frame bridged over a missed SOF. The tracker runs there with or without pilots,
  // because the data hold the only phase reference. Missed SOFs are at least a frame apart,
  // longer than the buffer, so one register will do.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_mode <= '0;
    end else if (slot_phase == 2'd2 && sof && !known) begin
      bridge_mode <= modulation_mode;
    end
  end

  // mode at the last field end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_mode <= '0;
    end else if (slot_phase == 2'd2 && field_end) begin
      segment_mode <= modulation_mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      data_count <= '0;
      rejoin_count <= '0;
      segment_pilots <= 1'b0;
      segment_late <= 1'b0;
      header_count <= '0;
      modulation <= MOD_QPSK;
    end else if (slot_phase == 2'd2) begin
      if (cfg_apply) begin
        modulation <= cfg_modulation;
      end
      if (field_end) begin
        sum_i <= '0;
        sum_q <= '0;
        data_count <= '0;
        rejoin_count <= field_count;
        segment_late <= 1'b0;
      end else if (rejected) begin
        sum_i <= total_i;
        sum_q <= total_q;
        data_count <= rejoin_count;
        segment_late <= 1'b1;
      end else begin
        sum_i <= total_i;
        sum_q <= total_q;
        data_count <= field_count;
        if (sof && !summed) begin
          segment_late <= 1'b1;
        end
      end
      segment_pilots <= field_pilots;
      if (sof) begin
        header_count <= 7'd1;
      end else if (header_count != 7'd0 && header_count != HEADER_LAST) begin
        header_count <= header_count + 7'd1;
      end else begin
        header_count <= '0;
      end
    end
  end

endmodule
