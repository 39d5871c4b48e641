L1: first lane at four MACs
===========================

The first lane run used the four-MAC RTL on a 1084.32 x 1772.82 um outline
sized from its synthesis (37,802 cells, 478,000 um2 of standard cells after
synthesis). Placement and the clock tree went through, and global routing
stopped with congestion.

::

  Metal3   2 / 0 / 4
  Metal4   0 / 2 / 19
  Metal5   2 / 0 / 43
  TopMetal1 0 / 1 / 5
  Total    4 / 3 / 71
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat at the east mouth of the shared pin channel between the
second and third SRAM, where the read data and write data of both SRAMs turn
north into the side channel, and over the SRAMs where Metal5 shares the
tracks with the macro grid's straps.

The synthesis of this run decided the lane's MAC count: 34,582 logic cells at
four MACs against 29,389 at three (ABC buffers and ties aside), so the lane
was rebuilt with three MACs and an outline of 1049.28 x 1697.22 um. Detailed
routing and every later stage were not run.
