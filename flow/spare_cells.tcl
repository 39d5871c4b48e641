# Spare cell groups for metal-only ECOs, placed after global placement (doc/plan.rst, Spare
# cells). Each group is built around a point of the placeable area: one point in every cell of
# a COLUMNS x ROWS grid over that area which holds enough of it, and more among the cells of
# the modules named in THP_SPARE_NEAR, where control fixes land. The legalizer then finds the
# cells their sites.

# cells of one group, each input tied to the tie cell named beside it
set ::thp_spare_mix {
  flop  sg13g2_sdfrbpq_1 {RESET_B hi D low_0}
  mux_0 sg13g2_mux2_1    {S hi A0 low_0 A1 low_0}
  mux_1 sg13g2_mux2_1    {S hi A0 low_0 A1 low_0}
  nand  sg13g2_nand2_1   {A hi B hi}
  nor   sg13g2_nor2_1    {A low_0 B low_0}
  oai   sg13g2_o21ai_1   {A1 low_1 A2 low_1 B1 hi}
  xnor  sg13g2_xnor2_1   {A low_1 B low_1}
  inv_0 sg13g2_inv_1     {A low_0}
  inv_1 sg13g2_inv_1     {A hi}
  buf   sg13g2_buf_4     {A hi}
}
set ::thp_spare_ties {hi sg13g2_tiehi L_HI low_0 sg13g2_tielo L_LO low_1 sg13g2_tielo L_LO}

# placeable points of the core on a lattice of STEP um: in a row, outside any hard blockage
proc thp_spare_lattice {step} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set step_dbu [expr {int($step * $unit)}]
  set core [$block getCoreArea]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # rows by band of the lattice, so that each point tests only its own
  set bands [dict create]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    for {set band [expr {($y0 - [$core yMin]) / $step_dbu}]} {$band * $step_dbu + [$core yMin] < $y1} {incr band} {
      dict lappend bands $band $row
    }
  }

  set points {}
  for {set y [expr {[$core yMin] + $step_dbu / 2}]} {$y < [$core yMax]} {incr y $step_dbu} {
    set band [expr {($y - [$core yMin]) / $step_dbu}]
    if {![dict exists $bands $band]} continue
    for {set x [expr {[$core xMin] + $step_dbu / 2}]} {$x < [$core xMax]} {incr x $step_dbu} {
      set inside 0
      foreach row [dict get $bands $band] {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 1; break }
      }
      if {!$inside} continue
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 0; break }
      }
      if {$inside} { lappend points [list $x $y] }
    }
  }
  return $points
}

