C1: the first clean make signoff
================================

Run C1 is ``make signoff`` from a fresh clone of commit 527004e with an empty
build folder (``build`` linked to an empty folder), started at 10:13 and
ended at 12:41 on this 15-core machine, with the pinned thread counts (lane
6, top 8, top ECO 12). It built both levels from the RTL to GDS with one ECO
round each, then ran ``signoff --record`` on each level, the sky130
reference's ``--only lock,design,bench,size``, the model's tests, the
levels' stage figures and the project's own checks.

Fixes that C1 carries, each where its cause lay (commit 527004e):

- Lane views (``flow/lane_views.tcl``). ``write_timing_model`` leaves out
  the 5% derates: a view written with derates of 2.0 and 0.5 equals one
  written with 1.0. The top derates only the views' delay arcs, so the lane
  inputs' setup and hold checks were optimistic by the derated share of the
  lane's internal data and clock paths. Each input's checks are now raised by
  the difference between its worst slack into the lane's registers without
  and with the derates: 0.09 to 0.49 ns at the slow corner (median 0.29 ns)
  on L14's database. The top then read -0.247 ns at
  ``u_lane0/coef_data[6]`` on T14's netlist, where flat timing read
  -0.157 ns and the old view +0.046 ns. The views also give each lane input
  the cells' slew limit (2.5074 ns), which the model leaves out, and which
  the top's repairs then keep. The views after the lane's tree come from the
  same script (``THP_VIEW_SOURCE=4_cts``).
- Flat timing (``checks/flat_timing.py``) counts the port budgets from the
  same sinks as the top's sign-off, which reads the lanes and SRAMs as
  blocks: on T14 with L14, hold went from -0.298 to +0.019 ns (the top's own
  +0.010 ns).
- One ECO round a level, the same script.
- Stage figures and the project's checks (four at a time) in ``make
  signoff``.

Stage times
-----------

From ``build/stage_times.log``; steps side by side overlap.

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         10:13   10:13   0.1
top synthesis       10:13   10:14   0.8
lane synthesis      10:13   10:15   1.2
lane floorplan      10:15   10:15   0.3
lane placement      10:15   10:18   2.9
sky130 reference    10:16   10:16   0.6 (sign-off part)
lane tree           10:18   10:20   1.8
lane views (tree)   10:20   10:22   2.2
lane route          10:20   11:06   46.3
top floorplan       10:22   10:22   0.5
top placement       10:22   10:28   5.6
top tree            10:28   10:36   7.8
top route           10:36   11:24   48.0
lane ECO            11:06   11:22   15.9
lane views (final)  11:22   11:24   2.6
lane sign-off       11:24   11:40   15.2
top ECO             11:24   12:10   45.5
stage figures       12:10   12:11   1.1
top sign-off        12:10   12:31   20.2
project checks      12:31   12:41   10.1
=================== ======= ======= =========

The whole run took 2 h 27 min; ``make signoff`` exited with 2, for the top's
sign-off and the lane's utilization below.

Figures before the ECO
----------------------

``make lane-figures`` and ``make top-figures`` as run inside C1
(``build/figures/LEVEL/figures.rst``): worst slack in ns and the count of
pins over sign-off's slew, capacitance and fanout limits. Placed databases are
timed on the flow's estimate with ideal clocks, the others with propagated
clocks; routed ones on the ECO's first extraction, scaled as sign-off scales
it (1.12 slow, 0.88 fast). The shift mode reads the same hold as the
functional one and setup above 23 ns.

======== ======= ====== ========= ========= ==== === ======
Level    Stage   Corner Setup     Hold      Slew Cap Fanout
======== ======= ====== ========= ========= ==== === ======
thp_lane placed  slow   -0.623    -0.646    0    0   0
thp_lane placed  fast   +2.289    -0.273    0    0   0
thp_lane tree    slow   +0.019    +0.226    0    0   0
thp_lane tree    fast   +1.812    -0.084    0    0   0
thp_lane routed  slow   +0.070    +0.097    2    1   3
thp_lane routed  fast   +2.098    -0.042    0    0   3
thp_top  placed  slow   -0.197    -0.636    0    0   0
thp_top  placed  fast   +3.593    -0.274    0    0   0
thp_top  tree    slow   +0.125    +0.066    0    0   0
thp_top  tree    fast   +3.116    -0.077    0    0   0
thp_top  routed  slow   +0.056    -0.216    2    0   4
thp_top  routed  fast   +3.502    -0.168    0    0   4
======== ======= ====== ========= ========= ==== === ======

