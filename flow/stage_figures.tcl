# Timing and electrical figures of one database of a level before its ECO, in one mode at one
# corner (CORNERS holds the corner alone), so that the ECO's share of the closure can be read
# against the flow's own stages.
#
#   THP_FIG_DB     database in the results folder (3_place.odb, 4_cts.odb or 5_route.odb)
#   THP_FIG_SDC    the mode's constraints, the files that sign-off reads
#   THP_FIG_MODE   name of the mode, for the report
#   THP_FIG_SPEF   extraction of a routed database (nominal), scaled here as sign-off scales it;
#                  empty for a placed database, which is timed on the flow's own estimate
#   THP_FIG_OUT    report file; one line "FIGURE key value" per figure
#
# Before the tree the clocks are ideal, as in the flow's placement; after it they propagate.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "stage_figures.tcl: one corner a session, CORNERS is '$corner'"
}
read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(THP_FIG_DB)
# the constraints read the mode as sign-off gives it, and after the tree they take the port
# budgets' reference from the propagated clock
set db $::env(THP_FIG_DB)
set ::SIGNOFF_MODE $::env(THP_FIG_MODE)
set ::clock_tree_built [expr {![string match 3_* $db]}]
read_sdc $::env(THP_FIG_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(THP_FIG_SPEF) ne ""} {
  # sign-off scales the extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast one
  set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
  set in [open $::env(THP_FIG_SPEF)]
  set text [read $in]
  close $in
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "stage_figures.tcl: $::env(THP_FIG_SPEF) has no '*C_UNIT 1 PF' line to scale"
  }
  set scaled $::env(THP_FIG_OUT).spef
  set out [open $scaled w]
  puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $out
  read_spef $scaled
  set parasitics "extraction x $scale"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set out [open $::env(THP_FIG_OUT) w]
puts $out "# $::env(DESIGN_NAME) $db, mode $::env(THP_FIG_MODE), corner $corner, $parasitics"
puts $out "FIGURE setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "FIGURE setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $out "FIGURE setup_violations [sta::endpoint_violation_count max]"
puts $out "FIGURE hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $out "FIGURE hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $out "FIGURE hold_violations [sta::endpoint_violation_count min]"
puts $out "FIGURE max_slew_violations [sta::max_slew_violation_count]"
puts $out "FIGURE max_capacitance_violations [sta::max_capacitance_violation_count]"
# the pins over a slew or capacitance limit, by name
report_check_types -max_slew -max_capacitance -violators > $::env(THP_FIG_OUT).electrical
# sta::max_fanout_violation_count stops this OpenROAD with signal 11, so the fanout misses are
# counted from the violator report. Sign-off counts an antenna diode as capacitance and not as
# fanout, and the router's antenna repair hangs up to 18 diodes on one net (run C2): a pin
# counts as a miss here when its loads other than diodes are over the limit, as sign-off reads it
set fanout_report $::env(THP_FIG_OUT).fanout
report_check_types -max_fanout -violators > $fanout_report
set in [open $fanout_report]
set fanout_listed 0
set fanout_misses 0
foreach line [split [read $in] "\n"] {
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s+([0-9]+)\s+.*\(VIOLATED\)} $line -> pin_name limit fanout]} {
    if {[regexp {\(VIOLATED\)} $line]} {
      error "stage_figures.tcl: unread line in the fanout report: $line"
    }
    continue
  }
  incr fanout_listed
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pin_name]
  }
  if {[llength $pin] == 0} {
    error "stage_figures.tcl: no pin or port $pin_name for the fanout report"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} continue
    incr loads
  }
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > $limit} { incr fanout_misses }
}
close $in
puts $out "FIGURE max_fanout_violations $fanout_misses"
puts $out "FIGURE max_fanout_listed_with_diodes $fanout_listed"
close $out
puts "stage_figures.tcl: wrote $::env(THP_FIG_OUT)"
