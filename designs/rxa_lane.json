{
  "top": "rxa_lane",
  "files": [
    "rtl/rxa_pkg.sv",
    "rtl/rxa_farrow_pkg.sv",
    "rtl/rxa_tables_pkg.sv",
    "rtl/rxa_clock_gate.sv",
    "rtl/rxa_sram_256x128.sv",
    "rtl/lane/*.sv"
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
      "model/rxa_lane_model.sv",
      "tb/rxa_lane_tb.sv"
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
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=wrap",
      "+test=slip_round"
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
