# Delay cells on setup misses that hold no longer needs. The ECO
# times the nets that it adds as wires of no length, so an earlier clock reads earlier there than
# it comes out once routed, and the hold repair after it over-delays: round 5 of the top (run T7)
# put a 1.54 ns sg13g2_dlygate4sd3_1 on issue_op[3]'s operand net, whose paths then kept 1.63 ns
# of hold slack and a -1.40 ns setup miss. With its small buffers barred, the ECO's repair of
# fanout, slew and wire length had also taken delay cells for buffers (23 of them in round 5, up
# to 1.5 ns each). Each delay cell on a setup miss whose hold slack exceeds its own delay by
# MARGIN becomes a buffer in its place.

namespace eval thp_unhold {
    proc output {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }

    # the buffer that takes the place of a delay cell: a hold repair's drives one or two loads,
    # a repair of fanout, slew or wire length took it for a buffer
    proc replacement {inst} {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_dlygate* $master]} { return "" }
        if {[string match *hold* [$inst getName]]} { return sg13g2_buf_4 }
        return sg13g2_buf_8
    }
}

proc thp_unhold {{margin 0.1}} {
    set block [ord::get_db_block]
    # the cells first: the timer's paths do not outlive a change of the netlist
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[string match */X $name]} { lappend names [file dirname $name] }
        }
    }
    set resized 0
    foreach inst_name [lsort -unique $names] {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} continue
        set buffer [thp_unhold::replacement $inst]
        if {$buffer eq ""} continue
        set pattern [string map {[ \\[ ] \\]} $inst_name]
        set delay [expr {[get_property [get_pins $pattern/X] arrival_max_rise] - [get_property [get_pins $pattern/A] arrival_max_rise]}]
        set hold [get_property [get_pins $pattern/X] slack_min]
        if {$hold eq "" || $hold < $delay + $margin} continue
        puts [format "unhold: %s (%s), %.3f ns, hold slack %.3f ns, now %s" $inst_name [[$inst getMaster] getName] $delay $hold $buffer]
        # sized in place: a removal left the extracted net of its driver without its new
        # loads, and the timer read -7.9 ns where the paths came to -1.2 ns (round 5 of run T7)
        replace_cell [get_cells $pattern] $buffer
        incr resized
    }
    puts "unhold: $resized delay cells made buffers"
}
