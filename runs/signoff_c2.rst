C2: clean make signoff of 8eacc60, the release run
==================================================

Run C2 is ``make signoff`` from a fresh clone of commit 8eacc60 with an empty
build folder, started at 12:23 and ended at 14:51 (2 h 27 min, as C1), then ``signoff run
--release`` on both IHP levels and ``make handoff RUN=C2`` on its databases.
Commit 8eacc60 is C1's commit 527004e with C1's stale pending rows removed,
the lane's record as C1 wrote it, the sky130 reference's timing report in
``make ref`` and the 64-tone update run in ``checks/compare_ref.py``; the
flow and the RTL are C1's.

The thread counts are pinned, and C2 repeated C1 stage by stage: the lane's
ECO log and the top's detailed-route log are identical line for line, and
every sign-off figure below equals C1's. From 12:45 to 13:55 a development
run of the lane (L15, 4 threads) ran beside it, which slowed C2's routes by
a few minutes against C1's.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         12:23   12:23   0.1
top synthesis       12:23   12:24   0.9
lane synthesis      12:23   12:24   1.3
lane floorplan      12:24   12:25   0.4
lane placement      12:25   12:30   4.7
sky130 reference    12:26   12:27   1.1 (sign-off part)
lane tree           12:30   12:32   2.2
lane views (tree)   12:32   12:34   2.2
lane route          12:32   13:22   49.9
top floorplan       12:34   12:35   0.6
top placement       12:35   12:41   6.0
top tree            12:41   12:49   8.8
top route           12:49   13:39   49.2
lane ECO            13:22   13:36   14.4
lane views (final)  13:36   13:38   2.2
lane sign-off       13:38   13:52   14.0
top ECO             13:39   14:21   42.7
stage figures       14:21   14:22   1.1
top sign-off        14:21   14:40   19.0
project checks      14:40   14:51   10.2
=================== ======= ======= =========

Verdicts
--------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable).

