# global placement leaves a few cells over the lanes, far below the strip, where the
# legalizer finds no site within reach; they go to the strip edge above them first
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thp_lane"} { lappend lanes [$inst getBBox] }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  foreach box $lanes {
    if {$y < [$box yMax] && $y >= [$box yMin] && $x >= [$box xMin] - 40000 && $x < [$box xMax] + 40000} {
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - 20000)}]
      $inst setLocation $x [expr {[$box yMax] + 4000}]
      incr moved
      break
    }
  }
}
puts "cells moved from over the lanes: $moved"

# the strip ends' density limits guide global placement only; the legalizer takes any
# placement blockage as a full one and found no site for 5,097 cells there (run T9)
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "density limits released: $released"
