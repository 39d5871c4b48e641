# ECO on a routed level, run in the flow variant "eco": repair the slew, capacitance,
# fanout, hold and setup misses that routing left, timed on parasitics extracted from the
# routed wires, then route again only the nets whose pins changed. The first round reads the
# base variant's 5_route.odb and its constraints, which were written after the tree with the
# port budgets, a later round the round before it; each writes this variant's 5_route.odb,
# from which the flow's own fill, report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(THP_ECO_INPUT).odb $::env(THP_ECO_INPUT).sdc
set_propagated_clock [all_clocks]

proc eco_report {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# each net's pins with their instances' places and cells; a net whose entry changes, a resized
# cell's included, loses its wires
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# sign-off reads the extraction with its capacitance scaled to 1.12 at the slow corner and 0.88
# at the fast one; with the nominal values the lane's round 3 saw -0.04 ns where sign-off read
# -0.70 ns (run L9)
proc eco_read_spef {spef} {
    set in [open $spef]
    set text [read $in]
    close $in
    foreach name [sta::scenes] {
        set scale [dict get {slow 1.12 fast 0.88} $name]
        set scaled [file rootname $spef]_$name.spef
        set out [open $scaled w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $name $scaled
    }
}
eco_read_spef $::env(RESULTS_DIR)/$::env(THP_ECO_SPEF)
# The port budgets' reference is the register nearest the clock's mean arrival, which the
# constraints choose when they are read. The routed database's constraints were read after the
# tree, on the placement estimate, and keep that choice: run C4's top ECO timed its inputs from
# u_retri/u_datapath/g_context[1].g_dot[2].value_re[4], where sign-off, reading the constraints
# on the final extraction, took g_dot[1], and hold at u_update_fifo/input_data[26] read +0.21 ns
# against -0.10 ns on the same extraction (sign-off: -0.011 ns). The constraints are read again
# here, on the extraction, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
set_propagated_clock [all_clocks]
eco_report before
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
source $::env(THP_ROOT)/flow/eco_new_nets.tcl
thp_eco_nets_record

remove_fillers

# the nets that the resizer adds are timed as wires of no length until the next extraction, so
# it would take its weakest buffers for them: a sg13g2_buf_1 drove a 3.2 mm net to all four
# lanes at a 4.7 ns slew (run T7). Here it takes sg13g2_buf_4 and up, and no delay cell
# serves as a wire or fanout buffer
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
set delay_cells [get_lib_cells sg13g2_dlygate*]
set_dont_use $delay_cells

# the same margins as the flow's repairs, so that the ECO mends what routing added and leaves
# alone what the flow has already judged
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source $::env(THP_ROOT)/flow/slew_drivers.tcl
thp_slew_drivers
thp_crossing_drivers
source $::env(THP_ROOT)/flow/sram_pins.tcl
thp_sram_pin_buffers
thp_eco_nets_annotate

# the timer's incremental update read -7.9 ns after such changes where a full one read -1.35 ns
# (run T7), so it times afresh after each of this script's own changes
sta::delays_invalid

# setup in the functional mode, where scan_en and test_mode are held at 0; hold sees both modes
set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports] > 0} { set_case_analysis 0 $test_ports }
eco_report "before setup repair, functional mode"
# The margin covers what the ECO's timer reads above sign-off's. Nets that a round adds or parts
# are timed as wires of no length until the next extraction, and the nets it routes again come
# back with detours and antenna diodes: after its last round L12's ECO read +0.164 ns where the
# same database read -0.096 ns on its own extraction and -0.170 ns at sign-off.
# Buffer removal is left out: its slew estimate for the net that a removal would leave stopped
# the lane's second round with signal 11 in GlobalRouter::getPinGridPositions (run L14).
# THP_ECO_SETUP_MARGIN (0.25 ns unless the level's configuration sets it) is that margin.
set setup_margin 0.25
if {[env_var_exists_and_non_empty THP_ECO_SETUP_MARGIN]} {
    set setup_margin $::env(THP_ECO_SETUP_MARGIN)
}
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
# the nets that the setup repair added get their wire loads, and the repair looks again
thp_eco_nets_annotate
eco_report "after setup repair, new nets estimated"
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
thp_eco_nets_annotate
if {[llength $test_ports] > 0} { unset_case_analysis $test_ports }

