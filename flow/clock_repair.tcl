# Corrections to the built clock tree, shared by both levels and sourced by post_cts.tcl before
# the timing repair:
#
# 1. SRAMs are clocked early. The tree builder balances the SRAMs' clock pins against the
#    registers with chains of delay buffers (20 in the lane, 26 in the top, runs L7 and T5), which
#    clocked each SRAM 0.46 ns after its read-capture registers in the lane and put the top's
#    FIFO SRAM 1.2 ns after the registers that address it. The SRAM's read path is the longest
#    in the lane (7.7 ns clock to output at the slow corner) and its address and write-data paths
#    have several nanoseconds to spare, so every delay buffer whose fanout reaches SRAM clock
#    pins only is taken out. Delay buffers in front of registers and of the lanes stay, since
#    they balance the top's registers against the lanes' insertion delay.
# 2. A clock gate drives its tree through a buffer beside it. The cell has a single drive
#    strength, and the engine's gate drove 0.9 mm of wire to its tree at 1.04 ns of slew (T5).
# 3. Registers that the tree builder left on an upper net of the tree, or far from their leaf
#    buffer, get a buffer at their centre. In the lane's pin channel, where no leaf buffer found
#    room, registers hung up to 1.1 mm from their driver, at 525 ps of clock slew (L7).

proc thp_clock_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_inv_*" $name]
                || [string match "sg13g2_dlygate*" $name]}]
}

proc thp_clock_is_sram {inst} {
  return [string match "RM_IHPSG13_*" [[$inst getMaster] getName]]
}

proc thp_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc thp_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc thp_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# whether everything that a buffer's output reaches through buffers is an SRAM clock pin
# a dummy load that the tree builder hung on a branch to balance it drives nothing
proc thp_clock_is_dummy {inst} {
  set out [thp_clock_output $inst]
  return [expr {$out ne "" && [$out getNet] eq "NULL"}]
}

proc thp_clock_only_srams {inst} {
  set out [thp_clock_output $inst]
  if {$out eq "" || [$out getNet] eq "NULL"} { return 0 }
  set net [$out getNet]
  if {[llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {$iterm eq $out} continue
    set sink [$iterm getInst]
    if {[thp_clock_is_sram $sink]} continue
    # a dummy load beside two SRAMs kept 17 delay buffers in front of them, which clocked
    # them 0.29 ns after their capture registers (run L11)
    if {[thp_clock_is_dummy $sink]} continue
    if {[thp_clock_is_buffer $sink] && [thp_clock_only_srams $sink]} continue
    return 0
  }
  return 1
}

proc thp_clock_new_net {block base sigtype} {
  set name $base
  set n 0
  while {[$block findNet $name] ne "NULL"} { set name "${base}_[incr n]" }
  set net [odb::dbNet_create $block $name]
  $net setSigType $sigtype
  return $net
}

proc thp_clock_new_buffer {block master base x y} {
  set name $base
  set n 0
  while {[$block findInst $name] ne "NULL"} { set name "${base}_[incr n]" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# moves the given sink pins of a net behind a new buffer at (x, y); returns the buffer
proc thp_clock_buffer_loads {block master base net loads x y} {
  set inst [thp_clock_new_buffer $block $master $base $x $y]
  set out_net [thp_clock_new_net $block "${base}_net" [$net getSigType]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [thp_clock_input $inst] connect $net
  [thp_clock_output $inst] connect $out_net
  return $inst
}

proc thp_clock_sram_early {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "*delaybuf_*" [$inst getName]]} continue
    if {![thp_clock_is_buffer $inst]} continue
    if {![thp_clock_only_srams $inst]} continue
    lappend chain $inst
  }
  if {![info exists chain]} {
    puts "clock repair: no delay buffer in front of SRAMs alone"
    return
  }
  foreach inst $chain {
    set in_net [[thp_clock_input $inst] getNet]
    set out [thp_clock_output $inst]
    set out_net [$out getNet]
    foreach iterm [$out_net getITerms] {
      if {$iterm eq $out} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "clock repair: $removed delay buffers removed in front of SRAM clock pins"
}

proc thp_clock_gate_buffers {master} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match "*lgcp*" [[$inst getMaster] getName]]} continue
    set out [thp_clock_output $inst]
    set net [$out getNet]
    lassign [$out getAvgXY] ok x y
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $out} continue
      lappend loads $iterm
      lassign [$iterm getAvgXY] ok sx sy
      set far [expr {max($far, abs($sx - $x) + abs($sy - $y))}]
    }
    # a gate within 60 um of its loads drives them itself
    if {$far <= 60000 || [llength $loads] == 0} continue
    lassign [$inst getLocation] ix iy
    thp_clock_buffer_loads $block $master "clkgate_buf_$added" $net $loads $ix $iy
    incr added
  }
  puts "clock repair: $added clock gates given a buffer beside them"
}

# splits sink pins into groups no wider than span (dbu, half perimeter)
proc thp_clock_groups {pins span} {
  set xs {}; set ys {}
  foreach p $pins { lassign $p iterm x y; lappend xs $x; lappend ys $y }
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$w + $h <= $span || [llength $pins] == 1} { return [list $pins] }
  set index [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [thp_clock_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [thp_clock_groups [lrange $sorted $half end] $span]]
}

proc thp_clock_far_sinks {master} {
  set block [ord::get_db_block]
  set added 0
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  foreach net $nets {
    set drv [thp_clock_driver $net]
    if {$drv eq ""} continue
    if {![thp_clock_is_buffer [$drv getInst]]} continue
    lassign [$drv getAvgXY] ok dx dy
    set mixed 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $drv} continue
      set sink [$iterm getInst]
      if {[thp_clock_is_buffer $sink] || [[$sink getMaster] isBlock]
          || [string match "*lgcp*" [[$sink getMaster] getName]]} {
        set mixed 1
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    # registers on an upper net of the tree beyond 150 um, and any beyond 300 um
    set limit [expr {$mixed ? 150000 : 300000}]
    set far {}
    foreach s $sinks {
      if {[lindex $s 3] > $limit} { lappend far [lrange $s 0 2] }
    }
    if {[llength $far] == 0} continue
    foreach group [thp_clock_groups $far 200000] {
      set sx 0; set sy 0; set loads {}
      foreach p $group {
        lassign $p iterm x y
        lappend loads $iterm
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      thp_clock_buffer_loads $block $master "clkfar_buf_$added" $net $loads \
        [expr {$sx / $n}] [expr {$sy / $n}]
      incr added
      incr moved $n
    }
  }
  puts "clock repair: $added buffers for $moved registers far from their clock driver"
}

proc thp_clock_repair {} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  thp_clock_sram_early
  thp_clock_gate_buffers $master
  thp_clock_far_sinks $master
  global_connect
}
