T12: the top with four-product MACs and estimates scaled to the routed loads
============================================================================

Run T12 took the engine's four-product MACs (doc/design_review.rst, R35) and
the flow's wire capacitance scaled for each corner (``flow/set_rc.tcl``:
1.37 at the slow corner and 1.07 at the fast one, from run T11's extraction
against its placement estimate, times sign-off's scale). The lane came in as
the views of run L13 after its tree. Stages ran through make in
``build/flow/thp_top`` at 8 threads, from commit 03e9015 with those changes in
the working tree (committed in 9327b62). It ended in global routing.

Synthesis
---------

40,846 cells and 842,776 um2 (``synth_stat``), against 41,367 cells and
835,022 um2 of the three-product MACs (run T11). The bench's digests, latency
(36 cycles) and update rate (90.797 cycles a tone) are unchanged, and the
top's mutants stand at 27 of 30 and 17 of 20, as before the change.

Placement and tree
------------------

Global placement ran routability-driven, as in T11. Its inflation raised the
target density to 0.96, and ended at a weighted congestion of 1.415. MAC unit
0 held together (x = 1,271 to 1,613 um, 10th to 90th percentile of its cells),
unit 1 spread over 1,863 to 2,847 um (T11: 1,275 to 2,199 and 1,816 to
3,060 um).

After the tree, timed by ``flow/stage_figures.tcl`` on the scaled estimate
(functional mode, slow corner): setup -1.958 ns on 51 endpoints, TNS
-57.98 ns, hold +0.070 ns, no slew or capacitance miss. Every miss was in the
engine's reciprocal square root (``u_rsqrt/result_mantissa``,
``u_rsqrt/product_3``), none in the MACs. The worst path ran through gates
that come in one size only, each driving a long wire: sg13g2_nand4_1 at
38 fF, sg13g2_nand3_1 at 75 fF (0.97 ns), sg13g2_nor3_2 at 84 fF (1.05 ns)
and an sg13g2_nand2_2 at 208 fF. The flow's setup repair takes no
rebuffering (run L10), and only a buffer parts such a load.

On a scratch copy of the tree database, one more setup pass with rebuffering
by sg13g2_buf_4 and up (``repair_timing -sequence
unbuffer,sizeup,swap,buffer,clone,split``, weak buffers kept out) took 80 s,
inserted 89 buffers and reached -0.84 ns (-1.01 ns after legalization). That
pass is now part of the top's tree stage (``flow/post_cts.tcl``,
``THP_SETUP_REBUFFER``).

Global routing
--------------

=================================== ============ ========== =================
Layer adjustments                   Wire         Overflow   Result
=================================== ============ ========== =================
Metal2 0.35, Metal3 0.2, above 0.1  6.14 m       45 (34 on  stage stopped
                                                 Metal5)
Metal5 and TopMetal2 0.05           6.08 m       2          stage stopped
=================================== ============ ========== =================

All overflow was one track, at the flanks of both SRAMs; the last two gcells
sat at the east and west flanks of the bit-load table, in the 60 um band
beneath it that carries the strip's east-west wires. The flow's own
incremental route after global routing (around its power recovery, which
this project does not use) takes no ``-allow_congestion``, so any overflow
stops the stage with GRT-0116. Metal5, a third used, now gives up no tracks
(``flow/top_layers.tcl``).

Placement without routability inflation
---------------------------------------

The same floorplan was placed again in a scratch work folder with
``GPL_ROUTABILITY_DRIVEN = 0`` and the tree stage's rebuffering pass. After
the tree, on the same estimate: setup -0.606 ns on 2 endpoints (TNS
-0.781 ns), both lane inputs ``u_lane0/coef_data``, every engine path at
+0.11 ns or better; hold -0.008 ns on 3 endpoints. Global routing at the new
adjustments: 5.66 m, no overflow. That database went on as run T13.
