T11: the top with the engine's operand selects registered ahead
================================================================

Run T11 is the first top of this flow that routes cleanly. It took the RTL in
which each MAC unit's element select, operand sources and element shift are
registered a cycle ahead (doc/design_review.rst, R34), T9's floorplan, the
nearest-neighbour scan order, a tree of sg13g2_buf_8 at a repeater every
200 um, and global routing at 0.35 on Metal2, 0.2 on Metal3 and 0.1 above. The
lane came in as L10's early views for placement and routing, and as L11's
final views for the ECO and sign-off. Stages ran straight through the flow's
scripts in a work folder of their own, at 8 threads, the ECO at 8.

Stages
------

=========================== ========= ===========================================
Stage                       Time      Result
=========================== ========= ===========================================
synthesis                   42 s      38,457 logic cells (39,045 in T8)
floorplan                   17 s
placement                   5.4 min   HPWL 4.19 m after global placement; scan
                                      hops 34.7 um on average (52.4 in T9)
tree                        4.1 min   HPWL 4.56 m (T9 4.80 m); 433 cells moved
                                      more than 20 um (T9 3,206); setup -0.88 ns
                                      on 13 endpoints, TNS -3.8 ns (scratch STA,
                                      functional mode, placement estimate; T9
                                      -0.99 and -21.9 ns)
global route                4.3 min   no overflow, 6.0 m
detailed route              29 min    37,382, 13,387, 12,486, 402, 1, 0
                                      violations in its first passes; 121
                                      antenna diodes, then clean
ECO round 1                 33 min    before: setup -3.08 ns, hold -0.56 ns,
                                      483 slew, 175 capacitance and 9 fanout
                                      misses; after its own repairs -1.64 ns;
                                      7,030 nets routed again
ECO round 2                 25 min    before: setup -3.30 ns, hold -0.03 ns,
                                      76 slew, 60 capacitance and 8 fanout
                                      misses; after its own repairs -1.60 ns;
                                      2,683 nets routed again
fill, final report, GDS     3 min
=========================== ========= ===========================================

(The ECO's figures are its own timer on the extracted database, functional
mode, slow corner.)

After the tree the misses had moved from the operand selects to the MACs'
multiplier stage (``a_im_1``, ``b_re_1`` to ``term_common``, ``term_left``,
``term_right``). Each MAC unit holds 106,000 um2 of cells and spreads over
0.9 to 1.2 mm of the strip (10th to 90th percentile of its cells' x), and its
worst path crosses wires that need sg13g2_buf_8 repeaters inside the
multiplier. On the synthesized netlist the same stage has 2.2 ns to spare.

The placement's estimate reads the routed wires short. On T11's routed
database before its ECO, extraction gives 1.22 times the estimate's wire
capacitance in all, 1.32 times on the nets over 100 fF (1.53 at the 90th
percentile), before sign-off's scale of 1.12 at the slow corner. The flow's
repair after global routing (``SKIP_INCREMENTAL_REPAIR = 0``), tried on T11's
tree database at 2 threads, took 20 minutes, inserted 89 buffers for slew
and capacitance, and left setup at -1.63 ns on the same multiplier paths.

Two regions that held each MAC unit's cells (500 um of the strip each, then
700 um) were tried in global placement on T11's netlist: the first diverged
(``GPL-0307``) and the second left the rest of the strip over-full
(``GPL-0301``, 179%).
