Floorplan and clocking plan
===========================

The engine is laid out as two levels on IHP SG13G2. The lane partition
``thp_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``) in one row along the south edge of ``thp_top``. A strip along the
north edge of the top holds the top's own logic and its two SRAMs. The tone
bus runs east along the south edge of that strip and drops into the north edge
of each lane. This document derives the outlines, the power grid, the clock
tree and the lane port budgets. Figures marked as estimates rest on synthesis
or placement and are replaced by routed figures in the run records.

Sizes
-----

The specification's plan estimated about 18,000 cells for a lane and 14,000
for the top's own logic. The frozen RTL synthesizes to 30,550 cells for the
lane and 40,840 for the top's own logic (the lanes as blocks), the figures
``size`` reads from the flow's synthesis (runs C2 to C9): 1.7 and 2.9 times the
estimates. Without buffers and tie cells they are 28,946 and 37,926, and the
top's logic is held to at most 1.5 x 28,000 cells (42,000).

The first synthesis of the lane, with the flow's own settings, gave these
counts (ABC buffers and tie cells aside).

============ ============ ======= ==================
LANE_MACS    Logic cells  Flops   Logic area (um2)
============ ============ ======= ==================
4            34,582       2,646   438,970
3            29,389       2,383   376,656
============ ============ ======= ==================

Both are well above the planned 18,000 cells, and 3 is the nearer, so the
lane has three complex MACs, takes a tone every 11 cycles and the engine
serves 800 tones.

The lane outline follows from the cell area after scan insertion, 431,045 um2,
grown by 18% for the clock tree and timing repair, which gives 508,633 um2.
At the required 56% utilization that needs 908,274 um2 of placeable core. The
three SRAMs with their halos take 830,239 um2 more. The SRAMs are 784.48 um
wide, so the core is 1033.92 x 1682.10 um and the die 1049.28 x 1697.22 um.
Utilization is counted as standard-cell area without fill, decap or tap over
the core less the macros and their halos, and the routed lane must lie within
2 points of 56%.

The top is four lanes and three 30.24 um channels wide plus its ring, and a
400 um strip high above the lanes, which fits the 1024x32 SRAM (416.64 x
336.46 um) with its halo. That gives a die of about 4367.76 x 2180.38 um, a
2:1 landscape outline.

Lane floorplan
--------------

All lane pins are on the north edge, where the logic band lies. The three
SRAMs (784.48 x 336.46 um, every signal pin on one long edge) are stacked
below it against the west edge of the core.

============ ============= ==========================================================
Instance     Orientation   Placement
============ ============= ==========================================================
u_sram0      MX            top of the stack, pins face north into the logic band
u_sram1      R0            pins face south into the shared pin channel
u_sram2      MX            bottom of the stack, pins face north into the same channel
============ ============= ==========================================================

The pin channel between ``u_sram1`` and ``u_sram2`` holds the address and
read-capture registers of both and their hold buffers. Edges without pins
keep a 20 um halo. The core east of the stack is the side channel (about
229 um at this outline), which takes the buses of the pin channel north to
the logic band. A soft blockage at the east mouth of the pin channel keeps
cells out of the spot where those buses turn north, because global routing
overflowed there when the placer filled it.

Routing in the lane uses Metal2 to TopMetal1. Metal4 crosses the SRAMs between
their supply pins, and Metal5 and TopMetal1 cross them freely. TopMetal1 is
the layer that carries the upright wires from the logic band over the stack to
the pin channel. Global routing takes none of its tracks, since a reduction of
0.10 took one of the three or four tracks of every gcell (38.6% of the layer),
and the nets that then found no track went round the stack: in run C9 73 nets
ran at over twice their span, ``u_store/net15779`` with 3,006 um of wire to
loads 745 um away. The crossings stay the tightest part of the lane. About 100
TopMetal1 tracks cross the stack against 183 nets from the logic band to the
channel, so a few nets still detour, and drivers of nets that cross an SRAM
are sized to drive 4 after the tree and in the ECO (run L17: a
``sg13g2_buf_1`` drove 2,890 um at a 4.70 ns slew).

Top floorplan
-------------

============================== ================================================
Object                         Placement
============================== ================================================
u_lane0 to u_lane3             one row along the south edge, all R0, 30.24 um
                               channels that carry only supply
bit-load table (1024x32 SRAM)  north-west, 240 um from the west edge, beside
                               the tone input pins
