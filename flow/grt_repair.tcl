# Slew and capacitance repaired on global routes, ahead of the flow's own global route (sourced
# at the end of each level's PRE_GLOBAL_ROUTE_TCL where THP_GRT_REPAIR is set).
#
# The placement's estimate draws each net as a Steiner tree at one average wire capacitance,
# and the long nets come out longest once routed: routed and extracted before its ECO, the top
# read -3.45 ns and its ECO's first slew and capacitance repair inserted buffers on 249 nets with
# 63 pF of wire between them, after which setup read -0.62 ns (run T13); the lane had 97 slew
# and 31 capacitance misses there, after none on the estimate after the tree (run L13). The
# global routes give each net its detours and layers. The nets are routed once here, repaired on
# those routes, the new buffers legalized, and the flow's global route then routes every net
# afresh.
proc thp_grt_repair {} {
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  log_cmd estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/grt_repair_before.rpt
  repair_design_helper
  log_cmd detailed_placement
  check_placement -verbose
  log_cmd estimate_parasitics -placement

  source $::env(THP_ROOT)/flow/spare_cells.tcl
  if {[env_var_exists_and_non_empty THP_SPARE_GRID]} {
    thp_spare_check
  }
}

if {[env_var_exists_and_non_empty THP_GRT_REPAIR]} {
  thp_grt_repair
}
