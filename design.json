{
  "top": "ubm_top",
  "files": [
    "rtl/lib/ubm_params.sv",
    "rtl/lib/ubm_sync.sv",
    "rtl/lib/ubm_reset_sync.sv",
    "rtl/lib/ubm_clock_gate.sv",
    "rtl/lib/ubm_clock_mux.sv",
    "rtl/lib/ubm_clock_mux_gf.sv",
    "rtl/lib/ubm_sram_2p.sv",
    "rtl/lib/ubm_sram_1p.sv",
    "rtl/chan/ubm_rrc_rom.sv",
    "rtl/chan/ubm_sine_rom.sv",
    "rtl/chan/ubm_dsp_preeq.sv",
    "rtl/chan/ubm_dsp_rrc.sv",
    "rtl/chan/ubm_dsp_resampler.sv",
    "rtl/chan/ubm_dsp_ramp.sv",
    "rtl/chan/ubm_dsp_scale.sv",
    "rtl/chan/ubm_dsp_nco.sv",
    "rtl/chan/ubm_dsp_mixer.sv",
    "rtl/chan/ubm_chan_dsp.sv",
    "rtl/chan/ubm_chan_queue_write.sv",
    "rtl/chan/ubm_chan_queue_read.sv",
    "rtl/chan/ubm_chan_config.sv",
    "rtl/chan/ubm_chan_burst.sv",
    "rtl/chan/ubm_chan_unpack.sv",
    "rtl/chan/ubm_chan_mapper.sv",
    "rtl/chan/ubm_chan.sv",
    "rtl/top/ubm_top_parser.sv",
    "rtl/top/ubm_top_command_fifo.sv",
    "rtl/top/ubm_top_cfg_buffer.sv",
    "rtl/top/ubm_top_dispatch.sv",
    "rtl/top/ubm_top_tick.sv",
    "rtl/top/ubm_top_timestamp.sv",
    "rtl/top/ubm_top_rate.sv",
    "rtl/top/ubm_top_scheduler.sv",
    "rtl/top/ubm_top_status.sv",
    "rtl/top/ubm_top_summer.sv",
    "rtl/top/ubm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 7.2338, "target_ns": 7.2338},
    {"port": "clk_b", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "clk_mac", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mac_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ubm_tb",
    "files": ["tb/ubm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=modulations",
      "+test=ta_sweep",
      "+test=late_grants",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=rate_change",
      "+test=gain_step",
      "+test=fault",
      "+test=config_during_burst",
      "+test=scan_clock_stopped"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ubm_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "ubm_chan"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ubm_top/config.mk", "sdc": ["constraints/ubm_top/flow.sdc"]},
  "goal": {"figure": "bench_samples_per_kclk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
