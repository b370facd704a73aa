package register_map_pkg;

  // reset values of the CCLK configuration, in register order
  localparam logic [3:0]  CFG_FRAME_CONFIG_RESET = 4'd0;
  localparam logic [17:0] CFG_SCRAMBLING_RESET = 18'd0;
  localparam logic [7:0]  CFG_TIMING_GAIN_RESET = {4'd10, 4'd4};
  localparam logic [7:0]  CFG_CARRIER_GAIN_RESET = {4'd10, 4'd6};
  localparam logic [15:0] CFG_SOF_THRESHOLD_RESET = 16'd320;
  localparam logic [7:0]  CFG_SYNC_CONFIG_RESET = {4'd3, 4'd2};
  localparam logic [7:0]  CFG_FREQ_AVERAGE_RESET = 8'd16;

  // packed CCLK set as it crosses, lowest register in the lowest bits
  localparam int CCLK_CONFIG_WIDTH = 70;
  localparam logic [CCLK_CONFIG_WIDTH-1:0] CCLK_CONFIG_RESET = {
    CFG_FREQ_AVERAGE_RESET, CFG_SYNC_CONFIG_RESET, CFG_SOF_THRESHOLD_RESET,
    CFG_CARRIER_GAIN_RESET, CFG_TIMING_GAIN_RESET, CFG_SCRAMBLING_RESET, CFG_FRAME_CONFIG_RESET
  };

endpackage