update FIFO (256x64 SRAM)      north-east, 400 um from the east edge, with the
                               update pins west of it
distributor                    west end of the strip, 220 um wide
merge                          east end of the strip, beside the output pins
register port, engine          middle of the strip
============================== ================================================

Pins are placed by interface: ``tone_in_*`` on the west edge, ``tone_out_*``
on the east edge, and ``upd_*``, ``reg_*``, clocks, resets, ``test_mode``,
``scan_en`` and the scan ports on the north edge. The top routes on Metal2 to
TopMetal2.

The engine takes about 60% of the strip. With the update FIFO in the middle of
the north edge, the strip below it left about 270 um for the engine's
east-west buses, and global routing overflowed there (run T3). Both SRAMs
therefore sit at the ends of the strip, and the engine has its middle to
itself.

The strip's ends draw the logic that serves the pins. With the bit-load
table 120 um from the west edge, the distributor stood at 77% density after
placement and 87% after the tree, while the strip averaged 55%, and the merge,
the update FIFO's output and the engine's beat registers stood at 64 to 68%
at the east end. The tree stage then moved 2,600 cells there by more than
20 um, and global routing overflowed at both ends (run T8). The bit-load table
therefore sits 240 um from the west edge, and each end of the strip (west of
the bit-load table's halo, east of the update FIFO's) carries a placement
density limit of 85% that global placement reads. The legalizer takes any
placement blockage as a full one, so the limits are removed before detailed
placement (``flow/pre_detail_place.tcl``). In run T9 the ends stood at 61 to
63% and 36 to 54% after global placement.

The engine is not held to a placement region. Left free, it spreads over
3.3 mm of the strip, from the reciprocal square root at x = 0.63 mm to the
datapath's registers at 3.9 mm (run T8), and its operand selects cross up to
1.5 mm. Its cells take 0.53 mm2 after global placement, so a region at the
placer's density must offer at least 0.53 / 0.55 = 0.96 mm2, which is 2.4 mm
of the 404 um strip. A 2.3 mm region at a density of 0.55 made global
placement diverge (GPL-0307), and a 2.5 mm region at 0.62 ended it at a
weighted routing congestion of 5.1 with 24% timing-driven inflation and three
times the wire length, after which the resizer found 7,402 slew misses and
setup read -30 ns (run T8). The engine's 0.53 mm2 cannot be packed into 1 mm
of a 0.4 mm strip, so the operand selects are kept short by structure
instead: each MAC unit has its own copy of the decoded program
(``rtl/thp_retri_sequencer.sv``), placed by the loads it drives.

Global placement of the top is not routability-driven. Its inflation of the
engine's congested cells raised the placer's target density to 0.96 and
spread each MAC unit over up to a millimetre of the strip, between the
operand registers that the element store pulls east and the accumulators that
the results' consumers pull west (run T12: -1.96 ns after the tree, 6.08 m of
global route). Without it the same netlist placed at -0.61 ns after the tree
and routed globally in 5.66 m with no overflow; the strip's routing resources
on Metal5 and TopMetal2, which the placer's estimate does not weigh, carry the
difference.

Power grid
----------

The supply is one 1.2 V net pair (VDD, VSS). The SRAM supplies VDD!,
VDDARRAY! and VSS! join VDD and VSS.

================ ============ ============ =================================
Level, layer     Width (um)   Pitch (um)   Use
================ ============ ============ =================================
lane Metal1      0.44         row          standard-cell rails
lane Metal5      2.2          22           straps over the SRAMs, which cross
                                           their Metal4 supply pins
lane TopMetal1   2.0          30           straps, the lane's supply pins
top ring         10.0         (5.0 apart)  TopMetal2 and TopMetal1, the only
                                           feed of the top
top TopMetal1    2.0          60           straps over the strip
top TopMetal2    4.8          60           straps over the whole die, which
                                           join the lanes' TopMetal1 pins
================ ============ ============ =================================

The TopMetal2 straps stay below 5 um wide, so the kit's rule TM2.bR (5 um
between TopMetal2 lines wider than 5 um running side by side over 50 um) only
binds the ring, whose two sides are 5 um apart. The strap pattern over the
lanes is fixed at 4.8 um every 60 um, offset 20 um from the core edge, so that
chip integration can plan its fill around it. The block is delivered without
metal fill.

