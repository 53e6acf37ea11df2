{
  "top": "spitfire",
  "files": [
    "rtl/common/svt_pkg.sv",
    "rtl/common/*.sv",
    "rtl/wedge/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spitfire_tb",
    "files": [
      "model/svt_model_pkg.sv",
      "model/top_model.sv",
      "tb/spitfire_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=workload +seed=2",
      "+test=config +seed=3",
      "+test=lanemap +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_link +seed=6",
      "+test=reset_both +seed=7",
      "+test=backpressure +seed=8",
      "+test=limits +seed=9",
      "+test=uneven +seed=10",
      "+test=latency +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/top_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "wedge"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/spitfire/config.mk",
    "sdc": [
      "constraints/spitfire_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
