Runs
====

Each row is one run of a level that decided something. Slack is the flow's
own figure at the slow corner with the 5% derate and 0.3 ns setup
uncertainty, with propagated clocks after the tree; from run L8 on it is the
whole sign-off run's figure in the functional mode instead, since the flow's
own report times the scan ports free. Runs L10 and T8 give the ECO's timer on
the scaled extraction (L10) and the global routes' estimate (T8), and runs T9
and T12 a timing of their tree stage's database in the functional mode
(T12 by ``flow/stage_figures.tcl`` on the scaled estimate). A
commit marked + had changes in the working tree that the next commit holds
(runs T9 and T10: the floorplan of 212b735 on the RTL and scripts of
b87dbc4). Overflow is the global router's total. Area is the standard-cell area in um2, SRAMs aside. A figure
that was not produced by the run reads "not run".

===== ============================== ======== ========= ======== ========= ========= ========= ========== ================
Run   Level, stage reached           Commit   WNS (ns)  TNS (ns) Hold (ns) Overflow  DRC       Area       Record
===== ============================== ======== ========= ======== ========= ========= ========= ========== ================
L1    thp_lane at 4 MACs, global     e521d86  not run   not run  not run   71        not run   478,000    lane_l1.rst
      route (failed)
L2    thp_lane at 3 MACs, placement  a306c12  0.00      0.00     not run   not run   not run   431,045    lane_l2.rst
L3    thp_lane at 3 MACs, global     b1619ee  -1.30     -2.03    13 paths  0         not run   512,728    lane_l3.rst
      route
L4    thp_lane at 3 MACs, detailed   a306c12  0.09      0.00     -0.24     0         0         not read   lane_l4.rst
      route (own extraction)
T1    thp_top, placement             13226bd  -3.38     -159.16  not run   not run   not run   not read   top_t1.rst
L5    thp_lane at 3 MACs, GDS        e069f55  -0.08     -0.12    22 paths  0         0         507,013    lane_l5.rst
T2    thp_top, placement             d5c9ee8  -2.63     -168.10  not run   not run   not run   not read   top_t2.rst
T3    thp_top, placement             ba528e4  -0.20     -1.69    not run   not run   not run   750,937    top_t3.rst
L6    thp_lane, global route         ba528e4  not run   not run  not run   7         not run   not read   lane_l6.rst
      (failed)
T4    thp_top, global route          2b92e32  -0.21     -1.13    not run   1,661     not run   not read   top_t4.rst
      (stopped)
L7    thp_lane, GDS after one ECO    458cd25  -0.98     -4.41    met       0         1         511,971    lane_l7.rst
      round, whole signoff run
T5    thp_top, GDS and whole         458cd25  -3.03     -692.8   -0.51     0         see drc   not read   top_t5.rst
      signoff run
L8    thp_lane, SRAMs clocked early, 8d83d74  -0.479    -2.945   met       0         0         503,970    lane_l8.rst
      two ECO rounds, signoff
T6    thp_top on the new RTL, one    5aa855d  -6.46     -678.1   -0.088    0         not ended not read   top_t6.rst
      ECO round, whole signoff
L9    thp_lane, ECO rounds 1 to 11   81aa2df  +0.090    0.00     +0.054    0         0         512,247    lane_l9.rst
      from L8's route, SIGNOFF PASS
T7    thp_top, ECO rounds 2 to 6     3207219  -0.684    -8.63    -0.056    0         0         not read   top_t7.rst
      from T6's route, SIGNOFF OPEN
L10   thp_lane, new flow, routed     789dd09  -1.089    -23.55   -0.590    0         1         not read   lane_l10.rst
      before its ECO (development)
L10   thp_lane, after the fixed ECO  789dd09  -0.105    -0.105   +0.045    0         0         512,138    lane_l10.rst
      (two rounds), signoff FAIL
T8    thp_top, new flow, global      789dd09  -2.80     -354.98  73 paths  0         not run   not read   top_t8.rst
      route (development)
T9    thp_top, ends held to lower    b87dbc4+ -0.99     -21.9    not run   0         797 after not read   top_t9.rst
      density, detailed route                                                          pass 9,
      stopped (development)                                                            stopped
T10   thp_top, global placement      b87dbc4+ not run   not run  not run   not run   not run   not read   top_t9.rst
      judged by the global router,
      crashed (signal 8)
L11   thp_lane, tree repeaters every 212b735  -0.067    -0.133   +0.071    0         0         516,340    lane_l11.rst
      200 um, two ECO rounds,
      signoff FAIL
T11   thp_top, engine selects        4e8a939  -2.064    -31.18   -0.003    0         0         846,820    top_t11.rst
      registered ahead, two ECO                                  (output)
      rounds, signoff FAIL
