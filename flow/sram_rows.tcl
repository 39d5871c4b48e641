# Rows that run too close to a top-level SRAM's edge. The SRAMs' NWell runs along their lower
# edge, 0.225 um outside the abstract, and a standard cell's NWell reaches 0.39 um above its
# row; in the row just below the update FIFO's SRAM, 2.18 um under it, the two stood 1.57 um
# apart along the SRAM's whole width, where NW.b1 asks 1.8 um between NWells of different nets
# (DRC on round 2 of run T7). A placement blockage keeps every cell, fill included, out of
# such a row beside each SRAM, from 2 um before its edge to 2 um past it.

proc thp_sram_row_blockages {{reach 2.5} {margin 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set margin [expr {round($margin * $dbu)}]
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    foreach {y0 y1} [list [expr {[$box yMin] - $reach}] [$box yMin] [$box yMax] [expr {[$box yMax] + $reach}]] {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      incr made
    }
  }
  puts "SRAM row blockages: $made"
}
