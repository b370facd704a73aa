// Unit testbench: feeds the timing loop like the sample feeder and checks every slot.
module tb_timing_loop;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_SLOTS = 32768;

  logic [15:0] samples [MAX_SAMPLES];
  logic [27:0] expected [MAX_SLOTS];
  logic [31:0] settings [3];

  logic              clk;
  logic              rst_n;
  logic [1:0]        slot_phase;
  logic [3:0]        kp_shift;
  logic [3:0]        ki_shift;
  logic [1:0]        consume;
  logic signed [11:0] tl_i;
  logic signed [11:0] tl_q;

  int position;
  int slot;
  int slots;
  int mismatches;

  timing_loop dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_phase   (slot_phase),
    .head_i0      (samples[position][7:0]),
    .head_q0      (samples[position][15:8]),
    .head_i1      (samples[position + 1][7:0]),
    .head_q1      (samples[position + 1][15:8]),
    .head_i2      (samples[position + 2][7:0]),
    .head_q2      (samples[position + 2][15:8]),
    .cfg_kp_shift (kp_shift),
    .cfg_ki_shift (ki_shift),
    .consume      (consume),
    .tl_i         (tl_i),
    .tl_q         (tl_q)
  );

  // vectors
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/settings.hex"}, settings);
    slots = settings[0];
    kp_shift = settings[1][3:0];
    ki_shift = settings[2][3:0];
  end

  // core clock, held low between slots now and then as the slot gate does
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    #25 rst_n = 1'b1;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (slot_phase == 2'd0 && $urandom_range(0, 7) == 0) begin
        #(10 * $urandom_range(1, 6));
      end
    end
  end

  // feeder and slot check
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
      position <= 0;
      slot <= 0;
      mismatches = 0;
    end else begin
      slot_phase <= slot_phase == 2'd2 ? 2'd0 : slot_phase + 2'd1;
      if (slot_phase == 2'd1 && (consume < 2'd1 || consume > 2'd3)) begin
        $display("slot %0d: consume %0d out of range in phase 1", slot, consume);
        mismatches = mismatches + 1;
      end
      if (slot_phase == 2'd2) begin
        if (slot < slots && consume !== expected[slot][25:24]) begin
          $display("slot %0d: consume %0d, model %0d", slot, consume, expected[slot][25:24]);
          mismatches = mismatches + 1;
        end
        if (slot > 0 && {tl_i, tl_q} !== expected[slot - 1][23:0]) begin
          $display("slot %0d: tl %0d %0d, model %0d %0d", slot - 1, tl_i, tl_q,
                   $signed(expected[slot - 1][23:12]), $signed(expected[slot - 1][11:0]));
          mismatches = mismatches + 1;
        end
        position <= position + int'(consume);
        slot <= slot + 1;
        if (slot == slots) begin
          if (mismatches != 0) begin
            $fatal(1, "FAIL: %0d mismatches in %0d slots", mismatches, slots);
          end
          $display("PASS: %0d slots, %0d samples consumed, every slot equal to the model", slots, position);
          $finish;
        end
      end
    end
  end

endmodule