L12   thp_lane, SRAM delay buffers   4e8a939  -0.170    -0.546   +0.057    0         0         509,110    lane_l12.rst
      off past dummy loads, two ECO
      rounds, signoff FAIL
T12   thp_top, four-product MACs,    9327b62+ -1.958    -57.98   +0.070    45, then  not run   not read   top_t12.rst
      scaled wire estimates, global                                        2
      route stopped (development)
L13   thp_lane, scaled wire          336f3ab+  +0.313    0.00     +0.048    0         0         522,564    lane_l13.rst
      estimates, ECO with loads on
      its new nets, signoff passes
      but for record
T13   thp_top, placed without        336f3ab+ +0.037    0.00     -0.061    0         0         not read   top_t13.rst
      routability inflation, ECO on
      L12's lane views, signoff FAIL
L14   thp_lane, repair on global     8ec7b48  +0.140    0.00     +0.070    0         0         524,708    lane_l14.rst
      routes, one ECO round, signoff
      passes but for record
T14   thp_top, clock fanout split,   8ec7b48  +0.046    0.00     +0.010    0         0         871,075    top_t14.rst
      port clock relink, repair on
      global routes, one ECO round,
      signoff FAIL (2 slew pins)
C1    both levels, clean ``make      527004e  +0.140    0.00     +0.070    0         0         524,708    signoff_c1.rst
      signoff`` from an empty build:
      thp_lane SIGNOFF PASS
C1    thp_top in the same run:       527004e  +0.054    0.00     +0.082    0         0         866,278    signoff_c1.rst
      SIGNOFF FAIL on its stale
      pending row only
C2    both levels, clean ``make      8eacc60  +0.140    0.00     +0.070    0         0         524,708    signoff_c2.rst
      signoff`` repeating C1, the
      release 1.0 run: thp_lane
      SIGNOFF PASS, also with
      ``--release``
C2    thp_top in the same run:       8eacc60  +0.054    0.00     +0.082    0         0         866,278    signoff_c2.rst
      SIGNOFF PASS
L15   thp_lane with shared tie       41071ac  not run   not run  not run   not run   see rec.  453,687    signoff_c1.rst
      cells, 4 threads, to detailed
      route (stopped)
C3    thp_lane with shared tie       215f6c9  +0.017    0.00     +0.114    0         0         506,450    signoff_c3.rst
      cells, clean ``make signoff``:
      SIGNOFF FAIL (7 SRAM pins over
      their slew limit); run stopped
      in the top's ECO
C4    thp_lane, ties grouped by      ab4a03d  +0.204    0.00     +0.112    0         0         506,561    signoff_c4.rst
      SRAM, ECO setup margin 0.4
      ns, clean ``make signoff``:
      SIGNOFF PASS, also with
      ``--release``, utilization
      57.1%
C4    thp_top in the same run:       ab4a03d  -0.000013 -1.3e-05 -0.011    0         0         864,333    signoff_c4.rst
      SIGNOFF FAIL on slack (one
      setup and one hold endpoint,
      slow corner)
T15   thp_top, one more ECO round    5ae1a10  +0.028    0.00     +0.031    0         0         866,164    signoff_c4.rst
      on C4's routed top with the
      constraints read again in the
      ECO (development): passes
      every check but record
C5    thp_lane, constraints read     7574807  +0.174    0.00     +0.115    0         0         506,642    signoff_c5.rst
      again in the ECO, clean
      ``make signoff``: SIGNOFF
      PASS, utilization 57.1%
C5    thp_top in the same run, ECO   7574807  +0.059    0.00     +0.100    0         0         865,632    signoff_c5.rst
      setup margin 0.4 ns: slack
      passes, SIGNOFF FAIL on the
      stale pending row; strict
      antenna check fails (298.1)
C6    both levels, clean ``make      b434134  +0.174    0.00     +0.115    0         0         506,642    signoff_c6.rst
      signoff`` repeating C5, the
      release 1.1 run: thp_lane
      SIGNOFF PASS, also with
      ``--release``
C6    thp_top in the same run:       b434134  +0.059    0.00     +0.100    0         0         865,632    signoff_c6.rst
      SIGNOFF PASS, also with
      ``--release``; strict antenna
      check fails (298.1)
C7    thp_lane, the lane's abstract  40df16e  +0.174    0.00     +0.115    0         0         506,642    signoff_c7.rst
      with antenna areas, clean
      ``make signoff``: SIGNOFF
      PASS, as C6
C7    thp_top in the same run:       40df16e  +0.065    0.00     +0.103    0         0         865,627    signoff_c7.rst
      SIGNOFF FAIL on antenna alone
      (two input ports' nets, 377.5
      and 245.1); strict antenna
      check fails on the same nets
      (378.3); lane 2's net cleared
