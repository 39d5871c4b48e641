# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
set_propagated_clock [all_clocks]

# SRAMs clocked early, clock gates buffered, far registers given a buffer (see the script)
source $::env(THP_ROOT)/flow/clock_repair.tcl
thp_clock_repair
estimate_parasitics -placement

# slew and capacitance first: cells that were moved after the placement's repair (the top's
# cells moved off the lanes before legalization, run T5) still drive long wires
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