Both levels reach routing within the 0.15 ns that the plan allows before the
ECO (lane +0.070 ns, top +0.056 ns at the slow corner), and the top's setup
after its tree is +0.125 ns with the derated lane views. Hold before the ECO
misses by up to 0.216 ns at the top, and a few pins miss slew, capacitance or
fanout on both routed databases, which the aim of none before the ECO does
not meet.

ECO
---

One round a level (``flow/eco.tcl``), on the ECO's timer (slow corner,
capacitance x 1.12; functional mode):

============================================== ============ ==============
Step                                           thp_lane     thp_top
============================================== ============ ==============
before, setup / hold                           +0.070 /     -0.307 (after
                                               -0.071       its slew
                                                            repair) /
                                                            -0.450
slew, capacitance and fanout repair            22 buffers,  156 buffers,
                                               15 resized   35 resized
setup repair (margin 0.25 ns)                  +0.269       +0.214
hold repair (margin 0.12 ns)                   251 buffers  340 buffers
nets routed again                              1,704        2,696
antenna repair                                 27 diodes,   87 and 7
                                               then clean   diodes, then
                                                            clean
============================================== ============ ==============

Sign-off
--------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable). Its
figures equal run L14's, whose flow and ECO it repeats: setup +0.140 ns, hold
+0.070 ns (fast corner), port skew 0.357 ns, clock slew 67 ps, IR drop 0.07%,
cell area 524,708 um2, 48.76 mW at the typical corner, mutants 28 of 30 and
19 of 20.

``signoff run signoff/thp_top.toml --record``: **SIGNOFF FAIL** on one check,
electrical, and only on its pending row: ``nothing fails under the pending
row thp_top:electrical: remove the row``. Every slew, capacitance and fanout
item passed. 29 checks passed, among them slack (setup +0.054 ns at the slow
corner, hold +0.082 ns at the fast one, both modes), clocks (port skew
0.392 ns, clock slew 78 ps), DRC (the kit's main rules), LVS, rtl, IR
(0.80%), power (246.6 mW), levels and goals.

``signoff run signoff/thp_ref_sky130.toml --only lock,design,bench,size``:
4 of 4 passed.

Project checks
--------------

=========================== ====== ===============================================
Check                       Result Figures
=========================== ====== ===============================================
four-state, RTL             PASS   0 unknown of 11,768 control output samples
four-state, final netlists  PASS   0 unknown of 11,768
sky130 against IHP          PASS   identical digests of the workload run on the
                                   RTL and both netlists, latency 36 cycles
scan shift, lane            PASS   4 chains of 592 flops, 720 shift cycles
scan shift, top             PASS   20 chains, 15,059 flops: 16 of 592, 1,838,
                                   1,838, 1,839 and 72; 1,967 shift cycles
flat timing                 PASS   setup +0.042 ns, hold +0.068 ns, both modes,
                                   slow and fast corners
TM2.bR                      PASS   0 violations, 4 TopMetal2 shapes wider than
                                   5 um
IR share                    PASS   VDD 0.07 + 0.79 = 0.86%, VSS 0.06 + 0.80 =
                                   0.86% (limit 3% per rail)
lane, routed                FAIL   utilization 59.2% of 886,741 um2 placeable
                                   (524,708 um2 of cells), against 56% within
                                   2 points; every other target passes
top, routed                 PASS   channels 30.2 um (at most 40), aspect 2.000,
                                   every port on its edge
=========================== ====== ===============================================

Causes and what follows
-----------------------

- The top's stale pending row: the row stood for T14's two slew pins at the
  lane-input diodes, which the views' slew limit mended in C1's flow. The
  row and the flat timing row were removed (commit 8eacc60), and run C2
  repeats C1 from that commit.
- Lane utilization: the lane's cell area grows from 53.3% of the placeable
  area at placement to 58.2% after the tree (clock tree, repairs and hold
  buffers), 58.6% routed and 59.2% after the ECO. 2,505 sg13g2_tiehi and 429
  sg13g2_tielo cells, one for each reset pin of a flop without a reset and
  each constant, took 21,294 um2 (4.1%). ``flow/tie_merge.tcl`` (commit
  41071ac) gives one tie to up to eight nearby loads after global placement:
  in run L15 (the lane's flow at 4 threads, not the pinned 6, in its own
  work folder) 314 and 54 ties remain, and the utilization is 51.2% placed
  (cell area 453,687 um2) and 56.1% after the tree, against C1's 53.3% and
  58.2%. L15's detailed route reached no violation three times (after 50
  iterations, then after each of two antenna repairs, with 59 and 1 diodes)
  and was stopped in the reroute after a third repair (4 diodes), to leave
  the cores to run C2; an earlier reading of its log as stuck at two Metal4
  shorts took a late iteration for the last. It is not in C2; run C3
  (``runs/signoff_c3.rst``) routed the change.
