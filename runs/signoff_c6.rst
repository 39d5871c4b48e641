C6: clean make signoff of b434134, release 1.1
==============================================

Run C6 is ``make signoff`` from a fresh clone of commit b434134 with an empty
build folder, started at 23:02 on 2026-12-26, the release 1.1 run. Commit
b434134 is C5's 7574807 without the pending rows of the top's slack and of
flat timing, which C5 had closed; no stage reads that file. Beside it ran
C5's project checks (to 23:19), OpenROAD sessions on C5's databases (the
antenna study in ``runs/signoff_c5.rst``), and, once each level's sign-off
had ended, ``signoff run --release`` and ``make handoff``, so its stage times
are longer than C5's.

The run ended at 02:02 (2 h 59 min) with ``make signoff`` exiting with
1 for the project checks alone (``signoff-checks 2``; the
levels' sign-off steps 0).

**thp_lane: SIGNOFF PASS. thp_top: SIGNOFF PASS.** Both pass
``signoff run --release``. Flat timing passes. One project check fails, as
in C5: the strict antenna check, 2 gates at ratio 298.1 (bar 220).

C6 repeats C5 figure for figure: the final netlists of both levels and the
top's final DEF are byte for byte those of C5 (SHA-256 of ``6_final.v`` of
the lane ``ca25588c...``, of the top ``5441c788...``, of the top's
``6_final.def`` ``8ad16348...`` in both runs), and every sign-off figure
below equals C5's.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         23:02   23:02   0.0
top synthesis       23:02   23:03   0.7
lane synthesis      23:02   23:04   1.2
lane floorplan      23:04   23:04   0.3
lane placement      23:04   23:07   3.0
sky130 reference    23:05   23:06   0.7 (sign-off part)
lane tree           23:07   23:09   1.7
lane views (tree)   23:09   23:11   1.9
lane route          23:09   23:55   46.4
top floorplan       23:11   23:11   0.4
top placement       23:11   23:16   4.8
top tree            23:16   23:23   7.2
top route           23:23   00:17   54.0
lane ECO            23:55   00:12   17.1
lane views (final)  00:12   00:15   2.6
lane sign-off       00:15   00:29   13.9
top ECO             00:17   01:18   61.2
stage figures       01:18   01:22   3.9
top sign-off        01:18   01:38   20.0
project checks      01:38   02:02   23.4
=================== ======= ======= =========

``build/stage_times.log`` also holds lines that ``make handoff`` wrote
after 01:30 while it found each stage up to date; they are left out above.

Sign-off
--------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable): setup
+0.174 ns (slow corner, ``lane_in_valid`` into ``tone_data[6]``), hold
+0.115 ns (fast), port skew 0.311 ns, clock slew 59 ps, IR drop 0.07%,
48.81 mW, cell area 506,642 um2, mutants 28 of 30 and 19 of 20, coverage
100% of lines and 98.4% of branches, DRC (the kit's main and extra rules)
and LVS clean.

``signoff run signoff/thp_top.toml --record``: **SIGNOFF PASS**, 30 checks
passed (frozen, rebuilt, faults and record not applicable): setup +0.059 ns
(slow corner, ``u_retri/coef_word[1]`` into ``u_lane0/coef_data[17]``), hold
+0.100 ns (fast; +0.181 ns slow), port skew 0.437 ns, clock slew 89 ps, IR
drop 0.80%, 246.7 mW, cell area 865,632 um2, mutants 27 of 30 and 17 of 20,
coverage 99.2% of lines and 98.5% of branches, DRC (the kit's main rules)
and LVS clean.

``signoff run signoff/thp_lane.toml --release --out
build/signoff/thp_lane.release`` (00:38 to 00:52): **SIGNOFF PASS**, 30
checks passed; record 15 of 15.

``signoff run signoff/thp_top.toml --release --out
build/signoff/thp_top.release`` (01:42 to 02:00): **SIGNOFF PASS**, 31
checks passed; record 23 of 23.

``signoff run signoff/thp_ref_sky130.toml --only lock,design,bench,size``:
4 passed; 125,670 cells.

Both records compare against ``runs/signoff.csv`` as the run's own
``--record`` had written it in the checkout; commit b434134 still held
C4's figures there (its message says the file was C5's, but the change was
not staged). The file as C6 wrote it is committed after the run.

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
scan shift, lane and top    PASS   4 chains of 592; 20 chains, 15,059 flops,
                                   1,967 shift cycles
flat timing                 PASS   setup +0.047 ns, hold +0.100 ns, 4 sessions
TM2.bR                      PASS   0 violations
strict antenna              FAIL   14 gates over 200 (64 items), largest 298.1;
                                   2 over 220; 1,376 s
IR share                    PASS   0.85% and 0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.1% (56% within 2 points)
top, routed                 PASS   channels 30.2 um, aspect 2.000
=========================== ====== ===============================================

The strict antenna check's lines name the same two gates as in C5, inside
``u_lane2`` behind ``coef_data[58]``; the cause and the fix are in
``runs/signoff_c5.rst``.

Before the ECO
--------------

The placed, tree and routed databases read as in C4 and C5, figure for
figure (``make lane-figures`` and ``make top-figures`` inside C6; the table
is in ``runs/signoff_c4.rst``); sign-off's clock check on the routed
databases: port skew 0.316 ns (lane) and 0.391 ns (top), clock slew 59 and
89 ps. The ECOs ran as in C5 (``runs/signoff_c5.rst``).

Hand-off
--------

``make handoff RUN=C6`` (01:30 to 01:41, beside the top's sign-off):
``handoff_manifest: 26 views listed in build/handoff/MANIFEST.txt``. The
manifest names the commit as ``b434134...-modified``: the checkout's only
change was ``runs/signoff.csv``, written by the run's ``--record``. The
lane's abstract in these views carries no antenna areas (c1c5be9 came
after).
