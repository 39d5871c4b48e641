T6: top rebuilt on the new RTL, clock repair after the tree, three ECO rounds
==============================================================================

The top of commit 8d83d74 (engine clock under reset, plainer Newton step)
was built from synthesis on the views of the routed lane of run L7. After the
tree, ``flow/clock_repair.tcl`` removed 41 delay buffers in front of the two
SRAMs, buffered the engine's clock gate, whose output had driven 0.9 mm of
wire, and gave 16 far registers a buffer. Slew and capacitance were repaired
after the tree, ahead of timing, since cells moved off the lanes before
legalization still drove long wires.

::

  after the tree       worst setup -0.078 ns (repair), 416 hold buffers
  global route         no overflow on Metal2 to TopMetal2 (M3 52.7%, M5 40.4%)
  detailed route       42.7 minutes on 8 threads, no violation after one antenna round

The routed top read -1.558 ns in the functional mode at the slow corner,
with hold -0.28 ns. Two ECO rounds without the fanout rebuild ended at -1.73
ns before the second round's repair: the engine's context select
(``issue_slot``) reached its 1,133 loads through up to 14 chained buffers,
5.4 ns across the strip, and each round's sizing was undone by the wires of
the buffers it added. The second round's antenna routing then stopped inside
the detailed router (``vector<bool>::_M_fill_insert``), and the ECO was run
again from the routed database with ``flow/fanout_trees.tcl``, which rebuilt
16 trees (``issue_slot`` from 14 levels to 4), and ``flow/sram_pins.tcl``.

The ECO from the routed database then ran one round of the final script
(12 threads, 80 minutes, most of it in routing 13,517 changed nets and two
rounds of antenna repair):

::

  before, functional mode        setup -2.283 ns, hold -0.218 ns, TNS -632.6 ns
  fanout trees                   16 rebuilt; SRAM pin buffers 7
  setup repair (as the ECO saw)  -0.589 ns, then -0.479 ns after 11 registers were
                                 clocked later through 20 buffers
  hold repair                    107 buffers

A second round was started and stopped, since it would not have ended
within the session. The top's GDS was merged with the lane of run L9 after
its ninth round, and signoff read that lane's views.

The whole ``signoff run signoff/thp_top.toml --record`` on this database,
with the lane's views of round 9 of run L9 (``-D lane=...``), passed lock,
design, size, placement, antenna, grid, parasitics, bench, corners,
structure, crossings, equiv, coverage, macros (the lane's LEF now matches, see
``flow/lane_lef_obs.py``), constrained, exceptions, sdc, gatesim, power,
routing, mutants (27 of 30, 18 of 20), ir and rtl (the rewritten Newton step).
It failed or left open:

::

  slack       setup/func/slow: -6.456 ns, u_retri/u_sequencer/issue_op[6] to
              g_mac[1].u_mac/b_im_1[0]; 423 of 11872 endpoints
              hold/func/slow: -0.088 ns, upd_data[61] to u_update_fifo/input_data[61]
  electrical  slew/func/slow: 192 pins over, worst fanout_tree_buf_553/A 4.60 ns
              capacitance/func/slow: 59 pins over, worst issue_op[6]/Q 674 fF (at most 300)
  clocks      port_skew/func/slow: 1.245 ns (at most 0.5), 234 of 286 port registers
  lvs         inside/thp_lane: no clean run of the lane on the GDS that was merged
  levels      the lane's run on that GDS had not ended
  drc         the kit's main rules had run 55 minutes without ending (front-end
              deck at section 5.6) when this record was written; not judged

The setup and slew misses sit on the rebuilt fanout trees: the round built
their upper nets, which cross the strip, and timed them as of no length, so
the flops at their roots (sg13g2_sdfrbpq_2) were left driving up to 674 fF.
A second round extracts those wires and repairs them; it is the first step
of the next session. Flat timing of this top with the signed-off lane reads
the same (-6.59 ns at the slow corner, hold -0.042 ns at the fast corner).
