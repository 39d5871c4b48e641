# Loads one level's hand-off views in a plain OpenSTA session (sta), as a chip's timing tool would
# take them, and reports what that session times (make handoff-check). The make target runs it
# with the sign-off tool's folder hidden, so that a constraint file that still needs the tool's
# helper stops here.
#
#   THP_CHECK_DIR     the hand-off folder (build/handoff), one folder a level
#   THP_CHECK_LEVEL   thp_lane or thp_top
#   THP_CHECK_MODE    func or shift: reads LEVEL_func.sdc or LEVEL_shift.sdc
#   THP_CHECK_CORNER  slow, fast or typ: the level's extraction at that corner
#   THP_CHECK_LIBS    the kit's Liberty files of that corner (cells and SRAMs)
#   THP_CHECK_LANE    for the top: model, the lanes as their hand-off Liberty views, or
#                     netlist, the lanes as their hand-off netlist and extraction (flat)
#   THP_CHECK_OUT     report file; one line "FIGURE key value" per figure
#
# An error, a warning while the constraints or the extraction are read (a name that matches
# nothing, a net that the extraction lacks), no clock, no case analysis of the mode on test_mode
# and scan_en, or no timed path stops the script with exit code 1.
proc thp_fail {text} {
  puts stderr "handoff_check: $text"
  exit 1
}

# runs a command and returns what it reported; a warning or an error fails the check
proc thp_quiet {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    thp_fail "$what: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      thp_fail "$what: $line"
    }
  }
  return $text
}

proc thp_check {} {
  set dir $::env(THP_CHECK_DIR)
  set level $::env(THP_CHECK_LEVEL)
  set mode $::env(THP_CHECK_MODE)
  set corner $::env(THP_CHECK_CORNER)
  set lanes none
  if {$level eq "thp_top"} {
    set lanes $::env(THP_CHECK_LANE)
    if {$lanes ni {model netlist}} {
      thp_fail "THP_CHECK_LANE is '$lanes', not model or netlist"
    }
  }
  set sdc $dir/$level/${level}_$mode.sdc
  foreach file [list $sdc $dir/$level/$level.v $dir/$level/${level}_$corner.spef] {
    if {![file readable $file]} {
      thp_fail "no file $file"
    }
  }

  # the kit's cells; their own Liberty warnings are the kit's and are not judged here
  foreach lib $::env(THP_CHECK_LIBS) {
    read_liberty $lib
  }
  if {$lanes eq "model"} {
    thp_quiet "lane view" read_liberty $dir/thp_lane/thp_lane_$corner.lib
  } elseif {$lanes eq "netlist"} {
    thp_quiet "lane netlist" read_verilog $dir/thp_lane/thp_lane.v
  }
  thp_quiet "netlist" read_verilog $dir/$level/$level.v
  thp_quiet "link" link_design $level

  thp_quiet "extraction" read_spef $dir/$level/${level}_$corner.spef
  if {$lanes eq "netlist"} {
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      thp_quiet "extraction of $lane" read_spef -path $lane $dir/thp_lane/thp_lane_$corner.spef
    }
  }
  thp_quiet "constraints" read_sdc $sdc

  # the mode's case analysis, as the file holds it
  set in [open $sdc]
  set text [read $in]
  close $in
  set value [dict get {func 0 shift 1} $mode]
  foreach port {test_mode scan_en} {
    if {![regexp -line "^set_case_analysis $value \\\[get_ports \\{$port\\}\\\]\$" $text]} {
      thp_fail "$sdc does not hold $port at $value"
    }
  }
  if {[llength [all_clocks]] == 0} {
    thp_fail "$sdc creates no clock"
  }

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    thp_fail "no timed path (setup $setup, hold $hold)"
  }
  set out [open $::env(THP_CHECK_OUT) w]
  puts $out "# $level, mode $mode, corner $corner, lanes: $lanes; plain OpenSTA on the hand-off views"
  puts $out "FIGURE clocks [llength [all_clocks]]"
  puts $out "FIGURE case_analysis test_mode=$value scan_en=$value"
  puts $out "FIGURE setup_wns_ns [format %.3f $setup]"
  puts $out "FIGURE setup_violations [sta::endpoint_violation_count max]"
  puts $out "FIGURE hold_wns_ns [format %.3f $hold]"
  puts $out "FIGURE hold_violations [sta::endpoint_violation_count min]"
  close $out
  report_checks -path_delay max -format end -group_path_count 3 > $::env(THP_CHECK_OUT).setup
  report_checks -path_delay min -format end -group_path_count 3 > $::env(THP_CHECK_OUT).hold
  puts "handoff_check: wrote $::env(THP_CHECK_OUT)"
}

if {[catch thp_check message]} {
  thp_fail $message
}
exit 0
