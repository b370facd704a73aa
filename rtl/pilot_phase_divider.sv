// Serial restoring divider, one quotient bit a cycle over 28 cycles
module pilot_phase_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        iterate,
  input  logic [27:0] dividend,
  input  logic [22:0] divisor,
  output logic [27:0] quotient
);

  logic [22:0] remainder;
  logic [22:0] held_divisor;
  logic [23:0] trial;
  logic [24:0] difference;

  // The dividend shifts out of the top while quotient bits shift in at the bottom.
  assign trial = {remainder, quotient[27]};
  assign difference = {1'b0, trial} - {2'b00, held_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      held_divisor <= '0;
      quotient <= '0;
    end else if (load) begin
      remainder <= '0;
      held_divisor <= divisor;
      quotient <= dividend;
    end else if (iterate) begin
      if (!difference[24]) begin
        remainder <= difference[22:0];
        quotient <= {quotient[26:0], 1'b1};
      end else begin
        remainder <= trial[22:0];
        quotient <= {quotient[26:0], 1'b0};
      end
    end
  end

endmodule