# the point of POINTS nearest to (X, Y)
proc thp_spare_nearest {points x y} {
  set best {}
  set best_distance -1
  foreach point $points {
    lassign $point px py
    set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# the ungated clock net of the flop nearest to (X, Y): the net of the clock port above it
proc thp_spare_clock {flops x y} {
  set best ""
  set best_distance -1
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {double($fx - $x) * ($fx - $x) + double($fy - $y) * ($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set net [[$best findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $net }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  utl::error FLW 931 "spare cells: no clock port above [$best getName]"
}

proc thp_spare_area {inst} {
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

proc thp_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set step 10.0
  set points [thp_spare_lattice $step]
  if {[llength $points] == 0} {
    utl::error FLW 932 "spare cells: no placeable point in the core"
  }

  # grid over the placeable area's bounding box
  lassign [lindex $points 0] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach point $points {
    lassign $point x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  lassign $::env(THP_SPARE_GRID) columns rows
  set width [expr {double($x_max - $x_min + $step * $unit) / $columns}]
  set height [expr {double($y_max - $y_min + $step * $unit) / $rows}]
  set cells [dict create]
  foreach point $points {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - $x_min) / $width))}]
    set row [expr {min($rows - 1, int(($y - $y_min) / $height))}]
    dict lappend cells "$row $column" $point
  }

  # one group at the centre of the placeable part of each grid cell that holds a tenth of it
  set cell_points [expr {$width * $height / ($step * $unit) / ($step * $unit)}]
  set sites {}
  foreach key [lsort -dictionary [dict keys $cells]] {
    set members [dict get $cells $key]
    if {[llength $members] < 0.1 * $cell_points} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend sites [thp_spare_nearest $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set grid_groups [llength $sites]

  # more groups among the cells of named modules, each at the centre of an equal share of them
  set near_groups 0
  if {[info exists ::env(THP_SPARE_NEAR)]} {
    foreach {module count} $::env(THP_SPARE_NEAR) {
      set locations {}
      foreach inst [$block getInsts] {
        if {[string match "$module/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
          lappend locations [$inst getLocation]
        }
      }
      if {[llength $locations] < $count} {
        utl::error FLW 933 "spare cells: module $module has [llength $locations] cells"
      }
      set locations [lsort -integer -index 0 $locations]
      for {set share 0} {$share < $count} {incr share} {
        set part [lrange $locations [expr {$share * [llength $locations] / $count}] \
          [expr {($share + 1) * [llength $locations] / $count - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach location $part {
          lassign $location x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        lappend sites [thp_spare_nearest $points [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
        incr near_groups
      }
    }
  }

  # the design's own flops, whose clocks the spare flops take by place
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} { lappend flops $inst }
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set group 0
  set spare_cells 0
  set spare_area 0.0
  set clock_groups [dict create]
  foreach site $sites {
    lassign $site x y
    set prefix [format "spare_%02d" $group]

    # ties, then the cells in two rows of the point
    set tie_nets [dict create]
    set offset 0
    foreach {tie master port} $::thp_spare_ties {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_tie_$tie"]
      set net [odb::dbNet_create $block "${prefix}_$tie"]
      [$inst findITerm $port] connect $net
      dict set tie_nets $tie $net
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      incr offset [[$inst getMaster] getWidth]
      incr spare_cells
      set spare_area [expr {$spare_area + [thp_spare_area $inst]}]
    }
    set row 0
    foreach {name master ties} $::thp_spare_mix {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$name"]
      dict for {pin tie} $ties {
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
      }
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr offset [[$inst getMaster] getWidth]
      incr spare_cells
      set spare_area [expr {$spare_area + [thp_spare_area $inst]}]

      # the flop beside the ties, the gates on the row above
      if {$name eq "flop"} {
        set clock [thp_spare_clock $flops $x $y]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SCE] connect $scan_enable
        dict incr clock_groups [$clock getName]
        set offset 0
        set row 1
      }
    }
    incr group
  }

  # the largest distance from a placeable point to its nearest group
  set worst 0.0
  set worst_point {0 0}
  foreach point $points {
    lassign $point px py
    set nearest -1
    foreach site $sites {
      lassign $site x y
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  utl::info FLW 934 [format "spare cells: %d groups (%d on the grid of %s, %d near modules), %d cells, %.1f um2" \
    $group $grid_groups $::env(THP_SPARE_GRID) $near_groups $spare_cells $spare_area]
  utl::info FLW 935 "spare flops by clock: $clock_groups"
  utl::info FLW 936 [format "spare cells: every placeable point within %.1f um of a group (worst at %.1f %.1f um)" \
    [expr {$worst / $unit}] [expr {[lindex $worst_point 0] / double($unit)}] [expr {[lindex $worst_point 1] / double($unit)}]]
}

# Spare gates and their ties are held as built. The flops stay free: the tree builder stops
# at a held flop, and hold repair must buffer ahead of their scan inputs (RSZ-3009 on a held
# spare flop's SCE in run L17). thp_spare_check stops the flow where a stage changed a spare.
proc thp_spare_dont_touch {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "spare_*" $name] || [string match "spare_*_flop" $name]} continue
    $inst setDoNotTouch 1
    incr held
    if {[string match "spare_*_tie_*" $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
      }
    }
  }
  utl::info FLW 937 "spare cells held: $held gates and ties"
}

# every group whole, each cell of its own kind
proc thp_spare_check {} {
  set expected [dict create]
  foreach {name master ties} $::thp_spare_mix { dict set expected $name $master }
  foreach {tie master port} $::thp_spare_ties { dict set expected "tie_$tie" $master }
  set groups [dict create]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> group name]} continue
    dict lappend groups $group $name
    if {![dict exists $expected $name] || [[$inst getMaster] getName] ne [dict get $expected $name]} {
      lappend changed "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  dict for {group names} $groups {
    if {[llength $names] != [dict size $expected]} {
      lappend changed "$group has [llength $names] of [dict size $expected] cells"
    }
  }
  if {[llength $changed] > 0} {
    utl::error FLW 940 "spare cells changed: [join $changed {, }]"
  }
  utl::info FLW 941 "spare cells: [dict size $groups] groups whole"
}
