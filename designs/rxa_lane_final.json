{
  "top": "rxa_lane",
  "files": [
    "build/final/sources/rtl/rxa_pkg.sv",
    "build/final/sources/rtl/rxa_farrow_pkg.sv",
    "build/final/sources/rtl/rxa_tables_pkg.sv",
    "build/final/sources/rtl/rxa_clock_gate.sv",
    "build/final/sources/rtl/rxa_sram_256x128.sv",
    "build/final/sources/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxa_lane_tb",
    "files": [
      "build/final/sources/model/rxa_lane_model.sv",
      "build/final/sources/tb/rxa_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slips",
      "+test=rate",
      "+test=reset",
      "+test=enable",
      "+test=decimator",
      "+test=overflow",
      "+test=wrap",
      "+test=slip_round",
      "+test=defer",
      "+test=defer_rate",
      "+test=defer_numerology"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxa_lane_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxa_lane/config.mk",
    "sdc": [
      "flow/sdc/rxa_lane.sdc"
    ]
  },
  "goal": {
    "figure": "lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
