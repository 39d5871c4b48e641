# crowding Metal2 slows detailed routing most, so it gets the largest reduction
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
# the flow's incremental routes after the first stop on any overflow (GRT-0116), and at 0.15
# one Metal5 track stayed over in the lane (run L11)
set_global_routing_layer_adjustment Metal4-Metal5 0.10
# TopMetal1 is left whole: a gcell holds three or four of its tracks, so 0.10 took a whole one
# from each, 38.6% of the layer. Over the lane's SRAMs it is the only upright layer, and the nets
# from the logic band to the pin channel then went round the stack, u_store/net15779 with
# 3,006 um of wire to loads 745 um away (run C9)
set_global_routing_layer_adjustment TopMetal1 0.0

# the buses of a shared pin channel leave it through the soft blockage at its mouth, which
# overflowed by a few tracks with any reduction there, so it keeps its full horizontal capacity
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach layer {Metal3 Metal5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
  }
}

