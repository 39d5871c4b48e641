# Registers on port paths, clocked within a guard of the mean arrival that the port budgets
# count from. Sign-off allows 0.5 ns; u_distributor/bitload_address[3], placed 1 mm from its
# neighbours, ended 0.51 ns after the mean (run T7). A late register is clocked from a higher
# node of its own tree (flow/early_clock.tcl), an early one through buffers on its clock pin.

source $::env(THP_ROOT)/flow/early_clock.tcl

# the late clock arrival of a register's clock pin, and its mean over every register of a clock;
# macros are left out, as in the mean that the port budgets count from
proc thp_port_arrival {pattern} {
  return [thp_early_clock::arrival $pattern]
}

proc thp_port_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "thp_lane" || [string match RM_IHPSG13_* $master]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc thp_port_registers {} {
  set skip [get_ports -quiet {clk_* rst_* scan_en test_mode scan_in* scan_out*}]
  set registers {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skip $port] >= 0} continue
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      set name [get_full_name $end]
      if {[file tail $name] eq "D"} { lappend registers [file dirname $name] }
    }
  }
  foreach port [all_outputs] {
    if {[lsearch -exact $skip $port] >= 0} continue
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[file tail $name] eq "CLK"} { lappend registers [file dirname $name] }
    }
  }
  return [lsort -unique $registers]
}

# The buffer or gate at the head of a clock net's branch: up through buffers to the first driver
# that is not one (a clock gate, an inverter, a port's net has none).
proc thp_port_branch_root {net} {
  while 1 {
    set up [thp_early_clock::driver $net]
    if {$up eq "" || ![regexp {^sg13g2_buf_} [[$up getMaster] getName]]} { return [list $net $up] }
    set net [[$up findITerm A] getNet]
  }
}

# A late register whose tree offers no higher node within reach (u_update_fifo/upd_ready stayed
# 0.60 ns after the mean after the tree and missed the port skew by 0.15 ns at sign-off, run T13)
# takes its clock from the net of the same branch, below the same gate, whose driver lies within
# REACH um, that has room under the fanout limit of 8, and whose loads are clocked nearest the
# mean; most leaf nets of the tree already drive 8 registers, so a net higher up serves as well. A relink that leaves the register no nearer the mean is undone: from a leaf
# 1,844 um away u_update_fifo/input_valid went from 6.553 to 6.947 ns (T14's first tree, against
# a mean of 6.19 ns).
proc thp_port_relink {register mean guard {reach 600}} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  set clock [$inst findITerm CLK]
  set own [$clock getNet]
  set root [thp_port_branch_root $own]
  lassign [$inst getLocation] rx ry
  set best ""
  set best_distance 0
  set best_offset 0
  foreach net [$block getNets] {
    if {$net eq $own || [$net getSigType] ne "CLOCK"} continue
    # any net of the tree with room for one more load, timed at one of its loads' pins; clock
    # gates and delay cells are no loads to time it by
    set loads 0
    set sample ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set load_master [[[$iterm getInst] getMaster] getName]
      set load_pin [[$iterm getMTerm] getName]
      if {$sample eq "" && (([regexp {^sg13g2_s?df} $load_master] && $load_pin eq "CLK") ||
                            ([regexp {^sg13g2_buf_} $load_master] && $load_pin eq "A"))} {
        set sample $iterm
      }
    }
    if {$sample eq "" || $loads >= 8} continue
    set driver [thp_early_clock::driver $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
    if {$distance > $reach * [$block getDbUnitsPerMicron]} continue
    # database names carry their brackets escaped already, as the timer's patterns want them
    set time [thp_port_arrival "[[$sample getInst] getName]/[[$sample getMTerm] getName]"]
    if {$time eq ""} continue
    if {[thp_port_branch_root $net] ne $root} continue
    if {$best eq "" || abs($time - $mean) < $best_offset} {
      set best $net
      set best_distance $distance
      set best_offset [expr {abs($time - $mean)}]
    }
  }
  if {$best eq ""} { return "" }
  $clock disconnect
  $clock connect $best
  return [list [$best getName] [ord::dbu_to_microns $best_distance]]
}

proc thp_port_clock {{guard 0.3} {cell sg13g2_buf_4} {most 6}} {
  set block [ord::get_db_block]
  set late 0
  set early 0
  foreach clock [all_clocks] {
    if {[$clock is_generated] || [$clock is_virtual]} continue
    set mean [thp_port_mean $clock]
    if {$mean eq ""} continue
    set registers {}
    foreach register [thp_port_registers] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/CLK]
      if {$pin eq ""} continue
      set clocked 0
      foreach other [get_property $pin clocks] {
        if {[get_name $other] eq [get_name $clock]} { set clocked 1 }
      }
      if {!$clocked} continue
      lappend registers $register
    }
    puts [format "port clock: %s, %d port registers, mean arrival %.3f ns" [get_name $clock] [llength $registers] $mean]

    foreach register $registers {
      set pattern [string map {[ \\[ ] \\]} $register]
      set now [thp_port_arrival $pattern/CLK]
      if {$now eq ""} continue
      if {$now - $mean > $guard} {
        set gain [thp_early_clock::advance $register [expr {$now - $mean}] sg13g2_buf_8 0.15 600]
        sta::delays_invalid
        set after [thp_port_arrival $pattern/CLK]
        set how "clocked from a higher node"
        if {$after - $mean > $guard} {
          set clock_pin [[$block findInst $pattern] findITerm CLK]
          set old_net [$clock_pin getNet]
          set relinked [thp_port_relink $register $mean $guard]
          if {$relinked ne ""} {
            estimate_parasitics -placement
            sta::delays_invalid
            set relinked_at [thp_port_arrival $pattern/CLK]
            if {abs($relinked_at - $mean) < abs($after - $mean)} {
              set after $relinked_at
              set how [format "clocked from leaf net %s %.0f um away" {*}$relinked]
            } else {
              $clock_pin disconnect
              $clock_pin connect $old_net
              estimate_parasitics -placement
              sta::delays_invalid
              set how [format "no nearer from leaf net %s (%.3f ns), kept on its own" [lindex $relinked 0] $relinked_at]
            }
          }
        }
        puts [format "port clock: %s at %.3f ns, %s, now %.3f ns" $register $now $how $after]
        incr late
      } elseif {$mean - $now > $guard} {
        lassign [[$block findInst $pattern] getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set count 0} {$count < $most && $mean - $now > $guard / 2} {incr count} {
          insert_buffer -buffer_cell $cell -load_pins [list $register/CLK] -location $location \
            -buffer_name port_clock_buf -net_name port_clock_net
          sta::delays_invalid
          set now [thp_port_arrival $pattern/CLK]
        }
        puts [format "port clock: %s, %d buffers on its clock pin, now %.3f ns" $register $count $now]
        incr early
      }
    }
  }
  puts "port clock: $late late and $early early registers moved"
  thp_remove_dangling
}
