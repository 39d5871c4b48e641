# Nets that an ECO round adds have no extraction until the next round reads one, and the timer
# reads such a net as a wire of no length: L13's first round ended at +0.257 ns by its own timer,
# and its second round's fresh extraction read -0.147 ns on the same database. Each net that was
# not in the round's extraction gets a wire load from its pins' bounding box at the flow's wire
# capacitance of the slow corner (flow/set_rc.tcl); set_load replaces the load it set before.
# The timer takes that load at every corner, so at the fast corner a new net reads about a fifth
# heavier than the flow's estimate there, which errs toward longer hold paths on those nets.

proc thp_eco_nets_record {} {
  set ::thp_eco_known [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::thp_eco_known [$net getName] 1
  }
}

proc thp_eco_nets_annotate {} {
  if {![info exists ::thp_signal_wire_cap(slow)]} {
    error "eco_new_nets.tcl: flow/set_rc.tcl set no signal wire capacitance for the slow corner"
  }
  set per_um $::thp_signal_wire_cap(slow)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set total 0.0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::thp_eco_known [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco_new_nets.tcl: the timer has no net [$net getName]"
    }
    set cap [expr {$length * $per_um}]
    set_load -wire_load $cap $sta_net
    incr count
    set total [expr {$total + $cap}]
  }
  puts [format "ECO new nets: %d given wire loads, %.3f pF in all" $count $total]
}

# The router's guides, read back with the routed database, are cleared before the round's first
# edit: the resizer otherwise estimated through them on a router whose grid was never built, and
# stopped with signal 11 in GlobalRouter::getPinGridPositions or addDirtyNet (L14's second
# round, and a setup repair alone on L14's routed database). The round routes globally afresh
# after its edits.
grt::clear_route_guides
