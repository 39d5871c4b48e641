C7: clean make signoff of 40df16e, the lane's abstract with antenna areas
=========================================================================

Run C7 is ``make signoff`` from a fresh clone of commit 40df16e with an
empty build folder, started at 02:24 on 2026-12-27. Against release 1.1
(run C6, commit b434134) it adds c1c5be9: the lane's abstract gives each
input pin the gate area behind it and each output pin its diffusion area
(``flow/lane_lef_antenna.py``), so that the top's antenna check and repair
see the lanes' gates. The later commits change documents and the layout
picture only. Nothing else ran beside it.

The run ended at 05:20 (2 h 56 min), ``make signoff`` exiting with 1.

**thp_lane: SIGNOFF PASS. thp_top: SIGNOFF FAIL on the antenna check
alone** (29 passed; failed: antenna). Flat timing passes. The strict
antenna check fails on the same two nets as sign-off's antenna check; the
net that failed it in C5 and C6 (``u_lane2/coef_data[58]``) no longer
appears.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         02:24   02:24   0.1
top synthesis       02:24   02:25   0.7
lane synthesis      02:24   02:25   1.2
lane floorplan      02:25   02:26   0.4
lane placement      02:26   02:28   2.8
sky130 reference    02:27   02:27   0.6 (sign-off part)
lane tree           02:28   02:30   1.6
lane views (tree)   02:30   02:32   2.1
lane route          02:30   03:19   48.7
top floorplan       02:32   02:32   0.4
top placement       02:32   02:38   5.0
top tree            02:38   02:44   6.9
top route           02:44   03:41   56.6
lane ECO            03:19   03:36   17.8
lane views (final)  03:36   03:39   2.7
lane sign-off       03:39   03:55   15.9
top ECO             03:41   04:18   36.6
stage figures       04:18   04:22   4.3
top sign-off        04:18   04:41   23.5
project checks      04:41   05:20   39.1
=================== ======= ======= =========

From 04:55 run C8 (the next commit) ran beside the project checks.

Sign-off
--------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed, every figure as in C6: setup +0.174 ns (slow corner,
``lane_in_valid`` into ``tone_data[6]``), hold +0.115 ns (fast), 48.81 mW,
cell area 506,642 um2. The lane's final netlist is C6's byte for byte
(SHA-256 ``ca25588c...``); its ECO found 14 antenna violations, placed 21
diodes and then found none, as before.

``signoff run signoff/thp_top.toml --record``: **SIGNOFF FAIL**, 29 checks
passed, failed: antenna. The tool's line::

  2 nets break an antenna rule: upd_data[56] on Metal5 at input5639/A
  (ratio 245.10, at most 200.00), upd_data[45] on Metal5 at input5627/A
  (ratio 377.53, at most 200.00)

Every other check passes: setup +0.065 ns (slow corner,
``u_retri/coef_word[1]`` into ``u_lane0/coef_data[17]``), hold +0.103 ns
(fast, ``u_distributor/lane_in_data[3]`` into ``lane_in_data[4]``'s scan
input; +0.180 ns slow), port skew 0.443 ns, clock slew 89 ps, IR drop
0.80%, 246.7 mW, cell area 865,627 um2, 37,926 cells without buffers and
ties, mutants 27 of 30 and 17 of 20, coverage 99.2% of lines and 98.5% of
branches, DRC (the kit's main rules) and LVS clean. The top's final
Verilog netlist is C6's byte for byte (``5441c788...``): the ECO's logic
changes are the same, and its antenna diodes and wires differ.

``signoff run signoff/thp_ref_sky130.toml --only lock,design,bench,size``:
4 passed.

``signoff run --release`` was not run on C7.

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
strict antenna              FAIL   16 gates over 200 (68 items), largest 378.3;
                                   4 over 220; 1,755 s
IR share                    PASS   0.85% and 0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.1% (56% within 2 points)
top, routed                 PASS   channels 30.2 um, aspect 2.000
=========================== ====== ===============================================

The strict check's four gate shapes over 220 are the two input buffers
that sign-off names: 378.3 at x = 3040 um (``input5627``, ``upd_data[45]``)
and 329.3 at x = 2923 um (``input5639``, ``upd_data[56]``). The other
twelve over 200 read 200.1 to 201.2, under the bar. The gates inside
``u_lane2`` behind ``coef_data[58]`` (298.1 in C5 and C6) are not listed.

Before the ECO
--------------

The table of the placed, tree and routed databases (``make top-figures``
and ``make lane-figures`` inside the run) is C6's byte for byte, so the
abstract's antenna areas did not change the top's stages before the ECO
by any figure that the table reads; the table is in
``runs/signoff_c4.rst``.

Cause
-----

The ECO's antenna loop (``flow/eco.tcl``) checks, repairs and routes again
up to three times. With the lanes' gates visible it found 77 violations
after the ECO's detailed route (C6: 76), then 3 and 1, and after the third
round's detailed route 2, and the loop ended at its limit (C6: 76, 5, 0).
The two nets are input ports' wires into a ``sg13g2_buf_1``: 241 um
(``upd_data[45]``) and 134 um (``upd_data[56]``), the input buffers 110 to
170 um from their pins. Neither net's pins changed in the ECO and neither
buffer moved (read in the base and final databases by an OpenROAD session);
the third round's detailed route moved their wires onto Metal5 and
TopMetal1, where a wire into a gate with no diode breaks the rule.

Fix 5a1d908: the rounds go on while the check finds a violation, up to six.
The top's stages before the ECO are unchanged by it, and so is the lane's
ECO, whose loop ends after one round; run C8 builds it.
