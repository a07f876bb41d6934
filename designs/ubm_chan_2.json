{
  "top": "ubm_chan",
  "files": [
    "rtl/lib/ubm_params.sv",
    "rtl/lib/ubm_sync.sv",
    "rtl/lib/ubm_reset_sync.sv",
    "rtl/lib/ubm_clock_gate.sv",
    "rtl/lib/ubm_sram_2p.sv",
    "rtl/lib/ubm_sram_1p.sv",
    "rtl/chan/ubm_rrc_rom.sv",
    "rtl/chan/ubm_sine_rom.sv",
    "rtl/chan/ubm_dsp_preeq.sv",
    "rtl2/chan/ubm_dsp_rrc.sv",
    "rtl/chan/ubm_dsp_resampler.sv",
    "rtl2/chan/ubm_dsp_ramp.sv",
    "rtl/chan/ubm_dsp_scale.sv",
    "rtl/chan/ubm_dsp_nco.sv",
    "rtl/chan/ubm_dsp_mixer.sv",
    "rtl2/chan/ubm_chan_dsp.sv",
    "rtl/chan/ubm_chan_queue_write.sv",
    "rtl2/chan/ubm_chan_queue_read.sv",
    "rtl/chan/ubm_chan_config.sv",
    "rtl2/chan/ubm_chan_burst.sv",
    "rtl/chan/ubm_chan_unpack.sv",
    "rtl/chan/ubm_chan_mapper.sv",
    "rtl2/chan/ubm_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.2338, "target_ns": 7.2338},
    {"port": "clk_mac", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mac_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ubm_tb",
    "files": [
      "rtl/lib/ubm_clock_mux.sv",
      "rtl/lib/ubm_clock_mux_gf.sv",
      "rtl/top/ubm_top_parser.sv",
      "rtl/top/ubm_top_command_fifo.sv",
      "rtl/top/ubm_top_cfg_buffer.sv",
      "rtl/top/ubm_top_dispatch.sv",
      "rtl/top/ubm_top_tick.sv",
      "rtl2/top/ubm_top_timestamp.sv",
      "rtl/top/ubm_top_rate.sv",
      "rtl2/top/ubm_top_scheduler.sv",
      "rtl/top/ubm_top_status.sv",
      "rtl/top/ubm_top_summer.sv",
      "rtl2/top/ubm_top.sv",
      "tb/ubm_tb_2.sv"
    ],
    "instance": "dut.u_ch0",
    "inc": [],
    "data": ["tests/cases_2"],
    "plusargs": [
      "+test=workload",
      "+test=mode_b,back_to_back",
      "+test=chains",
      "+test=g1_end_strobe,ts_wrap",
      "+test=pairs,modulations",
      "+test=config_during_burst,g2_skips",
      "+test=fault,g5_loaded_fault,warning_pair",
      "+test=g3_fault_sweep_a,g3_fault_sweep_b",
      "+test=reset_core,reset_core_pair,reset_mac",
      "+test=reset_mac_pair,underrun_pair,late_grants",
      "+test=rate_change,rate_request,gain_step",
      "+test=scan_clock_stopped,ta_sweep,chains_shortest"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ubm_model_2.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ubm_chan/config.mk", "sdc": ["constraints2/ubm_chan/flow.sdc"]},
  "goal": {"figure": "bench_samples_per_kclk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