``signoff run signoff/thp_top.toml --record``: **SIGNOFF PASS**, 30 checks
passed (frozen, rebuilt, faults and record not applicable): setup +0.054 ns
(functional, slow), hold +0.082 ns (fast), port skew 0.392 ns, clock slew
78 ps, IR drop 0.80%, 246.6 mW, DRC (the kit's main rules) and LVS clean,
electrical with no pin over at any corner.

``signoff run signoff/thp_ref_sky130.toml --only lock,design,bench,size``:
4 of 4 passed.

``make signoff`` exited with 2, for the project checks (the lane's
utilization below).

The figures before the ECO, the ECO's steps and the sign-off figures are
C1's (runs/signoff_c1.rst).

Project checks
--------------

=========================== ====== ===============================================
Check                       Result Figures
=========================== ====== ===============================================
four-state, RTL and final   PASS   0 unknown of 11,768 control output samples,
netlists                           each
sky130 against IHP          PASS   workload: digest 168006644 and latency 36 on
                                   the RTL, the sky130 netlist and the IHP final
                                   netlists; 64-tone update: digest 859150357,
                                   90.797 cycles a tone on all three (limit 100)
scan shift, lane and top    PASS   4 chains of 592; 20 chains, 15,059 flops
flat timing                 PASS   setup +0.042 ns, hold +0.068 ns
TM2.bR                      PASS   0 violations
IR share                    PASS   0.86% a rail (limit 3%)
lane, routed                FAIL   utilization 59.2% (56% within 2 points)
top, routed                 PASS   channels 30.2 um, aspect 2.000
=========================== ====== ===============================================

Release
-------

``signoff run signoff/thp_lane.toml --release`` (13:55 to 14:07, beside the
top's ECO) and ``signoff run signoff/thp_top.toml --release`` (14:43 to
15:09, beside the project checks) on C2's databases, each
with its own ``--out``:

- thp_lane: **SIGNOFF PASS**, 30 checks passed (frozen, rebuilt, levels and
  faults not applicable); record compared 15 of 15 figures with C2's
  record. Mutants 28 of 30 and 19 of 20 by the lane's own bench, which is
  its design's bench and no extra bench, so a release counts it.
- thp_top: **SIGNOFF PASS**, 31 checks passed (frozen, rebuilt and faults
  not applicable); record 23 of 23; mutants 27 of 30 and 17 of 20.

Both releases ran the kit's main DRC rules, as the configuration sets for a
design of over 10,000 cells; the top's extra rules were not run.

Hand-off
--------

``make handoff RUN=C2`` (14:26 to 14:34, beside the top's sign-off) wrote 26
views under ``build/handoff`` with ``MANIFEST.txt`` (sizes and SHA-256,
commit 8eacc60, run C2): for each of ``thp_top`` and ``thp_lane`` the GDS,
LEF, Liberty at slow, typical and fast (each corner in a session of its own;
the derates raised the top's input checks by up to 0.666 ns at the slow
corner), the netlist with and without supply pins, SPEF at each corner and
the functional and shift constraints; and the sky130 reference netlist with
its size report. ``make ref`` inside it wrote the reference's timing at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (synthesized netlist, ideal
clocks, no wires): registers' data inputs -5.513, +1.413 and +3.617 ns; the
unbuffered resets and the engine's clock-gate enable read -14.94, -5.94 and
-1.15 ns.

Probes on C2's databases, later
-------------------------------

Run on 12-26 from 15:25 to 16:27 beside run C3, on C2's build, each with its
own ``--out``; the make targets came later (commits 7e2d15b and db4132f) and
generate the same configurations:

- The kit's extra DRC rules on the top's GDS (``make top-drc-extra``: the
  top's configuration with ``extra_rules = true`` and ``patience = 12``,
  ``--only drc``): ``PASS drc 3 of 3 items passed, 2836 s``, 862 KLayout
  rules, no marker; the lanes are black boxes there, passed by the lane's own
  run (which runs the extra rules), and the SRAMs are the kit's.
- The strict antenna deck on the top's GDS (``checks/strict_antenna.py``,
  the kit's antenna deck counting a diode for a metal only where the metals
  up to it join it): ``strict_antenna: PASS 6 gates over the rule in
  6_final.gds (thp_top), 20 items, largest 202.3; 0 over 220; 1206 s``.
  The gates stand in three pairs near (68, 1208), (70, 1665) and
  (3110, 2126) um, at 202.3, 200.4 and 200.6.
- Sign-off's clock check on each level's routed database before its ECO
  (``make lane-clocks-routed`` and ``top-clocks-routed``: the level's
  configuration with ``base/5_route.odb``, ``--only clocks``): lane port
  skew 0.365 ns (slow), 0.256 (typical), 0.210 (fast), clock slew 67 ps;
  top clk_core 0.409, 0.245 and 0.196 ns, clk_reg 0.011 ns, clock slew
  84 ps. Both within 0.5 ns before the ECO.
- The fanout misses of the table of figures before the ECO (run C1's record)
  are the router's antenna diodes: on the routed lane, net ``net14764`` has 3
  mux loads and 18 ``sg13g2_antennanp`` diodes, ``u_store/net14353`` 8 loads
  and 11 diodes, ``u_store/net14029`` 8 and 1 (none at the tree stage); on
  the top, ``net23313`` 8 and 6, ``u_retri/u_datapath/u_rsqrt/net26033``
  6 and 4, ``net23628`` 8 and 1; the top's fourth, the output of
  ``u_retri/u_datapath/g_mac[0].u_mac/term_ir[25]`` (9 loads), was not
  traced. ``flow/stage_figures.tcl`` counts a diode as a load; sign-off
  counts it as capacitance and not as fanout (its note on run C3's lane),
  so the six traced are not misses under sign-off's rule. The slew and
  capacitance misses before the ECO were not traced.
