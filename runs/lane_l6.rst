L6: lane global route with the 30 um TopMetal1 grid
===================================================

The lane was rebuilt with the TopMetal1 grid of commit d5c9ee8 (a 3.0 um
strap per net every 30 um in place of every 60 um), a flow-only hold margin
of 0.25 ns on the inputs, and repair margins (setup 0.1 ns, slew and
capacitance 20%). Global routing ended with overflow, where run L5 had none:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          107968         67581           62.59%             0 /  1 /  3
  Metal4          186368         74492           39.97%             0 /  1 /  1
  Metal5          339995         39451           11.60%             1 /  0 /  2
  TopMetal1        49231         13045           26.50%             0 /  1 /  1
  Total           887892        289967           32.66%             1 /  3 /  7
  [ERROR GRT-0116] Global routing finished with congestion.

The seven overflowing gcells lie along the east edge of the top SRAM and in
the side channel, where the read buses turn north. Each TopMetal1 strap joins
every Metal1 rail through a stack of vias as wide as the strap, so a 3.0 um
strap takes about six Metal2 and six Metal4 tracks out of every row along its
whole length, and doubling the straps doubled that loss. Allowing the congestion did not help, because
the flow's incremental routes after its repairs take no such option and
stopped with the same error.

The fix is in the grid (run L7): the straps stay every 30 um but are 2.0 um
wide, which gave the routing resources back; global routing then ended with
no overflow.

====================== ========== ==========
Global route           L6         L7
====================== ========== ==========
Metal2 resources       107,968    116,411
Total overflow         7          0
====================== ========== ==========

No detailed routing, timing or IR drop was run on L6.
