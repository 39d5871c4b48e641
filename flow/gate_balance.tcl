# Clock gates that the tree builder left early. The top's tree builder hangs the engine's clock
# gate on the macro tree, ahead of the 22 delay buffers that it put at the root of the register
# tree to meet the lanes' insertion delay; so the engine's 4,044 registers were clocked 0.91 ns
# before the top's other 1,323 at the slow corner (3.90 against 4.81 ns), the mean of the clock
# came to 4.12 ns, and 234 of the 286 registers on port paths stood more than 0.5 ns from it
# (run T6). Each clock gate that no other gate drives, and whose registers are clocked on the
# mean more than 0.25 ns before the registers behind no gate, gets a chain of the tree's own
# delay buffer in front of its clock pin, one at a time, until the two means are within half a
# buffer's delay.

namespace eval thp_gate_balance {
    # the output net of a buffer or an inverter of the clock tree, or "" for any other cell
    proc through {iterm} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return "" }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} { return [$other getNet] }
        }
        return ""
    }

    # walks the tree from a net; fills sinks(GATE) with the register clock pins that a gate
    # (or "" for none) drives through buffers, and parent(GATE) with the gate that drives it
    proc walk {net gate} {
        variable sinks
        variable parent
        if {$net eq "" || $net eq "NULL"} return
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set clocked [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            if {[$master isBlock]} continue
            if {[string match sg13g2_slgcp* [$master getName]]} {
                if {$pin ne "CLK"} continue
                set parent($inst) $gate
                set sinks($inst) {}
                walk [[$inst findITerm GCLK] getNet] $inst
                continue
            }
            set out [through $iterm]
            if {$out ne ""} { walk $out $gate; continue }
            if {$clocked || $pin eq "CLK"} { lappend sinks($gate) "[$inst getName]/$pin" }
        }
    }

    proc mean {pins} {
        set sum 0.0
        set count 0
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || abs($arrival) > 1e6} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {$count == 0} { return "" }
        return [expr {$sum / $count}]
    }

    # takes out the delay buffer that drives a gate's clock pin, if this script put it there;
    # its loads move to its input net
    proc unbuffer {gate} {
        set net [[$gate findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match *gate_delay_buf_* [$driver getName]]} { return 0 }
        set input [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $driver} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        return 1
    }

    # the registers behind a gate, its nested gates' included
    proc behind {gate} {
        variable sinks
        variable parent
        set pins $sinks($gate)
        foreach other [array names parent] {
            if {$parent($other) eq $gate} { set pins [concat $pins [behind $other]] }
        }
        return $pins
    }
}

proc thp_gate_balance {{cell sg13g2_buf_16} {threshold 0.25} {most 20}} {
    set block [ord::get_db_block]
    set added 0
    foreach clock [all_clocks] {
        if {[$clock is_generated] || [$clock is_virtual]} continue
        array unset thp_gate_balance::sinks
        array unset thp_gate_balance::parent
        set thp_gate_balance::sinks() {}
        foreach port [$clock sources] {
            set bterm [$block findBTerm [get_full_name $port]]
            if {$bterm ne "NULL"} { thp_gate_balance::walk [$bterm getNet] "" }
        }
        set free [thp_gate_balance::mean $thp_gate_balance::sinks()]
        if {$free eq ""} continue
        foreach gate [array names thp_gate_balance::parent] {
            if {$thp_gate_balance::parent($gate) ne ""} continue
            set pins [thp_gate_balance::behind $gate]
            set step 0.0
            set early [thp_gate_balance::mean $pins]
            if {$early eq ""} continue
            set name [$gate getName]
            puts [format "gate balance: %s, %d registers at %.3f ns, %d behind no gate at %.3f ns" \
                $name [llength $pins] $early [llength $thp_gate_balance::sinks()] $free]
            if {$early - $free > 0.1} {
                # a round before this one timed its new delay buffers as of no length: they came
                # out 0.04 ns slower each once routed, and the engine's registers 0.4 ns late (round
                # 3 of run T7); now that their wires are extracted, the surplus comes off
                set removed 0
                while {$early - $free > $step / 2 || $step == 0.0} {
                    set later $early
                    if {![thp_gate_balance::unbuffer $gate]} break
                    incr removed
                    set early [thp_gate_balance::mean $pins]
                    set step [expr {$later - $early}]
                }
                puts [format "gate balance: %s, %d delay buffers removed, registers now at %.3f ns" $name $removed $early]
                continue
            }
            if {$free - $early < $threshold} continue
            lassign [$gate getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            for {set i 0} {$i < $most} {incr i} {
                while {[$block findInst "gate_delay_buf_$added"] ne "NULL" || [$block findNet "gate_delay_net_$added"] ne "NULL"} {
                    incr added
                }
                insert_buffer -buffer_cell $cell -load_pins [list $name/CLK] -location $location \
                    -buffer_name "gate_delay_buf_$added" -net_name "gate_delay_net_$added"
                incr added
                set later [thp_gate_balance::mean $pins]
                set step [expr {$later - $early}]
                set early $later
                if {$free - $early < $step / 2} break
            }
            puts [format "gate balance: %s, %d buffers, registers now at %.3f ns" $name [expr {$i + 1}] $early]
        }
    }
}
