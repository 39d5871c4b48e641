THP engine integration notes
============================

The THP engine is delivered as one hard block, ``thp_top``, in the IHP SG13G2
process. It contains four instances of the hardened lane partition
(``thp_lane``) and 14 SRAM macros, and it is closed as a whole. The chip
carries two engines, each an instance of the same block, and each serves 800
downstream tones at 48,000 symbols/s. The behaviour at the ports is given in
the THP engine interface document and the function in the THP engine
specification. Figures below name the run that measured them: run C11 is the
clean ``make signoff`` of commit bfb60bc, the release 1.4 run, whose views
``make handoff RUN=C11`` built at commit 2c9ad44 (the stages' inputs are those
of bfb60bc). Run C9 is the release 1.3 run (commit 7f3a70f), whose netlists,
geometry and figures equal those of run C8 (commit 5a1d908, release 1.2).
Run C6 is the release 1.1 run (commit b434134), and release 1.0 was run C2
of commit 8eacc60 (runs/README.rst).

Views
-----

``make handoff`` builds the views from the final databases of the levels'
ECO variants and lists each, with the run and commit that made it, in
``build/handoff/MANIFEST.txt``. Nothing generated is kept in the repository.

=========== ==============================================================
View        Contents
=========== ==============================================================
GDS         layout of ``thp_top`` and of ``thp_lane``, without metal fill;
            the SRAM macros come from the kit's GDS
LEF         abstracts of ``thp_top`` and ``thp_lane``: outline, pins and
            obstructions
Liberty     timing models of ``thp_top`` and ``thp_lane`` in the functional
            mode (``test_mode`` and ``scan_en`` held at 0) at
            slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written
            in a session with that corner alone from the functional
            constraints below, without the clock ports' drivers
Netlist     Verilog netlists of ``thp_top`` and ``thp_lane``: without supply
            pins, with the antenna diodes, whose pins the extraction names,
            and without fill and decap cells; with supply pins, every cell
SPEF        parasitics of each level at the slow corner with maximum RC, the
            typical corner with nominal RC and the fast corner with minimum
            RC, scaled as sign-off scales the extraction (1.12, 1.0, 0.88)
SDC         ``LEVEL_func.sdc``, the functional mode (``test_mode`` and
            ``scan_en`` held at 0), and ``LEVEL_shift.sdc``, the scan shift
            mode (both held at 1), each written by ``write_sdc`` from a
            session in that mode on the final database and its extraction
            (``flow/handoff_sdc.tcl``); each port budget is a number against
            a named register's clock pin, and neither file reads another
Spare map   ``thp_top_spare_map.csv`` and ``thp_lane_spare_map.csv``: each
            spare cell's group, instance, cell, place, orientation, tie
            cells and clock net
=========== ==============================================================

Both levels carry groups of spare cells for metal-only fixes (Floorplan and
clocking plan, section Spare cells). A group holds a scan flop with
asynchronous reset, two 2-input multiplexers, a NAND2, a NOR2, an O21AI, an
XNOR2, two inverters and a buffer of drive 4, with one tie-high and two
tie-low cells of its own. Their inputs are tied and their outputs open, and
each spare flop sits on its domain's clock tree and scan chain. A fix in a
lane is made once in ``thp_lane`` and applies to all four instances.
Release 1.4 (run C11) carries 24 groups in the lane (312 cells, 4,442 um2)
and 47 in the top (611 cells, 8,698 um2); the spare maps of the hand-off list
them. Releases 1.0 to 1.3 carry none.

The Liberty views model the functional mode only. The scan shift mode is
timed on the netlists with their extraction and ``LEVEL_shift.sdc``, the top
with the lanes' netlists and extraction in place of their views. ``write_sdc``
keeps no comments: the reason of each exception is in the constraint file of
its mode (``constraints/``). ``make handoff-check`` loads each level's two
files with its netlist, extraction and the kit's Liberty in a plain OpenSTA
session, with the sign-off tool hidden.