Each TopMetal1 strap joins every Metal1 rail below it through a stack of vias
as wide as the strap, which takes Metal2 to Metal5 tracks along the strap's
whole length. The straps are therefore kept narrow (2.0 um at both levels),
and their pitch is set by the drop along the Metal1 rails.

The static IR drop limit of 3% per rail is shared as 1.0% in the lane and
2.0% in the top, because the drops of the two levels add. The lane is judged
fed at its TopMetal1 pins and the top only at its ring.

Clock tree
----------

============ ======================= =============================================
Clock        Period                  Sinks
============ ======================= =============================================
clk_core     9.435 ns (func), 40 ns  lanes, distributor, merge, engine, FIFO,
             (shift)                 core side of the register port
clk_reg      20 ns (func), 40 ns     register front end and its scan chain
             (shift)
============ ======================= =============================================

The trees are built by the flow's tree builder with clusters of at most 8
sinks, because the library limits every net, clock nets too, to a fanout of
8. The lane's tree has a repeater every 200 um. The top's tree uses
sg13g2_buf_8 at a repeater every 200 um: the builder otherwise takes the
strongest buffer, and its 1,668 sg13g2_buf_16 took 9% of the strip's cell
area, while sg13g2_buf_8 gives the same tree at 44% of that area and clocks
its latest register 0.16 ns earlier (run T9). Clock gates (``sg13g2_slgcp_1``) gate each
lane's datapath, the engine and the FIFO's data registers. Their test enable
is ``test_mode`` or ``scan_en``, so the clock passes in test mode.

An SRAM gives read data 7.27 to 7.58 ns after its clock at the slow corner,
which with the 5% derate is 7.6 to 8.0 ns of the 9.435 ns period. That leaves
about 1.1 ns for the setup of the capture register, the 0.3 ns uncertainty and
wire. Read data is therefore captured next to the pins, and the SRAM clock
must not arrive later than the clock of its capture registers. The SRAM
address, data and mask pins need up to 1.2 ns of hold at the slow corner, so
about two delay cells per driven pin are expected in the pin channels.

The tree builder balances SRAM clock pins against the registers with chains of
delay buffers, which clocked the lane's SRAMs 0.46 ns after their capture
registers (run L7). Every delay buffer that reaches SRAM clock pins only is
therefore removed after the tree, so that an SRAM is clocked about 1.5 ns
before the registers around it. Its read path gains that time, and its
address and write-data paths, which had about 5 ns to spare, give it up. The
same step puts a buffer beside each clock gate whose tree root lies over 60 um
away, because the gate has a single drive strength, and gives registers that
the builder left far from their clock driver a buffer of their own (the lane's
pin channel had no room for leaf buffers).

The top's tree is balanced against the lanes' clock insertion delay as the
lanes' timing views give it. Each view is written in a session with one
corner loaded, because with several corners the fast view takes the slow
clock-to-output and hides hold misses at the top (``flow/lane_views.tcl``).
The views are written from the lane after its tree, for the top's stages up
to routing, and from the routed lane after its ECO, for the top's ECO and
sign-off.

The timing model leaves out the 5% derates, and the top derates only the
views' delay arcs, not their setup and hold checks, so each input's setup
and hold check is raised by what the derates take from its worst path into
the lane's registers: 0.09 to 0.49 ns at the slow corner, 0.29 ns at the
median, on run L14's database. Without that, the top passed
``u_lane0/coef_data[6]`` at +0.046 ns where flat timing read -0.157 ns (runs
T14 and L14); with it the top reads -0.247 ns there. The views also give
each lane input the cells' slew limit (2.5074 ns), which the model leaves
out, so that the top's repairs keep the long lane-input nets within it.

Lane port budgets
-----------------

The lane registers every data and handshake port at its pins, and the top
drives the lane inputs from registers and captures the lane outputs in
registers. A cycle at a lane port is therefore split between the top's wire
and a short path inside the lane. Budgets count from the mean clock arrival at
the lane's registers.

The longest top-level path is a tone-bus bit across up to 3.5 mm, from the
distributor to the farthest lane or from a lane to the merge. A register
(sg13g2_dfrbp_1) driving ten 350 um Metal3 segments through nine sg13g2_buf_8
repeaters arrives 2.43 ns after its clock at the slow corner with the 5%
derate, of which 0.60 ns is clock-to-output (2.23 ns on Metal4). With 0.5 ns
between the top register's clock and the lane's mean arrival, the worst case
is 2.9 ns.

