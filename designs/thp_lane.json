{
  "top": "thp_lane",
  "files": [
    "rtl/thp_pkg.sv",
    "rtl/thp_lane.sv",
    "rtl/thp_lane_feedback.sv",
    "rtl/thp_lane_mac.sv",
    "rtl/thp_lane_reflect.sv",
    "rtl/thp_lane_store.sv",
    "rtl/thp_reset_sync.sv",
    "rtl/ihp/thp_clock_gate.sv",
    "rtl/ihp/thp_sram_1024x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.435,
      "target_ns": 9.435
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "thp_lane_tb",
    "files": [
      "tb/thp_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=write",
      "+test=copy",
      "+test=reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/thp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/thp_lane/config.mk",
    "sdc": [
      "constraints/thp_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
