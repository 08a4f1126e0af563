{
  "top": "tfb_core",
  "files": [
    "rtl/common/tfb_clock_gate.sv",
    "rtl/common/tfb_reset_sync.sv",
    "rtl/common/tfb_reset_sync_async.sv",
    "rtl/common/tfb_sram_512x32.sv",
    "rtl/common/tfb_sram_512x64.sv",
    "rtl/common/tfb_sync2.sv",
    "rtl/channel/chan_clear.sv",
    "rtl/channel/chan_cordic.sv",
    "rtl/channel/chan_demod.sv",
    "rtl/channel/chan_fir.sv",
    "rtl/channel/chan_history.sv",
    "rtl/channel/chan_input.sv",
    "rtl/channel/chan_oscillator.sv",
    "rtl/channel/chan_output.sv",
    "rtl/channel/chan_phasor.sv",
    "rtl/channel/chan_regs.sv",
    "rtl/channel/tfb_channel.sv",
    "rtl/top/core_ahb_slave.sv",
    "rtl/top/core_cfg_mem.sv",
    "rtl/top/core_clear.sv",
    "rtl/top/core_reg_bridge.sv",
    "rtl/top/core_serial_multiply.sv",
    "rtl/top/core_track_engine.sv",
    "rtl/top/core_track_regs.sv",
    "rtl/top/core_tune_log.sv",
    "rtl/top/core_witness_sum.sv",
    "rtl/top/tfb_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfb_core_tb",
    "files": [
      "tb/tfb_model_pkg.sv",
      "tb/tfb_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=strobe_late",
      "+test=gaps",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tracker",
      "+test=short_turn",
      "+test=relock",
      "+test=resets +seed=26 +verilator+rand+reset+2 +verilator+seed+26",
      "+test=registers",
      "+test=live_writes",
      "+test=kick_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tfb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tfb_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tfb_core/config.mk",
    "sdc": [
      "constraints/tfb_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bunch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