unset_dont_use $delay_cells
# hold repair keeps off the nets that input ports drive: a delay cell there sits away from the
# pin, and the flow's antenna check passes such a net while sign-off counts the port's wire
# against the cell's gate (upd_data[41] at ratio 582, run T11)
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend port_nets $net
    }
}
# The hold repair keeps the setup margin: it times its own buffers' nets as of no length, and
# in L13's first round its buffers and their legalization took setup from +0.257 to -0.101 ns
# once the new nets had wire loads. Its margin of 0.12 ns covers what sign-off reads below the
# ECO's timer, whose constraints leave the clock port without a driver: T13 missed hold by up to
# 0.061 ns at sign-off on 20 endpoints after a margin of 0.05 ns (tone_in_data[63] into the
# distributor's input register, u_lane3's outputs into the merge).
log_cmd repair_timing -hold -hold_margin 0.12 -setup_margin $setup_margin
foreach net $port_nets {
    $net setDoNotTouch 0
}
source $::env(THP_ROOT)/flow/removal.tcl
thp_removal_repair

# Only the cells that the ECO added or resized are legalized, and the others are held until the
# antenna repair is done. A net whose cell moves by one site is routed again in full: in run C9
# 1,622 of the 2,903 nets that the ECO routed again had only moved, and 48 of the 77 nets that
# then broke the antenna rule were among them, 14 of them upd_data ports whose input buffer had
# shifted. With the cells held, the same repairs left 1,281 nets to route again, and one antenna
# round ended the repair (scratch run on C9's routed database).
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement
check_placement -verbose
thp_eco_nets_annotate
eco_report "after, new nets estimated"

set pins_after [net_pins]
set rerouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $net
}
puts "ECO nets to route again: [llength $rerouted]"

# new guides for every net: the resizer stopped with GRT-0703 inside an incremental global
# route on the routed lane (run L7), so the global route is made afresh after the changes
source $::env(THP_ROOT)/flow/global_route.tcl

# The route stage takes no TopMetal1 track away, and its detailed route parts crowded wires
# over the lane's SRAMs. The ECO's detailed route moves few wires and could not: two of its
# nets stayed 1.6 um apart there for 60 iterations, and sign-off failed TM1.b (run C10). Its few
# nets take the reduction, with which the same ECO routed clean (run L18).
set_global_routing_layer_adjustment TopMetal1 0.10
if {[env_var_exists_and_non_empty THP_ROUTE_LAYERS]} {
    source $::env(THP_ROUTE_LAYERS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Antennas are repaired on the new global routes before the detailed route, as the route stage
# repairs its own. The repair draws wires from the global routes, since the other nets hold
# detailed ones, and they are taken off again, so that the detailed router routes those nets on
# their guides.
log_cmd repair_antennas -allow_congestion
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
log_cmd detailed_route {*}$route_args
# Each round's detailed route also moves wires of nets that the ECO did not touch, and can
# break the rule on them: in run C7's top the third round repaired its one net, and its route
# left two input ports' nets (upd_data[45] and [56], a port wire of 130 to 240 um into a buf_1)
# at ratios of 377.5 and 245.1, which sign-off failed. The rounds go on while the check finds a
# violation, up to six; at most one or two nets were left after the third round in runs C5 to C7.
set antenna_rounds 0
set antenna_round_limit 6
while {[check_antennas]} {
    if {$antenna_rounds >= $antenna_round_limit} {
        puts "ECO antenna repair: violations left after $antenna_rounds rounds (see eco_antennas.log)"
        break
    }
    # the ECO's global route may leave a few gcells over, which the detailed router clears; without
    # this option the antenna repair's reroute marks the guides congested, and the detailed router
    # then stops with DRT-0352 (run L10)
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr antenna_rounds
}
puts "ECO antenna repair: $antenna_rounds rounds"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
foreach inst $held {
    $inst setPlacementStatus PLACED
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(THP_ROOT)/flow/spare_cells.tcl
if {[env_var_exists_and_non_empty THP_SPARE_GRID]} {
    thp_spare_check
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# written first, because extraction drops the router's patches; the flow's final report
# on this database gives the figures after the ECO
