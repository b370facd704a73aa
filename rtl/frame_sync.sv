// Frame synchronizer: finds the DVB-S2 SOF with a differential correlator, goes from search
// through verify to lock, follows header, slots and pilot blocks with counters, and descrambles
// every symbol after the header. Symbols are delayed by 30 slots before the output register so
// that the SOF symbols can be flagged once the correlator has seen the end of the SOF. A frame
// started in search or verify is held in verify until its PLS code passes the header check.
module frame_sync
  import maloja_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot_phase,
  input  logic signed [11:0]    tl_i,
  input  logic signed [11:0]    tl_q,
  input  logic                  restart_search,
  input  logic [1:0]            cfg_modulation,
  input  logic                  cfg_short,
  input  logic                  cfg_pilots,
  input  logic [17:0]           cfg_scrambling,
  input  logic [15:0]           cfg_sof_threshold,
  input  logic [3:0]            cfg_verify_count,
  input  logic [3:0]            cfg_miss_limit,
  output logic signed [11:0]    fs_i,
  output logic signed [11:0]    fs_q,
  output logic [FLAG_WIDTH-1:0] fs_flags,
  output logic                  cfg_apply,
  output logic [1:0]            sync_state,
  output logic [15:0]           frame_count
);

  localparam int DELAY = 30;
  localparam logic [4:0] RESTART_HOLDOFF = 5'd29;
  // SOF bits 0x18D2E82, first transmitted bit in bit 0
  localparam logic [31:0] SOF_BITS = 32'h0105D2C6;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;

  localparam logic [1:0] FIELD_HEADER = 2'd0;
  localparam logic [1:0] FIELD_DATA = 2'd1;
  localparam logic [1:0] FIELD_PILOT = 2'd2;

  // local one-hot copy of the slot phase, kept off the sequencer's wire
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'b001;
    end else begin
      case (slot_phase)
        2'd0: phase <= 3'b010;
        2'd1: phase <= 3'b100;
        default: phase <= 3'b001;
      endcase
    end
  end

  logic slot_end;

  assign slot_end = phase[2];

  // configuration in use: the shadow in a slot with cfg_apply, else the unit's own copy
  logic [1:0]  held_modulation;
  logic        held_short;
  logic        held_pilots;
  logic [17:0] held_scrambling;
  logic [15:0] held_threshold;
  logic [3:0]  held_verify_count;
  logic [3:0]  held_miss_limit;

  logic [1:0]  modulation;
  logic        short_frames;
  logic        pilots;
  logic [17:0] scrambling;
  logic [15:0] threshold;
  logic [3:0]  verify_count;
  logic [3:0]  miss_limit;

  assign modulation = cfg_apply ? cfg_modulation : held_modulation;
  assign short_frames = cfg_apply ? cfg_short : held_short;
  assign pilots = cfg_apply ? cfg_pilots : held_pilots;
  assign scrambling = cfg_apply ? cfg_scrambling : held_scrambling;
  assign threshold = cfg_apply ? cfg_sof_threshold : held_threshold;
  assign verify_count = cfg_apply ? cfg_verify_count : held_verify_count;
  assign miss_limit = cfg_apply ? cfg_miss_limit : held_miss_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_modulation <= '0;
      held_short <= 1'b0;
      held_pilots <= 1'b0;
      held_scrambling <= '0;
      held_threshold <= '0;
      held_verify_count <= '0;
      held_miss_limit <= '0;
    end else if (slot_end && cfg_apply) begin
      held_modulation <= cfg_modulation;
      held_short <= cfg_short;
      held_pilots <= cfg_pilots;
      held_scrambling <= cfg_scrambling;
      held_threshold <= cfg_sof_threshold;
      held_verify_count <= cfg_verify_count;
      held_miss_limit <= cfg_miss_limit;
    end
  end

  // correlator
  logic [10:0]       metric;
  logic              hit;
  logic              kept;
  logic signed [5:0] lagged_re;
  logic signed [5:0] lagged_im;

  frame_sync_correlator u_correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .tl_i       (tl_i),
    .tl_q       (tl_q),
    .metric     (metric),
    .lagged_re  (lagged_re),
    .lagged_im  (lagged_im)
  );

  // In verify and in lock the SOF at the expected slot needs only three quarters of the
  // threshold, since no other slot is tested there, and at low Es/N0 a miss sends verify back
  // to search or costs the frame its known header. A lower bound would take random symbols in
  // place of a lost SOF for one more often. In lock an SOF below that bound is bridged as a
  // miss, and in frames with pilots its symbols are flagged HELD, so that the pilot phase
  // estimator can still take its phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      kept <= 1'b0;
    end else if (phase[0]) begin
      hit <= {5'd0, metric} >= threshold;
      kept <= {5'd0, metric} >= threshold - {2'b0, threshold[15:2]};
    end
  end

  // Header check. In slot k of the check the correlator's next-to-newest product is that of
  // header symbols 26 + k and 27 + k. For even k these are the two symbols of one PLS pair,
  // whose bits differ only by the pilot bit and the PLS scrambling, so the sign of their
  // product is known up to the pilot bit, which turns all 32 signs alike and leaves the
  // magnitude of their sum unchanged. The check passes when that magnitude reaches the SOF
  // threshold plus an eighth. The threshold is the one that found the SOF, kept from the frame
  // start, so that a set applied at that start changes neither the SOF decision nor its check.
  localparam logic [31:0] PAIR_NEGATIVE = 32'hCA93C1B9;
  localparam logic [5:0]  CHECK_LAST = 6'd63;

  logic               checking;
  logic               lock_target;
  logic [5:0]         check_count;
  logic signed [11:0] pair_re;
  logic signed [11:0] pair_im;
  logic               pair_negative;
  logic signed [11:0] pair_term_re;
  logic signed [11:0] pair_term_im;
  logic [10:0]        pair_abs_re;
  logic [10:0]        pair_abs_im;
  logic [11:0]        pair_magnitude;
  logic [16:0]        check_threshold;
  logic               pair_pass;

  assign pair_negative = PAIR_NEGATIVE[check_count[5:1]];
  assign pair_term_re = pair_negative ? -12'(lagged_re) : 12'(lagged_re);
  assign pair_term_im = pair_negative ? -12'(lagged_im) : 12'(lagged_im);

  assign pair_abs_re = pair_re[11] ? 11'(-pair_re) : pair_re[10:0];
  assign pair_abs_im = pair_im[11] ? 11'(-pair_im) : pair_im[10:0];
  assign pair_magnitude = (pair_abs_re > pair_abs_im) ? 12'(pair_abs_re) + 12'(pair_abs_im >> 1)
                                                      : 12'(pair_abs_im) + 12'(pair_abs_re >> 1);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pass <= 1'b0;
    end else if (phase[0]) begin
      pair_pass <= {5'd0, pair_magnitude} >= check_threshold;
    end
  end

  // Symbol delay line as a ring of 30 words: the word at the pointer was written 30 slots ago,
  // and is read in phase 0 before it is overwritten at the end of the slot. Only one word
  // loads in a slot, where a shift register would clock all of them. The pointer never
  // passes 29, but the read is given a value there, so that the netlist and the RTL agree in
  // every state and the equivalence check needs no proof of the pointer's range.
  logic signed [11:0] delay_i [DELAY];
  logic signed [11:0] delay_q [DELAY];
  logic [4:0]         delay_pointer;
  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY; k++) begin
        delay_i[k] <= '0;
        delay_q[k] <= '0;
      end
      delay_pointer <= '0;
    end else if (slot_end) begin
      delay_i[delay_pointer] <= tl_i;
      delay_q[delay_pointer] <= tl_q;
      delay_pointer <= (delay_pointer == 5'(DELAY - 1)) ? 5'd0 : delay_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i <= '0;
      tap_q <= '0;
    end else if (phase[0]) begin
      tap_i <= (delay_pointer < 5'(DELAY)) ? delay_i[delay_pointer] : '0;
      tap_q <= (delay_pointer < 5'(DELAY)) ? delay_q[delay_pointer] : '0;
    end
  end

  // frame position of the symbol entering the output register
  logic [1:0] state;
  logic       tracking;
  logic [1:0] field;
  logic [6:0] symbol;
  logic [8:0] slot;
  logic [8:0] last_slot;
  logic       frame_end;

  always_comb begin
    case (modulation)
      MOD_QPSK: last_slot = short_frames ? 9'd89 : 9'd359;
      MOD_8PSK: last_slot = short_frames ? 9'd59 : 9'd239;
      default: last_slot = short_frames ? 9'd44 : 9'd179;
    endcase
  end

  assign frame_end = tracking && field == FIELD_DATA && symbol == 7'd89 && slot == last_slot;

  // synchronization state
  logic [4:0]  holdoff;
  logic [3:0]  verified;
  logic [3:0]  missed;
  logic        held;
  logic        frame_valid;
  logic        frame_locked;
  logic [1:0]  next_state;
  logic        next_tracking;
  logic [3:0]  next_verified;
  logic [3:0]  next_missed;
  logic        next_checking;
  logic        next_lock_target;
  logic        confirmed;
  logic        start;
  logic        start_held;
  logic [3:0]  miss_bound;

  assign miss_bound = (miss_limit == 4'd0) ? 4'd1 : miss_limit;
  assign confirmed = verified + 4'd1 >= verify_count;

  always_comb begin
    next_state = state;
    next_tracking = tracking;
    next_verified = verified;
    next_missed = missed;
    next_checking = checking;
    next_lock_target = lock_target;
    start = 1'b0;
    start_held = 1'b0;
    if (restart_search) begin
      next_state = SEARCH;
      next_tracking = 1'b0;
      next_checking = 1'b0;
    end else if (checking) begin
      if (check_count == CHECK_LAST) begin
        next_checking = 1'b0;
        if (!pair_pass) begin
          next_state = SEARCH;
          next_tracking = 1'b0;
        end else if (lock_target) begin
          next_state = LOCK;
        end
      end
    end else if (state == SEARCH) begin
      if (holdoff == 5'd0 && hit) begin
        start = 1'b1;
        next_state = VERIFY;
        next_checking = 1'b1;
        next_lock_target = verify_count == 4'd0;
      end
    end else if (frame_end) begin
      if (state == VERIFY) begin
        // the SOF one frame on is confirmed from the lock state's bound
        if (kept) begin
          start = 1'b1;
          next_checking = 1'b1;
          next_lock_target = confirmed;
          if (!confirmed) begin
            next_verified = verified + 4'd1;
          end
        end else begin
          next_state = SEARCH;
          next_tracking = 1'b0;
        end
      end else if (kept) begin
        start = 1'b1;
        next_missed = '0;
      end else if (missed + 4'd1 >= miss_bound) begin
        next_state = SEARCH;
        next_tracking = 1'b0;
      end else begin
        start = 1'b1;
        start_held = pilots;
        next_missed = missed + 4'd1;
      end
    end
    if (start) begin
      next_tracking = 1'b1;
    end
    if (next_state != VERIFY) begin
      next_verified = '0;
    end
    if (next_state != LOCK) begin
      next_missed = '0;
    end
  end

  // The decision is formed in phase 1 and applied at the end of the slot, which keeps the
  // threshold compare, the state logic and the counter updates in separate cycles.
  logic [1:0] decided_state;
  logic       decided_tracking;
  logic [3:0] decided_verified;
  logic [3:0] decided_missed;
  logic       decided_start;
  logic       decided_held;
  logic       decided_checking;
  logic       decided_lock_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_state <= SEARCH;
      decided_tracking <= 1'b0;
      decided_verified <= '0;
      decided_missed <= '0;
      decided_start <= 1'b0;
      decided_held <= 1'b0;
      decided_checking <= 1'b0;
      decided_lock_target <= 1'b0;
    end else if (phase[1]) begin
      decided_state <= next_state;
      decided_tracking <= next_tracking;
      decided_verified <= next_verified;
      decided_missed <= next_missed;
      decided_start <= start;
      decided_held <= start_held;
      decided_checking <= next_checking;
      decided_lock_target <= next_lock_target;
    end
  end

  // check progress and pair sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      lock_target <= 1'b0;
      check_count <= '0;
      check_threshold <= '0;
      pair_re <= '0;
      pair_im <= '0;
    end else if (slot_end) begin
      checking <= decided_checking;
      lock_target <= decided_lock_target;
      if (decided_start) begin
        check_count <= '0;
        check_threshold <= 17'(threshold) + 17'(threshold[15:3]);
        pair_re <= '0;
        pair_im <= '0;
      end else if (checking) begin
        check_count <= check_count + 6'd1;
        if (!check_count[0]) begin
          pair_re <= pair_re + pair_term_re;
          pair_im <= pair_im + pair_term_im;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      tracking <= 1'b0;
      holdoff <= '0;
      verified <= '0;
      missed <= '0;
      held <= 1'b0;
      frame_valid <= 1'b0;
      frame_locked <= 1'b0;
      frame_count <= '0;
      cfg_apply <= 1'b1;
    end else if (slot_end) begin
      state <= decided_state;
      tracking <= decided_tracking;
      verified <= decided_verified;
      missed <= decided_missed;
      cfg_apply <= decided_state == SEARCH || decided_start;

      if (restart_search) begin
        holdoff <= RESTART_HOLDOFF;
      end else if (holdoff != 5'd0) begin
        holdoff <= holdoff - 5'd1;
      end

      // A frame that locks once its check passes is marked locked from the check's end, so
      // no loop takes the SOF of a candidate whose header check has not passed.
      if (decided_start) begin
        held <= decided_held;
        frame_locked <= decided_state == LOCK;
        frame_valid <= state == LOCK && decided_state == LOCK;
      end else if (!decided_tracking) begin
        frame_locked <= 1'b0;
        frame_valid <= 1'b0;
      end else if (decided_state == LOCK) begin
        frame_locked <= 1'b1;
      end
      if (decided_start && state == LOCK && decided_state == LOCK) begin
        frame_count <= frame_count + 16'd1;
      end else if (state != LOCK && decided_state == LOCK) begin
        frame_count <= '0;
      end
    end
  end

  assign sync_state = state;

  // field, symbol and slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= FIELD_HEADER;
      symbol <= '0;
      slot <= '0;
    end else if (slot_end) begin
      if (decided_start) begin
        field <= FIELD_HEADER;
        symbol <= '0;
        slot <= '0;
      end else if (decided_tracking) begin
        case (field)
          FIELD_HEADER: begin
            if (symbol == 7'd89) begin
              field <= FIELD_DATA;
              symbol <= '0;
            end else begin
              symbol <= symbol + 7'd1;
            end
          end
          FIELD_PILOT: begin
            if (symbol == 7'd35) begin
              field <= FIELD_DATA;
              symbol <= '0;
              slot <= slot + 9'd1;
            end else begin
              symbol <= symbol + 7'd1;
            end
          end
          default: begin
            if (symbol == 7'd89) begin
              symbol <= '0;
              if (pilots && slot[3:0] == 4'd15) begin
                field <= FIELD_PILOT;
              end else begin
                slot <= slot + 9'd1;
              end
            end else begin
              symbol <= symbol + 7'd1;
            end
          end
        endcase
      end
    end
  end

  // scrambling code
  logic [1:0] rotation;

  frame_sync_scrambler u_scrambler (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_end      (slot_end),
    .tracking      (tracking),
    .header        (field == FIELD_HEADER),
    .header_symbol (symbol),
    .code          (scrambling),
    .rotation      (rotation)
  );

  // output register
  function automatic logic signed [11:0] negate(input logic signed [11:0] value);
    if (value == -12'sd2048) begin
      return 12'sd2047;
    end else begin
      return -value;
    end
  endfunction

  logic signed [11:0] turned_i;
  logic signed [11:0] turned_q;
  logic               header;
  logic               pilot;
  logic               sof_field;
  logic               known_sof;
  logic               held_sof;
  logic [FLAG_WIDTH-1:0] flags;

  assign header = field == FIELD_HEADER;
  assign pilot = field == FIELD_PILOT;
  assign sof_field = header && symbol < 7'd26;

  // The miss count is nonzero exactly in a frame started on a bridged miss, whose SOF
  // symbols are not flagged as known: the symbols in their place may be anything, and a header
  // phase and gain taken from them would turn the segments on both sides of the header.
  assign known_sof = sof_field && missed == 4'd0;
  assign held_sof = sof_field && held;

  always_comb begin
    turned_i = tap_i;
    turned_q = tap_q;
    if (tracking && !header) begin
      case (rotation)
        2'd1: begin
          turned_i = tap_q;
          turned_q = negate(tap_i);
        end
        2'd2: begin
          turned_i = negate(tap_i);
          turned_q = negate(tap_q);
        end
        2'd3: begin
          turned_i = negate(tap_q);
          turned_q = tap_i;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    flags = '0;
    if (tracking) begin
      flags[FLAG_VALID] = frame_valid;
      flags[FLAG_SOF] = header && symbol == 7'd0;
      flags[FLAG_KNOWN] = known_sof || pilot;
      flags[FLAG_PILOT] = pilot;
      flags[FLAG_FIELD_LAST] = ((known_sof || held_sof) && symbol == 7'd25) || (pilot && symbol == 7'd35);
      flags[FLAG_HEADER] = header;
      flags[FLAG_PILOTS_ON] = pilots;
      flags[FLAG_LOCKED] = frame_locked;
      flags[FLAG_HELD] = held_sof;
      if (known_sof || held_sof) begin
        flags[FLAG_REF_LSB] = symbol[0];
        flags[FLAG_REF_LSB + 1] = SOF_BITS[symbol[4:0]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_i <= '0;
      fs_q <= '0;
      fs_flags <= '0;
    end else if (slot_end) begin
      fs_i <= turned_i;
      fs_q <= turned_q;
      fs_flags <= flags;
    end
  end

endmodule
