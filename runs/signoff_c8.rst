C8: clean make signoff of 5a1d908, the ECO's antenna repair up to six rounds
============================================================================

Run C8 is ``make signoff`` from a fresh clone of commit 5a1d908 with an
empty build folder, started at 04:55 on 2026-12-27. Against run C7
(commit 40df16e, ``runs/signoff_c7.rst``) it changes only the ECO's
antenna loop (``flow/eco.tcl``): the rounds of check, repair and detailed
route go on while the check finds a violation, up to six (three before).
Beside it ran C7's project checks (to 05:20) and, from 07:44, ``signoff run
--release`` on both levels, so its stage times are longer than C7's.

The run ended at 08:15 (3 h 20 min), ``make signoff`` exiting with 0 and
every step reporting 0.

**thp_lane: SIGNOFF PASS. thp_top: SIGNOFF PASS.** Both pass
``signoff run --release``. Flat timing and every project check pass, the
strict antenna check among them. This is the first clean run in which
every check passes; ``signoff/pending`` is emptied after it.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         04:55   04:55   0.1
top synthesis       04:55   04:56   1.0
lane synthesis      04:55   04:56   1.6
lane floorplan      04:56   04:57   0.5
lane placement      04:57   05:01   3.6
sky130 reference    04:59   04:59   0.8 (sign-off part)
lane tree           05:01   05:03   2.1
lane views (tree)   05:03   05:05   2.5
lane route          05:03   06:05   62.0
top floorplan       05:05   05:06   0.6
top placement       05:06   05:12   6.8
top tree            05:12   05:21   8.5
top route           05:21   06:31   70.4
lane ECO            06:05   06:26   21.4
lane views (final)  06:26   06:30   3.5
lane sign-off       06:30   06:47   17.8
top ECO             06:31   07:20   48.5
stage figures       07:20   07:24   4.5
top sign-off        07:20   07:44   24.1
project checks      07:44   08:15   31.3
=================== ======= ======= =========

Sign-off
--------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable), every
figure as in C6 and C7: setup +0.174 ns (slow corner, ``lane_in_valid``
into ``tone_data[6]``), hold +0.115 ns (fast), port skew 0.311 ns, clock
slew 59 ps, IR drop 0.07%, 48.81 mW, cell area 506,642 um2, mutants 28 of
30 and 19 of 20, coverage 100% of lines and 98.4% of branches, DRC (the
kit's main and extra rules) and LVS clean. The lane's final netlist is
C6's and C7's byte for byte (SHA-256 ``ca25588c...``).

``signoff run signoff/thp_top.toml --record``: **SIGNOFF PASS**, 30 checks
passed (frozen, rebuilt, faults and record not applicable), the antenna
check with "0 nets break an antenna rule": setup +0.065 ns (slow corner,
``u_retri/coef_word[1]`` into ``u_lane0/coef_data[17]``), hold +0.103 ns
(fast, ``u_distributor/lane_in_data[3]`` into ``lane_in_data[4]``'s scan
input; +0.180 ns slow), port skew 0.443 ns, clock slew 89 ps, IR drop
0.80%, 246.7 mW, cell area 865,654 um2, 37,926 cells without buffers and
ties, mutants 27 of 30 and 17 of 20, coverage 99.2% of lines and 98.5% of
branches, DRC (the kit's main rules) and LVS clean. The top's final Verilog
netlist is C6's and C7's byte for byte (``5441c788...``).

``signoff run signoff/thp_ref_sky130.toml --only lock,design,bench,size``:
4 passed.

``signoff run signoff/thp_lane.toml --release --out
build/signoff/thp_lane.release`` (07:44 to 07:55): **SIGNOFF PASS**, 30
checks passed; record 15 of 15.

``signoff run signoff/thp_top.toml --release --out
build/signoff/thp_top.release`` (07:44 to 08:11): **SIGNOFF PASS**, 31
checks passed; record 23 of 23.

Hand-off
--------

``make handoff RUN=C8`` (07:59 to 08:10, beside the release runs and the
project checks): ``handoff_manifest: 26 views listed in
build/handoff/MANIFEST.txt``. The manifest names the commit as
``5a1d908...-modified``: the checkout's only change was ``runs/signoff.csv``,
written by the run's ``--record``. The lane's abstract in these views
carries the pins' antenna areas.

The ECO's antenna loop
----------------------

The top's ECO found 77 violations after its detailed route, as in C7, and
the rounds then placed 111, 4, 2, 3 and 2 diodes, the check reading 3, 1,
2, 1 and 0 violations after each round's detailed route: five rounds,
where C7 stopped after three with the two input ports' nets over the rule.
The lane's ECO ended after one round, as before. The top's ECO took 48.5
minutes (C7: 36.6).

Before the ECO
--------------

The table of the placed, tree and routed databases of both levels (``make
top-figures`` and ``make lane-figures`` inside the run) is C6's and C7's
byte for byte (``runs/signoff_c4.rst``).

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
flat timing                 PASS   setup +0.055 ns, hold +0.103 ns, 4 sessions
TM2.bR                      PASS   0 violations
strict antenna              PASS   12 gates over 200 (56 items), largest 201.2;
                                   0 over 220; 1,826 s
IR share                    PASS   0.85% and 0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.1% (56% within 2 points)
top, routed                 PASS   channels 30.2 um, aspect 2.000
=========================== ====== ===============================================
