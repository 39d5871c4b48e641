# crowding Metal2 slows detailed routing most, so it gets the largest reduction
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
# the flow's incremental routes after the first stop on any overflow (GRT-0116), and at 0.15
# one Metal5 track stayed over in the lane (run L11)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10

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

