{
  "top": "caf_slice",
  "files": [
    "build/eco/src/rtl/common/caf_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/march_engine.sv",
    "build/eco/src/rtl/common/misr32.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sine_quarter.sv",
    "build/eco/src/rtl/common/sram_dp_512x32.sv",
    "build/eco/src/rtl/common/sram_sp_256x32.sv",
    "build/eco/src/rtl/common/sram_sp_256x64.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/slice/caf_slice.sv",
    "build/eco/src/rtl/slice/ch_feedthrough.sv",
    "build/eco/src/rtl/slice/doppler_rot.sv",
    "build/eco/src/rtl/slice/mac_lane.sv",
    "build/eco/src/rtl/slice/pass_ctrl.sv",
    "build/eco/src/rtl/slice/ref_delay.sv",
    "build/eco/src/rtl/slice/ref_port.sv",
    "build/eco/src/rtl/slice/result_hold.sv",
    "build/eco/src/rtl/slice/rover_capture.sv",
    "build/eco/src/rtl/slice/slice_bist.sv"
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
  "more_resets": [],
  "bench": {
    "top": "kluang_caf_tb",
    "files": [
      "build/eco/src/rtl/top/adc_cdc.sv",
      "build/eco/src/rtl/top/ahb_bridge.sv",
      "build/eco/src/rtl/top/ahb_slave.sv",
      "build/eco/src/rtl/top/batch_seq.sv",
      "build/eco/src/rtl/top/chan_cic.sv",
      "build/eco/src/rtl/top/chan_fir.sv",
      "build/eco/src/rtl/top/chan_mixer.sv",
      "build/eco/src/rtl/top/chan_out.sv",
      "build/eco/src/rtl/top/channelizer.sv",
      "build/eco/src/rtl/top/csr.sv",
      "build/eco/src/rtl/top/gated_register.sv",
      "build/eco/src/rtl/top/jtag_tap.sv",
      "build/eco/src/rtl/top/kluang_caf.sv",
      "build/eco/src/rtl/top/map_writer.sv",
      "build/eco/src/rtl/top/mbist_ctrl.sv",
      "build/eco/src/rtl/top/peak_refine.sv",
      "build/eco/src/rtl/top/power_calc.sv",
      "build/eco/src/tb/caf_model_pkg.sv",
      "build/eco/src/tb/kluang_caf_bus.sv",
      "build/eco/src/tb/caf_bench_pkg.sv",
      "build/eco/src/tb/kluang_caf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=geometry",
      "+test=peaks",
      "+test=resets",
      "+test=reset_sweep",
      "+test=mbist",
      "+test=fifo_full",
      "+test=collide",
      "+test=abort_capture",
      "+test=abort_end",
      "+test=abort_batch"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/caf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/caf_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
