// CCLK configuration: landed shadow and applied copy
//
// The CCLK register set lands in its shadow only at the edge that ends slot phase 2 or while no
// slot runs, so every unit sees one value for a whole slot. Frame sync reads the shadow and
// raises cfg_apply for a slot; at the edge that ends that slot the gains and the averaging
// count are copied into the applied copy. APPLIED_FRAME keeps frame_count from the first apply
// after a new set has landed.
module config_cclk
  import register_map_pkg::*;
(
  input  logic                         pclk,
  input  logic                         pclk_rst_n,
  input  logic [CCLK_CONFIG_WIDTH-1:0] config_value,
  input  logic                         config_write,
  output logic                         config_busy,

  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         land_enable,
  input  logic                         slot_end,
  input  logic                         cfg_apply,
  input  logic [15:0]                  frame_count,

  output logic [1:0]                   cfg_modulation,
  output logic                         cfg_short,
  output logic                         cfg_pilots,
  output logic [17:0]                  cfg_scrambling,
  output logic [15:0]                  cfg_sof_threshold,
  output logic [3:0]                   cfg_verify_count,
  output logic [3:0]                   cfg_miss_limit,

  output logic [3:0]                   cfg_timing_kp_shift,
  output logic [3:0]                   cfg_timing_ki_shift,
  output logic [3:0]                   cfg_carrier_kp_shift,
  output logic [3:0]                   cfg_carrier_ki_shift,
  output logic [7:0]                   cfg_fields,
  output logic [15:0]                  applied_frame
);

  logic [CCLK_CONFIG_WIDTH-1:0] shadow;
  logic landed;
  logic unapplied;
  logic apply;
  logic [7:0] timing_gain;
  logic [7:0] carrier_gain;

  config_transfer #(
    .WIDTH       (CCLK_CONFIG_WIDTH),
    .RESET_VALUE (CCLK_CONFIG_RESET)
  ) u_transfer (
    .source_clk        (pclk),
    .source_rst_n      (pclk_rst_n),
    .source_value      (config_value),
    .source_write      (config_write),
    .busy              (config_busy),
    .destination_clk   (clk),
    .destination_rst_n (rst_n),
    .land_enable       (land_enable),
    .shadow            (shadow),
    .landed            (landed)
  );

  // shadow fields for frame sync
  assign cfg_modulation = shadow[1:0];
  assign cfg_short = shadow[2];
  assign cfg_pilots = shadow[3];
  assign cfg_scrambling = shadow[21:4];
  assign cfg_sof_threshold = shadow[53:38];
  assign cfg_verify_count = shadow[57:54];
  assign cfg_miss_limit = shadow[61:58];

  // applied copy
  assign apply = slot_end & cfg_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_gain <= CFG_TIMING_GAIN_RESET;
      carrier_gain <= CFG_CARRIER_GAIN_RESET;
      cfg_fields <= CFG_FREQ_AVERAGE_RESET;
      applied_frame <= '0;
      unapplied <= 1'b0;
    end else begin
      if (apply) begin
        timing_gain <= shadow[29:22];
        carrier_gain <= shadow[37:30];
        cfg_fields <= shadow[69:62];
        if (unapplied) begin
          applied_frame <= frame_count;
        end
      end
      if (landed) begin
        unapplied <= 1'b1;
      end else if (apply) begin
        unapplied <= 1'b0;
      end
    end
  end

  assign cfg_timing_kp_shift = timing_gain[3:0];
  assign cfg_timing_ki_shift = timing_gain[7:4];
  assign cfg_carrier_kp_shift = carrier_gain[3:0];
  assign cfg_carrier_ki_shift = carrier_gain[7:4];

endmodule
