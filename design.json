{
  "top": "bzf",
  "files": [
    "rtl/bzf_pkg.sv",
    "rtl/bzf_clkgate.sv",
    "rtl/bzf_sram_coef.sv",
    "rtl/bzf_sram_samp.sv",
    "rtl/bzf_sram_weight.sv",
    "rtl/bzf_sram_result.sv",
    "rtl/bzf_lane.sv",
    "rtl/bzf_collect.sv",
    "rtl/bzf_xfade.sv",
    "rtl/bzf_sw.sv",
    "rtl/bzf_rst_sync.sv",
    "rtl/bzf_clamp.sv",
    "rtl/bzf_axi.sv",
    "rtl/bzf_loader.sv",
    "rtl/bzf_pwrctl.sv",
    "rtl/bzf_writer.sv",
    "rtl/bzf_stream.sv",
    "rtl/bzf_proc.sv",
    "rtl/bzf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "clk_bus",
      "period_ns": 17.3912,
      "target_ns": 17.3912
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bus_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bzf_tb",
    "files": [
      "tb/bzf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reload",
      "+test=late",
      "+test=overrun",
      "+test=loader",
      "+test=power",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=resets +seed=3",
      "+test=phase +phase=1",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bzf_model.py",
  "macros": [
    "bzf_sw",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bzf/config.mk",
    "sdc": [
      "constraints/bzf/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pri_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
