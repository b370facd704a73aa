// Unit testbench: drives the pilot phase unit slot by slot and checks every slot's outputs.
module tb_pilot_phase;

  import maloja_pkg::*;

  localparam int MAX_SLOTS = 262144;

  logic [FLAG_WIDTH + 30:0] stimulus [MAX_SLOTS];
  logic [50:0] expected [MAX_SLOTS];
  logic [31:0] slot_count [1];

  logic               clk;
  logic               rst_n;
  logic [1:0]         slot_phase;
  logic signed [13:0] cl_i;
  logic signed [13:0] cl_q;
  logic [FLAG_WIDTH-1:0] cl_flags;
  logic [1:0]         cfg_modulation;
  logic               cfg_apply;
  logic signed [9:0]  pp_i;
  logic signed [9:0]  pp_q;
  logic               pp_valid;
  logic               pp_sof;
  logic               pp_pilot;
  logic               pp_step_strobe;
  logic signed [25:0] pp_step;
  logic               pp_step_header;

  int slot;
  int slots;
  int mismatches;
  int valid_slots;
  int strobes;
  string vectors;

  pilot_phase dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_phase     (slot_phase),
    .cl_i           (cl_i),
    .cl_q           (cl_q),
    .cl_flags       (cl_flags),
    .cfg_modulation (cfg_modulation),
    .cfg_apply      (cfg_apply),
    .pp_i           (pp_i),
    .pp_q           (pp_q),
    .pp_valid       (pp_valid),
    .pp_sof         (pp_sof),
    .pp_pilot       (pp_pilot),
    .pp_step_strobe (pp_step_strobe),
    .pp_step        (pp_step),
    .pp_step_header (pp_step_header)
  );

  initial begin
    clk = 1'b0;
    forever #3.7035 clk = ~clk;
  end

  initial begin
    logic [50:0] actual;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors folder");
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/slots.hex"}, slot_count);
    slots = int'(slot_count[0]);
    if (slots <= 0 || slots > MAX_SLOTS) begin
      $fatal(1, "bad slot count %0d", slots);
    end

    rst_n = 1'b0;
    slot_phase = 2'd0;
    {cfg_apply, cfg_modulation, cl_flags, cl_q, cl_i} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    mismatches = 0;
    valid_slots = 0;
    strobes = 0;
    for (slot = 0; slot < slots; slot++) begin
      // the producer's registers change with the edge that ends the previous slot
      {cfg_apply, cfg_modulation, cl_flags, cl_q, cl_i} = stimulus[slot];
      for (int cycle = 0; cycle < 3; cycle++) begin
        @(posedge clk);
        #1 slot_phase = (cycle == 2) ? 2'd0 : 2'(cycle + 1);
      end
      actual = {pp_step_header, pp_step_strobe, pp_step, pp_pilot, pp_sof, pp_valid, pp_q, pp_i};
      valid_slots += int'(pp_valid);
      strobes += int'(pp_step_strobe);
      if (actual !== expected[slot]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("slot %0d: expected %013h, got %013h", slot, expected[slot], actual);
        end
      end
    end

    $display("%0d slots, %0d valid outputs, %0d phase step strobes, %0d mismatches", slots, valid_slots, strobes,
             mismatches);
    if (mismatches != 0 || valid_slots == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
