// Timing NCO and coefficient fetch. In slot phase 0 the phase word advances by two
// samples less the loop word, and the integer part of the sum is the number of samples
// that the slot consumes. The same cycle loads the taps of the phase word's old top five
// bits, which the interpolator uses for the rest of the slot.
module timing_loop_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [16:0] loop_word,
  output logic [1:0]         consume,
  output logic signed [5:0]  tap0,
  output logic signed [8:0]  tap1,
  output logic signed [8:0]  tap2,
  output logic signed [5:0]  tap3
);

  logic [15:0] phase_word;
  logic [17:0] accumulator;

  // The loop word lies in [-1, 1) of a sample, so the sum stays in [1, 4).
  assign accumulator = {2'b10, phase_word} - {loop_word[16], loop_word};

  logic signed [5:0] rom_tap0;
  logic signed [8:0] rom_tap1;
  logic signed [8:0] rom_tap2;
  logic signed [5:0] rom_tap3;

  timing_loop_coefficients u_coefficients (
    .phase (phase_word[15:11]),
    .tap0  (rom_tap0),
    .tap1  (rom_tap1),
    .tap2  (rom_tap2),
    .tap3  (rom_tap3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_word <= '0;
      consume <= 2'd2;
      tap0 <= '0;
      tap1 <= '0;
      tap2 <= '0;
      tap3 <= '0;
    end else if (slot_phase == 2'd0) begin
      phase_word <= accumulator[15:0];
      consume <= accumulator[17:16];
      tap0 <= rom_tap0;
      tap1 <= rom_tap1;
      tap2 <= rom_tap2;
      tap3 <= rom_tap3;
    end
  end

endmodule