==================================== =========== ============ =========
Ports                                Input max   Output max   Minimum
==================================== =========== ============ =========
``lane_in_*``, ``coef_*`` inputs     6.0 ns                   0.0 ns
``lane_out_*``, ``coef_*`` outputs               6.0 ns       0.0 ns
``scan_in``, ``scan_out`` (func)     2.0 ns      2.0 ns       0.0 ns
every port (shift, 40 ns)            10.0 ns     10.0 ns      0.0 ns
==================================== =========== ============ =========

The budget of 6.0 ns leaves the top 3.1 ns over its estimate for detours
around the SRAM strips. The lane keeps 9.435 - 0.3 - 6.0 = 3.1 ns between a
pin and its register and needs about 0.8 ns of it. The minimum of 0 ns holds
because the fastest launch is a fast-corner clock-to-output of 0.12 ns into at
least one repeater. Flat timing across both levels confirms the budgets on
the final layout.

Timing closure
--------------

Each level is closed in the flow's own stages, and an ECO on the routed
database mends only what routing added. The stages take these steps:

1. The floorplan blocks the cell rows within 2.5 um below each top-level
   SRAM, where the SRAM's NWell and a cell's would stand 1.57 um apart (NW.b1
   asks 1.8 um).
2. Every stage times wires with the platform's capacitance scaled for each
   corner (``flow/set_rc.tcl``): the level's ratio of extracted to estimated
   wire capacitance on a routed database (1.22 top, 1.20 lane) times
   sign-off's scale at that corner, 1.37 and 1.34 at the slow corner, 1.07
   and 1.06 at the fast one.
3. Scan chains are stitched after global placement, each clock gate's flops
   in nearest-neighbour order of their own, so that a shift hop stays between
   flops clocked alike.
4. After the tree, SRAM clock pins lose the tree's delay buffers, clock gates
   get the tree's delay buffer until their registers meet the free
   registers' mean, port registers more than 0.3 ns off the mean are clocked
   from a higher node or through buffers (top), or, where no higher node is
   in reach, from the net of their branch clocked nearest the mean, and far
   registers get a buffer of their own. A clock buffer that drives more than
   8 loads gets parallel copies (``flow/clock_fanout.tcl``).
5. Fanout trees of more than 64 loads and over five levels are rebuilt by
   place, and SRAM inputs more than 60 um from their driver get a buffer at
   the pin. Slew and capacitance are then repaired with 50% and 40% margins,
   with no delay cell as a buffer and scan flops free to size, and the
   drivers of nets that cross an SRAM are sized up (Lane floorplan).
6. Setup is repaired in the functional mode without the rebuffering move,
   which strung chains of 35 buffers on side loads; at the top, registers that
   start misses and have time at their input are then clocked from a higher
   node, and one more pass rebuffers with buffers of size 4 and up, since the
   gates that come in one size only can be parted from their loads no other
   way. Hold is repaired in both modes.

Before the flow's own global route, the nets are routed once, slew and
capacitance are repaired on those routes, which give each net its detours and
layers, and the new buffers are legalized (``flow/grt_repair.tcl``); the
flow's own repair after global routing stays off, since its incremental route
stops on any overflow. The ECO (``flow/eco.tcl``) runs once a level: one
round closed both levels in runs L14 and T14, while a second crashed on the
lane and, on the top, did not end its antenna repair's detailed route. A
round reads the routed wires at each corner with the capacitance scaled as
sign-off scales it (1.12 slow, 0.88 fast), repairs slew and capacitance at the
flow's margins with buffers of size 4 and up, then setup with a 0.4 ns margin
in two passes and hold with 0.12 ns while keeping the setup margin, routes
again only the nets whose pins changed, and repairs antennas. Only the
cells that the round added or resized are legalized, the others held in
place, because a net whose cell shifted by one site was routed again in full:
in run C9's top 1,622 of the 2,903 nets routed again had only shifted, and 48
of the 77 nets that then broke the antenna rule were among them. Antennas are
repaired on the round's global routes before its detailed route, as in the
route stage, and the check and repair then repeat while a violation is left,
up to six times. C9's top took five such rounds, 48 minutes of its ECO. A net that the round adds has no extraction
until the next round, so it is given a wire load from its pins' bounding box
at the slow corner's wire capacitance (``flow/eco_new_nets.tcl``) after each
of the round's repairs. The timer times afresh after each of the
scripts' own changes, since its incremental update read -7.9 ns where a full
one read -1.35 ns on the top (run T7).

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix after tape-out
needs new metal masks only. The groups are placed by the flow
(``flow/spare_cells.tcl``), not written in the RTL, so the synthesized cell
counts do not change.

