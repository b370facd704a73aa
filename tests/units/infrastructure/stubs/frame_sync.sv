// test stub: every symbol valid, SOF every 32, pilots at 20..23, counter restarts on restart_search
module frame_sync
  import maloja_pkg::*;
(
  input  logic clk, input logic rst_n, input logic [1:0] slot_phase,
  input  logic signed [11:0] tl_i, tl_q,
  input  logic restart_search,
  input  logic [1:0] cfg_modulation, input logic cfg_short, input logic cfg_pilots,
  input  logic [17:0] cfg_scrambling, input logic [15:0] cfg_sof_threshold,
  input  logic [3:0] cfg_verify_count, input logic [3:0] cfg_miss_limit,
  output logic signed [11:0] fs_i, fs_q,
  output logic [FLAG_WIDTH-1:0] fs_flags,
  output logic cfg_apply,
  output logic [1:0] sync_state,
  output logic [15:0] frame_count
);
  logic started;
  logic [4:0] position;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      started <= 0; position <= 0; fs_i <= 0; fs_q <= 0; fs_flags <= 0; cfg_apply <= 1;
      sync_state <= 0; frame_count <= 0;
    end else if (slot_phase == 2) begin
      fs_i <= tl_i;
      fs_q <= tl_q;
      if (restart_search || !started) begin
        started <= 1'b1;
        position <= 0;
        fs_flags <= 0;
        cfg_apply <= 1;
        sync_state <= 0;
      end else begin
        position <= position + 1;
        fs_flags <= FLAG_WIDTH'({position >= 20 && position <= 23, 1'b0, position == 0, 1'b1});
        cfg_apply <= position == 0;
        sync_state <= 2;
        if (position == 0) frame_count <= frame_count + 1;
      end
    end
endmodule
