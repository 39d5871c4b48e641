T3 and T4: top global routing on Metal2 to Metal5
==================================================

Run T3's placement (-0.20 ns) went on through the clock tree into global
routing. The router was still in its extra iterations after 35 minutes, and
its congestion report after 5 of them held 865 overflowing gcells (1,232 in
all), most of them at x 2,250 to 2,750 um, y 1,700 to 2,150 um: the strip
below and beside the update FIFO, which sat in the middle of the north edge.
The FIFO leaves about 270 um of the 400 um strip for the engine's east-west
buses there.

Run T4 (the floorplan of commit 2b92e32, still routing on Metal2 to Metal5) moved
the FIFO to the east end of the strip and narrowed the top's
TopMetal1 straps to 2.0 um (their rail via stacks take Metal2 to Metal5
tracks, see run L6). It placed at -0.21 ns (TNS -1.13 ns), as T3 did, but
global routing overflowed again, now around the FIFO at its new place:

::

  report after 5 extra iterations   1,062 gcells, total overflow 1,661
  by x (um)   500: 96   3,000: 38   3,250: 459   3,500: 260   3,750: 204
  Metal2 resources 590,663 -> 276,024 after adjustment (53% reduction)

The strip is full from end to end (51% utilization of its placeable area,
at a placement density of 0.55), and the top routed its signals on four
layers only (Metal2 to Metal5), where each lane has six. The
partitioning allows the top TopMetal1 and TopMetal2, so the next run routes
up to TopMetal2. Both runs were stopped in global routing; no detailed
routing was run on them.