The mix follows the cells that the control logic uses. After global
placement in run C9, the lane's store and its own control, the top's register
bank and register front end, the engine's sequencer, the distributor and the
merge held, besides buffers and ties, mostly ``sg13g2_sdfrbpq_1`` (1,867
flops), ``sg13g2_nand2_1`` (1,142), ``sg13g2_o21ai_1`` (516),
``sg13g2_inv_1`` (494), ``sg13g2_nor2_1`` (369), ``sg13g2_mux2_1`` (329),
``sg13g2_nand3_1`` (329) and ``sg13g2_a21oi_1`` (255), with
``sg13g2_xnor2_1`` in the register bank's compares. One group holds these
cells.

============================= ===== =========== ===================================
Cell                          Count Area (um2)  Typical use
============================= ===== =========== ===================================
``sg13g2_sdfrbpq_1``          1     63.50       extra state or sticky status bit
``sg13g2_mux2_1``             2     36.29       gated enable, hold or load select
``sg13g2_nand2_1``            1     7.26        condition, set term
``sg13g2_nor2_1``             1     7.26        condition, clear term
``sg13g2_o21ai_1``            1     9.07        sticky bit (set or hold)
``sg13g2_xnor2_1``            1     14.52       changed compare
``sg13g2_inv_1``              2     10.89       polarity
``sg13g2_buf_4``              1     14.52       a weak driver's long net
``sg13g2_tiehi``              1     7.26        RESET_B and 7 more inputs
``sg13g2_tielo``              2     14.52       the other 12 inputs
total                         13    185.07
============================= ===== =========== ===================================

A gated enable, an extra state bit, a changed compare or a sticky status bit
takes one group, and a fix that combines two of them takes two. Each of the
20 tied inputs is tied through a tie cell of its own group, never straight to
a rail, so that a metal change can reconnect it, and no tie drives more than
8 inputs, which is the library's default fanout limit. The fanout repair
cannot mend a tie whose loads it may not touch. Outputs are left open.

The lane has little room. Run C9 placed 506,642 um2 of cells on the lane's
placeable core, at 57.1% against the bar of 58%, which leaves about
7,700 um2. The lane's spares are held to about 4,500 um2, or 24 groups
(4,442 um2), and the final lane of release 1.4 stands at 57.3% (run C11;
57.6% in run C10). One percent of the
lane's cells in groups of two flops would take about 8,400 um2 with their
ties and put the lane at 58.1%. The top takes about 1% of its 865,654 um2 of
cells: 47 groups, 8,698 um2.

The groups are spread so that a fix is never far from one. A grid is laid
over the bounding box of the placeable area, and each grid cell of which at
least a tenth is placeable gets one group at the placeable point nearest to
the centre of its placeable part. The lane's grid is 5 x 8 (207 x 210 um),
which gives 15 groups in the logic band, 5 in the side channel and 4 in the
pin channel. The top's grid is 20 x 2 over the strip (214 x 200 um), and
two of its cells, under the bit-load table, hold too little placeable area,
which leaves 38 groups. Nine more stand among the cells of the control logic,
each at the centre of an equal share of its module's cells ordered by x:
two each for the register bank, the distributor, the merge and the engine's
sequencer, and one for the register front end. The flow reports the largest
distance from any placeable point (on a 10 um lattice) to its nearest group:
141.4 um in the lane and 148.7 um in the top (runs C10 and C11).

Each spare flop takes the ungated clock of the flop nearest to it, from the
clock port's net before the tree is built, so that the tree builder balances
it with the rest and a later fix adds no sink to a full leaf. In the lane
all 24 are on ``clk_core``. In the top 46 are on ``clk_core`` and the one
beside the register front end is on ``clk_reg``. Spare flops are scan flops
on their domain's chains and are stitched with the other flops that have no
clock gate, so full scan holds and the scan shift check covers them.

The groups are created in the global placement hook
(``flow/post_global_place.tcl``) before the chains are stitched. The tie
merge (``flow/tie_merge.tcl``) leaves the spares' ties alone, and only then
are the spare gates, their ties and the tie nets marked dont_touch. Spare
flops carry no dont_touch: the tree builder stops at a dont_touch flop, and
the hold repair after the tree must insert buffers ahead of the flops' scan
inputs, which it refused on a dont_touch flop (RSZ-3009, run L17).
Instead, the tree stage, the repair on global routes and the ECO end with a
check that every group is whole and every cell of its own kind, and stop the
flow otherwise. The map of each level's spares (instance, cell, place, ties
and clock net) is a hand-off view (``make handoff``).

