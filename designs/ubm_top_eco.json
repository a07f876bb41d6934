{
  "top": "ubm_top",
  "files": [
    "build/eco/src/rtl/lib/ubm_params.sv",
    "build/eco/src/rtl/lib/ubm_sync.sv",
    "build/eco/src/rtl/lib/ubm_reset_sync.sv",
    "build/eco/src/rtl/lib/ubm_clock_gate.sv",
    "build/eco/src/rtl/lib/ubm_clock_mux.sv",
    "build/eco/src/rtl/lib/ubm_clock_mux_gf.sv",
    "build/eco/src/rtl/lib/ubm_sram_2p.sv",
    "build/eco/src/rtl/lib/ubm_sram_1p.sv",
    "build/eco/src/rtl/chan/ubm_rrc_rom.sv",
    "build/eco/src/rtl/chan/ubm_sine_rom.sv",
    "build/eco/src/rtl/chan/ubm_dsp_preeq.sv",
    "build/eco/src/rtl/chan/ubm_dsp_rrc.sv",
    "build/eco/src/rtl/chan/ubm_dsp_resampler.sv",
    "build/eco/src/rtl/chan/ubm_dsp_ramp.sv",
    "build/eco/src/rtl/chan/ubm_dsp_scale.sv",
    "build/eco/src/rtl/chan/ubm_dsp_nco.sv",
    "build/eco/src/rtl/chan/ubm_dsp_mixer.sv",
    "build/eco/src/rtl/chan/ubm_chan_dsp.sv",
    "build/eco/src/rtl/chan/ubm_chan_queue_write.sv",
    "build/eco/src/rtl/chan/ubm_chan_queue_read.sv",
    "build/eco/src/rtl/chan/ubm_chan_config.sv",
    "build/eco/src/rtl/chan/ubm_chan_burst.sv",
    "build/eco/src/rtl/chan/ubm_chan_unpack.sv",
    "build/eco/src/rtl/chan/ubm_chan_mapper.sv",
    "build/eco/src/rtl/chan/ubm_chan.sv",
    "build/eco/src/rtl/top/ubm_top_parser.sv",
    "build/eco/src/rtl/top/ubm_top_command_fifo.sv",
    "build/eco/src/rtl/top/ubm_top_cfg_buffer.sv",
    "build/eco/src/rtl/top/ubm_top_dispatch.sv",
    "build/eco/src/rtl/top/ubm_top_tick.sv",
    "build/eco/src/rtl/top/ubm_top_timestamp.sv",
    "build/eco/src/rtl/top/ubm_top_rate.sv",
    "build/eco/src/rtl/top/ubm_top_scheduler.sv",
    "build/eco/src/rtl/top/ubm_top_status.sv",
    "build/eco/src/rtl/top/ubm_top_summer.sv",
    "build/eco/src/rtl/top/ubm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "clk_b",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_mac",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ubm_tb",
    "files": [
      "build/eco/src/tb/ubm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=mode_b +cases=build/eco/src/tests/cases/",
      "+test=modulations +cases=build/eco/src/tests/cases/",
      "+test=ta_sweep +cases=build/eco/src/tests/cases/",
      "+test=late_grants +cases=build/eco/src/tests/cases/",
      "+test=reset_core +cases=build/eco/src/tests/cases/",
      "+test=reset_mac +cases=build/eco/src/tests/cases/",
      "+test=rate_change +cases=build/eco/src/tests/cases/",
      "+test=gain_step +cases=build/eco/src/tests/cases/",
      "+test=fault +cases=build/eco/src/tests/cases/",
      "+test=config_during_burst +cases=build/eco/src/tests/cases/",
      "+test=scan_clock_stopped +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/ubm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "ubm_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/eco/src/flow/ubm_top/config.mk",
    "sdc": [
      "constraints/ubm_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
