// clock gate without its latch, so an enable that moves while the clock is high cuts the pulse
`timescale 1ns/10ps
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  wire enable;
  assign #0.3 enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
