T17: the top with spare cells and the held ECO
==============================================

Development run T17 builds the top with the spare cell groups of commit
2a72254 from run C9's floorplan, beside the lane's run L17
(``runs/lane_l17.rst``), through its route, and then runs the ECO of commit
c2dc3a1 on the result. It did not run sign-off: the lane's sign-off of L17
had failed, and C10 was started instead.

Spare cells and tree
--------------------

::

  [INFO FLW-0934] spare cells: 47 groups (38 on the grid of 20 2, 9 near modules), 611 cells, 8698.2 um2
  [INFO FLW-0935] spare flops by clock: clk_core 46 clk_reg 1
  [INFO FLW-0936] spare cells: every placeable point within 148.7 um of a group (worst at 1545.3 1936.6 um)
  [INFO FLW-0914] scan chain 19 on clk_reg: 73 flops

The first tree stopped in the port clock's cleanup::

  [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_03_inv_0

``thp_remove_dangling`` removes buffers and inverters that drive nothing, so
that the detailed router meets no pin without a guide, and a spare drives
nothing by design. It skips held cells from then on, and the second tree
passed (``FLW-0941 spare cells: 47 groups whole``). Global routing ended
without overflow.

ECO
---

The ECO held the cells that it neither added nor resized while it legalized
its 134 repair and 123 hold buffers, and repaired antennas on its new
global routes before the detailed route::

  ECO nets to route again: 1138
  [INFO GRT-0012] Found 23 antenna violations.
  [INFO GRT-0015] Inserted 31 diodes.

===================================== ============ ============
Figure                                C9           T17
===================================== ============ ============
nets routed again                     2,903        1,138
antenna nets after the first route    77           8
antenna rounds                        5            3
ECO time                              48.1 min     24.8 min
===================================== ============ ============

T17's ECO ran at the lowest priority beside run C10. Its rounds found 8, 8
and 3 nets and ended with none, so the repair before the detailed route
took most of the violations, but the loop did not end in one round. Each
round's detailed route also moves wires of nets that it did not touch, and
which nets the later rounds mended was not read (the check lists no net
without ``-verbose``).
