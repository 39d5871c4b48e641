T8: the top through the flow's own stages on the lane's early views
====================================================================

The top was built again from synthesis with the engine's per-MAC operand
selects (each MAC unit has its own registered copy of the decoded program) and
the flow of this round: rows under the SRAMs blocked in the floorplan, scan
chains ordered within each clock gate's flops, and the tree stage's gate
balance, port-register clocking, early clocks for registers that start
misses, fanout trees, SRAM pin buffers and repairs at 50% slew and 40%
capacitance margins. The lane came in as the views of run L10 after its
tree (``make lane-abstract-early``). Like L10 it is a development run, with
stages started by hand while the scripts changed.

Synthesis
---------

``signoff run signoff/thp_top.toml --only lock,design,size`` reads 39,045
logic cells (buffers and ties aside) against the bar of 42,000, and 42,053
synthesized cells in all; run T7 had 37,696 and 40,560. The copies add 28
flops and 393 cells of multiplexers, since each unit now selects the context
values that both units read.

Engine region
-------------

Left free, the engine's cells spread over 3.3 mm of the strip. Two inclusive
regions were tried for its datapath and sequencer and dropped:

- 2.3 mm at a placement density of 0.55: global placement diverged
  (``GPL-0307 RePlAce divergence detected``).
- 2.5 mm at 0.62: placement ended at a weighted routing congestion of 5.1
  (1.2 without the region), 24% timing-driven inflation and three times the
  wire length, and the resizer then found 7,402 slew and 2,298 capacitance
  misses, with setup at -30 ns.

The engine's 0.53 mm2 of cells cannot be packed into 1 mm of the 0.4 mm
strip, so the structure keeps the selects short instead (doc/plan.rst).

Clock tree
----------

The gate balance moved into the tree stage: the engine's gate got 9 of the
tree's delay buffers, which took its 4,062 registers from 4.604 to 5.560 ns
against 5.541 ns for the 1,067 registers behind no gate, and the update
FIFO's gate got 3 (5.204 to 5.523 ns). The port-register step found the 282
port registers of clk_core within 0.3 ns of their mean but 3.

Timing after the tree
---------------------

The tree stage's setup repair stopped at -1.71 ns (``RSZ-0062``), and its
early-clock step moved one register by 0.5 ns. Timed on the database that the
stage wrote, with the placement's estimate, setup reads -3.07 ns; the misses
start at the units' own copies of the decoded program
(``u_retri/u_sequencer/unit_op[14]``, 104 endpoints, and ``unit_op[3]``, 39)
and run through the operand multiplexers, whose cells drive up to 50 fF at
0.6 to 0.9 ns of slew each, to the MAC units' operand registers.

Global routing
--------------

At the lane's layer reductions (0.5 on Metal2, 0.3 on Metal3, 0.15 above)
global routing went through 95 extra iterations and still left 338 gcells
over by one or two tracks on the strip's east-west buses (merge, lane
outputs, engine datapath). With ``-allow_congestion`` it took the tree's
non-default rules off one net at a time, each after another 30 iterations,
for over 40 minutes, and then ended 193 tracks over; the flow's incremental
route after it stops on any overflow (``GRT-0116``). The top now takes the
rules off every net before routing and keeps more capacity (0.3 on Metal2,
0.1 on Metal3, 0.05 above), and global routing then ended in 4 minutes with
no overflow, setup -2.80 ns (TNS -355 ns, 480 endpoints) and hold 73
endpoints short at the global routes' estimate, and no slew or capacitance
miss.

Detailed routing
----------------

With the reductions of 0.3, 0.1 and 0.05 the global routes fit, but detailed
routing converged slowly: 55,029 violations after the first pass, 4,707 after
the fourth and 2,308 after the seventh, about 85 minutes in on 8 threads, when
the run was left behind at the end of the session (run T7's detailed route
took 43 minutes). The reductions that let global routing fit give the
detailed router too little room on the strip. After the tree T8 has 55,350
cells of 878,000 um2 (8,918 buffers, 486 delay cells), against 57,373 of
909,000 um2 in T7 after its six ECO rounds; T6's count before its ECO was not
kept, so whether the new stage's cells crowd the strip is not known. Why the
same strip that T6 routed globally with no overflow at 0.5, 0.3 and 0.15 now
needs more capacity was not found in this run; the placement of the engine's
copies and of the SRAM pin buffers is where to look.

A last global route, from the tree stage again without the SRAM pin buffers
(``THP_SRAM_PIN_REACH`` is now set for the lane alone) and at the lane's
reductions with the non-default rules off, still ended 155 tracks over
(Metal5 72, Metal4 34, Metal3 28), in 147 gcells: 49 at x = 0.50 to 0.75 mm
east of the bit-load SRAM, 43 at the east end by the merge and the output
pins, 29 at x = 3.00 to 3.25 mm by the update FIFO's SRAM, and 17 at the west
end. Without the buffers, and with the rules off from the start, the overflow
fell from 193 to 155 tracks; the flanks of the two SRAMs and the strip's ends
are where the congestion lies. The top's
reductions are left at 0.3, 0.1 and 0.05.

Not reached in this run: the routed database, its extraction, the ECO and any
sign-off run. The top of record stays run T7.
