C11: clean make signoff of bfb60bc, release 1.4
================================================

Run C11 is ``make signoff`` from a fresh clone of commit bfb60bc with an
empty build folder, started at 04:08 on 2026-12-28 on a machine whose build
cache was empty. Against run C10 (commit c2dc3a1) the commit adds the lane
ECO's TopMetal1 adjustment of 0.10 (eb96268), sign-off's 0 ns input budget in
the lane's ECO (4090700) and the top bench's idle-output check judged once
the power-up reset is released (2a622d5). The first start stopped in the
preflight on a python without pytest, which was then installed.

The run ended at 06:41 (2 h 33 min) with ``make: *** [Makefile:118:
signoff] Error 1``: signoff-lane, signoff-top, signoff-model, signoff-figures
and signoff-checks reported 0, and signoff-ref was not run. **thp_lane:
SIGNOFF PASS (29 checks). thp_top: SIGNOFF PASS (30 checks).** Nothing else
ran on the machine during the run.

signoff-ref was not run because the sky130 reference synthesis failed: the
flow's Makefile builds ``1_2_yosys.v`` and ``1_2_yosys.sdc`` by one recipe
each, and under the ``-j8`` of ``make signoff`` both recipes ran at once in
the same folder, so that one yosys read the memory dump that the other was
writing (``JSONDecodeError`` in ``mem_dump.py``). Commit 2c9ad44 runs that
synthesis with one job. A second ``make signoff`` at 2c9ad44 on the same
build (06:43) synthesized the reference and passed signoff-ref
(``SIGNOFF PARTIAL thp_ref_sky130``: lock, design, bench and size passed,
which is all that the step runs), but it also began to rebuild the top from
its synthesis, and it was stopped at 06:44 in the top's global placement:
each level's stamp check gives the files of its own folder new dates, and
the lane's came after the top's, so that the flow's date rules saw the
lane's views newer than the top's databases. The stop left the lane's
sign-off folder half written and the top's base folder with new synthesis
and floorplan files; the databases of the ECO variants, which sign-off and
the hand-off read, were not touched. ``signoff run signoff/thp_lane.toml
--record`` was run again on the same databases (below). Commit 2fa05fb
gives every level's files their new dates at once, in their old order; it
was tried on a small tree of two level folders, not on a full build.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
lane synthesis      04:08   04:10   1.4
top synthesis       04:08   04:09   0.9
lane floorplan      04:10   04:10   0.5
lane placement      04:10   04:14   3.6
lane tree           04:14   04:16   2.0
lane views (tree)   04:16   04:19   2.6
lane route          04:16   05:15   59.5
top floorplan       04:19   04:19   0.5
top placement       04:19   04:26   6.4
top tree            04:26   04:35   9.4
top route           04:35   05:30   54.8
lane ECO            05:15   05:32   16.7
lane views (final)  05:32   05:35   2.6
lane sign-off       05:35   05:49   14.0
top ECO             05:35   05:56   21.2
stage figures       05:56   06:00   3.5
top sign-off        05:56   06:14   17.9
project checks      06:14   06:41   27.1
=================== ======= ======= =========

The routed databases of both levels are those of C10 (no stage input
changed), and the ECOs are those of development runs L19 and T19 on C10's
routed databases: the same nets routed again (lane 260, top 989), and the
same sign-off figures.

Spare cells
-----------

::

  [INFO FLW-0934] spare cells: 24 groups (24 on the grid of 5 8, 0 near modules), 312 cells, 4441.7 um2
  [INFO FLW-0935] spare flops by clock: clk_core 24
  [INFO FLW-0936] spare cells: every placeable point within 141.4 um of a group (worst at 832.7 12.6 um)
  [INFO FLW-0934] spare cells: 47 groups (38 on the grid of 20 2, 9 near modules), 611 cells, 8698.2 um2
  [INFO FLW-0935] spare flops by clock: clk_core 46 clk_reg 1
  [INFO FLW-0936] spare cells: every placeable point within 148.7 um of a group (worst at 1545.3 1936.6 um)

Every later stage and both ECOs reported the groups whole (``FLW-0941``).
``make handoff`` wrote the spare maps: 312 cells in the lane's, 611 in the
top's.

============================ =========== ============ =========== ============
Figure                       C9 lane     C11 lane     C9 top      C11 top
============================ =========== ============ =========== ============
synthesized cells            30,550      30,550       40,840      40,840
spare cells (area, um2)      none        312 (4,442)  none        611 (8,698)
cell area, um2               506,642     507,861      865,654     876,742
utilization                  57.1%       57.3%        not a bar   not a bar
power, mW                    48.81       48.76        246.7       247.14
sign-off setup, ns           +0.174      +0.463       +0.065      +0.389
sign-off hold, ns            +0.115      +0.114       +0.103      +0.037
port skew, ns                0.311       0.401        0.443       0.314
clock slew at typical, ps    59          71           89          117
wire, um                     2,019,760   1,956,378    4,814,000   4,784,019
ECO hold buffers             not read    46           not read    125
ECO nets routed again        not read    260          2,903       989
ECO antenna rounds           1           1            5           3
============================ =========== ============ =========== ============

Sign-off
--------

``signoff run signoff/thp_lane.toml --record`` within the run: **SIGNOFF
PASS thp_lane: 29 passed**, setup +0.463 ns (slow corner), hold +0.114 ns
(fast corner), 48.76 mW. Run again at 2c9ad44 on the same databases after
the stop above: SIGNOFF PASS, 29 passed, the same figures; ``runs/signoff.csv``
equals the one that the first run wrote.

