# the engine's paths cross the strip, so setup is repaired once on the placement
# parasitics before the tree, where sizing is still cheap
estimate_parasitics -placement
repair_timing_helper -setup
