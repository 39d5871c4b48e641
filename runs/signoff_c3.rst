C3: clean make signoff of 215f6c9, the lane with shared tie cells
==================================================================

Run C3 is ``make signoff`` from a fresh clone of commit 215f6c9 with an empty
build folder, started at 15:24. It is the first clean run with the lane's
shared tie cells (``flow/tie_merge.tcl``, THP_TIE_MERGE = 1), the second
attempt at the lane's utilization. The lane's sign-off failed on its
electrical check at 16:57, and the run was stopped at 17:03, two minutes into
the top's ECO, so that the next clean run (C4) with the fix could have the
cores. No top sign-off, stage figures or project checks ran.

From 15:25 to 16:27 probes on run C2's databases ran beside it (the top's
DRC with the kit's extra rules in six KLayout processes, the strict antenna
deck, sign-off's clock check on both routed databases before their ECO;
``runs/signoff_c2.rst``), which is why the top's route took 76 minutes
against C2's 49.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         15:24   15:24   0.1
top synthesis       15:24   15:25   0.7
lane synthesis      15:24   15:25   1.2
lane floorplan      15:25   15:25   0.4
lane placement      15:25   15:28   2.9
sky130 reference    15:27   15:27   0.6 (sign-off part)
lane tree           15:28   15:30   1.4
lane views (tree)   15:30   15:32   1.7
lane route          15:30   16:26   56.7
top floorplan       15:32   15:32   0.4
top placement       15:32   15:36   4.4
top tree            15:36   15:45   8.7
top route           15:45   17:01   76.1
lane ECO            16:26   16:42   15.7
lane views (final)  16:42   16:45   2.6
lane sign-off       16:45   16:57   12.7
top ECO             17:01   stopped
=================== ======= ======= =========

Lane utilization
----------------

Cell area (standard cells, fill and taps aside) over the lane's placeable
area of 886,741 um2, read from each database of C3 and of C2 by an OpenROAD
Python session with the utilization check's own rule (``flow/floorplan.py``,
``cell_area``):

============== ===================== =====================
Database       C2 (one tie a pin)    C3 (shared ties)
============== ===================== =====================
placed         472,310 um2, 53.26%   453,687 um2, 51.16%
after the tree 516,273 um2, 58.22%   497,581 um2, 56.11%
routed         519,945 um2, 58.64%   501,375 um2, 56.54%
after the ECO  524,708 um2, 59.17%   506,450 um2, 57.11%
============== ===================== =====================

The shared ties took the routed lane from 59.2% to 57.1%, inside 56% within
2 points; ``make lane-check-routed`` did not run in C3.

Lane sign-off
-------------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF FAIL** on one
check, electrical:

::

    FAIL  electrical   17 of 19 items passed, 54 s
        fail slew/func/slow_1p08V_125C: 7 pins over; worst u_sram0/u_macro/A_BIST_BM[2] 0.7215 ns (at most 0.5952), u_sram0/u_macro/A_BIST_BM[29] 0.7162 ns (at most 0.5952)
        fail slew/shift/slow_1p08V_125C: 7 pins over; worst u_sram0/u_macro/A_BIST_BM[2] 0.7215 ns (at most 0.5952), u_sram0/u_macro/A_BIST_BM[29] 0.7162 ns (at most 0.5952)
        note: antenna diodes count as capacitance, and not as fanout

Every other check passed: setup +0.017 ns (slow corner, functional mode),
hold +0.114 ns (fast), port skew 0.221 ns, clock slew 62 ps, IR drop 0.10%,
48.92 mW, mutants 28 of 30 and 19 of 20, DRC and LVS clean.

Cause. ``flow/tie_merge.tcl`` took each load at its instance's origin, so all
of an SRAM's constant pins stood at the SRAM's corner, and a group of eight
in the row order ran on from one SRAM's pins to the next's. Net
``sram_pin_net_182`` joined five BIST pins of ``u_sram1`` and two of
``u_sram0``, 360 um apart, with 1,634 um of wire and four antenna diodes
behind the pin buffer that the tree stage adds for far SRAM pins. The
repairs don't touch a tie's net, so the slew stood.

Fix (commit db4132f). The SRAMs' pins are grouped apart from the cells, each
SRAM's own pins in order along its edge at their pin shapes' places, and a
group of either kind ends where its next load lies more than 60 um from its
first. On C2's globally placed lane (an OpenROAD session, then the lane's
flow to its tree in the development build) this gives 461 tiehi and 54 tielo
cells (C3: 314 and 54), no tie net with pins of two SRAMs, at most 67 um from
a tie to its farthest load, 98 SRAM pin buffers at the tree stage (C3: 182)
and 56.24% after the tree (C3: 56.11%).

Lane setup. C3's lane reached its ECO at -0.155 ns (the ECO's timer, slow
corner, capacitance x 1.12), and the ECO's setup repair at a margin of
0.25 ns read +0.262 ns. Sign-off read +0.017 ns on the product stage
(``u_reflect/u_mac_b/cross_re[4]`` to ``product_re[25]``): 0.245 ns went to
the routes of the nets that the repair had changed (C1 lost 0.129 ns the same
way). Commit ab4a03d raises the lane's ECO setup margin to 0.4 ns
(THP_ECO_SETUP_MARGIN in ``flow/thp_lane/config.mk``); the top keeps 0.25.

Run C4 is ``make signoff`` of ab4a03d, which holds both changes.
