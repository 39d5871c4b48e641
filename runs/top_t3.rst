T3: top placement with the pre-additions in the product stage
=============================================================

The top was synthesized from commit ba528e4 (RTL of f1dfa3f), where the engine's MAC adds its
operand pairs in the product stage, with the synthesis settings of run T2
(Booth multipliers, ABC delay target 6.0 ns), and placed on the floorplan of
T1 with the placed lane's views and the setup repair of
``flow/post_resize.tcl``.

::

  repair_timing   final WNS -0.257, 22 buffers, 60 cells upsized
  detailed place report_wns   wns max -0.20
  detailed place report_tns   tns max -1.69
  u_retri/u_datapath/g_mac[1].u_mac/result_raw[19] -> u_retri/u_datapath/next_sigma[0][0]/D   -0.20

======================== ========= ========= =========
Run                      T1        T2        T3
======================== ========= ========= =========
WNS (ns)                 -3.38     -2.63     -0.20
TNS (ns)                 -159.16   -168.10   -1.69
======================== ========= ========= =========

Placed slow-corner WNS is within 5% of the 9.435 ns period (no worse than
-0.47 ns). The project's floorplan check passes on the placed database:
51.2% of the 1,466,479 um2 placeable area is cells (750,937 um2), every port
on its edge, die aspect 2.000, channels of 30.2 um, and four complete scan
chains (three of 1,789 flops on clk_core and one of 72 on clk_reg). The
worst hold path at placement, the update FIFO SRAM's data input at -0.72 ns
with ideal clocks, is for the tree and its hold repair. The lane views used
here are those of the placed lane, so the lanes' insertion delay in this run
is an estimate; the top is placed again on the routed lane's views.
