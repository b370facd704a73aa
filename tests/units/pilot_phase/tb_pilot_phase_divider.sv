// Unit testbench of the estimator's divider: random divisions with idle cycles among the iterations
module tb_pilot_phase_divider;

  localparam int DIVISIONS = 4000;
  localparam int QUOTIENT_BITS = 28;

  logic        clk;
  logic        rst_n;
  logic        load;
  logic        iterate;
  logic [27:0] dividend;
  logic [22:0] divisor;
  logic [27:0] quotient;

  int errors;
  int idle_cycles;
  int unsigned random_state = 32'h1F35_A7C3;

  pilot_phase_divider dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (load),
    .iterate  (iterate),
    .dividend (dividend),
    .divisor  (divisor),
    .quotient (quotient)
  );

  initial begin
    clk = 1'b0;
    forever #3.7035 clk = ~clk;
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The operand inputs change in every cycle, so only the load may take them.
  task automatic cycle(input logic load_now, input logic iterate_now,
                       input logic [27:0] dividend_now, input logic [22:0] divisor_now);
    load = load_now;
    iterate = iterate_now;
    dividend = load_now ? dividend_now : 28'(random_word());
    divisor = load_now ? divisor_now : 23'(random_word());
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles, input int division, input int step);
    logic [27:0] held;
    for (int n = 0; n < cycles; n++) begin
      held = quotient;
      cycle(1'b0, 1'b0, '0, '0);
      idle_cycles++;
      if (quotient !== held) begin
        errors++;
        if (errors <= 10)
          $display("division %0d: quotient moved from %07h to %07h in an idle cycle after %0d iterations",
                   division, held, quotient, step);
      end
    end
  endtask

  // short divisors too, as the segment steps divide by at most 2,048
  function automatic logic [22:0] random_divisor();
    int bits = 1 + int'(random_word() % 23);
    if (random_word() % 64 == 0)
      return '0;
    return 23'(random_word() & ((32'd1 << bits) - 1));
  endfunction

  // Most iterations follow each other as in the estimator's schedule, and about one in four
  // waits a few idle cycles.
  function automatic int random_gap();
    if (random_word() % 4 != 0)
      return 0;
    return 1 + int'(random_word() % 3);
  endfunction

  initial begin
    logic [27:0] wanted;
    logic [27:0] next_dividend;
    logic [22:0] next_divisor;

    errors = 0;
    idle_cycles = 0;
    rst_n = 1'b0;
    {load, iterate, dividend, divisor} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int division = 0; division < DIVISIONS; division++) begin
      next_dividend = 28'(random_word());
      next_divisor = random_divisor();
      wanted = next_divisor == '0 ? '1 : next_dividend / 28'(next_divisor);

      cycle(1'b1, 1'b0, next_dividend, next_divisor);
      for (int step = 0; step < QUOTIENT_BITS; step++) begin
        idle(random_gap(), division, step);
        cycle(1'b0, 1'b1, '0, '0);
      end
      idle(int'(random_word() % 6), division, QUOTIENT_BITS);

      if (quotient !== wanted) begin
        errors++;
        if (errors <= 10)
          $display("division %0d: %07h / %06h gives %07h, expected %07h",
                   division, next_dividend, next_divisor, quotient, wanted);
      end
    end

    $display("%0d divisions, %0d idle cycles, %0d errors", DIVISIONS, idle_cycles, errors);
    if (errors != 0 || idle_cycles == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