The timing models leave out the 5% derates of the constraints, so the flow
raises each input's setup and hold check by what the derates take from its
worst path inside the block (``flow/lane_views.tcl``), and gives each input
the cells' slew limit of 2.5074 ns. The chip derates the models' delay arcs
itself. The sky130 build of the same RTL is a synthesized reference only
(``make ref``) and is not handed over for integration; its netlist, cell
statistics and synthesis timing at three corners are listed in the manifest
beside the views.

Outline and orientation
-----------------------

The block is a 2:1 landscape rectangle of 4368.48 x 2184.42 um
(9,542,595 um2), with its origin at the lower left corner. The four lanes
(1049.28 x 1697.22 um each, placed R0) sit in one row along the south edge
with 30.24 um between them, and the top's own logic, the bit-load table's
SRAM and the update FIFO's SRAM sit in a 400 um strip along the north edge.

The block may be placed R0, MX, MY or R180. It is not to be turned by 90
degrees: its TopMetal2 straps run east-west and its TopMetal1 straps
north-south, as the kit's preferred directions do, and its side pins are on
Metal3 and its north pins on Metal4 for the same reason. MY exchanges the
tone input and output edges, and MX puts the control pins on the south edge.
Two engines placed side by side as R0 and MY face their tone inputs, or their
tone outputs, towards each other.

Pins
----

Every signal pin is 0.24 um wide and 0.84 um deep, at the die edge.

=========================================== ====== ======== ============================
Pins                                        Edge   Layer    Position (um)
=========================================== ====== ======== ============================
``tone_in_valid``, ``tone_in_sos``,         west   Metal3   y 1750.56 to 2127.30,
``tone_in_index[9:0]``,                                     valid lowest, data highest
``tone_in_data[95:0]`` (108)
``tone_out_*``, the same order (108)        east   Metal3   y 1750.56 to 2127.30
``clk_core``, ``clk_reg``, ``rst_core_n``,  north  Metal4   x 735.36 to 854.40
``rst_reg_n``, ``test_mode``,
``scan_en``, ``reg_req``, ``reg_we``
``reg_addr[11:0]``, ``reg_wdata[31:0]``,    north  Metal4   x 871.68 to 2165.28
``reg_ack``, ``reg_rdata[31:0]``
``upd_valid``, ``upd_ready``,               north  Metal4   x 2198.40 to 2762.40
``upd_data[63:0]``
``scan_in[19:0]``, ``scan_out[19:0]``       north  Metal4   x 2771.04 to 3109.44
=========================================== ====== ======== ============================

The supplies ``VDD`` and ``VSS`` are pins on the block's ring (below). The
LEF abstract carries no antenna figures for the block's pins (OpenROAD's
abstract writes none), so the chip's own antenna check does not see the gates
behind them; as the block does at its lanes' inputs, the chip should put an
``sg13g2_antennanp`` diode beside each pin that its wires drive.

The block is routed on Metal1 to TopMetal2 and leaves no tracks for chip
routes over it.

Clocks and resets
-----------------

=========== ================================ ==================== ============
Clock       Function                         Functional           Scan shift
=========== ================================ ==================== ============
clk_core    tone path, update stream, core   105.984 MHz          25 MHz
            registers                        (9.435 ns)
clk_reg     register port front end          50 MHz (20 ns)       25 MHz
=========== ================================ ==================== ============

The block builds its own clock trees and clock gates. The mean clock arrival
at its registers, counted from the clock pin (run C11, functional mode):

=========== ============== ============== ==============
Clock       slow           typical        fast
=========== ============== ============== ==============
clk_core    5.345 ns       3.352 ns       2.249 ns
clk_reg     0.431 ns       0.267 ns       0.173 ns
=========== ============== ============== ==============

The chip's tree should reach the block's clock pin that much before its own
registers that talk to the block, so that the port budgets below hold as
written. The Liberty models, as OpenROAD's timing-model writer made them,
carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock
pins (run C11's slow view: clk_core 2.110 to 2.877 ns rising and up to 5.896
ns falling, clk_reg 0.288 to 0.307 ns); how the writer chose the registers
behind those arcs was not traced, so plan the chip's tree on the table
above.

