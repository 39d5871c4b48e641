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
