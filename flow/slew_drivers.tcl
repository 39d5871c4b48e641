# Drivers of wide nets that the slew repair leaves slow. The resizer's repair could not buffer
# some nets of the engine's multipliers (RSZ-0075, makeBufferedNet failed), and left them: an
# sg13g2_inv_1 in g_mac[0] drove 64 partial-product gates, 0.40 pF, at a 2.67 ns slew against
# the 2.51 ns limit, round after round (rounds 3 to 5 of run T7). A driver of LOADS or more
# whose output slew exceeds LIMIT ns is sized to the largest of its kind up to drive 8.

proc thp_slew_drivers {{limit 1.0} {loads 8}} {
    set block [ord::get_db_block]
    set resized 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] <= $loads} continue
        set driver ""
        set count 0
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr count }
        }
        if {$driver eq "" || $count < $loads} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} continue
        if {[string match *dfr* $family] || [string match *dly* $family] || [string match *slgcp* $family]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set target ""
        foreach bigger {8 4 2} {
            if {$bigger > $size && [get_lib_cells -quiet ${family}_$bigger] ne ""} { set target ${family}_$bigger; break }
        }
        if {$target eq ""} continue
        puts [format "slew driver: %s (%s), %d loads, %.2f ns, now %s" [$inst getName] $master $count $slew $target]
        replace_cell [get_cells [$inst getName]] $target
        incr resized
    }
    puts "slew drivers: $resized sized up"
}

# Drivers of nets that cross an SRAM are sized to drive 4 where their kind has it, 2 otherwise.
# The placement's timing repair left sg13g2_buf_1 at the logic band driving the pin channel's
# SRAM address buffers 725 um away, and the routes over the SRAM stack ran up to four times
# their span: 2,890 um and a 4.70 ns slew on net15917, and 0.35 pF on place15903 at sign-off
# (run L17), where the estimate had seen no miss.
proc thp_crossing_drivers {} {
    set block [ord::get_db_block]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
    }
    set resized 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size] || $size >= 2} continue
        if {[string match *dly* $family] || [string match *gcp* $family] || [string match *tie* $family]} continue
        lassign [$inst getLocation] driver_x driver_y
        set crossing 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            foreach box $srams {
                if {min($y, $driver_y) < [$box yMin] && max($y, $driver_y) > [$box yMax] &&
                    (($x > [$box xMin] && $x < [$box xMax]) || ($driver_x > [$box xMin] && $driver_x < [$box xMax]))} {
                    set crossing 1
                }
            }
        }
        if {!$crossing} continue
        set target ""
        foreach bigger {4 2} {
            if {[get_lib_cells -quiet ${family}_$bigger] ne ""} { set target ${family}_$bigger; break }
        }
        if {$target eq ""} continue
        puts [format "crossing driver: %s (%s_%s), now %s" [$inst getName] $family $size $target]
        replace_cell [get_cells [$inst getName]] $target
        incr resized
    }
    puts "crossing drivers: $resized sized up"
}