Latency budget
--------------

================================================= ========
Stage                                             Cycles
================================================= ========
input register, bit-load read and capture         3
distributor output register (tone bus)            1
lane: input register to output register           30
merge register and output register                2
total, tone_in to tone_out                        36
================================================= ========

Inside the lane, two cycles of SRAM address and read and one of capture bring
the set, permute takes one, and the feedback and reflections run on a static
schedule in which every MAC's work on one tone lies within 11 consecutive
cycles. Two tones of a lane are at least 11 cycles apart, so they never meet
on a MAC. The 36 cycles leave 10 of the 46 allowed.

SRAM bandwidth
--------------

A lane reads two SRAM words per tone, 400 cycles of the 2208 in a symbol at
200 tones. The coefficient writes of an update and the post-swap copy (200
rows, two words, a read and a write each, about four cycles a word-row in
practice) use the free cycles, and the copy ends within one symbol. The
bit-load table serves 800 tone reads a symbol, and the post-swap copy of its
1024 words takes two free cycles a word, 2048 of the 1408 free cycles a
symbol, so it ends within two symbols.

Known risks
-----------

The specification names three risks. Each was met as follows; the figures
come from run C9, the clean ``make signoff`` of commit 7f3a70f and the
release 1.3 run (runs C6 and C8 read the same but for the top's setup
slack), from run C2, the release 1.0 run, where named, and from an own
OpenSTA session on run C1's top where named.

The serial feedback and reflections within the latency bound. Each tone's
feedback rows and its three reflections run on one lane's three MACs in a
static schedule of 30 cycles from the lane's input register to its output
register (Latency budget above); the modulo reduction is a masking of each
row's result bits by the line's constellation size, with no carry
(``rtl/thp_lane_feedback.sv``). Every bench run measures 36 cycles from
``tone_in`` to ``tone_out`` for every tone, against the bound of 46, on the
RTL, the IHP final netlists and the sky130 reference netlist alike
(``checks/compare_ref.py``).
The lane meets the 9.435 ns period at the slow corner with 0.174 ns to spare
after its ECO in release 1.3 (run C9, as in runs C6 to C8), 0.140 ns in
release 1.0 (run C2) and 0.204 ns in run C4.

The SRAM strips and buses at 56% utilization. The three SRAMs of a lane are
stacked in its lower west part with their pins facing the channels between
them, and the MACs and the 96-bit tone buses sit in the logic band to the
north and east of them. The lane routed with no DRC violation and met its
period, and the lanes stand 30.2 um apart at the top (at most 40 um). In
release 1.0 (run C2) the routed lane's utilization is 59.2% (``make
lane-check-routed``), over the bar of 56% within 2 points: the cell area
grew from 53.3% of the placeable area at placement to 58.2% after the tree,
and one tie cell for each constant pin took 4.1% of it. Tie cells shared by
up to eight nearby loads (``flow/tie_merge.tcl``), the SRAMs' constant pins
only with pins of the same SRAM in order along its edge, take the lane to
51.3% placed, 56.2% after the tree and 57.1% after its ECO in clean run C4,
inside the bar, and 57.1% in releases 1.1 to 1.3 (runs C6 to C9); a first
version that grouped SRAM pins by the SRAM's origin
joined two SRAMs through 1,634 um of wire and failed sign-off's slew limit
at seven SRAM pins (run C3).

The reciprocal square root on the re-triangularization path. The engine's
reciprocal square root (``rtl/thp_rsqrt.sv``) runs in four register stages,
normalize, table, Newton product and Newton step, and the engine's schedule
waits four of its cycles for it (THP engine specification,
Re-triangularization arithmetic, Engine schedule); a 64-tone update takes
90.797 cycles a tone of the 100 allowed. At the slow corner after the top's ECO, the worst path through the
reciprocal square root has +0.99 ns, the engine's worst path +0.23 ns (a MAC
product term), and the top's worst +0.054 ns, from the engine's
coefficient-write registers into ``u_lane0``'s coefficient inputs (an own
OpenSTA session on run C1's netlist and extraction with the top's functional
constraints).
