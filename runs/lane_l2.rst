L2: lane at three MACs, placement
=================================

The three-MAC lane (30,987 cells after synthesis, 431,045 um2 after scan
insertion) was placed on the 1049.28 x 1697.22 um outline with the SRAMs in
the planned stack. The global placer reported 52.9% density over the free
core.

::

  detailed place report_wns   wns max 0.00
  detailed place report_tns   tns max 0.00
  worst slack max 0.20

The worst path was the reset recovery from the lane's reset stage through a
chain of placement buffers, with ideal clocks. The clock tree, routing and
hold were not run in this trial; it confirmed that the outline holds the
logic before the routed runs.
