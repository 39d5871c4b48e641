# Spare cell map of a level for the hand-off, one line a spare: group, instance, cell, place
# (lower left, um), orientation, the tie cells on its inputs and the clock net of a flop.
# Written by flow/spare_map.tcl from the final database.
proc thp_spare_map {path} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "# spare cells of [$block getName], written by flow/spare_map.tcl from 6_final.odb"
  puts $out "group,instance,cell,x_um,y_um,orientation,ties,clock"
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^(spare_[0-9]+)_} $name -> group]} continue
    set ties {}
    set clock ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock [$net getName]
      } elseif {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
        lappend ties [[$driver getInst] getName]
      }
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s,%s,%s,%.2f,%.2f,%s,%s,%s" $group $name [[$inst getMaster] getName] \
      [expr {$x / double($unit)}] [expr {$y / double($unit)}] [$inst getOrient] [join [lsort -unique $ties] " "] $clock]
    incr count
  }
  close $out
  if {$count == 0} {
    utl::error FLW 938 "spare map: no spare cell in [$block getName]"
  }
  utl::info FLW 939 "spare map: $count spare cells in $path"
}
