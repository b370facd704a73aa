// Unit testbench: drives the frame synchronizer slot by slot and checks every output against the model.
module tb_frame_sync;

  import maloja_pkg::*;

  localparam int MAX_SLOTS = 262144;
  // expected word: fs_i, fs_q, flags, then apply, state and frame count from bit APPLY
  localparam int APPLY = 24 + FLAG_WIDTH;

  logic [71:0] stimulus [MAX_SLOTS];
  logic [55:0] expected [MAX_SLOTS];
  logic [31:0] length [1];

  logic                  clk;
  logic                  rst_n;
  logic [1:0]            slot_phase;
  logic [71:0]           drive;
  logic signed [11:0]    fs_i;
  logic signed [11:0]    fs_q;
  logic [FLAG_WIDTH-1:0] fs_flags;
  logic                  cfg_apply;
  logic [1:0]            sync_state;
  logic [15:0]           frame_count;

  int slot;
  int slots;
  int mismatches;
  int locks;

  frame_sync dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_phase        (slot_phase),
    .tl_i              (drive[11:0]),
    .tl_q              (drive[23:12]),
    .restart_search    (drive[24]),
    .cfg_modulation    (drive[26:25]),
    .cfg_short         (drive[27]),
    .cfg_pilots        (drive[28]),
    .cfg_scrambling    (drive[46:29]),
    .cfg_sof_threshold (drive[62:47]),
    .cfg_verify_count  (drive[66:63]),
    .cfg_miss_limit    (drive[70:67]),
    .fs_i              (fs_i),
    .fs_q              (fs_q),
    .fs_flags          (fs_flags),
    .cfg_apply         (cfg_apply),
    .sync_state        (sync_state),
    .frame_count       (frame_count)
  );

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/length.hex"}, length);
    slots = length[0];
    drive = stimulus[0];
  end

  // core clock, held low between slots now and then as the slot gate does
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    #24 rst_n = 1'b1;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (slot_phase == 2'd0 && $urandom_range(0, 7) == 0) begin
        #(10 * $urandom_range(1, 6));
      end
    end
  end

  // inputs change at the edge that ends a slot, outputs are checked after it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
      slot <= 0;
      mismatches = 0;
      locks = 0;
    end else begin
      slot_phase <= slot_phase == 2'd2 ? 2'd0 : slot_phase + 2'd1;
      if (slot_phase == 2'd0 && slot > 0) begin
        if ({frame_count, sync_state, cfg_apply, fs_flags, fs_q, fs_i} !== expected[slot - 1][APPLY + 18:0]) begin
          if (mismatches < 10) begin
            $display("slot %0d: fs %0d %0d flags %03x apply %0d state %0d count %0d, model %0d %0d flags %03x apply %0d state %0d count %0d",
                     slot - 1, fs_i, fs_q, fs_flags, cfg_apply, sync_state, frame_count,
                     $signed(expected[slot - 1][11:0]), $signed(expected[slot - 1][23:12]),
                     expected[slot - 1][APPLY - 1:24], expected[slot - 1][APPLY],
                     expected[slot - 1][APPLY + 2:APPLY + 1], expected[slot - 1][APPLY + 18:APPLY + 3]);
          end
          mismatches = mismatches + 1;
        end
        if (fs_flags[FLAG_SOF] && fs_flags[FLAG_VALID]) begin
          locks = locks + 1;
        end
        if (slot == slots) begin
          if (mismatches != 0) begin
            $fatal(1, "FAIL: %0d mismatches in %0d slots", mismatches, slots);
          end
          $display("PASS: %0d slots equal to the model, %0d valid frames", slots, locks);
          $finish;
        end
      end
      if (slot_phase == 2'd2) begin
        drive <= stimulus[slot + 1];
        slot <= slot + 1;
      end
    end
  end

endmodule