clk_core is the 211.968 MHz line sample clock divided by two, and clk_reg is
asynchronous to it; the block synchronizes every crossing itself.
``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through two-stage synchronizers inside the block, so the chip can
drive them from any domain, in any order. Each must stay low for at least 3
cycles of its clock, with the clock running. The SRAM contents are undefined
after a core reset, and the host reloads the engine (THP engine interface,
section Resets).

Port timing
-----------

Every data and handshake port is registered next to its pin. The budgets are
the outside delays, counted from the mean clock arrival at the block's
registers of that clock (the table above), so with the chip's launching and
capturing registers clocked at that arrival, the chip's own path may take the
maximum and must take at least the minimum. The block is closed with every
input driven by ``sg13g2_buf_4`` and every output loaded as listed.

=================== ======================================= ========= ============== ===========
Interface           Ports                                   Clock     Outside delay  Output load
=================== ======================================= ========= ============== ===========
tone input          ``tone_in_*``                           clk_core  0 to 3.8 ns
precoded output     ``tone_out_*``                          clk_core  0 to 5.0 ns    20 fF
update stream       ``upd_valid``, ``upd_data``             clk_core  0 to 4.7 ns
update stream       ``upd_ready``                           clk_core  0 to 4.7 ns    10 fF
register port       ``reg_req``, ``reg_we``, ``reg_addr``,  clk_reg   0 to 10.0 ns
                    ``reg_wdata``
register port       ``reg_ack``, ``reg_rdata``              clk_reg   0 to 10.0 ns   10 fF
scan (functional)   ``scan_in``, ``scan_out``               as chain  0 to 2.0 ns    10 fF
every port (shift)                                          25 MHz    0 to 10.0 ns
=================== ======================================= ========= ============== ===========

The port registers of each clock lie within 0.314 ns of its mean
arrival at every corner (run C11; the limit is 0.5 ns). The hand-off's
constraint files give each budget against the clock pin of the register
nearest that mean at the typical corner. The resets'
delay to the synchronizers is bounded to one clk_core period and not timed
against a clock. The latency from tone input to tone output is 36 clk_core
cycles, the same for every tone.

Limits at the boundary
~~~~~~~~~~~~~~~~~~~~~~

