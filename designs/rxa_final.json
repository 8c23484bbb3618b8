{
  "top": "rxa",
  "files": [
    "build/final/sources/rtl/rxa_pkg.sv",
    "build/final/sources/rtl/rxa_farrow_pkg.sv",
    "build/final/sources/rtl/rxa_tables_pkg.sv",
    "build/final/sources/rtl/rxa_clock_gate.sv",
    "build/final/sources/rtl/rxa_reset_sync.sv",
    "build/final/sources/rtl/rxa_sram_256x128.sv",
    "build/final/sources/rtl/rxa_sram_256x64.sv",
    "build/final/sources/rtl/lane/*.sv",
    "build/final/sources/rtl/tracker/*.sv",
    "build/final/sources/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.80845,
      "target_ns": 1.80845
    },
    {
      "port": "ul_clk",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ul_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxa_tb",
    "files": [
      "build/final/sources/model/rxa_lane_model.sv",
      "build/final/sources/model/rxa_tracker_model.sv",
      "build/final/sources/model/rxa_top_model.sv",
      "build/final/sources/tb/rxa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=uplink",
      "+test=workload",
      "+test=late_start",
      "+test=resets",
      "+test=status",
      "+test=restart_status",
      "+test=read_delay_lead",
      "+test=loops",
      "+test=apply_update",
      "+test=stopped_stream"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxa_top_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rxa_lane",
    "rxa_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxa/config.mk",
    "sdc": [
      "flow/sdc/rxa.sdc"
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
