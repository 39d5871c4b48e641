source $::env(THP_ROOT)/flow/global_route.tcl

source $::env(THP_ROUTE_LAYERS)

# a diode sits beside each lane input pin and beside each top gate that a lane output drives.
# They were placed while the lane's abstract carried no antenna areas, so that the checker
# could not see the gates behind the lane's inputs. The abstract now carries them
# (flow/lane_lef_antenna.py); the diodes stay, and no run has left them out
set ::diode_block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc place_diode {net x y} {
    set inst [odb::dbInst_create $::diode_block $::diode_master "lane_diode_$::diodes"]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::diodes
}

foreach lane [$::diode_block getInsts] {
    if {[[$lane getMaster] getName] ne "thp_lane"} continue
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            place_diode $net [$box xMin] [expr {[$box yMax] + 2000}]
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $lane || [[$inst getMaster] isBlock] || ![$load isInputSignal]} continue
            lassign [$inst getLocation] x y
            place_diode $net $x $y
        }
    }
}
puts "lane diodes: $::diodes"

detailed_placement
check_placement -verbose
global_connect

# The tree's upper nets carry a non-default rule, and with a few gcells still over the global
# router took the rules off one net at a time, each time after another 30 iterations, for over
# 40 minutes (run T8). They come off every net here, so that routing ends after one pass.
foreach net [$::diode_block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# slew and capacitance repaired on global routes where THP_GRT_REPAIR is set
source $::env(THP_ROOT)/flow/grt_repair.tcl
