C4: clean make signoff of ab4a03d
==================================

Run C4 is ``make signoff`` from a fresh clone of commit ab4a03d with an empty
build folder, started at 17:04. Commit ab4a03d is C3's 215f6c9 with the
SRAMs' tie cells grouped by SRAM (db4132f), the lane's ECO setup margin of
0.4 ns (ab4a03d), and two additions that touch no database: the strict
antenna check among the project checks and sign-off's clock check on each
routed database before its ECO (7e2d15b). From 17:07 to 17:15 CI ran beside
it (12 steps, passed at d2b78f8).

The run ended at 19:45 (2 h 41 min) with ``make signoff`` exiting with 1
for the top's sign-off and the project checks.

**thp_lane: SIGNOFF PASS, and PASS with** ``--release``; its utilization is
57.1%, inside 56% within 2 points. **thp_top: SIGNOFF FAIL** on one check,
slack: setup -0.000013 ns on one endpoint and hold -0.011 ns on one, both at
the slow corner; flat timing fails with it (-0.039 ns). Every other check of
both levels and every other project check passes.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         17:04   17:04   0.1
top synthesis       17:04   17:05   0.8
lane synthesis      17:04   17:05   1.3
lane floorplan      17:05   17:06   0.4
lane placement      17:06   17:09   3.3
sky130 reference    17:07   17:08   0.7 (sign-off part)
lane tree           17:09   17:11   1.7
lane views (tree)   17:11   17:13   1.9
lane route          17:11   17:56   44.8
top floorplan       17:13   17:13   0.5
top placement       17:13   17:18   4.7
top tree            17:18   17:25   6.7
top route           17:25   18:15   50.7
lane ECO            17:56   18:15   19.0
lane views (final)  18:15   18:17   2.4
lane sign-off       18:17   18:30   13.1
top ECO             18:17   19:05   47.9
stage figures       19:05   19:08   3.0
top sign-off        19:05   19:22   16.7
project checks      19:22   19:45   23.6
=================== ======= ======= =========

Lane
----

The shared ties: ``tie_merge: sg13g2_tiehi, 2505 loads (195 of them SRAM
pins) on 2505 ties, now 461 ties (2044 removed)`` and ``sg13g2_tielo, 429
loads (429 of them SRAM pins) on 429 ties, now 54 ties``; the tree stage
added 98 SRAM pin buffers (C3: 182). Utilization, by the check's rule
(C3 and C2 in ``runs/signoff_c3.rst``):

============== =====================
Database       C4
============== =====================
placed         454,754 um2, 51.28%
after the tree 498,737 um2, 56.24%
routed         502,507 um2, 56.67%
after the ECO  506,561 um2, 57.13%
============== =====================

``make lane-check-routed``: ``pass utilization 57.1% of 886741 um2
placeable (cells 506561 um2), target 56% within 2%``.

