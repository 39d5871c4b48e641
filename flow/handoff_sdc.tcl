# The constraints of one mode of a level for the hand-off (make handoff), written by write_sdc
# from a session in that mode on the level's final database of its ECO variant.
#
#   THP_HANDOFF_MODE   func or shift, the mode as sign-off names it (SIGNOFF_MODE); func reads
#                      constraints/LEVEL.sdc and shift constraints/LEVEL_shift.sdc
#   CORNERS            one corner, whose extraction is read before the constraints
#
# The constraint files take their port budgets from the built tree with the helper of the
# sign-off tool (at_mean_arrival: '-clock CLOCK -reference_pin PIN', the register nearest the
# mean clock arrival). The written file holds the result, a delay against a named register's
# clock pin, together with the case analysis, clocks, derates, drivers, loads and exceptions of
# the mode, and needs neither the helper nor the flow. write_sdc does not keep comments: the
# reason of each exception is in the constraint file that it came from.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(THP_HANDOFF_MODE)
set design $::env(DESIGN_NAME)
set files [dict create func $design.sdc shift ${design}_shift.sdc]
if {![dict exists $files $mode]} {
  error "handoff_sdc.tcl: THP_HANDOFF_MODE is '$mode', not func or shift"
}
set constraints $::env(THP_ROOT)/constraints/[dict get $files $mode]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff_sdc.tcl: one corner a session, CORNERS is '$corner'"
}

read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
# the flow's final extraction is the nominal one, which sign-off reads at the typical corner
if {$corner ne "typ"} {
  error "handoff_sdc.tcl: the nominal extraction serves the typical corner only, CORNERS is '$corner'"
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# the mode as sign-off gives it, with the tree built, so that the budgets count from the
# propagated clock
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set out $::env(RESULTS_DIR)/handoff_$mode.sdc
write_sdc -no_timestamp $out

# the written file must stand alone and hold the mode's case analysis
set in [open $out]
set text [read $in]
close $in
foreach word {at_mean_arrival /opt/signoff SIGNOFF_MODE} {
  if {[string first $word $text] >= 0} {
    error "handoff_sdc.tcl: $out still names $word"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff_sdc.tcl: $out sources another file"
}
set value [dict get {func 0 shift 1} $mode]
foreach port {test_mode scan_en} {
  if {![regexp -line "^set_case_analysis $value \\\[get_ports \\{$port\\}\\\]\$" $text]} {
    error "handoff_sdc.tcl: $out does not hold $port at $value"
  }
}
set references [regexp -all -line {^set_input_delay .*-reference_pin} $text]
if {$references == 0} {
  error "handoff_sdc.tcl: $out has no input delay against a reference register"
}
puts "handoff_sdc.tcl: wrote $out, mode $mode, $references input delays against a reference register"