``signoff run signoff/thp_top.toml --record`` within the run: **SIGNOFF PASS
thp_top: 30 passed**, setup +0.389 ns, hold +0.037 ns, 247.14 mW, IR drop
0.80%, no DRC violation.

``signoff run --release`` on the same databases: thp_lane at bfb60bc and
again at 2c9ad44, SIGNOFF PASS with 30 checks each time; thp_top at
2c9ad44, SIGNOFF PASS with 31 checks.

Before the ECO
--------------

``make lane-figures`` and ``make top-figures`` inside the run (times in ns,
functional mode, routed databases on the ECO's first extraction as sign-off
scales it) read the same figures as in C10:

========== ====== ========= ========== ======== ========= ==== === ======
level      corner setup WNS setup ends hold WNS hold ends slew cap fanout
========== ====== ========= ========== ======== ========= ==== === ======
lane, tree slow   +0.032    0          +0.260   0         0    0   0
lane, tree fast   +1.850    0          -0.078   2         0    0   0
lane, rte  slow   -0.170    6          -0.020   1         3    2   0
lane, rte  fast   +2.060    0          -0.136   5         0    0   0
top, tree  slow   +0.127    0          +0.080   0         0    0   0
top, tree  fast   +3.405    0          +0.025   0         0    0   0
top, rte   slow   +0.124    0          -0.005   1         0    0   0
top, rte   fast   +3.574    0          -0.029   1         0    0   0
========== ====== ========= ========== ======== ========= ==== === ======

Project checks
--------------

Every project check passed (06:14 to 06:41, ``make signoff-checks``):

=========================== ====== ===============================================
Check                       Result Figures
=========================== ====== ===============================================
four-state, RTL and final   PASS   0 unknown of 11,768 control output samples,
netlists                           each
sky130 against IHP          PASS   identical digests on the RTL, the sky130 and
                                   the IHP final netlists, latency 36 (limit 46),
                                   update 90.797 cycles a tone (limit 100)
scan shift, lane and top    PASS   4 chains of 598; 20 chains, 15,202 flops,
                                   1,982 shift cycles
flat timing                 PASS   setup +0.388 ns, hold +0.037 ns, 4 sessions
TM2.bR                      PASS   0 violations
strict antenna              PASS   0 gates over 200; 1,601 s
IR share                    PASS   0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.3% of 886,741 um2 (56% within
                                   2 points)
top, routed                 PASS   channels 30.2 um
=========================== ====== ===============================================

The kit's extra DRC rules
-------------------------

``make top-drc-extra`` on C11's top GDS, after the run (07:10 to 08:06):
``PASS drc 3 of 3 items passed, 3374 s``, 862 KLayout rules, no violation.
Density was not checked.

Hand-off views
--------------

``make -o lane-abstract -o top-eco handoff RUN=C11`` at 2c9ad44 (the two
prerequisites held as built, since their date rules would have restarted the
top after the stop above) built 31 views, listed with their sizes and
digests in ``build/handoff/MANIFEST.txt`` under commit 2c9ad44 and run C11.
The constraint files are those of ``flow/handoff_sdc.tcl``: each written by
``write_sdc`` from a session in its mode on the final database with the
nominal extraction. Lane and top hold ``set_case_analysis 0`` on
``test_mode`` and ``scan_en`` in ``LEVEL_func.sdc`` and 1 in
``LEVEL_shift.sdc``; 414 input delays of the lane and 478 of the top are
given against a register's clock pin; neither file names the sign-off tool.
The Liberty views come from the functional files (lane: 765 check tables
raised by the derates, 197 inputs given the cells' slew limit; top: 894 and
228 at the slow corner). The netlists keep the antenna diodes; the spare
maps list 312 and 611 cells.

``make handoff-check`` loaded each level's two files with its hand-off
netlist, extraction and the kit's Liberty in plain OpenSTA (``sta`` 3.1.0)
with ``/opt/signoff`` hidden under an empty folder, 10 sessions in 4 min 32
s. Every session loaded without a warning or an error, and every functional
session found ``test_mode`` and ``scan_en`` held at 0 (shift: at 1):

=========== ===== ====== ========= ======== ==========================
level       mode  corner setup WNS hold WNS sign-off (same corner)
=========== ===== ====== ========= ======== ==========================
lane        func  slow   +0.463    +0.321   +0.463, +0.348
lane        func  fast   +2.195    +0.114   +2.180, +0.114
lane        shift slow   +27.295   +0.321   +27.370, +0.348
lane        shift fast   +28.760   +0.114   +28.745, +0.114
top, flat   func  slow   +0.388    +0.194   +0.389, +0.134
top, flat   func  fast   +3.432    +0.037   +3.441, +0.037
top, flat   shift slow   +24.350   +0.194   +24.394, +0.134
top, flat   shift fast   +27.694   +0.037   +27.678, +0.037
top, views  func  slow   +0.385    +0.134   +0.389, +0.134
top, views  func  fast   +3.432    +0.037   +3.441, +0.037
=========== ===== ====== ========= ======== ==========================

No session reported a failing endpoint. "flat" reads the lanes' hand-off
netlists and extractions, "views" the lanes' functional Liberty views, as
sign-off reads the top. The differences against sign-off come from the
reference register of the port budgets, which the hand-off files fix at the
one nearest the mean at the typical corner while sign-off chooses it at each
corner, and, for the flat top's hold at the slow corner, from the lanes'
netlists in place of their views. The check failed, as it should, on the
lane's old files: the flow's ``6_final.sdc`` ("does not hold test_mode at
0") and ``constraints/thp_lane_shift.sdc`` ("couldn't read file
/opt/signoff/sdc.tcl").
