L13: the lane on estimates scaled to its routed loads
=====================================================

Run L13 is the lane through make (``build/flow/thp_lane``, 6 threads) from
commit 03e9015 with the changes of 9327b62 and 336f3ab in the working tree:
the flow's wire capacitance scaled to 1.34 at the slow corner and 1.06 at the
fast one (``flow/set_rc.tcl``), and the ECO's wire loads for the nets that a
round adds (``flow/eco_new_nets.tcl``). The lane's RTL is that of L12.

Stages
------

============================ ========= =========================================
Stage                        Time      Result
============================ ========= =========================================
synthesis                    78 s
floorplan                    21 s
placement                    163 s
tree                         99 s      setup repair from -0.901 to +0.057 ns on
                                       the estimate, 280 cells resized; 201
                                       hold buffers
route                        31.6 min  detailed route clean
ECO, two rounds              27.8 min  see below
timing views                 31 s      each corner in a session of its own
whole signoff run            about     -j 6, out of build/signoff/thp_lane_l13
                             15 min
============================ ========= =========================================

Figures before the ECO
----------------------

From ``make lane-figures`` (``flow/stage_figures.tcl``; times in ns, slew,
capacitance and fanout are miss counts):

======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======
database mode  corner setup WNS setup TNS setup ends hold WNS hold TNS hold ends slew cap fanout
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======
3_place  func  slow   -0.623    -4.783    17         -0.646   -80.114  162       0    0   0
3_place  func  fast   2.289     0.000     0          -0.273   -36.323  174       0    0   0
3_place  shift slow   27.473    0.000     0          -0.646   -80.124  162       0    0   0
3_place  shift fast   28.854    0.000     0          -0.273   -36.319  174       0    0   0
4_cts    func  slow   0.019     0.000     0          0.226    0.000    0         0    0   0
4_cts    func  fast   1.812     0.000     0          -0.084   -0.149   14        0    0   0
4_cts    shift slow   26.771    0.000     0          0.226    0.000    0         0    0   0
4_cts    shift fast   28.377    0.000     0          -0.084   -0.149   14        0    0   0
5_route  func  slow   -0.791    -8.593    28         0.174    0.000    0         97   31  6
5_route  func  fast   2.085     0.000     0          -0.010   -0.108   32        0    12  6
5_route  shift slow   27.209    0.000     0          0.174    0.000    0         97   31  6
5_route  shift fast   28.516    0.000     0          -0.010   -0.108   32        0    12  6
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======

Placed databases are timed with ideal clocks, so their hold figures say
little. The tree stage's figures are on the scaled estimate, the routed ones
on the ECO's first extraction scaled as sign-off scales it.

Between the tree and the routed database setup fell by 0.81 ns and 97 slew
and 31 capacitance misses appeared. The worst path ran from
``u_store/upper_load`` to ``u_store/sram_write_data``: the register drove
644 fF at a 1.98 ns slew, and two sg13g2_buf_8 of its fan-out tree drove
775 and 326 fF at 1.82 and 1.56 ns, on their way from the logic band over the
SRAM stack to the write registers in the pin channel, before a chain of six
sg13g2_buf_1 from the placement's repair. The estimate draws those nets
straight across the SRAMs; the routes detour. This led to the repair on
global routes of the next run (``flow/grt_repair.tcl``), which on L13's tree
database found 136 slew and 38 capacitance misses at the flow's margins and
inserted 81 buffers before the flow's own global route.

ECO
---

A first ECO ran with the previous script (no wire loads for new nets): its
first round read -0.791 ns, repaired slew and capacitance (34 buffers, 96
cells resized), reached +0.257 ns by its own timer, and its second round's
fresh extraction read -0.147 ns. The run was repeated with
``flow/eco_new_nets.tcl``:

======= =============================== ============ ============= ===========
Round   Step                            Setup (ns)   Nets given    Nets routed
                                                     wire loads    again
======= =============================== ============ ============= ===========
1       before (extraction)             -0.791
1       after slew and setup repair     +0.257       35
1       after hold repair and placement -0.101       208           1,759
2       before (extraction)             +0.192
2       after                           +0.284       6             72
======= =============================== ============ ============= ===========

(ECO timer, slow corner, capacitance scaled 1.12; the rows "after slew and
setup repair" are in the functional mode, the others time both modes under
the flow's constraints, in which scan_en is free.) In round 1 the worst setup
fell from +0.257 to -0.101 ns across the hold repair and its legalization,
once the new nets had loads; the report does not tell how much of that is on
shift paths. The hold repair now keeps the setup margin of 0.25 ns
(``flow/eco.tcl``).

Sign-off
--------

``signoff run signoff/thp_lane.toml`` on L13: 28 checks pass, among them
DRC, LVS, antenna, electrical, clocks, IR and equivalence. Two fail: slack,
only because the pending row ``thp_lane:slack`` no longer had a miss under it
(the row is removed), and record, because the figures moved from those
recorded in runs/signoff.csv and the run was not a ``--record`` run.

==================================== ==========================
Figure                               L13
==================================== ==========================
setup, functional, slow              +0.313 ns
setup, functional, fast              +1.992 ns
hold, worst (shift, fast)            +0.048 ns
port skew                            0.324 ns
clock slew                           84 ps
cell area                            522,564 um2 (L12 509,110)
power                                48.56 mW
IR drop                              0.06%
mutants (all, control)               93.3%, 95%
==================================== ==========================
