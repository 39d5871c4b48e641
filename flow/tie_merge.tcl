# Tie cells shared by up to eight nearby loads, after global placement.
#
# Every flop of the kit has a reset pin, and synthesis ties the pin of a flop without a reset
# high; the floorplan's repair_tie_fanout then gives each such pin a tie cell of its own. On the
# lane that made 2,505 sg13g2_tiehi and 429 sg13g2_tielo cells, 21,300 um2 or 4.1% of its cell
# area, and the routed lane stood at 59.2% utilization against 56% within 2 points (run C1).
# Here the loads of each kind of tie, in placement order (rows of ROW um, alternating in x),
# are taken GROUP at a time: the first tie of a group drives all its loads from their centre,
# and the other ties and their nets are removed. Nets that reach a port keep their tie.
#
# The SRAMs' constant pins (their BIST inputs, 5.6 um apart along the edge that faces the
# logic) are grouped apart, each SRAM's pins in order along that edge, at their pins' places.
# Taken among the cells by the macro's origin, one group of run C3 joined pins of two SRAMs
# 360 um apart: 1,634 um of wire behind a pin buffer, and slews of 0.72 ns at seven SRAM pins
# against their limit of 0.595 ns. A group also ends where its next load lies more than SPAN um
# from its first.
#
# The spare groups' ties (flow/spare_cells.tcl) are left alone, so that each group keeps
# its own for a metal fix.

proc thp_tie_merge {{group 8} {row 20.0} {span 60.0}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set row_dbu [expr {int($row * $unit)}]
    foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set loads {}
        set macro_loads {}
        set ties 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name || [string match "spare_*" [$inst getName]]} continue
            set out [$inst findITerm $port]
            if {$out eq "NULL"} continue
            set net [$out getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
            incr ties
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set load_inst [$iterm getInst]
                if {[[$load_inst getMaster] isBlock]} {
                    lassign [$iterm getAvgXY] found x y
                    if {!$found} {
                        error "tie_merge: [$load_inst getName]/[[$iterm getMTerm] getName] has no pin shape"
                    }
                    dict lappend macro_loads [$load_inst getName] [list 0 $x $y $iterm $inst]
                } else {
                    lassign [$load_inst getLocation] x y
                    lappend loads [list [expr {$y / $row_dbu}] $x $y $iterm $inst]
                }
            }
        }
        if {$ties == 0} continue
        # rows bottom to top, x alternating, so that consecutive loads stand close
        set ordered {}
        foreach band [lsort -integer -unique [lmap load $loads {lindex $load 0}]] {
            set members [lsearch -all -inline -exact -integer -index 0 $loads $band]
            set members [lsort -integer -index 1 [expr {$band % 2 ? "-decreasing" : "-increasing"}] $members]
            lappend ordered {*}$members
        }
        # groups of up to GROUP loads in that order, each within SPAN of its first load
        set span_dbu [expr {int($span * $unit)}]
        set groups [thp_tie_groups $ordered $group $span_dbu]
        # each SRAM's pins along its edge: by x, or by y on an upright edge
        foreach macro [lsort [dict keys $macro_loads]] {
            set pins [dict get $macro_loads $macro]
            set xs [lmap pin $pins {lindex $pin 1}]
            set ys [lmap pin $pins {lindex $pin 2}]
            set x_range [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set y_range [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$x_range >= $y_range ? 1 : 2}]
            lappend groups {*}[thp_tie_groups [lsort -integer -index $axis $pins] $group $span_dbu]
        }
        set kept 0
        set keepers {}
        foreach members $groups {
            # a tie that keeps one group keeps no other
            set keeper [lindex $members 0 4]
            foreach load $members {
                if {![dict exists $keepers [[lindex $load 4] getName]]} {
                    set keeper [lindex $load 4]
                    break
                }
            }
            set net [[$keeper findITerm $port] getNet]
            set sum_x 0
            set sum_y 0
            foreach load $members {
                lassign $load band x y iterm inst
                incr sum_x $x
                incr sum_y $y
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            set count [llength $members]
            $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $keeper setPlacementStatus PLACED
            dict set keepers [$keeper getName] 1
            incr kept
        }
        # the other ties of this kind now drive nothing
        set removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name || [dict exists $keepers [$inst getName]]} continue
            if {[string match "spare_*" [$inst getName]]} continue
            set out [$inst findITerm $port]
            set net [$out getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
            if {[llength [$net getITerms]] > 1} {
                error "tie_merge: [$inst getName] still drives loads after the merge"
            }
            $out disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr removed
        }
        set pins 0
        dict for {macro members} $macro_loads { incr pins [llength $members] }
        puts [format "tie_merge: %s, %d loads (%d of them SRAM pins) on %d ties, now %d ties (%d removed)" \
            $master_name [expr {[llength $loads] + $pins}] $pins $ties $kept $removed]
    }
}

# LOADS taken in order, GROUP at a time, a group ending early where a load lies more than
# SPAN_DBU (x plus y) from the group's first
proc thp_tie_groups {loads group span_dbu} {
    set groups {}
    set members {}
    foreach load $loads {
        if {[llength $members] > 0} {
            lassign [lindex $members 0] band x0 y0
            lassign $load band x y
            if {[llength $members] >= $group || abs($x - $x0) + abs($y - $y0) > $span_dbu} {
                lappend groups $members
                set members {}
            }
        }
        lappend members $load
    }
    if {[llength $members] > 0} {
        lappend groups $members
    }
    return $groups
}