ECO (one round, setup margin 0.4 ns): before, setup -0.036 ns and hold
-0.080 ns on the ECO's timer; 32 slew, 4 fanout and 18 capacitance misses
mended by 20 buffers and 9 resized cells; setup +0.400 ns after its repair;
86 hold buffers to +0.120 ns; 1,498 nets routed again; 19 and 2 antenna
diodes, then clean.

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable): setup
+0.204 ns (slow corner, the product stage; C2 +0.140, C3 +0.017), hold
+0.112 ns (fast), port skew 0.327 ns, clock slew 58 ps, IR drop 0.07%,
48.80 mW, cell area 506,561 um2, mutants 28 of 30 and 19 of 20, DRC (the
kit's main and extra rules) and LVS clean.

``signoff run signoff/thp_lane.toml --release --out
build/signoff/thp_lane.release`` (18:30 to 18:41, beside the top's ECO):
**SIGNOFF PASS**, 30 checks passed; record 15 of 15.

Top
---

ECO (one round, setup margin 0.25 ns): before, setup -2.586 ns (-0.348 ns
after its slew repair) and hold -0.161 ns; 145 slew, 9 fanout and 83
capacitance misses mended by 164 buffers and 29 resized cells; setup +0.259
ns after its repair; 296 hold buffers to +0.120 ns; 2,582 nets routed again;
101 and 12 antenna diodes, then clean.

``signoff run signoff/thp_top.toml --record``: **SIGNOFF FAIL**, 29 checks
passed, one failed:

::

    FAIL  slack        36 of 39 items passed, 139 s
        fail setup/func/slow_1p08V_125C: -1.3e-05 ns (at least 0), u_retri/send_turn$_DFFE_PN0P_/Q to u_lane0/coef_data[41]; 1 of 12168 endpoints miss, by 1.3e-05 ns in all
        fail hold/func/slow_1p08V_125C: -0.010971 ns (at least 0), upd_data[26] to u_update_fifo/input_data[26]$_DFF_P_/D; 1 of 12164 endpoints miss, by 0.01097 ns in all
        fail hold/shift/slow_1p08V_125C: -0.010971 ns (at least 0), upd_data[26] to u_update_fifo/input_data[26]$_DFF_P_/D; 1 of 12160 endpoints miss, by 0.01097 ns in all

The other figures: hold +0.032 ns at the fast corner, port skew 0.455 ns,
clock slew 89 ps, IR drop 0.80%, 246.6 mW, cell area 864,333 um2, mutants
27 of 30 and 17 of 20, DRC (main rules) and LVS clean.

Cause of the hold miss. The input ports' budgets are set against the clock
at the register nearest the clock's mean arrival, which the constraints
choose when they are read (``at_mean_arrival``). The routed database's
constraints were read after the tree, on the placement estimate, and named
``u_retri/u_datapath/g_context[1].g_dot[2].value_re[4]``; the ECO read
those constraints and kept that reference. Sign-off reads the constraints
on the final extraction and took ``g_dot[1]`` of the same register. An
OpenSTA session on C4's final database and sign-off's slow extraction read
hold at ``u_update_fifo/input_data[26]`` as +0.21 ns with the flow's
constraints and -0.10 ns after reading the project's constraints again. The
ECO therefore did not see this miss, and it keeps its hold buffers off the
nets that input ports drive (their antenna reason is in ``flow/eco.tcl``),
while the net after the input buffer could have taken one. The fix (commit
5ae1a10, ``flow/eco.tcl``) reads the project's constraints again on
the ECO's extraction, as sign-off does.

The setup miss is a path from the engine into lane 0's coefficient input
across the strip, which the ECO's timer read at +0.259 ns after its repair;
the nets that the repair changed came back from routing longer, as on the
lane in C3. Flat timing reads the same path 0.039 ns worse than the top's
own sign-off on the lanes' views (C2: 0.012 ns).

``signoff run signoff/thp_top.toml --release --out
build/signoff/thp_top.release`` (19:32 to 19:47): **SIGNOFF FAIL**, 30
checks passed, slack failed with the same three items; record 23 of 23.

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
flat timing                 FAIL   setup -0.039 ns (u_retri/send_turn to
                                   u_lane0/u_store/word_data[41]), hold +0.001 ns
TM2.bR                      PASS   0 violations
strict antenna              PASS   12 gates over 200 (56 items), largest 201.2,
                                   none over 220; 1,385 s
IR share                    PASS   0.85% and 0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.1% (56% within 2 points)
top, routed                 PASS   channels 30.2 um, aspect 2.000
=========================== ====== ===============================================

Figures before the ECO
----------------------

``make lane-figures`` and ``make top-figures`` ran inside C4 with the stage
figures of ab4a03d, whose fanout column counted the router's antenna diodes
as loads; after the run, the same targets with ``flow/stage_figures.tcl`` of
3f3725c read C4's databases again, counting loads as sign-off does and
listing the pins. Slow corner, functional mode, and the fast corner where
it differs (the shift mode reads the same hold):

======== ======= ====== ========= ========= ==== === ====== ============
Level    Stage   Corner Setup     Hold      Slew Cap Fanout With diodes
======== ======= ====== ========= ========= ==== === ====== ============
thp_lane placed  slow   -0.622    -0.636    0    0   0      0
thp_lane tree    slow   +0.082    +0.221    0    0   0      0
thp_lane tree    fast   +1.880    -0.025    0    0   0      0
thp_lane routed  slow   -0.036    +0.103    7    1   0      3
thp_lane routed  fast   +2.004    -0.077    0    1   0      3
thp_top  placed  slow   -0.467    -0.580    0    0   0      0
thp_top  tree    slow   +0.099    -0.084    0    0   0      0
thp_top  tree    fast   +3.411    -0.041    0    0   0      0
thp_top  routed  slow   -0.340    -0.228    0    1   2      9
thp_top  routed  fast   +3.529    -0.167    0    0   2      9
======== ======= ====== ========= ========= ==== === ====== ============

The lane's seven slew pins and its capacitance pin are one net:
``u_store/place15780`` drives two gates and four antenna diodes at 0.43 pF
(limit 0.30) and 2.82 ns (limit 2.51). The top's capacitance pin is
``u_bitload_table/_699_`` at 0.31 pF (limit 0.30); its two fanout misses are
the resizer's slew buffers ``load_slew31850`` (19 loads and 19 diodes) and
``load_slew31852`` (17 loads and 18 diodes), which the resizer's own repair
before the ECO left over the limit of 8 (not traced further). The ECO mends
them all.

Sign-off's clock check on the routed databases before the ECO
(``make lane-clocks-routed``, ``top-clocks-routed``): port skew 0.316 ns on
the lane and 0.391 ns on the top, clock slew 59 and 89 ps, both passing.

Development run T15: one more ECO round on C4's top
---------------------------------------------------

After C4, the ECO script of commit 5ae1a10 (the constraints read again on the
ECO's extraction) ran one more round on C4's routed top, in a flow variant
of its own (``eco2``, input ``../eco/5_route``), 19:25 to 19:46 at 12
threads, then the flow's fill, report and GDS steps. Its timer read the
miss that sign-off had read: ``worst slack min -0.011`` before the repair.
Setup -0.077 ns after its slew repair, +0.161 ns after the setup repair
(aimed at 0.25 ns); 50 hold buffers to +0.120 ns; 538 nets routed again.

``signoff run`` on a copy of the top's configuration with that variant's
database (``build/figures/thp_top_eco2.toml``, ``--out
build/signoff/thp_top.eco2``): 30 checks passed; record failed only because
``runs/signoff.csv`` has no row under the copy's name. Setup +0.028 ns, hold
+0.031 ns at the slow corner and +0.060 ns at the fast one, port skew
0.461 ns, clock slew 89 ps, cell area 866,164 um2, DRC and LVS clean.
``checks/flat_timing.py --top-run build/signoff/thp_top.eco2``: ``PASS worst
setup 0.033 ns, worst hold 0.029 ns over 4 sessions``.

T15 is no clean run: its database came from two ECO rounds whose script
changed between them. It shows that the changed ECO closes the top's two
misses; the next clean run of 5ae1a10 decides whether one round of it does.

Picture
-------

``runs/thp_lane_route.png``: C4's routed lane before its ECO (``make
lane-picture STAGE=5_route`` on C4's build), its three SRAMs stacked in the
lower west part and the logic band around them.
