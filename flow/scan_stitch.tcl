# scan chains stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]

# the clock port and the first clock gate above a flop, or "" for a flop behind no gate
proc ::scan_clock_root { iterm } {
  set gate ""
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    if { $gate == "" && [string match "*lgcp*" [[[$driver getInst] getMaster] getName]] } {
      set gate [[$driver getInst] getName]
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if { $next != "NULL" } {
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc ::scan_output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a tie or buffer left without a load once a port is taken over
proc ::scan_remove_dangling { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if { $iterm != $driver } {
        return
      }
    }
    odb::dbNet_destroy $net
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "SIGNAL" && [[$iterm getMTerm] getIoType] == "INPUT" } {
        lappend inputs $iterm
      }
    }
    set net "NULL"
    if { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
  }
}

proc ::scan_buffer_at { name bterm } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - 4000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# flops by clock domain
set domains {}
set gate_of [dict create]
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  set clock [$inst findITerm CLK]
  if { $data == "NULL" || $clock == "NULL" } {
    continue
  }
  set root [scan_clock_root $clock]
  if { $root == "" } {
    utl::error FLW 911 "no clock port found for scan flop [$inst getName]"
  }
  lassign $root port gate
  dict lappend domains $port $inst
  dict set gate_of $inst $gate
}

# flops of one clock gate in nearest-neighbour order from (x, y), searched by bins of BIN
proc ::scan_nearest_order { flops x y } {
  set bin 40000
  set bins [dict create]
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set position($index) [list $fx $fy $inst]
    dict lappend bins "[expr { $fx / $bin }],[expr { $fy / $bin }]" $index
    incr index
  }
  set left $index
  set ordered {}
  while { $left > 0 } {
    set best -1
    set best_distance 0
    set column [expr { $x / $bin }]
    set row [expr { $y / $bin }]
    for { set ring 0 } { $best < 0 || ($ring - 1) * $bin <= $best_distance } { incr ring } {
      for { set i [expr { $column - $ring }] } { $i <= $column + $ring } { incr i } {
        for { set j [expr { $row - $ring }] } { $j <= $row + $ring } { incr j } {
          if { max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$i,$j"] } {
            continue
          }
          foreach candidate [dict get $bins "$i,$j"] {
            lassign $position($candidate) fx fy
            set distance [expr { abs($fx - $x) + abs($fy - $y) }]
            if { $best < 0 || $distance < $best_distance || ($distance == $best_distance && $candidate < $best) } {
              set best $candidate
              set best_distance $distance
            }
          }
        }
      }
    }
    lassign $position($best) x y inst
    set key "[expr { $x / $bin }],[expr { $y / $bin }]"
    set rest [lsearch -all -inline -not -exact [dict get $bins $key] $best]
    if { $rest eq {} } {
      dict unset bins $key
    } else {
      dict set bins $key $rest
    }
    lappend ordered $inst
    incr left -1
  }
  return $ordered
}

# each clock gate's flops in a run of their own, nearest neighbour first, cut into equal chains
set port [expr { $::env(THP_SCAN_FIRST_PORT) }]
foreach entry $::env(THP_SCAN_CHAINS) {
  lassign [split $entry :] clock chain_count
  if { ![dict exists $domains $clock] } {
    utl::error FLW 912 "no scan flops on clock $clock"
  }
  # a shift hop stays between flops clocked alike, since the engine's gated flops next to the
  # update fifo's free ones missed hold by 0.06 ns across the strip (run T7). Gates follow their
  # flops' mean x position, and each gate's run starts at the flop nearest the last one. Bands
  # of rows in serpentine order doubled the top's scan wire (run T9)
  set gated [dict create]
  foreach inst [dict get $domains $clock] {
    dict lappend gated [dict get $gate_of $inst] $inst
  }
  set groups {}
  dict for {gate flops} $gated {
    set sum 0
    foreach inst $flops {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend groups [list [expr { $sum / [llength $flops] }] $gate $flops]
  }
  set ordered {}
  set x 0
  set y 0
  foreach group [lsort -integer -index 0 [lsort -index 1 $groups]] {
    set run [scan_nearest_order [lindex $group 2] $x $y]
    lassign [[lindex $run end] getLocation] x y
    lappend ordered {*}$run
    utl::info FLW 916 "scan on $clock behind [expr {[lindex $group 1] eq {} ? {no gate} : [lindex $group 1]}]: [llength [lindex $group 2]] flops"
  }
  dict unset domains $clock

  set total [llength $ordered]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set first [expr { $chain * $total / $chain_count }]
    set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
    set flops [lrange $ordered $first $last]

    # a chain must not end on the first stage of a synchronizer
    set end [expr { [llength $flops] - 1 }]
    while { $end > 0 && [string match $::env(THP_SCAN_NO_END) [[lindex $flops $end] getName]] } {
      incr end -1
    }
    if { $end < [llength $flops] - 1 } {
      set tail [lindex $flops $end]
      set flops [lreplace $flops $end $end]
      lappend flops $tail
    }

    # scan_in port, through a buffer, to the first flop
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if { $in_port == "NULL" || $out_port == "NULL" } {
      utl::error FLW 913 "scan port $port missing"
    }
    set in_net [$in_port getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_port connect $in_net
    }
    set in_buffer [scan_buffer_at "scan_in_buffer_$port" $in_port]
    [$in_buffer findITerm A] connect $in_net
    set previous [scan_output_net [$in_buffer findITerm X] "scan_in_buffered_$port"]

    foreach flop $flops {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [scan_output_net [$flop findITerm Q] "[$flop getName]_scan_q"]
    }

    # last flop, through a buffer, to the scan_out port
    set old_net [$out_port getNet]
    if { $old_net != "NULL" } {
      $out_port disconnect
      scan_remove_dangling $old_net
    }
    set out_buffer [scan_buffer_at "scan_out_buffer_$port" $out_port]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_driven_$port"]
    [$out_buffer findITerm X] connect $out_net
    $out_port connect $out_net

    utl::info FLW 914 "scan chain $port on $clock: [llength $flops] flops"
    incr port
  }
}

if { [dict size $domains] > 0 } {
  utl::error FLW 915 "scan flops on clocks without chains: [dict keys $domains]"
}
