// Release 1.1's frame synchronizer against the current one, on the same gated core clock
`timescale 1ns/10ps
module tb_frame_sync;

  import maloja_pkg::*;

  localparam int TERMS = 25;
  localparam logic [TERMS-1:0] NEGATIVE = 25'h12D910F;
  // PLS pairs whose product is negative, pair 0 first, from the reference model's scrambling
  localparam logic [31:0] PAIR_NEGATIVE = 32'hCA93C1B9;
  localparam int PLS_FIRST = TERMS + 1;
  localparam int PLS_LAST = TERMS + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // whole-slot stalls at the core gate, as the sequencer holds phase 0
  logic       ready = 1'b1;
  logic       core_clk;
  logic [1:0] slot_phase;

  sg13g2_slgcp_1 u_core_gate (.CLK(clk), .GATE(slot_phase != 2'd0 || ready), .SCE(1'b0), .GCLK(core_clk));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
    end
  end

  // The restart pulse is raised only in a stalled phase 0 and lowered at the next slot end, so
  // that it covers exactly one slot, as the sequencer does after an input FIFO flush.
  logic   restart_search = 1'b0;
  longint stalls = 0;
  longint restarts = 0;

  always @(posedge clk) begin
    ready <= $urandom % 6 != 0;
    if (rst_n && slot_phase == 2'd0 && !ready) begin
      stalls++;
      if ($urandom % 10000 == 0) begin
        restart_search <= 1'b1;
        restarts++;
      end
    end else if (slot_phase == 2'd2) begin
      restart_search <= 1'b0;
    end
  end

  // Random configuration, changed at any cycle of the free clock. Its writes are
  // nonblocking, so that both synchronizers see a change at the same core clock edge.
  logic [1:0]  cfg_modulation;
  logic        cfg_short;
  logic        cfg_pilots;
  logic [17:0] cfg_scrambling;
  logic [15:0] cfg_sof_threshold;
  logic [3:0]  cfg_verify_count;
  logic [3:0]  cfg_miss_limit;
  longint      changes = 0;

  task automatic configure();
    cfg_modulation <= 2'($urandom);
    cfg_short <= $urandom % 4 != 0;
    cfg_pilots <= 1'($urandom);
    cfg_scrambling <= 18'($urandom);
    cfg_sof_threshold <= ($urandom % 8 == 0) ? 16'($urandom % 2048) : 16'(560 + $urandom % 120);
    cfg_verify_count <= ($urandom % 8 == 0) ? 4'($urandom) : 4'($urandom % 4);
    cfg_miss_limit <= 4'($urandom);
  endtask

  always @(posedge clk) begin
    if (changes == 0 || $urandom % 300000 == 0) begin
      configure();
      changes++;
    end
  end

  // Frame length in slots as the synchronizer counts it: the header, the data slots and a
  // pilot block after every 16th data slot but the last.
  function automatic int frame_slots(logic [1:0] modulation, logic short_frames, logic pilots);
    int data;
    case (modulation)
      MOD_QPSK: data = short_frames ? 90 : 360;
      MOD_8PSK: data = short_frames ? 60 : 240;
      default: data = short_frames ? 45 : 180;
    endcase
    return 90 + 90 * data + (pilots ? 36 * ((data - 1) / 16) : 0);
  endfunction

  // Every frame starts with the SOF's differential pattern on a QPSK point, as the correlator's
  // bench sends it, then a PLS code whose pairs have the signs that the header check expects,
  // turned alike by a random pilot bit, and goes on with random QPSK points or now and then a
  // random word over the full range. A frame's length follows the configuration at its start.
  // One SOF in 16 is left out, so that lock is held over misses or lost.
  logic signed [11:0] tl_i = '0;
  logic signed [11:0] tl_q = '0;
  int                 position = 0;
  int                 length = 4140;
  logic               sof_sent = 1'b1;
  logic               pilot_bit = 1'b0;
  longint             frames_sent = 0;
  longint             sofs_left_out = 0;

  always @(posedge core_clk) begin
    if (slot_phase == 2'd2) begin
      if (position == 0) begin
        tl_i <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
        tl_q <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
        length = frame_slots(cfg_modulation, cfg_short, cfg_pilots);
        sof_sent = $urandom % 16 != 0;
        pilot_bit = 1'($urandom);
        frames_sent++;
        sofs_left_out += sof_sent ? 0 : 1;
      end else if (position <= TERMS && sof_sent) begin
        if (NEGATIVE[position - 1]) begin
          tl_i <= -tl_i;
          tl_q <= -tl_q;
        end
      end else if (position >= PLS_FIRST && position <= PLS_LAST && sof_sent) begin
        if ((position - PLS_FIRST) % 2 == 0) begin
          tl_i <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
          tl_q <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
        end else if (PAIR_NEGATIVE[(position - PLS_FIRST) / 2] ^ pilot_bit) begin
          tl_i <= -tl_i;
          tl_q <= -tl_q;
        end
      end else if ($urandom % 16 == 0) begin
        tl_i <= 12'($urandom);
        tl_q <= 12'($urandom);
      end else begin
        tl_i <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
        tl_q <= ($urandom % 2 == 0) ? 12'sd480 : -12'sd480;
      end
      position = (position + 1 == length) ? 0 : position + 1;
    end
  end

  logic signed [11:0]    reference_i;
  logic signed [11:0]    reference_q;
  logic [FLAG_WIDTH-1:0] reference_flags;
  logic                  reference_apply;
  logic [1:0]            reference_state;
  logic [15:0]           reference_count;
  logic signed [11:0]    current_i;
  logic signed [11:0]    current_q;
  logic [FLAG_WIDTH-1:0] current_flags;
  logic                  current_apply;
  logic [1:0]            current_state;
  logic [15:0]           current_count;

  frame_sync_release_1_1 u_reference (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .slot_phase        (slot_phase),
    .tl_i              (tl_i),
    .tl_q              (tl_q),
    .restart_search    (restart_search),
    .cfg_modulation    (cfg_modulation),
    .cfg_short         (cfg_short),
    .cfg_pilots        (cfg_pilots),
    .cfg_scrambling    (cfg_scrambling),
    .cfg_sof_threshold (cfg_sof_threshold),
    .cfg_verify_count  (cfg_verify_count),
    .cfg_miss_limit    (cfg_miss_limit),
    .fs_i              (reference_i),
    .fs_q              (reference_q),
    .fs_flags          (reference_flags),
    .cfg_apply         (reference_apply),
    .sync_state        (reference_state),
    .frame_count       (reference_count)
  );

  frame_sync u_current (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .slot_phase        (slot_phase),
    .tl_i              (tl_i),
    .tl_q              (tl_q),
    .restart_search    (restart_search),
    .cfg_modulation    (cfg_modulation),
    .cfg_short         (cfg_short),
    .cfg_pilots        (cfg_pilots),
    .cfg_scrambling    (cfg_scrambling),
    .cfg_sof_threshold (cfg_sof_threshold),
    .cfg_verify_count  (cfg_verify_count),
    .cfg_miss_limit    (cfg_miss_limit),
    .fs_i              (current_i),
    .fs_q              (current_q),
    .fs_flags          (current_flags),
    .cfg_apply         (current_apply),
    .sync_state        (current_state),
    .frame_count       (current_count)
  );

  // Release 1.1 has no HELD flag. The 26 SOF symbols of a header that the current release
  // holds in lock carry HELD and the reference quadrant bits, and the last one FIELD_LAST, where
  // release 1.1 leaves all four bits at 0. On those symbols alone (HELD and HEADER without
  // KNOWN), bits 10, 9, 8 and 4 of the current flags are left out of the comparison. Random
  // symbols in the place of an SOF left out reach the hold bound now and then (seed 14 gives
  // one), so the run cannot avoid them.
  localparam logic [FLAG_WIDTH-1:0] HELD_MARKS = FLAG_WIDTH'(1) << FLAG_HELD | FLAG_WIDTH'(1) << FLAG_FIELD_LAST
                                                 | FLAG_WIDTH'(3) << FLAG_REF_LSB;
  logic                  held_symbol;
  logic [FLAG_WIDTH-1:0] shared_flags;

  assign held_symbol = current_flags[FLAG_HELD] && current_flags[FLAG_HEADER] && !current_flags[FLAG_KNOWN];
  assign shared_flags = held_symbol ? current_flags & ~HELD_MARKS : current_flags;

  // all six outputs in every cycle of the free clock
  localparam longint OUTPUTS = 6;
  longint mismatches = 0;
  longint compared = 0;

  always @(negedge clk) begin
    compared += OUTPUTS;
    if (reference_i !== current_i || reference_q !== current_q || reference_flags !== shared_flags ||
        reference_apply !== current_apply || reference_state !== current_state ||
        reference_count !== current_count) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH t=%0t fs %0d %0d flags %03x apply %0b state %0d count %0d against fs %0d %0d flags %03x apply %0b state %0d count %0d",
                 $time, reference_i, reference_q, reference_flags, reference_apply, reference_state,
                 reference_count, current_i, current_q, current_flags, current_apply, current_state,
                 current_count);
      end
    end
  end

  // lock and frames at every slot end
  localparam logic [1:0] LOCK = 2'd2;
  longint     slots = 0;
  longint     locked_slots = 0;
  longint     locks = 0;
  longint     losses = 0;
  longint     valid_frames = 0;
  longint     held_sofs = 0;
  logic [1:0] last_state = '0;

  always @(posedge core_clk) begin
    if (rst_n && slot_phase == 2'd2) begin
      slots++;
      if (reference_state == LOCK) begin
        locked_slots++;
      end
      if (reference_state == LOCK && last_state != LOCK) begin
        locks++;
      end
      if (reference_state != LOCK && last_state == LOCK) begin
        losses++;
      end
      last_state <= reference_state;
      if (reference_flags[FLAG_SOF] && reference_flags[FLAG_VALID]) begin
        valid_frames++;
      end
      if (current_flags[FLAG_SOF] && held_symbol) begin
        held_sofs++;
      end
    end
  end

  // Resets are asserted anywhere in a cycle and released at a falling edge, as the reset
  // synchronizer does.
  longint cycles;
  longint limit;
  longint resets = 0;
  int     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 2000000;
    end
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    #23 rst_n = 1'b1;
    for (cycles = 0; cycles < limit; cycles++) begin
      @(posedge clk);
      if ($urandom % 400000 == 0) begin
        #(1 + $urandom % 9);
        rst_n = 1'b0;
        resets++;
        repeat (1 + $urandom % 3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    $display("seed %0d: %0d cycles, %0d stalls, %0d restarts, %0d resets, %0d configurations, %0d frames sent, %0d without SOF",
             seed, limit, stalls, restarts, resets, changes, frames_sent, sofs_left_out);
    $display("%0d slots with %0d locked, %0d locks, %0d lost, %0d valid frames, %0d held SOFs, %0d outputs compared, %0d mismatches",
             slots, locked_slots, locks, losses, valid_frames, held_sofs, compared, mismatches);
    if (mismatches > 0) begin
      $display("FRAME SYNC FAIL");
    end else if (locked_slots == 0) begin
      $display("FRAME SYNC FAIL: the run never locked");
    end else if (stalls == 0 || restarts == 0 || resets == 0 || changes < 2) begin
      $display("FRAME SYNC FAIL: the run missed stalls, restarts, resets or configuration changes");
    end else begin
      $display("FRAME SYNC PASS");
    end
    $finish;
  end

endmodule
