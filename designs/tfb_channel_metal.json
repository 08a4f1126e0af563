{
  "top": "tfb_channel",
  "files": [
    "build/release_2_1/src/rtl/common/tfb_clock_gate.sv",
    "build/release_2_1/src/rtl/common/tfb_reset_sync.sv",
    "build/release_2_1/src/rtl/common/tfb_sram_512x64.sv",
    "build/release_2_1/src/rtl/common/tfb_sync2.sv",
    "build/release_2_1/src/rtl/channel/chan_clear.sv",
    "build/release_2_1/src/rtl/channel/chan_cordic.sv",
    "build/release_2_1/src/rtl/channel/chan_demod.sv",
    "build/release_2_1/src/rtl/channel/chan_fir.sv",
    "build/release_2_1/src/rtl/channel/chan_history.sv",
    "build/release_2_1/src/rtl/channel/chan_input.sv",
    "build/release_2_1/src/rtl/channel/chan_oscillator.sv",
    "build/release_2_1/src/rtl/channel/chan_output.sv",
    "build/release_2_1/src/rtl/channel/chan_phasor.sv",
    "build/release_2_1/src/rtl/channel/chan_regs.sv",
    "build/release_2_1/src/rtl/channel/tfb_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tfb_core_tb",
    "files": [
      "build/release_2_1/src/rtl/common/tfb_sram_512x32.sv",
      "build/release_2_1/src/rtl/top/core_ahb_slave.sv",
      "build/release_2_1/src/rtl/top/core_cfg_mem.sv",
      "build/release_2_1/src/rtl/top/core_clear.sv",
      "build/release_2_1/src/rtl/top/core_reg_bridge.sv",
      "build/release_2_1/src/rtl/top/core_serial_multiply.sv",
      "build/release_2_1/src/rtl/top/core_track_engine.sv",
      "build/release_2_1/src/rtl/top/core_track_regs.sv",
      "build/release_2_1/src/rtl/top/core_tune_log.sv",
      "build/release_2_1/src/rtl/top/core_witness_sum.sv",
      "build/release_2_1/src/rtl/top/tfb_core.sv",
      "build/release_2_1/src/tb/tfb_model_pkg.sv",
      "build/release_2_1/src/tb/tfb_core_tb.sv"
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
    ],
    "instance": "dut.u_chan0"
  },
  "spec": "doc/interface.rst",
  "model": "build/release_2_1/src/tb/tfb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tfb_channel/config.mk",
    "sdc": [
      "constraints/tfb_channel.sdc"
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
