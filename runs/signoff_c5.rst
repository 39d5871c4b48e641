C5: clean make signoff of 7574807
=================================

Run C5 is ``make signoff`` from a fresh clone of commit 7574807 with an empty
build folder, started at 20:35 on 2026-12-26. Commit 7574807 is C4's ab4a03d
with the ECO reading the project's constraints again on its extraction
(5ae1a10), the top's ECO setup margin of 0.4 ns (7574807), and changes that
touch no database (stage figures without antenna diodes, records and
documents).

The run ended at 23:19 (2 h 44 min) with ``make signoff`` exiting with 1
for the top's sign-off and the project checks.

**thp_lane: SIGNOFF PASS. thp_top: SIGNOFF FAIL** on its stale pending row
alone: the slack check passed every item and then failed
``pending/*: nothing fails under the pending row thp_top:slack: remove the
row``. Flat timing passes. One project check fails: the strict antenna
check, 2 gates at ratio 298.1 (bar 220) in lane 2 behind
``coef_data[58]``. The commit that follows, b434134, removes the pending rows
and nothing else that a stage reads; run C6 builds it.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         20:35   20:35   0.1
top synthesis       20:35   20:35   0.7
lane synthesis      20:35   20:36   1.1
lane floorplan      20:36   20:36   0.3
lane placement      20:36   20:39   2.6
sky130 reference    20:37   20:38   0.6 (sign-off part)
lane tree           20:39   20:40   1.5
lane views (tree)   20:40   20:42   1.8
lane route          20:40   21:20   39.3
top floorplan       20:42   20:42   0.4
top placement       20:42   20:47   4.2
top tree            20:47   20:53   6.1
top route           20:53   21:39   46.6
lane ECO            21:20   21:34   14.5
lane views (final)  21:34   21:36   2.3
lane sign-off       21:36   21:50   13.2
top ECO             21:39   22:37   57.5
stage figures       22:37   22:40   3.0
top sign-off        22:37   22:55   18.2
project checks      22:55   23:19   23.8
=================== ======= ======= =========

Before the ECO
--------------

Every stage up to the routed databases read as in C4, figure for figure
(``make lane-figures`` and ``make top-figures`` inside C5; the table is in
``runs/signoff_c4.rst``): the flow before the ECO is unchanged, and its runs
repeat at their pinned thread counts. The routed lane read setup -0.036 ns
and hold -0.077 ns (fast corner), the routed top -0.340 ns and -0.228 ns;
port skew on the routed databases 0.316 ns (lane) and 0.391 ns (top).

Lane
----

ECO (one round, setup margin 0.4 ns): before, setup -0.036 ns and hold
-0.082 ns on the ECO's timer (C4 -0.080 ns: the constraints are now read
again on the extraction); 32 slew, 4 fanout and 18 capacitance misses mended
by 20 buffers and 9 resized cells; setup +0.378 ns after the setup repair;
100 hold buffers to +0.120 ns; 1,506 nets routed again; 21 antenna diodes,
then clean.

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable): setup
+0.174 ns (slow corner, ``lane_in_valid`` into ``tone_data[6]``; C4 +0.204
ns on the product stage), hold +0.115 ns (fast), port skew 0.311 ns, clock
slew 59 ps, IR drop 0.07%, 48.81 mW, cell area 506,642 um2, mutants 28 of 30
and 19 of 20, DRC and LVS clean. ``make lane-check-routed``: ``pass
utilization 57.1% of 886741 um2 placeable (cells 506642 um2), target 56%
within 2%``.

Top
---

ECO (one round, setup margin 0.4 ns): before, setup -2.238 ns on the ECO's
timer (-0.357 ns after its slew repair) and hold -0.271 ns; 144 slew, 9
fanout and 84 capacitance misses mended by 164 buffers and 29 resized cells;
setup repair resized 109 cells and swapped pins on 31, to +0.236 ns once the
new nets had wire loads, and its second pass stopped short of 0.4 ns
(RSZ-0062 on 4 endpoints); 337 hold buffers to +0.120 ns; 2,903 nets routed
again; 110 and 8 antenna diodes, then clean.

``signoff run signoff/thp_top.toml --record``: **SIGNOFF FAIL**, 29 checks
passed, and slack failed on its pending row:

::

    FAIL  slack        39 of 40 items passed, 149 s
        fail pending/*: nothing fails under the pending row thp_top:slack: remove the row
        note: timed by the project's Liberty views as given, not flat: thp_lane

Figures: setup +0.059 ns (slow corner, ``u_retri/coef_word[1]`` into
``u_lane0/coef_data[17]``), hold +0.100 ns (fast) and +0.181 ns (slow), port
skew 0.437 ns, clock slew 89 ps, IR drop 0.80%, 246.7 mW, cell area 865,632
um2, mutants 27 of 30 and 17 of 20, DRC (main rules) and LVS clean. The
margin of 0.4 ns left +0.059 ns where C4's 0.25 ns left -0.000013 ns; the
ECO's timer had read +0.236 ns after its first setup pass.

Project checks
--------------

=========================== ====== ===============================================
Check                       Result Figures
=========================== ====== ===============================================
four-state, RTL and final   PASS   0 unknown of 11,768 control output samples,
netlists                           each
sky130 against IHP          PASS   identical digests on the RTL, the sky130 and
                                   the IHP final netlists, latency 36 (limit 46),
                                   update 90.797 cycles a tone (limit 100)
scan shift, lane and top    PASS   4 chains of 592; 20 chains, 15,059 flops
flat timing                 PASS   setup +0.047 ns, hold +0.100 ns, 4 sessions
TM2.bR                      PASS   0 violations
strict antenna              FAIL   14 gates over 200 (64 items), largest 298.1;
                                   2 over 220; 1,398 s
IR share                    PASS   0.85% and 0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.1% (56% within 2 points)
top, routed                 PASS   channels 30.2 um, aspect 2.000
=========================== ====== ===============================================

The strict antenna miss
-----------------------

The check's own lines:

::

    strict_antenna: ratio 298.1 under Ant.b_TopMetal2 at gate (2883.98,1726.45;2883.98,1726.87;2884.11,1726.87;2884.11,1726.45)
    strict_antenna: ratio 298.1 under Ant.b_TopMetal2 at gate (2883.98,1724.485;2883.98,1724.905;2884.11,1724.905;2884.11,1724.485)
    strict_antenna: FAIL 14 gates over the rule in 6_final.gds (thp_top), 64 items, largest 298.1; 2 over 220; 1398 s

The two gates are the input of ``hold17181`` (``sg13g2_dlygate4sd3_1``)
inside ``u_lane2``, 12 um below the lane's pin ``coef_data[58]``. The
report's values give the Metal4 share alone as 281.8 of the 298.1, and no
protection up to Metal4; from Metal5 on the share is 0. The top's net there,
``net25090`` (from ``place25091`` at x = 3303 um to ``place25090`` at x = 2106
um, both resized by the ECO's setup repair), was routed again by the ECO: it
leaves the lane's pin on Metal4 and runs about 150 um of Metal4 upward, while
the antenna diode beside the pin (``lane_diode_706``) reaches the net by its
own via stack to Metal4 and a Metal5 jumper of 3.8 um. During the Metal4
step the gate therefore sees the Metal4 wire with no diode. The kit's deck
and sign-off's antenna check pass it, since they count the diode on the net
at any layer.

The flow's own antenna check did not flag the net, because the lane's
abstract (``write_abstract_lef``) gives its pins no antenna values: the
checker sees no gate behind a lane input. An OpenROAD session that read C5's
routed top with a copy of the lane's abstract whose input pins carry the
gate area behind them (``ANTENNAGATEAREA``, 0.1092 um2 for
``coef_data[58]``) found this net and no other:

::

    Net: net25090 ... Pin: u_lane2/coef_data[58] (thp_lane)
      Cumulative area ratio:  257.38
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
    [INFO ANT-0002] Found 1 net violations.

With the abstract as written it found none. The fix (commit c1c5be9,
``flow/lane_lef_antenna.py``) writes those areas into the lane's abstract,
after its tree and after its ECO, so that the top's antenna repair in global
routing and in the ECO sees the lanes' gates. No clean run has built it yet.
