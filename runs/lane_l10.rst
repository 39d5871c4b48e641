L10: the lane through the flow's own stages, then one ECO script in two rounds
==============================================================================

The lane was built again from synthesis to GDS with the flow of commit
db5cb4a and the changes that followed it in this run: the tree stage's repairs (gate balance, fanout trees, SRAM
pin buffers, scan flops sizable, no delay cells as wire buffers), repair
margins of 50% for slew and 40% for capacitance, and the ECO of
``flow/eco.tcl`` in two rounds. It is a development run: the stages were
started by hand while the scripts changed, and a concurrent make of the top
deleted the lane's stage files once while its detailed route ran (the route
finished in memory, and fill and the route's SDC were made again by hand).
The clean build of these scripts is ``make signoff``, not this run.

Product stage
-------------

Run L9's lane held about 8.5 ns of logic in the complex multipliers' product
stage and closed only through useful skew. Two fixes were tried:

- The product's two halves registered apart, with their sum formed in the
  consumer's stage. After the tree the product stage had 0.27 to 0.70 ns to
  spare, but the consumers' stage fell to -0.38 ns: behind the MAC's output
  port the sum came out as a 38-gate ripple chain of 5 ns, because ABC maps
  for area. The RTL change was taken back.
- Synthesis at a tighter ABC target. The flow's area script gave the same
  netlist, byte for byte, at 9435 and 6000 ps for the lane (and at 9435, 6000
  and 4500 ps for the top), so the target stays at the period.

With the original RTL and the tree stage of this round the product stage has
0.23 ns to spare after the tree's repair (``final | ... 0.228 | ... 0`` in
4_1_cts.log), with 30,553 synthesized cells. The stage is not rebalanced, and
it holds the lane's one miss at sign-off (below).

Setup repair chains
-------------------

With the stock move sequence the tree stage's setup repair inserted 514
buffers, 506 of them ``rebuffer*`` sg13g2_buf_1 in chains of up to 35 on side
loads of the accumulators. The repair reported -0.055 ns; timing the database
it wrote read -1.33 ns, through two such chains::

    u_reflect/u_mac_b/rebuffer13796/X ... rebuffer13773/X   2.6 ns
    u_reflect/rebuffer14106/X ... rebuffer14038/X            4.5 ns
    -1.33   slack (VIOLATED)

Without the rebuffering move (``SETUP_MOVE_SEQUENCE``) the same stage ends at
+0.219 ns with no endpoint short, and delays are computed afresh after each
script's edits by odb.

Global routing
--------------

At 30% margins the global routes read slews of up to 4.15 ns against the
2.51 ns limit, on nets that had also taken up to four antenna diodes each,
and setup -1.09 ns. Two repairs on the global routes were tried and dropped:
the flow's own repair after global routing stopped on congestion in its
incremental route after 103 buffers (``GRT-0116``), and a hook after the
antenna repair stopped with ``EST-0104 inconsistent parasitics state``, even
after an incremental route. The repairs after the tree take 50% and 40%
margins instead. Global routing then ended with 0 overflow, setup -1.06 ns and
98 slew misses at the global routes' estimate.

Figures
-------

Slow corner, functional mode, with the 5% derate; the routed figures are the
ECO's timer on the extraction scaled as sign-off scales it.

================================= ========== ========== ====================================
Point                             Setup (ns) Hold (ns)  Electrical
================================= ========== ========== ====================================
after the tree's repair           +0.219     +0.050     none at the placement's estimate
global routes                     -1.06      not read   98 slew, 38 capacitance, 6 fanout
routed, before the ECO            -1.089     -0.590     219 slew (up to 5.04 ns), 56
                                                        capacitance, 8 fanout
ECO round 1, after its repairs    +0.001     +0.051     (read in round 2)
ECO round 2, before its repairs   -0.178     -0.061     74 slew, 36 capacitance, 6 fanout
                                                        at the repair's margins
ECO round 2, after its repairs    +0.027     +0.053     (read by sign-off)
================================= ========== ========== ====================================

Round 1 repaired 219 slew and 56 capacitance misses with 44 buffers and 174
resized cells, then setup on 37 endpoints and hold with 173 delay cells, and
routed 2,262 nets again in 17 minutes; the antenna repair then put 122 diodes
on 52 nets. Its first try stopped there with ``DRT-0352 Input route guides
are congested``: the ECO's global route had left 49 tracks over, and the
antenna repair's reroute marked its guides congested. ``repair_antennas
-allow_congestion`` cleared that, and the round took 35 minutes. Round 2
routed 353 nets again and took 14 minutes, fill, report and GDS 1.3 more.

The routed lane's slew misses sit on nets of u_store and u_feedback driven by
the placement's sg13g2_buf_1 repeaters, whose routed wires the placement's
estimate read at under a third of their slew even with a 50% margin. The
pre-ECO database therefore does not meet the target of no slew, capacitance
or fanout miss; the estimate's wire model is the cause left to fix.

Sign-off
--------

``signoff run signoff/thp_lane.toml --out build/signoff/thp_lane_l10`` on the
database after the two rounds ends SIGNOFF FAIL: 28 checks pass, among them
drc, lvs, electrical (no slew, capacitance or fanout miss at any corner),
clocks, antenna, ir, gatesim, rtl, equiv, coverage and mutants. Two fail:

- slack: setup -0.105 ns at the slow corner in the functional mode on one
  endpoint, ``u_reflect/u_mac_c/cross_re[0]`` to ``product_im[24]``, the
  product stage; hold +0.045 ns (shift, fast) and +0.254 ns (functional,
  fast). The ECO's own timer had read +0.027 ns there, short of its 0.15 ns
  margin: sizing alone took no more from that stage.
- record: the figures differ from those recorded for run L9. The lane's bench
  is now its own testbench, which measures none of the six bench figures and
  gives the power analysis other activity (49.5 mW against 38.2 mW), and the
  setup slack and wire length (2.08 mm against 2.03 mm) changed with the
  build.

``make lane-check-routed`` on the final database: utilization 57.8% of the
placeable core (target 56% within 2 points), shared pin channel 68 um, every
chain complete. Die area 1,780,859 um2 against the goal of 1,781,000.

Not done in this run: the lane's views of this database were written
(``make lane-abstract-only``), but no top was built on them, and the project's
checks on the lane's final netlist were not run.