C8    thp_lane, ECO antenna repair   5a1d908  +0.174    0.00     +0.115    0         0         506,642    signoff_c8.rst
      up to six rounds, clean
      ``make signoff``: SIGNOFF
      PASS, as C6 and C7
C8    thp_top in the same run:       5a1d908  +0.065    0.00     +0.103    0         0         865,654    signoff_c8.rst
      SIGNOFF PASS, antenna clean
      after five ECO rounds
C9    thp_lane, release 1.3, clean   7f3a70f  +0.174    0.00     +0.115    0         0         506,642    signoff_c9.rst
      ``make signoff`` with no
      pending row: SIGNOFF PASS,
      C8's netlist and geometry
C9    thp_top in the same run:       7f3a70f  +0.065    0.00     +0.103    0         0         865,654    signoff_c9.rst
      SIGNOFF PASS, also with
      ``--release``; every project
      check passes
L16   thp_lane, a second repair      1869cef  +0.001    0.00     +0.115    0         0         507,460    lane_l16.rst
      pass on global routes, to
      sign-off: PASS, setup margin
      lost; the pass taken out
T16   thp_top, the same pass, to     1869cef  -0.229    -0.473   -0.159    0         0         not read   top_t16.rst
      the routed database before
      its ECO: fanout misses gone,
      two SRAM input slews over
L17   thp_lane with spare cells,     2a72254+ +0.171    0.00     +0.101    0         0         511,459    lane_l17.rst
      to sign-off: SIGNOFF FAIL
      (spares' supply pins open,
      one capacitance pin at
      0.35 pF)
T17   thp_top with spare cells, to   2a72254+ not read  not read not read  0         0         not read   top_t17.rst
      its held ECO (c2dc3a1): 1,138
      nets routed again, three
      antenna rounds
C10   thp_lane, spare cells, clean   c2dc3a1  +0.065    0.00     +0.116    0         1         510,926    signoff_c10.rst
      ``make signoff``: SIGNOFF
      FAIL on one TopMetal1 spacing
      left by the ECO
C10   thp_top in the same run:       c2dc3a1  -0.023    -0.02    +0.053    0         not run   877,576    signoff_c10.rst
      SIGNOFF FAIL (setup into a
      lane pin, gatesim, DRC ended
      for memory, LVS, levels)
L18   thp_lane, C10's routed lane,   eb96268  +0.064    0.00     +0.103    0         0         510,960    lane_l18.rst
      ECO with TopMetal1 reduced:
      SIGNOFF PASS
T18   thp_top, C10's routed top      eb96268  -0.035    -0.04    +0.033    0         0         877,630    top_t18.rst
      with L18's lane: SIGNOFF FAIL
      on the lane pin's setup alone
L19   thp_lane, L18 with the ECO's   4090700  +0.463    0.00     +0.114    0         0         507,860    lane_l18.rst
      0 ns input budget: SIGNOFF
      PASS
T19   thp_top, C10's routed top      4090700  +0.389    0.00     +0.037    0         0         876,740    top_t18.rst
      with L19's lane: SIGNOFF PASS
C11   thp_lane, clean ``make         bfb60bc  +0.463    0.00     +0.114    0         0         507,861    signoff_c11.rst
      signoff``: SIGNOFF PASS,
      release 1.4
C11   thp_top in the same run:       bfb60bc  +0.389    0.00     +0.037    0         0         876,742    signoff_c11.rst
      SIGNOFF PASS, release 1.4
C12   both levels, clean ``make      b248f35  +0.463,   0.00     +0.114,   0         0         507,861,   signoff_c12.rst
      signoff`` with exit 0: the              +0.389             +0.037                        876,742
      figures of C11
===== ============================== ======== ========= ======== ========= ========= ========= ========== ================

Releases
--------

A release is a commit that a clean ``make signoff`` from an empty build
folder built and from whose databases the hand-off views were made. Runs C1
to C11 are such clean runs, each with a record of its own (Record column
above). The other runs are development runs.

======= ======== ==== =========== ===================================================
Release Commit   Run  Signed off  Missed
======= ======== ==== =========== ===================================================
1.0     8eacc60  C2   no          the lane's utilization, 59.2% against 56% within
                                  2 points
1.1     b434134  C6   no          the strict antenna check, two gates at ratio 298.1
                                  against the bar of 220
1.2     5a1d908  C8   yes         nothing, but its commit held a pending row for the
                                  strict antenna check
1.3     7f3a70f  C9   yes         nothing
1.4     bfb60bc  C11  yes         nothing in sign-off or the project checks; the run's
                                  sky130 reference step failed on a race of the
                                  reference synthesis and passed again at 2c9ad44
======= ======== ==== =========== ===================================================

