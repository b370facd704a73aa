// Behavioural clock gate cell for simulation only: latch open while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  assign GCLK = enable_latched & CLK;
endmodule
