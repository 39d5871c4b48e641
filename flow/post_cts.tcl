# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
set_propagated_clock [all_clocks]

# SRAMs clocked early, clock gates buffered, far registers given a buffer (see the script)
source $::env(THP_ROOT)/flow/clock_repair.tcl
thp_clock_repair
estimate_parasitics -placement

# the timer does not see every delay that an edit by odb changes (the top's ECO read -7.9 ns
# where a full update read -1.35 ns, run T7), so delays are computed afresh after each script
sta::delays_invalid

# clock gates that the tree builder hung ahead of the register tree's delay buffers
source $::env(THP_ROOT)/flow/gate_balance.tcl
thp_gate_balance
estimate_parasitics -placement
sta::delays_invalid

# port registers onto the branch of the port budgets' reference (top only)
source $::env(THP_ROOT)/flow/early_clock.tcl
if {[env_var_exists_and_non_empty THP_PORT_CLOCK]} {
  source $::env(THP_ROOT)/flow/port_clock.tcl
  thp_port_clock
  estimate_parasitics -placement
  sta::delays_invalid
}

# clock buffers over the fanout limit get copies beside their loads (flow/clock_fanout.tcl)
source $::env(THP_ROOT)/flow/clock_fanout.tcl
thp_clock_fanout_split
estimate_parasitics -placement
sta::delays_invalid

# No delay cell serves as a wire or fanout buffer: once hold no longer needs one that a
# setup path runs through, nothing takes it out again, and the top's ECO found 23 of them
# at up to 1.5 ns each (run T7). They come back for the hold repair. Scan flops may be sized:
# synthesis keeps them out only because scan comes in after the floorplan, and the engine's
# operand select unit_op[3], a sg13g2_sdfrbpq_1, drove 0.46 pF at a 2.8 ns slew (run T8).
set delay_cells [get_lib_cells sg13g2_dlygate*]
set_dont_use $delay_cells
unset_dont_use [get_lib_cells {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}]

# fanout trees rebuilt by place, and a buffer at each SRAM pin more than THP_SRAM_PIN_REACH um
# from its driver (lane), ahead of the slew and capacitance repair, which then sizes the drivers
# of the new trees too
source $::env(THP_ROOT)/flow/fanout_trees.tcl
thp_fanout_trees
source $::env(THP_ROOT)/flow/sram_pins.tcl
if {[env_var_exists_and_non_empty THP_SRAM_PIN_REACH]} {
  thp_sram_pin_buffers [thp_sram_pin_far $::env(THP_SRAM_PIN_REACH)]
}
estimate_parasitics -placement
sta::delays_invalid

# slew and capacitance: cells that were moved after the placement's repair (the top's cells
# moved off the lanes before legalization, run T5) still drive long wires
repair_design_helper
source $::env(THP_ROOT)/flow/slew_drivers.tcl
thp_slew_drivers
thp_crossing_drivers
thp_sram_pin_buffers
estimate_parasitics -placement
sta::delays_invalid

# setup in the functional mode, where scan_en and test_mode are held at 0; hold sees both modes
set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports] > 0} { set_case_analysis 0 $test_ports }
repair_timing_helper -setup

# Registers that start the misses left are clocked from a higher node of their tree (top only).
# The engine's decoded program has several nanoseconds to spare at its inputs, while its
# operand selects cross the strip (run T8).
if {[env_var_exists_and_non_empty THP_EARLY_CLOCK]} {
  thp_early_clock
  estimate_parasitics -placement
  sta::delays_invalid
  repair_timing_helper -setup
}

# Setup repair with rebuffering, where THP_SETUP_REBUFFER is set (top). Gates that come in one
# size only (sg13g2_nand3_1, sg13g2_nand4_1, sg13g2_nor3_2) drove 38 to 210 fF in the engine's
# reciprocal square root, and the moves above left it at -1.96 ns after the tree (run T12); only
# a buffer parts such a load, and this pass took it to -0.84 ns. Buffers of drive 4 and up only,
# so that no chain of sg13g2_buf_1 forms as in run L10.
if {[env_var_exists_and_non_empty THP_SETUP_REBUFFER]} {
  set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
  set_dont_use $weak_buffers
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -sequence unbuffer,sizeup,swap,buffer,clone,split -repair_tns 100 -verbose
  unset_dont_use $weak_buffers
}
if {[llength $test_ports] > 0} { unset_case_analysis $test_ports }

unset_dont_use $delay_cells
repair_timing_helper -hold
detailed_placement
check_placement -verbose

source $::env(THP_ROOT)/flow/spare_cells.tcl
if {[env_var_exists_and_non_empty THP_SPARE_GRID]} {
  thp_spare_check
}
