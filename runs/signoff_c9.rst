C9: clean make signoff of 7f3a70f, release 1.3
===============================================

Run C9 is ``make signoff`` from a fresh clone of commit 7f3a70f with an
empty build folder, started at 08:35 on 2026-12-27. The commit holds no
``signoff/pending`` file, so every check of both levels is judged without
a pending row. Against run C8 (commit 5a1d908, ``runs/signoff_c8.rst``) the
commit changes no input of a flow stage: the pending row of the strict
antenna check is gone, ``runs/signoff.csv`` holds C8's figures, which
``--release`` compares, and ``make handoff`` also copies the sky130
reference's timing reports. Beside the run ran the kit's extra DRC rules on
C8's top GDS, the project checks on C8's databases (08:37 to 09:18) and,
from 10:28, ``signoff run --release`` on the lane.

The run ended at 11:57 (3 h 22 min), every step reporting 0.

**thp_lane: SIGNOFF PASS. thp_top: SIGNOFF PASS.** Both pass
``signoff run --release``. Flat timing and every project check pass.
Release 1.3 is this run.

Stage times
-----------

=================== ======= ======= =========
Step                Start   End     Minutes
=================== ======= ======= =========
model tests         08:35   08:35   0.1
top synthesis       08:35   08:36   1.1
lane synthesis      08:35   08:36   1.5
lane floorplan      08:36   08:37   0.4
lane placement      08:37   08:40   2.9
sky130 reference    08:38   08:39   0.6 (sign-off part)
lane tree           08:40   08:41   1.6
lane views (tree)   08:41   08:44   2.6
lane route          08:41   09:42   60.7
top floorplan       08:44   08:44   0.6
top placement       08:44   08:53   8.1
top tree            08:53   09:03   10.3
top route           09:03   10:11   67.9
lane ECO            09:42   10:02   20.3
lane views (final)  10:02   10:06   3.3
lane sign-off       10:06   10:23   17.0
top ECO             10:11   10:59   48.1
stage figures       10:59   11:03   4.5
top sign-off        10:59   11:24   25.1
project checks      11:24   11:57   32.8
=================== ======= ======= =========

Sign-off
--------

``signoff run signoff/thp_lane.toml --record``: **SIGNOFF PASS**, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable): setup
+0.174 ns (slow corner), hold +0.115 ns (fast), port skew 0.311 ns, clock
slew 59 ps, 48.81 mW, cell area 506,642 um2.

``signoff run signoff/thp_top.toml --record``: **SIGNOFF PASS**, 30 checks
passed (frozen, rebuilt, faults and record not applicable): setup
+0.065 ns, hold +0.103 ns, port skew 0.443 ns, clock slew 89 ps, 246.7 mW,
cell area 865,654 um2, 40,840 synthesized cells. The top's ECO ended its
antenna repair after five rounds (``ECO antenna repair: 5 rounds``), as in
C8.

``signoff run signoff/thp_ref_sky130.toml --only lock,design,bench,size``:
4 passed; 125,670 cells.

``signoff run signoff/thp_lane.toml --release --out
build/signoff/thp_lane.release`` (10:28 to 10:38): **SIGNOFF PASS**, 30
checks passed; record 15 of 15.

``signoff run signoff/thp_top.toml --release --out
build/signoff/thp_top.release`` (11:28 to 11:53): **SIGNOFF PASS**, 31
checks passed; record 23 of 23.

``runs/signoff.csv`` as this run's ``--record`` wrote it equals C8's.

Against C8
----------

Both levels' final Verilog netlists are C8's byte for byte, and the GDS of
both levels has C8's geometry (KLayout's ``LayoutDiff`` in a scratch
script, which read a copy with one shape removed as different). The GDS
files differ in their time stamps only. The stage figures before the ECO
(``make lane-figures`` and ``make top-figures`` inside the run, below) are
C8's byte for byte.

