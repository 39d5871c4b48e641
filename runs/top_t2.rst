T2: top placement with the arithmetic mapping and a setup repair
=================================================================

Run T1 had missed placement timing by 3.38 ns, every failing path ending at
the pre-addition registers of the engine's two complex MACs. This run kept
the RTL of T1 (commit d5c9ee8) and changed only the top's synthesis and
placement, with the settings that landed in commit ba528e4: Booth
multipliers (``SYNTH_ARGS = -booth``), an ABC delay target of 6.0 ns in place
of the 9.435 ns period, and one setup repair on the placement parasitics
between resizing and detailed placement (``flow/post_resize.tcl``).

::

  repair_timing   889 endpoints, WNS -2.633 -> -2.290, 463 buffers, 446 cells upsized
  detailed place report_wns   wns max -2.63
  detailed place report_tns   tns max -168.10

Timing did not move. A timing of the synthesized netlist without wires gave
the reason: the operand stage of the MAC, from the sequencer's registered
operation through the operand select to the pre-addition registers, holds
7.4 ns of logic with any of the synthesis settings tried (hierarchical or
flat, delay target 6.0 or 9.435 ns, with or without Booth). Each kept module
is mapped by ABC with its inputs at time zero, so the 15-bit pre-additions
inside the MAC come out as ripple chains (3.0 ns) whatever the target. The
engine occupies 3 mm of the 400 um strip, with the sequencer at its west
end, so placement adds another 1.5 to 3 ns of wire and buffers to that path.

The fix that followed is in the RTL (commit f1dfa3f): the pre-additions move
from the operand stage into the product stage, where the operands are
already registered beside the multipliers. Synthesized without wires:

========================== ========= =========
Stage (worst slack, ns)    before    after
========================== ========= =========
operand (pre-add) regs     1.27      4.67
product regs               3.68      2.19
accumulator regs           4.12      2.92
========================== ========= =========

The bench gives the same output digest, latency (36 cycles) and update rate
(90.8 cycles a tone) after the change, so it is bit-exact. The clock tree and
every later stage were not run on this database.
