T13: the top placed without routability inflation, setup met at sign-off
=========================================================================

Run T13 took T12's synthesis and floorplan (commit 9327b62's RTL and scripts)
and placed them with ``GPL_ROUTABILITY_DRIVEN = 0`` and the tree stage's
rebuffering pass. Placement and tree ran in a scratch work folder at 4
threads; their databases were copied into ``build/flow/thp_top`` with the
stage stamps accepted, and make ran the route stage there (8 threads). The
ECO's two rounds (``flow/eco.tcl`` with ``flow/eco_new_nets.tcl``, commit
336f3ab) ran through the ECO recipe's script directly, at 8 threads, on run
L12's lane views, because L13's ECO was running beside it; sign-off read L13's
final lane views.

Stages
------

=========================== ========= ===========================================
Stage                       Time      Result
=========================== ========= ===========================================
placement (scratch)         about     after the tree: setup -0.606 ns on 2
                            5 min     endpoints (u_lane0/coef_data), every
tree (scratch)              about     engine path at +0.11 ns or better, hold
                            5 min     -0.008 ns (stage_figures, L13's tree-stage
                                      lane views, functional mode, slow corner)
global and detailed route   38.5 min  5.66 m global, no overflow; detailed route
                                      clean
ECO round 1                 21.5 min  see below
ECO round 2                 about     see below
                            20 min
fill, final report, GDS     about
                            3 min
=========================== ========= ===========================================

ECO
---

===== ========================================= ================
Round Step                                      Setup (ns)
===== ========================================= ================
1     before, functional mode                   -0.315 (stage
                                                figures, read
                                                with L13's
                                                final views)
1     after slew and capacitance repair: 249    -0.616
      nets buffered, 63 pF of wire among them
1     after setup repair                        -0.557
2     before, functional mode (extraction)      +0.253
2     after                                     +0.253
===== ========================================= ================

(ECO timer, slow corner, capacitance scaled 1.12; the ECO's reports that time
both modes under the flow's constraints read -3.9 ns on shift paths, which
those constraints time at the functional period.) Round 1's slew and
capacitance repair found the long nets that the placement's estimate had
drawn short; this led to the repair on global routes (``flow/grt_repair.tcl``)
of run T14.

Sign-off
--------

``signoff run signoff/thp_top.toml`` on T13 with L13's lane views, out of
``build/signoff/thp_top_t13``:

============================= ===================================================
Check                         Result
============================= ===================================================
setup                         met: +0.037 ns at the slow corner in the functional
                              mode (T11: -2.064 ns), +2.83 ns typical, +3.38 ns
                              fast
hold                          -0.061 ns slow (u_lane3/lane_out_data[72] into
                              u_merge/merge_data[72]), -0.053 ns fast
                              (tone_in_data[63] into u_distributor/input_data
                              [63]); 12 and 20 endpoints
electrical                    FAIL: two clock buffers drive 16 loads (limit 8),
                              clkbuf_0_clk_reg and the root buffer of one engine
                              beat gate's tree
clocks                        FAIL: port skew 0.646 ns (limit 0.5),
                              u_update_fifo/upd_ready clocked at 6.099 ns
                              against a mean of 5.453 ns
antenna                       passes; the pending row from T11 is removed
lvs                           FAIL on one item: the top was streamed with L12's
                              lane GDS and read with L13's (a development
                              artefact of the split views)
DRC, IR, power, routing,      pass
grid, equivalence, bench,
gate-level simulation,
mutants, coverage, macros
============================= ===================================================

The three real failures each have a fix in the flow for run T14:

- hold: the ECO's hold margin goes from 0.05 to 0.12 ns, and the hold repair
  keeps the setup margin;
- clock fanout: the tree stage copies a clock buffer that drives more than 8
  loads (``flow/clock_fanout.tcl``);
- port skew: a late port register whose tree offers no higher node takes the
  nearest leaf net of its branch near the mean (``flow/port_clock.tcl``). After
  the tree the register had stayed 0.60 ns late: ``clocked from a higher node``
  had found no node within reach.
