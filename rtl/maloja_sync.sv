// Maloja-SYNC: DVB-S2 carrier and symbol synchronizer
module maloja_sync
  import maloja_pkg::*;
  import register_map_pkg::*;
(
  input  logic        sclk,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        dclk,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [9:0]  sym_i,
  output logic [9:0]  sym_q,
  output logic        sym_sof,
  output logic        sym_pilot,
  input  logic        cclk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Eight lags keep the block nearest its planned size; the lag count trades
  // only the fine estimator's accuracy, never throughput.
  localparam int ESTIMATOR_LAGS = 8;

  // clocks and resets
  logic sclk_gated;
  logic cclk_gated;
  logic dclk_gated;
  logic core_clk;
  logic sclk_chip_rst_n;
  logic sclk_rst_n;
  logic cclk_chip_rst_n;
  logic cclk_rst_n;
  logic dclk_chip_rst_n;
  logic dclk_rst_n;
  logic pclk_rst_n;
  logic [2:0] soft_reset_seen;
  logic sclk_stop_seen;
  logic cclk_stop_seen;
  logic dclk_gate_closed;
  logic core_enable;

  // registers
  logic [2:0] soft_reset;
  logic [2:0] clock_stop;
  logic [CCLK_CONFIG_WIDTH-1:0] cclk_config;
  logic cclk_config_write;
  logic input_config;
  logic input_config_write;
  logic output_config;
  logic output_config_write;
  logic [2:0] gate_closed;
  logic [2:0] domain_stopped;
  logic [2:0] domain_in_reset;
  logic [1:0] flush_pending;
  logic cclk_config_busy;
  logic input_config_busy;
  logic output_config_busy;
  logic overflow_event_pclk;
  logic drop_event_pclk;
  logic [65:0] status_cclk;
  logic [65:0] status_pclk;

  // input side
  logic invert;
  logic input_write_enable;
  logic [31:0] input_write_data;
  logic input_write_full;
  logic input_write_blocked;
  logic overflow_event;
  logic drop_event;
  logic input_block_request;
  logic input_clear_request;
  logic input_write_block_acknowledge;
  logic input_write_block_generation;
  logic input_write_clear_generation;
  logic input_read_block_acknowledge;
  logic input_read_block_generation;
  logic input_read_clear_generation;
  logic input_flush_generation;
  logic input_read_enable;
  logic input_read_available;
  logic input_read_strobe;
  logic [31:0] input_read_data;
  logic input_read_blocked;
  logic input_read_clear;

  // core side
  logic [1:0] slot_phase;
  logic slot_end;
  logic slot_idle;
  logic restart_search;
  logic [3:0] sample_count;
  logic config_land_enable;
  logic signed [7:0] head_i0;
  logic signed [7:0] head_q0;
  logic signed [7:0] head_i1;
  logic signed [7:0] head_q1;
  logic signed [7:0] head_i2;
  logic signed [7:0] head_q2;
  logic [1:0] consume;
  logic signed [11:0] tl_i;
  logic signed [11:0] tl_q;
  logic signed [11:0] fs_i;
  logic signed [11:0] fs_q;
  logic [FLAG_WIDTH-1:0] fs_flags;
  logic cfg_apply;
  logic [1:0] sync_state;
  logic [15:0] frame_count;
  logic signed [13:0] cl_i;
  logic signed [13:0] cl_q;
  logic [FLAG_WIDTH-1:0] cl_flags;
  logic [31:0] frequency_word;
  logic signed [15:0] fe_correction;
  logic fe_strobe;
  logic signed [25:0] pp_step;
  logic pp_step_strobe;
  logic pp_step_header;
  logic signed [9:0] pp_i;
  logic signed [9:0] pp_q;
  logic pp_valid;
  logic pp_sof;
  logic pp_pilot;
  logic [1:0] cfg_modulation;
  logic cfg_short;
  logic cfg_pilots;
  logic [17:0] cfg_scrambling;
  logic [15:0] cfg_sof_threshold;
  logic [3:0] cfg_verify_count;
  logic [3:0] cfg_miss_limit;
  logic [3:0] cfg_timing_kp_shift;
  logic [3:0] cfg_timing_ki_shift;
  logic [3:0] cfg_carrier_kp_shift;
  logic [3:0] cfg_carrier_ki_shift;
  logic [7:0] cfg_fields;
  logic [15:0] applied_frame;

  // output side
  logic output_write_enable;
  logic [21:0] output_write_data;
  logic [8:0] output_write_level;
  logic output_write_blocked;
  logic output_write_cleared;
  logic output_read_blocked;
  logic output_block_request;
  logic output_clear_request;
  logic output_write_block_acknowledge;
  logic output_write_block_generation;
  logic output_write_clear_generation;
  logic output_read_block_acknowledge;
  logic output_read_block_generation;
  logic output_read_clear_generation;
  logic output_flush_generation;
  logic output_read_enable;
  logic output_read_available;
  logic output_read_pending;
  logic [21:0] output_read_data;
  logic output_read_clear;
  logic skip_pilots;

  // Resets

  reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_rst_n)
  );

  domain_reset u_sclk_reset (
    .clk             (sclk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .soft_reset      (soft_reset[0]),
    .chip_rst_n      (sclk_chip_rst_n),
    .domain_rst_n    (sclk_rst_n),
    .soft_reset_seen (soft_reset_seen[0])
  );

  domain_reset u_cclk_reset (
    .clk             (cclk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .soft_reset      (soft_reset[1]),
    .chip_rst_n      (cclk_chip_rst_n),
    .domain_rst_n    (cclk_rst_n),
    .soft_reset_seen (soft_reset_seen[1])
  );

  domain_reset u_dclk_reset (
    .clk             (dclk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .soft_reset      (soft_reset[2]),
    .chip_rst_n      (dclk_chip_rst_n),
    .domain_rst_n    (dclk_rst_n),
    .soft_reset_seen (soft_reset_seen[2])
  );

  // Root clock gates

  sync_bit u_sclk_stop_sync (
    .clk      (sclk),
    .rst_n    (sclk_chip_rst_n),
    .data_in  (clock_stop[0]),
    .data_out (sclk_stop_seen)
  );

  clock_gate u_sclk_gate (
    .clk         (sclk),
    .enable      (~sclk_stop_seen),
    .test_enable (scan_mode),
    .gated_clk   (sclk_gated)
  );

  sync_bit u_cclk_stop_sync (
    .clk      (cclk),
    .rst_n    (cclk_chip_rst_n),
    .data_in  (clock_stop[1]),
    .data_out (cclk_stop_seen)
  );

  clock_gate u_cclk_gate (
    .clk         (cclk),
    .enable      (~cclk_stop_seen),
    .test_enable (scan_mode),
    .gated_clk   (cclk_gated)
  );

  clock_gate u_dclk_gate (
    .clk         (dclk),
    .enable      (~dclk_gate_closed),
    .test_enable (scan_mode),
    .gated_clk   (dclk_gated)
  );

  // core gate below the CCLK root gate, opened for whole slots
  clock_gate u_core_gate (
    .clk         (cclk_gated),
    .enable      (core_enable),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (core_clk)
  );

  // Register file and PCLK crossings

  apb_registers u_apb_registers (
    .clk                 (pclk),
    .rst_n               (pclk_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .soft_reset          (soft_reset),
    .clock_stop          (clock_stop),
    .cclk_config         (cclk_config),
    .cclk_config_write   (cclk_config_write),
    .input_config        (input_config),
    .input_config_write  (input_config_write),
    .output_config       (output_config),
    .output_config_write (output_config_write),
    .gate_closed         (gate_closed),
    .domain_in_reset     (domain_in_reset),
    .flush_pending       (flush_pending),
    .config_busy         (cclk_config_busy | input_config_busy | output_config_busy),
    .overflow_event      (overflow_event_pclk),
    .drop_event          (drop_event_pclk),
    .sync_state          (status_pclk[1:0]),
    .frame_count         (status_pclk[17:2]),
    .applied_frame       (status_pclk[33:18]),
    .frequency           (status_pclk[65:34])
  );

  // The register file holds an access in its access phase until it has left reset, so no
  // write is taken and lost while it is held.
  assign apb_pready = pclk_rst_n;
  assign apb_pslverr = 1'b0;

  sync_bit u_sclk_closed_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .data_in  (sclk_stop_seen),
    .data_out (gate_closed[0])
  );

  sync_bit u_cclk_closed_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .data_in  (cclk_stop_seen),
    .data_out (gate_closed[1])
  );

  sync_bit u_dclk_closed_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .data_in  (dclk_gate_closed),
    .data_out (gate_closed[2])
  );

  // A closed gate counts for a flush only while its stop bit is still set, so the gate reopens
  // only after the flush request has passed the domain's synchronizer. A status that still shows
  // a gate closed after it has reopened does no harm, because that side's clock runs and it sees
  // the block before the other side's cleared pointer.
  assign domain_stopped = clock_stop & gate_closed;

  for (genvar domain = 0; domain < 3; domain++) begin : g_in_reset_sync
    sync_bit u_sync (
      .clk      (pclk),
      .rst_n    (pclk_rst_n),
      .data_in  (soft_reset_seen[domain]),
      .data_out (domain_in_reset[domain])
    );
  end

  event_transfer u_overflow_transfer (
    .source_clk        (sclk_gated),
    .source_rst_n      (sclk_chip_rst_n),
    .event_in          (overflow_event),
    .destination_clk   (pclk),
    .destination_rst_n (pclk_rst_n),
    .event_out         (overflow_event_pclk)
  );

  event_transfer u_drop_transfer (
    .source_clk        (sclk),
    .source_rst_n      (sclk_chip_rst_n),
    .event_in          (drop_event),
    .destination_clk   (pclk),
    .destination_rst_n (pclk_rst_n),
    .event_out         (drop_event_pclk)
  );

  config_transfer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_input_config_transfer (
    .source_clk        (pclk),
    .source_rst_n      (pclk_rst_n),
    .source_value      (input_config),
    .source_write      (input_config_write),
    .busy              (input_config_busy),
    .destination_clk   (sclk_gated),
    .destination_rst_n (sclk_chip_rst_n),
    .land_enable       (1'b1),
    .shadow            (invert),
    .landed            ()
  );

  config_transfer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_output_config_transfer (
    .source_clk        (pclk),
    .source_rst_n      (pclk_rst_n),
    .source_value      (output_config),
    .source_write      (output_config_write),
    .busy              (output_config_busy),
    .destination_clk   (dclk_gated),
    .destination_rst_n (dclk_chip_rst_n),
    .land_enable       (1'b1),
    .shadow            (skip_pilots),
    .landed            ()
  );

  assign status_cclk = {frequency_word, applied_frame, frame_count, sync_state};

  status_snapshot #(
    .WIDTH (66)
  ) u_status_snapshot (
    .source_clk        (cclk_gated),
    .source_rst_n      (cclk_chip_rst_n),
    .source_value      (status_cclk),
    .destination_clk   (pclk),
    .destination_rst_n (pclk_rst_n),
    .value             (status_pclk)
  );

  flush_control u_input_flush (
    .clk                     (pclk),
    .rst_n                   (pclk_rst_n),
    .soft_reset              (soft_reset[0] | soft_reset[1]),
    .overflow_event          (overflow_event_pclk),
    .write_stopped           (domain_stopped[0]),
    .read_stopped            (domain_stopped[1]),
    .write_block_acknowledge (input_write_block_acknowledge),
    .write_block_generation  (input_write_block_generation),
    .write_clear_generation  (input_write_clear_generation),
    .read_block_acknowledge  (input_read_block_acknowledge),
    .read_block_generation   (input_read_block_generation),
    .read_clear_generation   (input_read_clear_generation),
    .block_request           (input_block_request),
    .clear_request           (input_clear_request),
    .generation              (input_flush_generation),
    .pending                 (flush_pending[0])
  );

  flush_control u_output_flush (
    .clk                     (pclk),
    .rst_n                   (pclk_rst_n),
    .soft_reset              (soft_reset[1] | soft_reset[2]),
    .overflow_event          (1'b0),
    .write_stopped           (domain_stopped[1]),
    .read_stopped            (domain_stopped[2]),
    .write_block_acknowledge (output_write_block_acknowledge),
    .write_block_generation  (output_write_block_generation),
    .write_clear_generation  (output_write_clear_generation),
    .read_block_acknowledge  (output_read_block_acknowledge),
    .read_block_generation   (output_read_block_generation),
    .read_clear_generation   (output_read_clear_generation),
    .block_request           (output_block_request),
    .clear_request           (output_clear_request),
    .generation              (output_flush_generation),
    .pending                 (flush_pending[1])
  );

  // Input side

  sample_capture u_sample_capture (
    .clk            (sclk),
    .gated_clk      (sclk_gated),
    .rst_n          (sclk_rst_n),
    .gate_enable    (~sclk_stop_seen),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .invert         (invert),
    .write_full     (input_write_full),
    .write_blocked  (input_write_blocked),
    .write_enable   (input_write_enable),
    .write_data     (input_write_data),
    .overflow_event (overflow_event),
    .drop_event     (drop_event)
  );

  dual_clock_fifo #(
    .WIDTH (32)
  ) u_input_fifo (
    .write_clk               (sclk_gated),
    .write_ungated_clk       (sclk),
    .write_rst_n             (sclk_chip_rst_n),
    .write_enable            (input_write_enable),
    .write_data              (input_write_data),
    .write_full              (input_write_full),
    .write_level             (),
    .write_blocked           (input_write_blocked),
    .write_cleared           (),
    .write_block_acknowledge (input_write_block_acknowledge),
    .write_block_generation  (input_write_block_generation),
    .write_clear_generation  (input_write_clear_generation),
    .read_clk                (cclk_gated),
    .read_ungated_clk        (cclk),
    .read_rst_n              (cclk_chip_rst_n),
    .read_clear_enable       (slot_idle),
    .read_enable             (input_read_enable),
    .read_available          (input_read_available),
    .read_pending            (),
    .read_strobe             (input_read_strobe),
    .read_data               (input_read_data),
    .read_blocked            (input_read_blocked),
    .read_clear              (input_read_clear),
    .read_block_acknowledge  (input_read_block_acknowledge),
    .read_block_generation   (input_read_block_generation),
    .read_clear_generation   (input_read_clear_generation),
    .block_request           (input_block_request),
    .clear_request           (input_clear_request),
    .flush_generation        (input_flush_generation),
    .scan_en                 (scan_en)
  );

  // CCLK side

  sample_feeder u_sample_feeder (
    .clk            (cclk_gated),
    .rst_n          (cclk_rst_n),
    .slot_phase     (slot_phase),
    .slot_end       (slot_end),
    .slot_idle      (slot_idle),
    .consume        (consume),
    .clear          (input_read_clear),
    .read_available (input_read_available),
    .read_strobe    (input_read_strobe),
    .read_data      (input_read_data),
    .read_enable    (input_read_enable),
    .head_i0        (head_i0),
    .head_q0        (head_q0),
    .head_i1        (head_i1),
    .head_q1        (head_q1),
    .head_i2        (head_i2),
    .head_q2        (head_q2),
    .sample_count   (sample_count)
  );

  core_sequencer u_core_sequencer (
    .clk            (cclk_gated),
    .core_clk       (core_clk),
    .rst_n          (cclk_rst_n),
    .sample_count   (sample_count),
    .output_level   (output_write_level),
    .input_blocked  (input_read_blocked),
    .output_blocked (output_write_blocked),
    .output_cleared (output_write_cleared),
    .input_cleared  (input_read_clear),
    .slot_phase     (slot_phase),
    .core_enable    (core_enable),
    .slot_end       (slot_end),
    .slot_idle      (slot_idle),
    .restart_search (restart_search)
  );

  assign config_land_enable = slot_end | ~core_enable;

  config_cclk u_config_cclk (
    .pclk                 (pclk),
    .pclk_rst_n           (pclk_rst_n),
    .config_value         (cclk_config),
    .config_write         (cclk_config_write),
    .config_busy          (cclk_config_busy),
    .clk                  (cclk_gated),
    .rst_n                (cclk_chip_rst_n),
    .land_enable          (config_land_enable),
    .slot_end             (slot_end),
    .cfg_apply            (cfg_apply),
    .frame_count          (frame_count),
    .cfg_modulation       (cfg_modulation),
    .cfg_short            (cfg_short),
    .cfg_pilots           (cfg_pilots),
    .cfg_scrambling       (cfg_scrambling),
    .cfg_sof_threshold    (cfg_sof_threshold),
    .cfg_verify_count     (cfg_verify_count),
    .cfg_miss_limit       (cfg_miss_limit),
    .cfg_timing_kp_shift  (cfg_timing_kp_shift),
    .cfg_timing_ki_shift  (cfg_timing_ki_shift),
    .cfg_carrier_kp_shift (cfg_carrier_kp_shift),
    .cfg_carrier_ki_shift (cfg_carrier_ki_shift),
    .cfg_fields           (cfg_fields),
    .applied_frame        (applied_frame)
  );

  // Core units

  timing_loop u_timing_loop (
    .clk          (core_clk),
    .rst_n        (cclk_rst_n),
    .slot_phase   (slot_phase),
    .head_i0      (head_i0),
    .head_q0      (head_q0),
    .head_i1      (head_i1),
    .head_q1      (head_q1),
    .head_i2      (head_i2),
    .head_q2      (head_q2),
    .cfg_kp_shift (cfg_timing_kp_shift),
    .cfg_ki_shift (cfg_timing_ki_shift),
    .consume      (consume),
    .tl_i         (tl_i),
    .tl_q         (tl_q)
  );

  frame_sync u_frame_sync (
    .clk               (core_clk),
    .rst_n             (cclk_rst_n),
    .slot_phase        (slot_phase),
    .tl_i              (tl_i),
    .tl_q              (tl_q),
    .restart_search    (restart_search),
    .cfg_modulation    (cfg_modulation),
    .cfg_short         (cfg_short),
    .cfg_pilots        (cfg_pilots),
    .cfg_scrambling    (cfg_scrambling),
    .cfg_sof_threshold (cfg_sof_threshold),
    .cfg_verify_count  (cfg_verify_count),
    .cfg_miss_limit    (cfg_miss_limit),
    .fs_i              (fs_i),
    .fs_q              (fs_q),
    .fs_flags          (fs_flags),
    .cfg_apply         (cfg_apply),
    .sync_state        (sync_state),
    .frame_count       (frame_count)
  );

  carrier_loop u_carrier_loop (
    .clk            (core_clk),
    .rst_n          (cclk_rst_n),
    .slot_phase     (slot_phase),
    .fs_i           (fs_i),
    .fs_q           (fs_q),
    .fs_flags       (fs_flags),
    .cfg_kp_shift   (cfg_carrier_kp_shift),
    .cfg_ki_shift   (cfg_carrier_ki_shift),
    .fe_correction  (fe_correction),
    .fe_strobe      (fe_strobe),
    .pp_step        (pp_step),
    .pp_step_strobe (pp_step_strobe),
    .pp_step_header (pp_step_header),
    .cl_i           (cl_i),
    .cl_q           (cl_q),
    .cl_flags       (cl_flags),
    .frequency_word (frequency_word)
  );

  frequency_estimator #(
    .LAGS (ESTIMATOR_LAGS)
  ) u_frequency_estimator (
    .clk           (core_clk),
    .rst_n         (cclk_rst_n),
    .test_enable   (scan_en),
    .slot_phase    (slot_phase),
    .cl_i          (cl_i),
    .cl_q          (cl_q),
    .cl_flags      (cl_flags),
    .cfg_fields    (cfg_fields),
    .fe_correction (fe_correction),
    .fe_strobe     (fe_strobe)
  );

  pilot_phase u_pilot_phase (
    .clk            (core_clk),
    .rst_n          (cclk_rst_n),
    .slot_phase     (slot_phase),
    .cl_i           (cl_i),
    .cl_q           (cl_q),
    .cl_flags       (cl_flags),
    .cfg_modulation (cfg_modulation),
    .cfg_apply      (cfg_apply),
    .pp_i           (pp_i),
    .pp_q           (pp_q),
    .pp_valid       (pp_valid),
    .pp_sof         (pp_sof),
    .pp_pilot       (pp_pilot),
    .pp_step_strobe (pp_step_strobe),
    .pp_step        (pp_step),
    .pp_step_header (pp_step_header)
  );

  // Output side

  symbol_writer u_symbol_writer (
    .clk           (cclk_gated),
    .rst_n         (cclk_rst_n),
    .chip_rst_n    (cclk_chip_rst_n),
    .slot_end      (slot_end),
    .pp_i          (pp_i),
    .pp_q          (pp_q),
    .pp_valid      (pp_valid),
    .pp_sof        (pp_sof),
    .pp_pilot      (pp_pilot),
    .input_blocked (input_read_blocked),
    .write_blocked (output_write_blocked),
    .write_enable  (output_write_enable),
    .write_data    (output_write_data)
  );

  dual_clock_fifo #(
    .WIDTH (22)
  ) u_output_fifo (
    .write_clk               (cclk_gated),
    .write_ungated_clk       (cclk),
    .write_rst_n             (cclk_chip_rst_n),
    .write_enable            (output_write_enable),
    .write_data              (output_write_data),
    .write_full              (),
    .write_level             (output_write_level),
    .write_blocked           (output_write_blocked),
    .write_cleared           (output_write_cleared),
    .write_block_acknowledge (output_write_block_acknowledge),
    .write_block_generation  (output_write_block_generation),
    .write_clear_generation  (output_write_clear_generation),
    .read_clk                (dclk_gated),
    .read_ungated_clk        (dclk),
    .read_rst_n              (dclk_chip_rst_n),
    .read_clear_enable       (1'b1),
    .read_enable             (output_read_enable),
    .read_available          (output_read_available),
    .read_pending            (output_read_pending),
    .read_strobe             (),
    .read_data               (output_read_data),
    .read_blocked            (output_read_blocked),
    .read_clear              (output_read_clear),
    .read_block_acknowledge  (output_read_block_acknowledge),
    .read_block_generation   (output_read_block_generation),
    .read_clear_generation   (output_read_clear_generation),
    .block_request           (output_block_request),
    .clear_request           (output_clear_request),
    .flush_generation        (output_flush_generation),
    .scan_en                 (scan_en)
  );

  output_stage u_output_stage (
    .clk            (dclk),
    .gated_clk      (dclk_gated),
    .rst_n          (dclk_rst_n),
    .chip_rst_n     (dclk_chip_rst_n),
    .stop_request   (clock_stop[2]),
    .skip_pilots    (skip_pilots),
    .scan_en        (scan_en),
    .read_available (output_read_available),
    .read_pending   (output_read_pending),
    .read_blocked   (output_read_blocked),
    .read_clear     (output_read_clear),
    .read_data      (output_read_data),
    .read_enable    (output_read_enable),
    .sym_ready      (sym_ready),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_sof        (sym_sof),
    .sym_pilot      (sym_pilot),
    .gate_closed    (dclk_gate_closed)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
