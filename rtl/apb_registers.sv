// APB3 slave and register file
//
// Every access completes without wait states. Read data is selected in the setup phase and
// registered, so apb_prdata comes straight from flops in the access phase. Configuration
// registers update at once; a write pulse per destination domain starts its posted transfer.
module apb_registers
  import register_map_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,

  output logic [2:0]  soft_reset,
  output logic [2:0]  clock_stop,
  output logic [CCLK_CONFIG_WIDTH-1:0] cclk_config,
  output logic        cclk_config_write,
  output logic        input_config,
  output logic        input_config_write,
  output logic        output_config,
  output logic        output_config_write,

  input  logic [2:0]  gate_closed,
  input  logic [2:0]  domain_in_reset,
  input  logic [1:0]  flush_pending,
  input  logic        config_busy,
  input  logic        overflow_event,
  input  logic        drop_event,
  input  logic [1:0]  sync_state,
  input  logic [15:0] applied_frame,
  input  logic [15:0] frame_count,
  input  logic [31:0] frequency
);

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_SOFT_RESET    = 12'h004;
  localparam logic [11:0] ADDRESS_CLOCK_STOP    = 12'h008;
  localparam logic [11:0] ADDRESS_CLOCK_STATUS  = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_CONFIG  = 12'h010;
  localparam logic [11:0] ADDRESS_SCRAMBLING    = 12'h014;
  localparam logic [11:0] ADDRESS_TIMING_GAIN   = 12'h018;
  localparam logic [11:0] ADDRESS_CARRIER_GAIN  = 12'h01C;
  localparam logic [11:0] ADDRESS_SOF_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDRESS_SYNC_CONFIG   = 12'h024;
  localparam logic [11:0] ADDRESS_FREQ_AVERAGE  = 12'h028;
  localparam logic [11:0] ADDRESS_INPUT_CONFIG  = 12'h02C;
  localparam logic [11:0] ADDRESS_OUTPUT_CONFIG = 12'h030;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h034;
  localparam logic [11:0] ADDRESS_STICKY        = 12'h038;
  localparam logic [11:0] ADDRESS_APPLIED_FRAME = 12'h03C;
  localparam logic [11:0] ADDRESS_FRAME_COUNT   = 12'h040;
  localparam logic [11:0] ADDRESS_FREQUENCY     = 12'h044;

  localparam logic [31:0] BLOCK_ID = 32'h4D53_0100;

  logic [3:0]  frame_config;
  logic [17:0] scrambling;
  logic [7:0]  timing_gain;
  logic [7:0]  carrier_gain;
  logic [15:0] sof_threshold;
  logic [7:0]  sync_config;
  logic [7:0]  freq_average;
  logic [1:0]  sticky;
  logic        write_access;
  logic        read_setup;
  logic [31:0] read_value;
  logic        config_written;

  assign write_access = apb_psel & apb_penable & apb_pwrite;
  assign read_setup = apb_psel & ~apb_penable & ~apb_pwrite;

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= '0;
      clock_stop <= '0;
      frame_config <= CFG_FRAME_CONFIG_RESET;
      scrambling <= CFG_SCRAMBLING_RESET;
      timing_gain <= CFG_TIMING_GAIN_RESET;
      carrier_gain <= CFG_CARRIER_GAIN_RESET;
      sof_threshold <= CFG_SOF_THRESHOLD_RESET;
      sync_config <= CFG_SYNC_CONFIG_RESET;
      freq_average <= CFG_FREQ_AVERAGE_RESET;
      input_config <= 1'b0;
      output_config <= 1'b0;
      cclk_config_write <= 1'b0;
      input_config_write <= 1'b0;
      output_config_write <= 1'b0;
    end else begin
      cclk_config_write <= 1'b0;
      input_config_write <= 1'b0;
      output_config_write <= 1'b0;
      if (write_access) begin
        case (apb_paddr)
          ADDRESS_SOFT_RESET: soft_reset <= apb_pwdata[2:0];
          ADDRESS_CLOCK_STOP: clock_stop <= apb_pwdata[2:0];
          ADDRESS_FRAME_CONFIG: begin
            frame_config <= apb_pwdata[3:0];
            cclk_config_write <= 1'b1;
          end
          ADDRESS_SCRAMBLING: begin
            scrambling <= apb_pwdata[17:0];
            cclk_config_write <= 1'b1;
          end
          ADDRESS_TIMING_GAIN: begin
            timing_gain <= {apb_pwdata[11:8], apb_pwdata[3:0]};
            cclk_config_write <= 1'b1;
          end
          ADDRESS_CARRIER_GAIN: begin
            carrier_gain <= {apb_pwdata[11:8], apb_pwdata[3:0]};
            cclk_config_write <= 1'b1;
          end
          ADDRESS_SOF_THRESHOLD: begin
            sof_threshold <= apb_pwdata[15:0];
            cclk_config_write <= 1'b1;
          end
          ADDRESS_SYNC_CONFIG: begin
            sync_config <= {apb_pwdata[11:8], apb_pwdata[3:0]};
            cclk_config_write <= 1'b1;
          end
          ADDRESS_FREQ_AVERAGE: begin
            freq_average <= apb_pwdata[7:0];
            cclk_config_write <= 1'b1;
          end
          ADDRESS_INPUT_CONFIG: begin
            input_config <= apb_pwdata[0];
            input_config_write <= 1'b1;
          end
          ADDRESS_OUTPUT_CONFIG: begin
            output_config <= apb_pwdata[0];
            output_config_write <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // sticky flags; a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      if (overflow_event) begin
        sticky[0] <= 1'b1;
      end else if (write_access && apb_paddr == ADDRESS_STICKY && apb_pwdata[0]) begin
        sticky[0] <= 1'b0;
      end
      if (drop_event) begin
        sticky[1] <= 1'b1;
      end else if (write_access && apb_paddr == ADDRESS_STICKY && apb_pwdata[1]) begin
        sticky[1] <= 1'b0;
      end
    end
  end

  assign cclk_config = {freq_average, sync_config, sof_threshold, carrier_gain, timing_gain,
                        scrambling, frame_config};

  // A configuration write marks its transfer dirty one cycle after the access phase, so a
  // read of STATUS set up in that cycle takes the write strobe as busy.
  assign config_written = cclk_config_write | input_config_write | output_config_write;

  // read data
  always_comb begin
    read_value = '0;
    case (apb_paddr)
      ADDRESS_ID:            read_value = BLOCK_ID;
      ADDRESS_SOFT_RESET:    read_value = {29'd0, soft_reset};
      ADDRESS_CLOCK_STOP:    read_value = {29'd0, clock_stop};
      ADDRESS_CLOCK_STATUS:  read_value = {21'd0, flush_pending,
                                           clock_stop[2] & ~gate_closed[2],
                                           1'b0, domain_in_reset, 1'b0, gate_closed};
      ADDRESS_FRAME_CONFIG:  read_value = {28'd0, frame_config};
      ADDRESS_SCRAMBLING:    read_value = {14'd0, scrambling};
      ADDRESS_TIMING_GAIN:   read_value = {20'd0, timing_gain[7:4], 4'd0, timing_gain[3:0]};
      ADDRESS_CARRIER_GAIN:  read_value = {20'd0, carrier_gain[7:4], 4'd0, carrier_gain[3:0]};
      ADDRESS_SOF_THRESHOLD: read_value = {16'd0, sof_threshold};
      ADDRESS_SYNC_CONFIG:   read_value = {20'd0, sync_config[7:4], 4'd0, sync_config[3:0]};
      ADDRESS_FREQ_AVERAGE:  read_value = {24'd0, freq_average};
      ADDRESS_INPUT_CONFIG:  read_value = {31'd0, input_config};
      ADDRESS_OUTPUT_CONFIG: read_value = {31'd0, output_config};
      ADDRESS_STATUS:        read_value = {23'd0, config_busy | config_written, 6'd0, sync_state};
      ADDRESS_STICKY:        read_value = {30'd0, sticky};
      ADDRESS_APPLIED_FRAME: read_value = {16'd0, applied_frame};
      ADDRESS_FRAME_COUNT:   read_value = {16'd0, frame_count};
      ADDRESS_FREQUENCY:     read_value = frequency;
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else if (read_setup) begin
      apb_prdata <= read_value;
    end
  end

endmodule
