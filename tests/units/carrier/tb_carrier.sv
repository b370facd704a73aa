// Unit testbench: carrier loop and frequency estimator wired as in the top, checked every slot.
module tb_carrier;

  localparam int MAX_SLOTS = 262144;

  logic [79:0] stimulus [MAX_SLOTS];
  logic [79:0] expected [MAX_SLOTS];
  logic [31:0] settings [4];

  logic               clk;
  logic               rst_n;
  logic [1:0]         slot_phase;
  logic [3:0]         kp_shift;
  logic [3:0]         ki_shift;
  logic [7:0]         fields;
  logic signed [13:0] cl_i;
  logic signed [13:0] cl_q;
  logic [10:0]        cl_flags;
  logic [31:0]        frequency_word;
  logic signed [15:0] fe_correction;
  logic               fe_strobe;
  logic               direct;
  logic signed [15:0] loop_correction;
  logic               loop_strobe;

  int slot;
  int slots;
  int mismatches;

  carrier_loop u_carrier (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_phase     (slot_phase),
    .fs_i           (stimulus[slot][34:23]),
    .fs_q           (stimulus[slot][22:11]),
    .fs_flags       (stimulus[slot][10:0]),
    .cfg_kp_shift   (kp_shift),
    .cfg_ki_shift   (ki_shift),
    .fe_correction  (loop_correction),
    .fe_strobe      (loop_strobe),
    .pp_step        (stimulus[slot][60:35]),
    .pp_step_strobe (stimulus[slot][61]),
    .pp_step_header (stimulus[slot][79]),
    .cl_i           (cl_i),
    .cl_q           (cl_q),
    .cl_flags       (cl_flags),
    .frequency_word (frequency_word)
  );

  // With +direct the fine estimates come from the vectors and the estimator's own are unused.
  assign loop_correction = direct ? stimulus[slot][77:62] : fe_correction;
  assign loop_strobe = direct ? stimulus[slot][78] : fe_strobe;

  frequency_estimator #(.LAGS(16)) u_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .slot_phase    (slot_phase),
    .cl_i          (cl_i),
    .cl_q          (cl_q),
    .cl_flags      (cl_flags),
    .cfg_fields    (fields),
    .fe_correction (fe_correction),
    .fe_strobe     (fe_strobe)
  );

  // vectors
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    if (maloja_pkg::FLAG_WIDTH != $bits(cl_flags)) begin
      $fatal(1, "FLAG_WIDTH is %0d, the vector words hold %0d flags", maloja_pkg::FLAG_WIDTH, $bits(cl_flags));
    end
    direct = $test$plusargs("direct");
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/settings.hex"}, settings);
    slots = settings[0];
    kp_shift = settings[1][3:0];
    ki_shift = settings[2][3:0];
    fields = settings[3][7:0];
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

  // slot check against the model
  logic [79:0] actual;

  assign actual = {cl_i, cl_q, cl_flags, frequency_word[23:0], loop_correction, loop_strobe};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
      slot <= 0;
      mismatches = 0;
    end else begin
      slot_phase <= slot_phase == 2'd2 ? 2'd0 : slot_phase + 2'd1;
      if (slot_phase == 2'd2) begin
        if (slot > 0 && (actual !== expected[slot - 1]
                         || frequency_word[31:24] !== {8{frequency_word[23]}})) begin
          if (mismatches < 10) begin
            $display("slot %0d: cl %0d %0d flags %03x word %0d fe %0d/%0d, model cl %0d %0d flags %03x word %0d fe %0d/%0d",
                     slot - 1, cl_i, cl_q, cl_flags, $signed(frequency_word), loop_correction, loop_strobe,
                     $signed(expected[slot - 1][79:66]), $signed(expected[slot - 1][65:52]),
                     expected[slot - 1][51:41], $signed(expected[slot - 1][40:17]),
                     $signed(expected[slot - 1][16:1]), expected[slot - 1][0]);
          end
          mismatches = mismatches + 1;
        end
        slot <= slot + 1;
        if (slot == slots) begin
          if (mismatches != 0) begin
            $fatal(1, "FAIL: %0d mismatches in %0d slots", mismatches, slots);
          end
          $display("PASS: %0d slots, every slot equal to the model", slots);
          $finish;
        end
      end
    end
  end

endmodule
