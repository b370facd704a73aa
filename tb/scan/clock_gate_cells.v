// models of the kit's clock gates, which the generated cell models leave out
`timescale 1ns/10ps

// the enable is caught while the clock is low, so a change while it is high waits for the next cycle
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch <= GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;
  reg enable_latch;
  always @(CLK or GATE)
    if (!CLK) enable_latch <= GATE;
  assign GCLK = CLK & enable_latch;
endmodule