The kit's extra DRC rules ran on C8's top GDS (``make top-drc-extra`` in
C8's build, 08:36 to 09:39, beside this run): ``PASS drc 3 of 3 items
passed, 3843 s``, 862 KLayout rules, 0 violations. By the comparison above
that verdict holds for C9's top.

Hand-off
--------

``make handoff RUN=C9`` (11:28 to 11:38): ``handoff_manifest: 29 views
listed in build/handoff/MANIFEST.txt``, the commit given as ``7f3a70f...``
without a local change. The 29 views are C8's 26 and the sky130
reference's timing at its three corners.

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
                                   0 over 220; 1,926 s
IR share                    PASS   0.85% and 0.86% a rail (limit 3%)
lane, routed                PASS   utilization 57.1% (56% within 2 points)
top, routed                 PASS   channels 30.2 um, aspect 2.000
=========================== ====== ===============================================

The sky130 reference's synthesis timing (ideal clocks, no wires) reads the
data paths at +1.41 ns at tt_025C_1v80 and -5.51 ns at ss_100C_1v60, as in
C6.

Before the ECO
--------------

``make lane-figures`` and ``make top-figures`` inside the run wrote these
tables (``flow/stage_figures.py``). Placed databases are timed on the
flow's estimate with ideal clocks, the others with propagated clocks, and
the routed ones on the ECO's first extraction, scaled as sign-off scales
it. Times in ns; fanout counts loads as sign-off does, without antenna
diodes, and the last column counts the pins over the limit with them.

thp_lane:

======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ====== ===========
database mode  corner setup WNS setup TNS setup ends hold WNS hold TNS hold ends slew cap fanout with diodes
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ====== ===========
3_place  func  slow   -0.622    -4.712    17         -0.636   -80.479  162       0    0   0      0
3_place  func  fast   2.297     0.000     0          -0.270   -36.428  173       0    0   0      0
3_place  shift slow   27.500    0.000     0          -0.636   -80.490  162       0    0   0      0
3_place  shift fast   28.862    0.000     0          -0.270   -36.424  173       0    0   0      0
4_cts    func  slow   0.082     0.000     0          0.221    0.000    0         0    0   0      0
4_cts    func  fast   1.880     0.000     0          -0.025   -0.025   1         0    0   0      0
4_cts    shift slow   26.875    0.000     0          0.221    0.000    0         0    0   0      0
4_cts    shift fast   28.445    0.000     0          -0.025   -0.025   1         0    0   0      0
5_route  func  slow   -0.036    -0.036    1          0.103    0.000    0         7    1   0      3
5_route  func  fast   2.004     0.000     0          -0.077   -0.156   4         0    1   0      3
5_route  shift slow   27.063    0.000     0          0.103    0.000    0         7    1   0      3
5_route  shift fast   28.569    0.000     0          -0.077   -0.156   4         0    1   0      3
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ====== ===========

thp_top:

======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ====== ===========
database mode  corner setup WNS setup TNS setup ends hold WNS hold TNS hold ends slew cap fanout with diodes
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ====== ===========
3_place  func  slow   -0.467    -2.553    9          -0.580   -12.353  47        0    0   0      0
3_place  func  fast   3.580     0.000     0          -0.257   -5.891   50        0    0   0      0
3_place  shift slow   25.174    0.000     0          -0.580   -12.357  47        0    0   0      0
3_place  shift fast   27.777    0.000     0          -0.257   -5.890   50        0    0   0      0
4_cts    func  slow   0.099     0.000     0          -0.084   -2.435   51        0    0   0      0
4_cts    func  fast   3.411     0.000     0          -0.041   -1.424   49        0    0   0      0
4_cts    shift slow   23.993    0.000     0          -0.084   -2.435   51        0    0   0      0
4_cts    shift fast   27.408    0.000     0          -0.041   -1.424   49        0    0   0      0
5_route  func  slow   -0.340    -0.583    2          -0.228   -8.846   101       0    1   2      9
5_route  func  fast   3.529     0.000     0          -0.167   -5.040   111       0    0   2      9
5_route  shift slow   24.502    0.000     0          -0.228   -8.846   101       0    1   2      9
5_route  shift fast   27.885    0.000     0          -0.167   -5.040   111       0    0   2      9
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ====== ===========

Sign-off's clock check on the routed databases read port skew 0.316 ns
(lane) and 0.391 ns (top). The routed databases still carry misses, which
the ECO mends. Their causes, read from C8's databases, which are C9's:

* The top's two fanout misses are ``load_slew31850`` and ``load_slew31852``,
  two ``sg13g2_buf_8`` that the slew repair on global routes inserted with 38
  and 35 loads. The same ``repair_design`` pass does not check the fanout of
  the buffers it inserts. A scratch run of that repair on C8's top after
  the tree, with a second pass added, inserted 13 buffers on 6 nets and left
  no slew, capacitance or fanout miss on the global routes. Commit 1869cef
  after this run added the second pass to ``flow/grt_repair.tcl``;
  development runs L16 and T16 routed both levels with it, found the lane's
  setup margin lost and two new slew misses at the top, and it was taken
  out again (``runs/lane_l16.rst``, ``runs/top_t16.rst``).
* The top's capacitance miss is ``u_bitload_table/_699_/X`` at 0.31 pF of
  0.30 pF.
* The lane's slew and capacitance miss is one net, ``u_store/net15779``:
  the ``sg13g2_buf_1`` ``u_store/place15780`` at y = 1,111 um drives two
  gates at y = 367 to 378 um, and the detailed route gave it 3,006 um of
  wire (0.43 pF, slew 2.82 ns at four antenna diodes). Its cause was not
  traced further.

Not run
-------

The project checks of this run were run with the scripts of 7f3a70f.
Commit 02bdaab after it moves their shared error handling into one module
(``checks/check_run.py``); ``make checks`` and ``make checks-fail`` ran with
that commit's scripts on C8's databases, which are C9's, and every check
passed and failed on its bad input as before. The extra DRC rules were not
run on C9's own GDS file.
