C10: clean make signoff of c2dc3a1, spare cells
===============================================

Run C10 is ``make signoff`` from a fresh clone of commit c2dc3a1 with an
empty build folder, started at 18:18 on 2026-12-27. Against release 1.3
(run C9 of 7f3a70f) the commit adds the spare cell groups of both levels,
the sizing of drivers of nets over the lane's SRAMs, the lane's global route
with TopMetal1 whole, the ECO that holds the cells it does not change and
repairs antennas on its new global routes, the preflight of ``make
signoff``, and the top bench's checks of dropped start-of-symbol tones and
of idle outputs. A first start at db7c242 was stopped after 9 minutes, when
the global route's change was found missing from that commit.

The run ended at 21:58 (3 h 40 min) with ``make: *** [Makefile:118:
signoff] Error 1``: signoff-lane and signoff-top reported 1, the other steps
0. **thp_lane: SIGNOFF FAIL. thp_top: SIGNOFF FAIL.** Release 1.4 is not made
by this run, and release 1.3 stays the signed-off release. Development runs
L18, T18 and L19 (``runs/lane_l18.rst``, ``runs/top_t18.rst``) ran beside
its last steps, and their memory use ended the top's DRC (below).

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
preflight           18:18   18:18   0.0
lane synthesis      18:18   18:19   1.1
top synthesis       18:18   18:19   0.6
lane floorplan      18:19   18:20   0.3
lane placement      18:20   18:22   2.3
lane tree           18:22   18:23   1.4
lane views (tree)   18:23   18:25   1.7
lane route          18:23   19:05   41.9
top floorplan       18:25   18:25   0.3
top placement       18:25   18:29   3.9
top tree            18:29   18:36   6.7
top route           18:36   19:19   43.3
lane ECO            19:05   20:06   61.2
lane views (final)  20:06   20:08   2.0
lane sign-off       20:08   20:21   12.5
top ECO             20:08   20:31   22.6
stage figures       20:31   20:34   3.3
top sign-off        20:31   21:38   63.3
project checks      21:38   21:58   20.1
=================== ======= ======= =========

Both routes ran beside development run T17's top route and ECO at the
lowest priority (``runs/top_t17.rst``).

Spare cells
-----------

::

  [INFO FLW-0934] spare cells: 24 groups (24 on the grid of 5 8, 0 near modules), 312 cells, 4441.7 um2
  [INFO FLW-0936] spare cells: every placeable point within 141.4 um of a group (worst at 832.7 12.6 um)
  [INFO FLW-0934] spare cells: 47 groups (38 on the grid of 20 2, 9 near modules), 611 cells, 8698.2 um2
  [INFO FLW-0935] spare flops by clock: clk_core 46 clk_reg 1
  [INFO FLW-0936] spare cells: every placeable point within 148.7 um of a group (worst at 1545.3 1936.6 um)

The lane's four chains hold 598 flops each (592 in C9), the top's 1,853,
1,854, 1,854 and 73. Every later stage reported its groups whole
(``FLW-0941``). After the tree, 21 drivers of nets over the lane's SRAMs
were sized up (15 ``sg13g2_buf_1`` to ``sg13g2_buf_4``).

============================ =========== ============ =========== ============
Figure                       C9 lane     C10 lane     C9 top      C10 top
============================ =========== ============ =========== ============
synthesized cells            30,550      30,550       40,840      40,840
spare cells (area)           none        312 (4,442)  none        611 (8,698)
cell area, um2               506,642     510,926      865,654     877,576
utilization                  57.1%       57.6%         not a bar   not a bar
power, mW                    48.81       48.94        246.7       247.86
sign-off setup, ns           +0.174      +0.065       +0.065      -0.023
sign-off hold, ns            +0.115      +0.116       +0.103      +0.053
wire, um                     2,019,760   1,961,730    4,814,000   4,783,750
ECO nets routed again        not read    639          2,903       1,141
ECO antenna rounds           1           1            5           3
============================ =========== ============ =========== ============

Sign-off
--------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF FAIL**, 27
checks passed::

  fail rules/Metal_Spacing/TopMetal1: 1 in .../routing/violations.txt: u_store/net15779 and u_store/net15787 at 171.490 485.100 um
  fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (171.49, 485.10) in thp_lane

The ECO's detailed route held a TopMetal1 spacing over SRAM1 through 60
iterations, and its antenna round moved it to the two nets above. Commit
eb96268 gives the ECO's global route the reduction of 0.10 on TopMetal1
again, and L18 passed sign-off with it.

``signoff run signoff/thp_top.toml --record``: **SIGNOFF FAIL**, 25 checks
passed, failed gatesim, drc, lvs, slack and levels:

* slack: ``-0.022685 ns (at least 0), u_retri/coef_word[2]$_DFFE_PN0P_/Q to
  u_lane0/coef_data[7]``. The lane's ECO put two delay cells on that input
  for the hold margin of the flow's constraints (1.8 ns, setup time in the
  lane's view +0.469 ns against -0.234 ns in C9). Commit 4090700 takes
  sign-off's 0 ns input budget in the ECO, and L19 restored -0.232 ns.
* gatesim: 14 of 14 items failed at core cycle 2 on ``tone_out_valid is low
  but sos 1, index 3ff, data ... are not zero``, in two of four power-up
  states. The bench's idle-output check judged the outputs during the reset
  held from power-up; commit 2a622d5 judges them once that reset is
  released, and gatesim then passed 14 of 14 on C10's netlists.
* drc: ``klayout exited with -9`` at 20:48. The kernel ended KLayout for
  want of memory (``Out of memory: Killed process ... (klayout.bin)``, 12 GB)
  while T18's ECO and L18's sign-off ran beside it. The top's DRC of T18,
  on the same top with L18's lane, passed.
* lvs: ``inside/thp_lane: nothing shows that this macro is clean``, and
  levels: ``thp_lane: build/signoff/thp_lane/report.json says FAIL``, both
  after the lane's failure.

Before the ECO
--------------

``make lane-figures`` and ``make top-figures`` inside the run (times in ns,
routed databases on the ECO's first extraction as sign-off scales it):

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

The top's routed database carries no slew, capacitance or fanout miss, and
one hold endpoint at each corner (C9: -0.340 ns setup, -0.228 ns hold on 101
endpoints, one capacitance and two fanout pins). The lane's routed database
still has three slew and two capacitance pins (C9: seven and one).

Project checks
--------------

Every project check passed (21:38 to 21:58, ``make signoff-checks``):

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
flat timing                 PASS   setup +0.221 ns, hold +0.053 ns, 4 sessions
TM2.bR                      PASS   0 violations
strict antenna              PASS   2 gates over 200 (6 items), largest 201.6;
                                   0 over 220; 1,181 s
IR share                    PASS   0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.6% of 886,741 um2 (56% within
                                   2 points)
top, routed                 PASS   channels 30.2 um
=========================== ====== ===============================================

Flat timing, which reads both levels' netlists and extractions, gives the
top +0.221 ns where sign-off, on the lane's timing view, read -0.023 ns into
``u_lane0/coef_data[7]``. The difference was not traced. ``signoff run --release`` and ``make handoff`` were not
run, since both levels failed.
