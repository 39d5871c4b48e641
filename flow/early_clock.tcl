# A register clocked earlier, from a node of its own clock tree nearer the root, through a
# buffer of its own (flow/port_clock.tcl). The node's driver must be a buffer near the register:
# hung on the engine's clock gate output, such a buffer clocked all 4,044 engine registers 0.1 to
# 0.3 ns later (run T7).

namespace eval thp_early_clock {
    proc output {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }

    # the driving instance of a net, or "" for a port or none
    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return ""
    }

    # a pin's latest arrival; the pattern escapes brackets as the database's names do
    proc arrival {pattern} {
        set pin [get_pins -quiet $pattern]
        if {$pin eq ""} { return "" }
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || abs($time) > 1e6} { return "" }
        return $time
    }

    # clocks a register earlier by at most ADVANCE ns, from the highest buffer output of its
    # tree that stays within it (never above a clock gate or an inverter), through a buffer of
    # its own; returns the gain, or 0 where no node fits
    proc advance {register advance {cell sg13g2_buf_8} {delay 0.15} {reach 400}} {
        set block [ord::get_db_block]
        set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
        set clock [$inst findITerm CLK]
        set now [arrival [string map {[ \\[ ] \\]} $register]/CLK]
        if {$now eq ""} { return 0 }

        # a register that an earlier round already clocked early keeps its buffer, whose input
        # moves further up
        set buffer [driver [$clock getNet]]
        if {$buffer ne "" && ![string match *early_clock_buf* [$buffer getName]]} { set buffer "" }
        set net [expr {$buffer eq "" ? [$clock getNet] : [[$buffer findITerm A] getNet]}]

        # the node's own driver is a buffer within REACH um of the register: round 6 of run T7
        # hung issue_op[3]'s buffer on the engine's clock gate output, whose sg13g2_slgcp_1 then
        # drove the extra wire and clocked all 4,044 engine registers 0.1 to 0.3 ns later
        lassign [$inst getLocation] rx ry
        set chosen ""
        set gain 0
        while 1 {
            set up [driver $net]
            if {$up eq "" || ![regexp {^sg13g2_buf_} [[$up getMaster] getName]]} break
            set net [[$up findITerm A] getNet]
            set source [driver $net]
            if {$source eq "" || ![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} break
            lassign [$source getLocation] sx sy
            if {abs($sx - $rx) + abs($sy - $ry) > $reach * [$block getDbUnitsPerMicron]} break
            set there [arrival [$up getName]/A]
            if {$there eq "" || $now - $there - $delay > $advance} break
            set chosen $net
            set gain [expr {$now - $there - $delay}]
        }
        if {$chosen eq "" || $gain < 0.1} { return 0 }

        if {$buffer eq ""} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [list $register/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name early_clock_buf -net_name early_clock_net
            set buffer [driver [$clock getNet]]
            if {$buffer eq "" || ![string match *early_clock_buf* [$buffer getName]]} {
                puts "early clock: no buffer on $register"
                return 0
            }
        }
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $chosen
        variable last $chosen
        return $gain
    }
}

# Buffers left driving nothing: a register clocked from a higher node leaves its old leaf buffer,
# and any useful-skew chain on its clock pin, without a load, and the detailed router stops on a
# pin that no guide reaches (DRT-0222, round 6 of run T7). Such buffers go, until none is left.
# Spare buffers and inverters drive nothing by design and are held (flow/spare_cells.tcl).
proc thp_remove_dangling {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set found {}
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set out [thp_early_clock::output $inst]
            if {$out eq ""} continue
            set net [$out getNet]
            if {$net eq "NULL"} { lappend found [list $inst ""]; continue }
            if {[llength [$net getBTerms]] > 0} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0} { lappend found [list $inst $net] }
        }
        if {[llength $found] == 0} break
        foreach item $found {
            lassign $item inst net
            odb::dbInst_destroy $inst
            if {$net ne ""} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    puts "dangling buffers removed: $removed"
}

# registers on a path from or to a port keep their clocks, which the port budgets count from
proc thp_on_port_path {register} {
  foreach start [get_fanin -to [get_pins $register/D] -startpoints_only -flat] {
    if {[string first / [get_full_name $start]] < 0} { return 1 }
  }
  foreach end [get_fanout -from [get_pins $register/Q] -endpoints_only -flat] {
    if {[string first / [get_full_name $end]] < 0} { return 1 }
  }
  return 0
}

# Registers that start setup misses and have time to spare at their own input are clocked
# earlier: at most the advance that the input gives (its D slack less KEEP ns, at most MOST ns)
# and no more than the miss needs (the miss plus GUARD ns).
proc thp_early_clock {{guard 0.3} {keep 0.5} {most 2.0} {cell sg13g2_buf_8} {delay 0.15}} {
    set block [ord::get_db_block]
    set starts [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_property $path startpoint]
        set name [get_full_name $start]
        if {[string first / $name] < 0} continue
        set slack [get_property $path slack]
        if {![dict exists $starts $name] || [dict get $starts $name] > $slack} { dict set starts $name $slack }
    }
    set moved 0
    dict for {name slack} $starts {
        set register [file dirname $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        set data [$inst findITerm D]
        if {$clock eq "NULL" || $data eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[thp_on_port_path $register]} continue
        set spare [get_property [get_pins [string map {[ \\[ ] \\]} $register]/D] slack_max]
        if {$spare eq ""} continue
        set advance [expr {min(-$slack + $guard, $spare - $keep, $most)}]
        if {$advance < 0.1} continue
        set gain [thp_early_clock::advance $register $advance $cell $delay]
        if {$gain == 0} continue
        incr moved
        puts [format "early clock: %s, miss %.3f ns, D slack %.3f ns, clock from %s, about %.2f ns earlier" \
            $register $slack $spare [$thp_early_clock::last getName] $gain]
    }
    puts "early clock: $moved registers"
}