Release 1.0 passed sign-off on both levels, also with ``--release``, and
missed the lane's utilization, which release 1.1 meets at 57.1%.

Release 1.1 repeats run C5 of 7574807 figure for figure. Both levels pass
sign-off, also with ``--release``, and every project check passes but the
strict antenna check, whose two gates lie inside lane 2 behind
``coef_data[58]``. Commit c1c5be9 then wrote the pins' antenna areas into
the lane's abstract, so that the top's antenna check sees the gates behind
a lane pin. Run C7 of 40df16e, built with them, missed the top's antenna
check on two input ports' nets. Commit 5a1d908 let the ECO's antenna rounds
go on, up to six, while a violation is left.

Release 1.2 passed sign-off on both levels, also with ``--release``, and
every project check. Its commit still held a pending row for the strict
antenna check, which the project checks read as passed. Release 1.3 repeats
it from a commit without that row, with the same netlists, GDS geometry and
figures, and adds the sky130 reference's timing to the hand-off views.

Run C10 of c2dc3a1 was to make release 1.4, with spare cells in both levels,
and ended SIGNOFF FAIL on both (``signoff_c10.rst``): one TopMetal1 spacing
in the lane, and at the top a setup miss into a lane pin, the bench's
idle-output check at power-up, a DRC run ended for memory, and LVS and
levels after the lane. Development runs L18, T18 and L19 on its routed
databases show the fixes of eb96268, 2a622d5 and 4090700.

Release 1.4 is run C11 of bfb60bc, which holds those fixes, with the
hand-off views built at 2c9ad44 (``signoff_c11.rst``). Both levels pass
sign-off, also with ``--release``, and every project check passes. The run's
``make signoff`` ended with Error 1, since its sky130 reference step was not
run: the reference synthesis ran twice at once under ``-j8``. Commit 2c9ad44
runs it with one job, and its step passed on C11's build in a second ``make
signoff``, which was stopped when it began to rebuild the top (mended in
2fa05fb). The commits after bfb60bc change no input of a layout stage.

The figures of releases 1.0 to 1.3 that differ from those of release 1.4
(THP engine, Targets and results) are given below, where "as release 1.3"
refers to the first column. Every other target reads as in release 1.4.

=============================== ========================== ========================== ==========================
Target                          Release 1.3, C9 of 7f3a70f Release 1.1, C6 of b434134 Release 1.0, C2 of 8eacc60
=============================== ========================== ========================== ==========================
Core clock, lane                setup +0.174 ns, hold      as release 1.3             setup +0.140 ns, hold
                                +0.115 ns (fast corner)                               +0.070 ns (fast corner)
Core clock, top                 setup +0.065 ns, hold      setup +0.059 ns, hold      setup +0.054 ns, hold
                                +0.103 ns (fast corner)    +0.100 ns (fast corner)    +0.082 ns (fast corner)
Flat timing, top with its lanes setup +0.055 ns, hold      setup +0.047 ns, hold      setup +0.042 ns, hold
                                +0.103 ns                  +0.100 ns                  +0.068 ns
Before the ECO, routed          lane -0.036 ns, -0.077 ns, as release 1.3             lane +0.070 ns, -0.042 ns;
                                one net over slew and                                 top +0.056 ns, -0.216 ns;
                                capacitance; top -0.340                               misses in C1's record
                                ns, -0.228 ns, 1
                                capacitance and 2 fanout
                                pins (C6's tables)
Port skew                       lane 0.311 ns, top         lane 0.311 ns, top         lane 0.357 ns, top
                                0.443 ns (before the ECO   0.437 ns (before the ECO   0.392 ns (before the ECO
                                0.316 and 0.391)           0.316 and 0.391)           0.365 and 0.409)
Clock slew at typical           lane 59 ps, top 89 ps      as release 1.3             lane 67 ps, top 78 ps
DRC, LVS, antenna               clean on both levels; the  clean on both levels (the  clean on both levels; the
                                top's extra rules passed   top with the kit's main    top's extra rules passed
                                on C8's GDS, whose         rules)                     in a later run on C2's GDS
                                geometry C9's repeats
Strict antenna deck, top's GDS  12 gates over 200, largest **2 gates at 298.1** (not  6 gates over 200, largest
                                201.2; none over 220       met); 14 over 200          202.3 (later run on C2's
                                                                                      GDS)
Power at typical, workload run  lane 48.81 mW, top 246.7   as release 1.3             lane 48.76 mW, top
                                mW with its four lanes                                246.6 mW with its four
                                                                                      lanes
Lane utilization                57.1%                      as release 1.3             **59.2%** (not met)
Top's own cells                 no spare cells             as release 1.3             as release 1.3
Scan                            20 chains, 15,059 flops    as release 1.3             as release 1.3
=============================== ========================== ========================== ==========================
