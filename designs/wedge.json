{
  "top": "wedge",
  "files": [
    "rtl/common/svt_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_hit.sv",
    "rtl/common/sram_const.sv",
    "rtl/wedge/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wedge_tb",
    "files": [
      "model/svt_model_pkg.sv",
      "tb/wedge_stimulus.sv",
      "tb/wedge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=fit_rate",
      "+test=strip_rate",
      "+test=full_slots",
      "+test=short_road",
      "+test=events",
      "+test=limits",
      "+test=const_rewrite",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/svt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wedge/config.mk",
    "sdc": [
      "constraints/wedge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_1000_fits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
