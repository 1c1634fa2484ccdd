{
  "top": "kluang_caf",
  "files": [
    "rtl/common/caf_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/march_engine.sv",
    "rtl/common/misr32.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sine_quarter.sv",
    "rtl/common/sram_dp_512x32.sv",
    "rtl/common/sram_sp_256x32.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/caf_slice.sv",
    "rtl/slice/ch_feedthrough.sv",
    "rtl/slice/doppler_rot.sv",
    "rtl/slice/mac_lane.sv",
    "rtl/slice/pass_ctrl.sv",
    "rtl/slice/ref_delay.sv",
    "rtl/slice/ref_port.sv",
    "rtl/slice/result_hold.sv",
    "rtl/slice/rover_capture.sv",
    "rtl/slice/slice_bist.sv",
    "rtl/top/adc_cdc.sv",
    "rtl/top/ahb_bridge.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/batch_seq.sv",
    "rtl/top/chan_cic.sv",
    "rtl/top/chan_fir.sv",
    "rtl/top/chan_mixer.sv",
    "rtl/top/chan_out.sv",
    "rtl/top/channelizer.sv",
    "rtl/top/csr.sv",
    "rtl/top/gated_register.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/kluang_caf.sv",
    "rtl/top/map_writer.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/peak_refine.sv",
    "rtl/top/power_calc.sv",
    "rtl/top/reset_cross.sv",
    "rtl/top/slice_write_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_fab",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_adc",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "tck",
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
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kluang_caf_tb",
    "files": [
      "tb/caf_model_pkg.sv",
      "tb/kluang_caf_bus.sv",
      "tb/caf_bench_pkg.sv",
      "tb/kluang_caf_tb.sv"
    ],
    "inc": [
      "tb"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/caf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "caf_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kluang_caf/func.sdc"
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
