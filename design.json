{
  "top": "maloja_sync",
  "files": [
    "rtl/maloja_pkg.sv",
    "rtl/register_map_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/carrier_loop.sv",
    "rtl/carrier_loop_cordic.sv",
    "rtl/carrier_loop_derotator.sv",
    "rtl/carrier_loop_detector.sv",
    "rtl/carrier_loop_filter.sv",
    "rtl/clock_gate.sv",
    "rtl/config_cclk.sv",
    "rtl/config_transfer.sv",
    "rtl/core_sequencer.sv",
    "rtl/domain_reset.sv",
    "rtl/dual_clock_fifo.sv",
    "rtl/event_transfer.sv",
    "rtl/flush_control.sv",
    "rtl/frame_sync.sv",
    "rtl/frame_sync_correlator.sv",
    "rtl/frame_sync_scrambler.sv",
    "rtl/frequency_estimator.sv",
    "rtl/frequency_estimator_lag.sv",
    "rtl/frequency_estimator_vectoring.sv",
    "rtl/maloja_sync.sv",
    "rtl/output_stage.sv",
    "rtl/pilot_buffer.sv",
    "rtl/pilot_phase.sv",
    "rtl/pilot_phase_divider.sv",
    "rtl/pilot_phase_estimator.sv",
    "rtl/pilot_phase_field.sv",
    "rtl/pilot_phase_interpolator.sv",
    "rtl/pilot_phase_rotator.sv",
    "rtl/pilot_phase_scaler.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_feeder.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/status_snapshot.sv",
    "rtl/symbol_writer.sv",
    "rtl/sync_bit.sv",
    "rtl/timing_loop.sv",
    "rtl/timing_loop_coefficients.sv",
    "rtl/timing_loop_detector.sv",
    "rtl/timing_loop_filter.sv",
    "rtl/timing_loop_interpolator.sv",
    "rtl/timing_loop_nco.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "dclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "maloja_sync_tb",
    "files": [
      "tb/maloja_sync_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qpsk +sclk_ns=10.0",
      "+test=psk8_normal +sclk_ns=10.0",
      "+test=apsk16 +sclk_ns=10.0",
      "+test=pilots_off +sclk_ns=10.0",
      "+test=overflow +sclk_ns=10.0 +then=overflow_56:16550:0,overflow_11:44000:30000,faded_sofs:38000:0",
      "+test=soft_reset_sclk +sclk_ns=10.0 +then=overflow_14:43000:30000,resets_17:34200:30000,resets_20:11000:0",
      "+test=soft_reset_cclk +sclk_ns=10.0 +then=overflow_4:350:0,resets_21:21000:0",
      "+test=soft_reset_dclk +sclk_ns=10.0",
      "+test=registers +sclk_ns=10.0",
      "+test=clock_stop +sclk_ns=10.0",
      "+test=resets"
    ],
    "plusargs_note": "Each run gets CCLK's period from +period_ns (6.667 ns) and SCLK's from +sclk_ns=10.0, the 150 MHz grade's clocks; DCLK and PCLK keep the bench's 8.0 and 20.0 ns. Two runs derive SCLK from CCLK themselves and take no +sclk_ns: the workload sets SCLK to 1.5 CCLK periods (10.0005 ns), so that samples come at exactly one symbol per three core cycles, and the resets run sets SCLK to CCLK's period and PCLK to 2.7 of them, so that its reset releases and clock stops fall at fixed phases of CCLK, which its watchdog counts on. The overflow and the SCLK and CCLK soft reset runs then make the same run on the cases of design review finding V2 that +then lists, each after a chip reset, with the break at the given sample of the case, so that the search after it meets the slot where the data reaches the SOF threshold. Where that slot lies near the end of the case, the front end offers the case's first samples again after its last one without a reset (the third number), so that a lock taken there carries on into them. The overflow run also takes the faded_sofs case, whose SOFs are faded around the lock state's bound of three quarters of the SOF threshold, and checks its output exactly up to its break."
  },
  "spec": "doc/interface.rst",
  "model": "model/maloja_sync.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
