T14: the top with the tree and global-route fixes of T13
========================================================

Run T14 took T13's placement and ran the tree stage again with the clock
fanout split (``flow/clock_fanout.tcl``) and the port clock relink
(``flow/port_clock.tcl``), then the route stage with the repair on global
routes (``flow/grt_repair.tcl``), through make in ``build/flow/thp_top`` at 8
threads. The ECO's rounds ran outside make with the recipe's commands at 9
threads on L13's lane views, beside L14's ECO; the final steps and sign-off
read L14's final views. Scripts as of commit 8ec7b48; the tree stage ran with
the relink of 18597f0, after the versions of 55a0a56 and 44f79c1 had found no
net to relink to on the same tree (every leaf net already drove 8 registers,
and the earlier one looked up names with their brackets escaped twice).

Stages
------

=========================== ========= ===========================================
Stage                       Time      Result
=========================== ========= ===========================================
tree                        8.5 min   clock fanout: 2 root buffers split (16
                                      loads each); port clock: 35 early and 2
                                      late registers moved, u_update_fifo/
                                      upd_ready from 6.829 to 6.013 ns and
                                      input_valid from 6.553 to 6.183 ns
                                      against a mean of 6.190 ns; the flow's
                                      last setup figure -0.572 ns on
                                      u_lane0/coef_data[6]
route                       45.3 min  repair on global routes: 71 slew, 25
                                      capacitance and 2 fanout misses, 87
                                      buffers; global route 5.65 m, no
                                      overflow; detailed route 36,396, 14,069,
                                      13,407, 201 ... violations, then clean
ECO round 1                 17 min    see below
ECO round 2                 stopped   its detailed route stood at 40% of its
                                      first pass for 15 minutes
fill, report, GDS           about     from round 1's database
                            4 min
=========================== ========= ===========================================

ECO
---

===== ========================================= ============ ==========
Round Step                                      Setup (ns)   Hold (ns)
===== ========================================= ============ ==========
1     after the slew repair, functional mode     -0.598       -0.594
      (203 nets buffered, 48 pF of wire)
1     after two setup passes                     -0.525
1     routed again                               2,689 nets
2     before (fresh extraction), functional      +0.214       +0.101
      mode; hold under the flow's constraints
===== ========================================= ============ ==========

(ECO timer, slow corner, capacitance scaled 1.12.) Round 2 inserted 21 slew
buffers, resized 2 cells and inserted 16 hold buffers, and its detailed route
of 367 nets then made no progress; T14's final database is round 1's.

Sign-off
--------

``signoff run signoff/thp_top.toml`` on T14 with L14's lane views, out of
``build/signoff/thp_top_t14``: 26 checks pass, among them DRC, LVS, RTL
comparison, equivalence, clocks, IR, routing, gate-level simulation, bench,
coverage and mutants. Five fail:

============================= ===================================================
Check                         Result
============================= ===================================================
slack                         met at every corner in both modes: setup +0.046 ns
                              (functional, slow; T13 +0.037), hold +0.010 ns
                              (fast); fails only because the pending row
                              ``thp_top:slack`` had no miss left under it (row
                              removed)
antenna                       passes; fails only on the pending row from T11
                              (row removed)
electrical                    FAIL: slew 2.862 and 2.574 ns against 2.507 ns at
                              two antenna diodes beside u_lane3's inputs
                              (``lane_in_bitload[11]``, ``lane_in_data[26]``),
                              on nets that one sg13g2_buf_8 at the strip's west
                              end drives to three and four lanes over 3 mm
levels                        FAIL: reads L14's run, which failed on record only
record                        FAIL: figures moved from runs/signoff.csv; not a
                              ``--record`` run
============================= ===================================================

============================= ===================================
Figure                        T14
============================= ===================================
port skew                     0.329 ns (T13 0.646 ns)
clock slew                    125 ps
cell area                     871,075 um2
logic cells                   37,926 (synthesized 40,840)
power                         246.75 mW
IR drop                       0.80%
mutants (all, control)        90%, 85%
============================= ===================================

Figures before the ECO, from ``make top-figures`` (placed and tree rows read
with L13's tree-stage lane views, as the stages were; routed rows with the
ECO's first extraction):

======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======
database mode  corner setup WNS setup TNS setup ends hold WNS hold TNS hold ends slew cap fanout
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======
3_place  func  slow   -0.225    -0.679    10         -0.618   -17.428  72        0    0   0
3_place  func  fast   3.600     0.000     0          -0.269   -7.849   72        0    0   0
3_place  shift slow   25.329    0.000     0          -0.618   -17.433  72        0    0   0
3_place  shift fast   27.845    0.000     0          -0.269   -7.847   72        0    0   0
4_cts    func  slow   -0.606    -0.781    2          -0.008   -0.009   3         0    0   0
4_cts    func  fast   3.350     0.000     0          0.005    0.000    0         0    0   0
4_cts    shift slow   24.706    0.000     0          -0.008   -0.009   3         0    0   0
4_cts    shift fast   27.378    0.000     0          0.005    0.000    0         0    0   0
5_route  func  slow   -0.423    -0.423    1          -0.208   -5.431   75        16   1   11
5_route  func  fast   3.506     0.000     0          -0.096   -4.194   86        1    0   11
5_route  shift slow   25.760    0.000     0          -0.208   -5.431   75        16   1   11
5_route  shift fast   27.828    0.000     0          -0.096   -4.194   86        1    0   11
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======

The routed database before the ECO misses setup by 0.42 ns on one endpoint
and carries 16 slew, 1 capacitance and 11 fanout misses (the fanout count
includes the lane diodes, which sign-off leaves out), against the aim of
none before the ECO; the ECO's first round closed setup and hold.

A second ECO round on the final database
----------------------------------------

The two slew pins are within reach of the ECO's slew repair: on T14's final
database with its extraction scaled 1.12, ``repair_design`` at the flow's
margins found 25 slew misses and buffered 31 nets, after which the timer read
none. A second round was therefore run on the final database in a flow
variant of its own (``eco2``, scripts of commit d601353): setup +0.071 ns
before its repair and +0.083 ns after it (functional mode, ECO timer), 21 slew
buffers, 36 hold buffers, 527 nets routed again. Its detailed route ended
clean (5,407, 518, 334, 2, 0 violations), but the antenna repair that follows
it left 1,713, then 146, then 90 violations, and stood at 90 in its third
pass after 10 minutes; it was stopped, and T14's database of record stays
round 1's. T14's own second round had stood at 72 violations at the same
kind of point. The antenna repair's reroute after an ECO on the top does not
converge; that is the next thing to mend, ahead of the slew pins.

