T7: top ECO rounds 2 to 6 from T6's routed database
=====================================================

The routed top of run T6 (its first ECO round) took five more ECO rounds,
each with the commands of the ECO recipe in ``flow/flow.mk`` (``eco_extract.tcl``,
then ``eco.tcl``, then the flow's fill, report and GDS steps) on the round
before it, at 12 threads. Each round took 32 to 44 minutes, about 15 of them in
detailed routing of 5,000 to 10,000 changed nets. The script grew between
rounds, as each round's figures showed what the one before had missed, so
the rounds did not all run the same script. The lane's views were those of
run L9 after its eleventh round, the signed-off lane, from round 2 on.

===== ============================== ============================================== ==================
Round Script (commit)                Changes made                                   ECO's own timer,
                                                                                    functional, slow
===== ============================== ============================================== ==================
2     as T6 (99d00eb)                repair on the extracted upper nets of T6's     -6.457 before,
                                     rebuilt trees; 192 useful-skew buffers          -1.955 after
3     gate balance, port registers   12 + 4 gate delay buffers; small buffers       -5.707 before,
      keep their clocks, no buf_1/2, barred                                         -1.008 after
      scan flops may size up
      (bca36aa)
4     SRAM row blockages, surplus    4 + 1 gate delay buffers removed; 530          -4.319 before,
      gate delay removed, slews at   repair buffers at 40%; 141 hold buffers        -1.688 after
      40% (9c4ae53)
5     early clock (f489d32)          issue_op[3] 1.94 ns and issue_op[14] 0.43 ns   -5.784 before,
                                     earlier; 85 registers delayed                  -0.181 after
6a    port registers towards the     26 port registers up to 1.02 ns earlier;       -5.707 before,
      mean, second early-clock       issue_op[3] hung on the engine's clock gate    -0.126 after
      pass, removal repair, delay    output; 59 dangling buffers removed; 74
      cells on setup misses made     hold buffers. Discarded (see below)
      buffers, full re-timing
      (0df8a09, e70c205)
6b    no port-clock pull, early      from round 5 again: 2 gate delay buffers       -5.707 before,
      clock from nearby buffer-      removed; the multiplier's inv_1 made an        -0.173 after
      driven nodes only, wide-net    inv_8; no register clocked early; 68
      drivers sized up (e24cc25,     registers delayed; 54 hold buffers
      3207219)
===== ============================== ============================================== ==================

The ECO's timer reads the new nets of its own round as wires of no length,
so each round's figure after repair is far better than sign-off's on the
routed result; the figure before repair is the one that counts, and it
includes the scan ports' paths at the functional period, which the functional
mode's case analysis removes.

Whole ``signoff run`` on each round's final database (``-D eco=`` a copy of
the round's results, ``--out`` of its own; not recorded):

===== ===================== ========================= ======================== =======================
Round Setup, func, slow     Hold                      Electrical               Other checks
===== ===================== ========================= ======================== =======================
2     DRC only              not run                   not run                  drc: NW.b1 along the
                                                                               update FIFO SRAM's lower
                                                                               edge (3143 to 3929 um)
3     -2.209 ns, 206        -0.335 ns slow, -0.225    86 slew, 3 capacitance   24 pass; drc NW.b1;
      endpoints             ns fast (430 endpoints,                            clocks, lvs, levels pass
                            scan hops into the
                            engine); output hold
                            -0.084 ns on tone_out
4     -1.946 ns, 171        met; removal -0.001 ns    65 slew, 8 capacitance   drc, lvs, levels pass;
      endpoints             fast on one reset pin                              port skew 0.514 ns
5     -1.988 ns, 107        -0.055 ns fast on 215     65 slew, 2 capacitance   24 pass; drc, lvs,
      endpoints             (update FIFO to engine)                            levels, clocks pass
6a    -1.702 ns, 137        -0.736 ns slow on 328,    65 slew, 1 capacitance,  stopped after timing
      endpoints             -0.251 ns fast; output    fanout 13 and 12 on two
                            hold -0.193 ns            tree buffers (at most 8)
6b    -0.684 ns, 26         -0.056 ns fast on 2       1 capacitance (311 fF    run of record (below);
      endpoints             (update FIFO to the       of 300)                  port skew 0.514 ns
                            engine's scan inputs)
===== ===================== ========================= ======================== =======================

What each round found:

- Round 2 put repeaters and sizing on the rebuilt trees' upper nets, which
  T6's round had timed as of no length; its DRC-only run found NW.b1, one
  violation along the whole lower edge of the update FIFO's SRAM: the row
  2.18 um under it puts the cells' NWell 1.57 um from the SRAM's, where 1.8
  um is the rule. ``flow/sram_rows.tcl`` blocks such rows from round 4 on.
- The tree builder had hung the engine's clock gate ahead of the register
  tree's 22 delay buffers, so the engine's 4,044 registers ran 0.91 ns early
  and the clock's mean sat 0.6 ns before the port registers.
  ``flow/gate_balance.tcl`` adds the tree's own delay buffer in front of the
  gate (round 3), and takes its surplus off once the wires are extracted
  (round 4, 4 of 13 buffers).
- With sg13g2_buf_1 and _2 barred from round 3 on, the resizer took delay
  cells for fanout and wire buffers (23 in round 5); from round 6 it may
  not, and ``flow/unhold.tcl`` makes such cells, and hold delay cells that
  setup misses run through and hold no longer needs, buffers in place.
- The engine's sequencer (issue_op, issue_slot) sits 1.3 to 1.5 mm along the
  strip from the operand selects that it drives, and its registers have 3 to
  8 ns to spare at their inputs. ``flow/early_clock.tcl`` clocks them from a
  higher node of their tree (round 5); round 6a pulled port registers
  towards the clock's mean the same way, which was taken out again.

The first try of round 6 (6a) was discarded. Its port-clock step took every
register on a functional port path that stood 0.35 ns after the clock's
mean, 26 of them, up to 1.02 ns earlier, and its early clock hung
issue_op[3]'s buffer on the engine's clock gate output: the gate's
sg13g2_slgcp_1 then drove that wire too, and the engine's registers came 0.1
to 0.3 ns later at the fast corner (GCLK 1.36 ns after round 5, 1.54 ns
after round 6a, scratch STA at the fast corner). Sign-off read hold -0.736
ns at the slow corner on 328 endpoints, and two tree buffers over the fanout
limit. The port-clock step was taken out of the script (round 5's port skew
passes without it), the early clock now takes only a node whose own driver
is a buffer within 400 um of the register, and drivers of wide nets whose
slew exceeds 1.0 ns are sized up after the slew repair. Round 6b ran that
script from round 5's database and is the database of record
(``ECO_ROUNDS_top = 6``); a whole run on round 5 had ended SIGNOFF OPEN with
28 checks passing (setup -1.988 ns on 107 endpoints, hold -0.055 ns on 215).

The whole ``signoff run signoff/thp_top.toml --record`` on round 6b's database
(commit 3207219) is the top's run of record. It ends SIGNOFF OPEN: 27 checks
pass, among them drc (the kit's main rules), lvs, levels, ir, rtl, gatesim,
routing, antenna, coverage and mutants (27 of 30, 18 of 20); three are open,
with their rows in ``signoff/pending``:

::

  slack       setup/func/slow: -0.684 ns, issue_op[3] to g_mac[1].u_mac/b_re_1[1];
              26 of 11872 endpoints, -8.63 ns in all
              hold/func/fast and hold/shift/fast: -0.056 ns, u_update_fifo/input_data[11]
              to an engine register's scan input; 2 endpoints
  electrical  capacitance/slow (both modes): wire28568/X at 311 fF of 300
  clocks      port_skew/func/slow/clk_core: 0.514 ns of 0.5,
              u_distributor/bitload_address[3] at 5.376 ns, mean 4.862 ns

The port skew came back because the round took two delay buffers off the
engine's clock gate, which lowered the clock's mean by 0.13 ns; the one
register over is the input register that round 4 already found, placed 1 mm
from its neighbours.

The project's checks on this database: scan shift of the top (20 chains,
14,911 flops), four-state simulation of the final netlists, TM2.bR (0 on the
top's GDS), compare_ref (identical digests, latency 36) and the IR share
(VDD 0.68%, VSS 0.69% of 3%) pass; flat timing fails on the top's slack (setup -0.867 ns
at the slow corner, hold -0.130 ns at the fast corner).

Next steps: clock bitload_address[3] from a nearby higher node (the
port-clock pull of round 6a limited to the registers over 0.45 ns and to
nodes within 400 um), and take the operand selects' last 0.7 ns, which come
from the sequencer's distance to them.