* Input transition at most 2.5074 ns at every corner (the cells' limit), and
  a driver no weaker than ``sg13g2_buf_4`` for the budgets above.
* Output load at most the loads above; a longer chip wire needs a buffer
  beside the pin.
* No chip route or fill over the block beyond the fill rules below, and no
  cell of the chip within the die outline.

Scan
----

Every flip-flop is on one of 20 scan chains, 15,202 flops in all, the spare
flops among them, with ``scan_in[19:0]`` and ``scan_out[19:0]``. Each lane
has four chains of 598 flops (chains 0 to 15, lane by lane), the top three
on clk_core of 1,853 to 1,854 flops (16 to 18) and one on clk_reg of 73
(19). A chain stays within one clock domain, so it has no lockup latches.
The longest chain sets a full load at 1,854 shift cycles; the scan shift
check (``checks/scan_shift.py``, run C11) flushed every chain in 1,982.

=============== ================================================================
Port            Use
=============== ================================================================
``test_mode``   high for the whole scan test, bypasses the reset synchronizers
                and opens the clock gates
``scan_en``     high during shift, also opens the clock gates
=============== ================================================================

Neither port is registered. In functional operation both are low. Both clocks
shift at 25 MHz; the shift mode's constraints are ``thp_top_shift.sdc``.

Power
-----

The block has one supply and one ground at 1.2 V nominal (1.08 V at the slow
corner, 1.32 V at the fast corner). Its ring is 10 um wide on TopMetal1
(west and east sides, north-south) and TopMetal2 (south and north sides,
east-west):

========== ============= ================================= ==========================
Net        Layer         Ring line                          Straps
========== ============= ================================= ==========================
VDD        TopMetal1     x 10.32 and 4348.16 (left edges)   2.0 um wide, every 60 um
                                                            from x 90.32
VSS        TopMetal1     x 25.32 and 4333.16                2.0 um wide, every 60 um
                                                            from x 60.32, a few more
                                                            in the strip
VDD        TopMetal2     y 11.58 and 2159.48 (lower edges)  4.8 um wide, every 60 um
                                                            from y 89.18
VSS        TopMetal2     y 26.58 and 2144.48                4.8 um wide, every 60 um
                                                            from y 59.18
========== ============= ================================= ==========================

The block is fed only at its ring: sign-off places the sources about every 540 um
along the TopMetal2 sides (x 100 to 4260) and every 500 um along the
TopMetal1 sides (y 100 to 2080), on each net's own ring line, and the chip's
grid should join the ring at those points or more often. The static drop
inside the block at those points is 0.86% a rail at the workload's power:
0.80% (9.63 mV) in the top from its ring to the lanes' pins and 0.07% inside
a lane (run C11, ``checks/ir_share.py``). Of the specification's 3% a rail,
the chip's grid up to the ring may therefore take 2.14%.

The block's power at the typical corner on the testbench's sustained
workload is 247.14 mW, of which each lane is 48.76 mW (run C11;
activity from a zero-delay simulation, so glitch power is left out).

Metal fill and TopMetal2
~~~~~~~~~~~~~~~~~~~~~~~~

The block is delivered without metal fill. Its sign-off runs the kit's DRC
deck without the density rules, so the density of every layer, TopMetal2's
25 to 70% among them, is left to the chip's fill. The TopMetal2 straps above
are the block's only TopMetal2 besides the ring, so fill can be planned
around that fixed pattern. TopMetal2 lines wider than 5 um must keep 5 um
from their neighbours where they run side by side for more than 50 um
(TM2.bR): in the block only the 10 um ring lines are that wide, and they
stand 5.0 um apart. Chip fill and chip wires beside the ring keep that
spacing too.

SRAM macros
-----------

==================================== ====== ======================================
Macro                                Count  Use
==================================== ====== ======================================
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 12     coefficient sets, three per lane
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` 1      bit-load table
``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      update FIFO
==================================== ====== ======================================

The wrappers tie the BIST inputs low and A_DLY high (single-port macros have
no B_DLY), so the macros
have no test access from the block's ports.

Two engines
-----------

The two engines are identical and independent. Each has its own tone ports,
update stream, register port, resets and scan chains (40 chains for both),
and nothing inside one engine depends on the other. Both return the same ID
value (0x54485031), so the host tells them apart by its own address decode.
They may share clk_core and clk_reg if the chip's tree meets each block's
insertion delay above.

Open items
----------

* Antenna ratios of the top's GDS under the kit's deck with a diode counted
  only where the metals up to the one judged join it
  (``checks/strict_antenna.py``): release 1.4 (run C11) has no gate over
  the rule of 200; release 1.3 (run C9) had 12, the largest at 201.2,
  within the bar of 220; release 1.1
  (run C6) had two at 298.1 inside ``u_lane2`` behind ``coef_data[58]``.
  The lane abstract of releases 1.2 to 1.4 gives each pin its antenna
  area, so a chip that routes to a lane's pins sees the gates behind them.
* The kit's extra DRC rules passed on the top GDS of releases 1.0, 1.2 and
  1.4 (``make top-drc-extra``; run C11: 862 rules, 3,374 s), that of 1.2
  with the geometry of release 1.3, and were not run on release 1.1;
  ``make signoff`` runs only the main
  rules on the top. The block carries no metal fill.
* Release 1.0 (run C2) missed the lane's utilization (59.2% against 56%
  within 2 points); release 1.1 meets it (57.1%).
* Power is from a zero-delay simulation's activity, so glitch power is left
  out.
* Whether the two engines share clocks and resets, and how they are placed,
  is the chip's choice.
