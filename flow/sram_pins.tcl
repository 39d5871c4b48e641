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

proc thp_sram_pin_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set nets {}
  foreach pin [thp_sram_pin_violators] {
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
}
