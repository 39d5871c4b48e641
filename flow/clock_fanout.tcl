# Clock buffers that drive more loads than the library's fanout limit of 8. The tree builder hung
# the 16 leaf buffers of the top's clk_reg tree, and those of one engine beat gate's tree, on a
# single root buffer each, and sign-off read both as fanout misses at every corner (run T13).
# Each such buffer gets copies of itself on the same input net, each copy placed at the middle of
# its share of the loads, cut by x and then y into groups of at most the limit. The copies stand
# in parallel with the original, so every load keeps the same number of stages from the root.
proc thp_clock_fanout_split {{limit 8}} {
  set block [ord::get_db_block]
  set split 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      puts "clock fanout: [$inst getName] ([$master getName]) drives [llength $loads] clock loads and is no buffer, left as it is"
      continue
    }
    set input [[$inst findITerm A] getNet]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set upstream 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} { incr upstream }
    }
    if {$upstream + $groups - 1 > $limit} {
      puts "clock fanout: [$inst getName] drives [llength $loads] loads, but its input net would reach [expr {$upstream + $groups - 1}] loads; left as it is"
      continue
    }
    set placed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $x $y $iterm]
    }
    set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
    set placed [lsort -integer -index 0 $placed]
    set per [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set group 1} {$group < $groups} {incr group} {
      set share [lrange $placed [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
      if {[llength $share] == 0} continue
      set sx 0
      set sy 0
      foreach entry $share {
        set sx [expr {$sx + [lindex $entry 0]}]
        set sy [expr {$sy + [lindex $entry 1]}]
      }
      set name "clock_split_$copies"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      foreach entry $share {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$sx / [llength $share]}] [expr {$sy / [llength $share]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts "clock fanout: [$inst getName] drove [llength $loads] loads, now [expr {$groups - 1}] copies beside it"
    incr split
  }
  global_connect
  puts "clock fanout: $split buffers split, $copies copies"
}
