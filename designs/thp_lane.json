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
  "clocks": [{"port": "clk_core", "period_ns": 9.435, "target_ns": 9.435}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "thp_tb",
    "files": [
      "rtl/thp_pkg.sv",
      "rtl/thp_retri_pkg.sv",
      "rtl/thp_bitload_table.sv",
      "rtl/thp_distributor.sv",
      "rtl/thp_merge.sv",
      "rtl/thp_norm_sort.sv",
      "rtl/thp_reg_bank.sv",
      "rtl/thp_reg_front.sv",
      "rtl/thp_retri.sv",
      "rtl/thp_retri_cmac.sv",
      "rtl/thp_retri_datapath.sv",
      "rtl/thp_retri_row_exponent.sv",
      "rtl/thp_retri_sequencer.sv",
      "rtl/thp_rsqrt.sv",
      "rtl/thp_sync.sv",
      "rtl/thp_top.sv",
      "rtl/thp_update_fifo.sv",
      "rtl/ihp/thp_sram_1024x32.sv",
      "rtl/ihp/thp_sram_256x64.sv",
      "tb/thp_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=update", "+test=registers", "+test=reg_reset", "+test=core_reset", "+test=swap", "+test=recovery"]
  },
  "spec": "doc/spec.rst",
  "model": "model/thp_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/thp_lane/config.mk", "sdc": ["constraints/thp_lane.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
