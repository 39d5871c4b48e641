L17: the lane with spare cells
==============================

Development run L17 builds the lane with the spare cell groups of commit
2a72254 and the global route that leaves TopMetal1 whole (committed later,
in c2dc3a1), from run C9's
floorplan, copied into a build folder of its own, through its route, ECO,
views and ``signoff run signoff/thp_lane.toml``. The top's run T17
(``runs/top_t17.rst``) went beside it.

Spare cells
-----------

Global placement's hook placed the groups before the chains were stitched::

  [INFO FLW-0934] spare cells: 24 groups (24 on the grid of 5 8, 0 near modules), 312 cells, 4441.7 um2
  [INFO FLW-0935] spare flops by clock: clk_core 24
  [INFO FLW-0936] spare cells: every placeable point within 141.4 um of a group (worst at 832.7 12.6 um)
  [INFO FLW-0914] scan chain 0 on clk_core: 598 flops

The first attempt held the spare flops with dont_touch once the tree was
built, and the tree stage's hold repair then stopped on one of them::

  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'fanout17119/X'.

The repair had been working on ``spare_22_flop/SCE`` (hold -0.071 ns from
``scan_en``), and a held flop takes no buffer ahead of its pins. The flops
are left free from then on, and the tree stage, the repair on global routes
and the ECO check that every group is whole and of its own cells
(``FLW-0941 spare cells: 24 groups whole`` in each).

Route and ECO
-------------

Global routing ended without overflow in 2,587,384 um (C9 2,674,699 um),
and the detailed route took 30 minutes (C9 61 minutes) for 1,981,850 um of
wire (C9 2,019,736 um). Before the ECO the lane read setup +0.164 ns and
hold -0.158 ns, but seven nets were over their slew limit, the worst::

  place15917/A                            2.51    4.70   -2.19 (VIOLATED)
  place15918/X                            2.51    4.35   -1.84 (VIOLATED)

``place15918`` is a ``sg13g2_buf_1`` at the logic band's lower edge
(y = 1,123 um) that the placement's timing repair inserted to drive the SRAM
address buffer ``place15917`` in the pin channel (y = 397 um), and the route
took 2,890 um of wire for the 725 um between them. TopMetal1 whole removed
C9's detour of ``u_store/net15779``, but not all of them. The ECO (93 hold
buffers, 1,671 nets routed again, two antenna rounds, 25 minutes) mended the
slews, but left ``place15903``, another of these buffers, at 0.35 pF.

Sign-off
--------

``signoff run signoff/thp_lane.toml``: **SIGNOFF FAIL**, 26 checks
passed::

  fail pins: 576 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_05_mux_1/VDD, ...
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place15903/X 349.1 fF (at most 300)

The IR check failed with the grid. The 576 pins are those of the spare gates
and ties, which were marked dont_touch before the hook's ``global_connect``,
and that command leaves a held cell alone. Setup +0.171 ns, hold +0.101 ns,
49.01 mW, cell area 511,459 um2, utilization 57.7% of 886,741 um2
(``make lane-check-routed``, every floorplan and scan target met, 2,392 scan
flops on four chains of 598).

Fixes
-----

Commit db7c242 marks the spare cells dont_touch after ``global_connect``,
and sizes the drivers of nets that cross an SRAM to drive 4 after the
tree's slew repair and in the ECO (``thp_crossing_drivers``); on L17's
database after the tree 21 drivers qualify, among them the 15 ``sg13g2_buf_1``
that drive the pin channel's address buffers. Run C10 builds both.
