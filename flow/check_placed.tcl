# globally placed level: constraints, macros and supplies
source $::env(SCRIPTS_DIR)/load.tcl
set failures {}

# constraints that match nothing are reported while the SDC is read
proc ::unmatched { text } {
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp {STA-\d+} $line] && [regexp -nocase {not found|no valid objects} $line] } {
      lappend found $line
    }
  }
  return $found
}

utl::redirectStringBegin
load_design 3_3_place_gp.odb 2_floorplan.sdc
set flow_text [utl::redirectStringEnd]
foreach line [unmatched $flow_text] {
  lappend failures "constraint matches nothing: $line"
}

# the committed file too, because the flow writes its own copy back after each stage
utl::redirectStringBegin
set read_failed [catch { read_sdc $::env(THP_SDC) } message]
set committed_text [utl::redirectStringEnd]
if { $read_failed } {
  lappend failures "$::env(THP_SDC) cannot be read: $message"
}
foreach line [unmatched $committed_text] {
  lappend failures "constraint in $::env(THP_SDC) matches nothing: $line"
}

# every endpoint constrained
set unconstrained [sta::with_output_to_variable report {
  check_setup -unconstrained_endpoints -verbose
}]
if { [string trim $report] != "" } {
  lappend failures "unconstrained endpoints:\n$report"
}

# macros inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  lappend failures "no macro found"
}

# every supply pin on its net, every net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  # cells are not legalized yet, so only fixed instances must reach the grid
  if { [catch { check_power_grid -net $net_name -floorplanning -error_file $::env(OBJECTS_DIR)/check_placed_$net_name.rpt } message] } {
    lappend failures "supply $net_name: $message"
  }
}

if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if { [llength $failures] > 20 } {
    puts "FAIL and [expr { [llength $failures] - 20 }] more"
  }
  utl::error FLW 920 "[llength $failures] placement checks failed"
}
puts "check_placed: constraints, macros and supplies clean"
