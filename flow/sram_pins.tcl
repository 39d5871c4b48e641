# SRAM pins that miss their slew or capacitance limit get a buffer beside them. The lane's
# address and enable wires come from the logic band, over the upper SRAMs, and kept slews of
# up to 1.65 ns against 0.38 ns through two rounds of repair_design, which buffers along the
# wire and so has no site over the SRAMs; read data pins drove up to 230 um of wire against
# their 0.06 pF limit (run L8). A buffer at the pins ends the long wire at its own input.

proc thp_sram_pin_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst ne "NULL" && [string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc thp_sram_pin_buffers {{pins ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  if {$pins eq ""} { set pins [thp_sram_pin_violators] }
  set nets {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend nets [[$iterm getNet] getName] $iterm
  }

  set added 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue

    # an input takes the buffer at its pins with the diodes beside them, an output drives
    # every load through it
    set sx 0; set sy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    set loads {}
    if {[lsearch -exact $iterms $driver] >= 0} {
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} { lappend loads $iterm }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] ok x y
        if {[lsearch -exact $iterms $iterm] >= 0 || abs($x - $cx) + abs($y - $cy) < 40000} {
          lappend loads $iterm
        }
      }
    }

    set buffer_name "sram_pin_buf_$added"
    set out_name "sram_pin_net_$added"
    while {[$block findInst $buffer_name] ne "NULL" || [$block findNet $out_name] ne "NULL"} {
      incr added
      set buffer_name "sram_pin_buf_$added"
      set out_name "sram_pin_net_$added"
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block $out_name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    incr added
  }
  global_connect
  puts "SRAM pin buffers: $added on [dict size $nets] nets"
  thp_far_load_buffers
}

# Other nets that miss their limit with loads far from the driver get a buffer at each far group
# of loads: a flop in the lane's logic band drove a mux in the pin channel 1.1 mm away, over
# two SRAMs, at 745 fF against 600 fF, through seven ECO rounds (run L9).
proc thp_far_load_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }

  set added 0
  set count 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > 300000} { lappend far [list $iterm $x $y] }
    }
    if {[llength $far] == 0} continue
    foreach group [thp_fanout_split_span $far 200000] {
      set sx 0; set sy 0
      foreach p $group { set sx [expr {$sx + [lindex $p 1]}]; set sy [expr {$sy + [lindex $p 2]}] }
      while {[$block findInst "far_load_buf_$added"] ne "NULL" || [$block findNet "far_load_net_$added"] ne "NULL"} {
        incr added
      }
      set buffer [odb::dbInst_create $block $master "far_load_buf_$added"]
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block "far_load_net_$added"]
      foreach p $group {
        [lindex $p 0] disconnect
        [lindex $p 0] connect $out_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out_net
      incr added
      incr count
    }
  }
  global_connect
  puts "far load buffers: $count"
}

# points {iterm x y} in groups no wider than span, split across the wider side
proc thp_fanout_split_span {points span} {
  set xs {}; set ys {}
  foreach p $points { lappend xs [lindex $p 1]; lappend ys [lindex $p 2] }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $points] == 1} { return [list $points] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [thp_fanout_split_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [thp_fanout_split_span [lrange $sorted $half end] $span]]
}

# SRAM inputs whose driver stands more than REACH um away. Placement parasitics showed no miss
# at the lane's SRAMs after the tree, where the global routes then read address slews of up to
# 2.13 ns against 0.38 ns (run L10): the routes climb over the SRAMs. Such pins get their
# buffer in the tree's stage already.
proc thp_sram_pin_far {reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] ok dx dy
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
