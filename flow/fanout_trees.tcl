# Buffer trees of high-fanout nets are built again, balanced by place. The resizer's fanout
# repair chains its buffers, each driving seven loads and the next buffer: the engine's
# context select (issue_slot) reached its 1,133 loads through up to 14 buffers, 5.4 ns across
# the strip, and the ECO's timing repair did not undo it (run T6). A tree of more than 64
# loads and over five buffers deep is rebuilt with groups of at most 8 loads by position,
# and at most 4 above them.

proc thp_fanout_is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# the loads that a net reaches through buffers, and those buffers
proc thp_fanout_collect {net depth} {
  set leaves {}
  set buffers {}
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set out_net "NULL"
    if {[thp_fanout_is_buffer $inst]} { set out_net [[$inst findITerm X] getNet] }
    # a buffer that drives a port stays, as a load of the tree
    if {$out_net ne "NULL" && ![$inst isFixed] && [llength [$out_net getBTerms]] == 0} {
      lappend buffers $inst
      lassign [thp_fanout_collect $out_net [expr {$depth + 1}]] below_leaves below_buffers below_depth
      lappend leaves {*}$below_leaves
      lappend buffers {*}$below_buffers
      set deepest [expr {max($deepest, $below_depth)}]
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers $deepest]
}

# points {iterm x y} in groups of at most size, split across the wider side
proc thp_fanout_split {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs {}; set ys {}
  foreach p $points { lappend xs [lindex $p 1]; lappend ys [lindex $p 2] }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [thp_fanout_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [thp_fanout_split [lrange $sorted $half end] $size]]
}

proc thp_fanout_rebuild {block root leaves buffers} {
  global thp_fanout_count
  set sigtype [$root getSigType]
  foreach iterm $leaves { $iterm disconnect }
  foreach inst $buffers {
    set out_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }

  set sinks {}
  foreach iterm $leaves {
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $x $y]
  }
  set level 0
  while {[llength $sinks] > 4} {
    set size [expr {$level == 0 ? 8 : 4}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    foreach group [thp_fanout_split $sinks $size] {
      set sx 0; set sy 0
      foreach p $group { set sx [expr {$sx + [lindex $p 1]}]; set sy [expr {$sy + [lindex $p 2]}] }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      while {[$block findInst "fanout_tree_buf_$thp_fanout_count"] ne "NULL"
             || [$block findNet "fanout_tree_net_$thp_fanout_count"] ne "NULL"} {
        incr thp_fanout_count
      }
      set buffer [odb::dbInst_create $block $master "fanout_tree_buf_$thp_fanout_count"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "fanout_tree_net_$thp_fanout_count"]
      $net setSigType $sigtype
      incr thp_fanout_count
      foreach p $group { [lindex $p 0] connect $net }
      [$buffer findITerm X] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set sinks $next
    incr level
  }
  foreach p $sinks { [lindex $p 0] connect $root }
  return $level
}

proc thp_fanout_trees {} {
  global thp_fanout_count
  set thp_fanout_count 0
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[thp_fanout_is_buffer $inst] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3} continue
      lappend roots $net
    }
  }
  set rebuilt 0
  foreach net $roots {
    lassign [thp_fanout_collect $net 0] leaves buffers depth
    if {[llength $leaves] <= 64 || $depth <= 5} continue
    set levels [thp_fanout_rebuild $block $net $leaves $buffers]
    puts "fanout tree: [$net getName], [llength $leaves] loads, $depth buffers deep before, $levels after"
    incr rebuilt
  }
  global_connect
  puts "fanout trees rebuilt: $rebuilt"
}
