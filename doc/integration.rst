THP engine integration notes
============================

The THP engine is delivered as one hard block, ``thp_top``, in the IHP SG13G2
process. It contains four instances of the hardened lane partition
(``thp_lane``) and 14 SRAM macros, and it is closed as a whole. The chip
carries two engines, each an instance of the same block, and each serves 800
downstream tones at 48,000 symbols/s. The behaviour at the ports is given in
the THP engine interface document and the function in the THP engine
specification.

Views
-----

=========== ==============================================================
View        Contents
=========== ==============================================================
GDS         layout of ``thp_top`` with the lanes and the SRAM macros,
            without metal fill
LEF         abstract of ``thp_top``: outline, pins and obstructions
Liberty     timing model of ``thp_top`` at slow_1p08V_125C, typ_1p20V_25C
            and fast_1p32V_m40C
Netlist     Verilog gate netlists of ``thp_top`` and ``thp_lane``
SPEF        parasitics at the slow corner with maximum RC, the typical
            corner with nominal RC and the fast corner with minimum RC
SDC         constraints of the functional and scan shift modes
=========== ==============================================================

The views are built by the project's Makefile from a clean checkout. The
sky130 build of the same RTL is a synthesized reference only and is not
handed over for integration.

Physical data
-------------

The block is a 2:1 landscape rectangle. The four lanes sit in one row along
its south edge, and the top logic in a strip along the north edge.

=========================== ===========================================
Pins                        Edge
=========================== ===========================================
tone input (``tone_in_*``)  west
precoded output             east
(``tone_out_*``)
update stream, register     north
port, clocks, resets,
test ports
=========================== ===========================================

The lanes are routed on Metal1 to TopMetal1 and the top up to TopMetal2, so
the block uses every routing layer of the process and leaves no tracks for
chip-level routes over it.

Metal fill
~~~~~~~~~~

The block is delivered without metal fill, which chip integration adds.
Sign-off of the block runs the DRC deck without the density rules, so the
density of every layer, including the 25 to 70% of TopMetal2, is met only
after the chip fill. The lanes have no TopMetal2 of their own. The TopMetal2
straps of the top cross the lanes in a pattern fixed by the floorplan, so fill
can be planned around it. TopMetal2 lines wider than 5 um keep 5 um from their
neighbours where they run side by side for more than 50 um (TM2.bR), in the
straps and the ring too, and fill placed next to them must keep this spacing.

Power
-----

The block has one supply and one ground at 1.2 V nominal (1.08 V at the slow
corner and 1.32 V at the fast corner). The top has a ring and straps on
TopMetal1 and TopMetal2 and is fed only at its ring. The lanes take their
supply from TopMetal1 straps that the top straps cross. The static IR drop
inside the block is held to 3% per rail, 1.0% in the lanes and 2.0% in the
top, counted from the ring. The drop of the chip grid up to the ring comes on
top of this.

Clocks and resets
-----------------

=========== ================================ ==================== ============
Clock       Function                         Functional           Scan shift
=========== ================================ ==================== ============
clk_core    tone path, update stream, core   105.984 MHz          25 MHz
            registers                        (9.435 ns)
clk_reg     register port front end          50 MHz (20 ns)       25 MHz
=========== ================================ ==================== ============

clk_core is the 211.968 MHz line sample clock divided by two, and the tone
ports are timed against it as it arrives at the block. clk_reg is asynchronous
to clk_core, and the block synchronizes every crossing between them itself.
The block builds its own clock trees and clock gates.

``rst_core_n`` and ``rst_reg_n`` are active low. They are asserted
asynchronously and released through two-stage synchronizers inside the block,
so the chip can drive them from any domain. They need no sequence between
them. The minimum lengths are 3 clk_core cycles for ``rst_core_n`` and 3
clk_reg cycles for ``rst_reg_n``. The SRAM contents are undefined after a core
reset, and the host must reload the engine (THP engine interface, section
Resets).

Port timing
-----------

Every data and handshake port is registered next to its pin. The budgets below
are the outside delays, measured from the mean clock arrival at the port
registers. The block is closed with every input driven by ``sg13g2_buf_4`` and
every output loaded as listed.

=================== ======================================= ========= ============== ===========
Interface           Ports                                   Clock     Outside delay  Output load
=================== ======================================= ========= ============== ===========
tone input          ``tone_in_valid``, ``tone_in_sos``,     clk_core  0 to 3.8 ns
                    ``tone_in_index``, ``tone_in_data``
precoded output     ``tone_out_valid``, ``tone_out_sos``,   clk_core  0 to 5.0 ns    20 fF
                    ``tone_out_index``, ``tone_out_data``
update stream       ``upd_valid``, ``upd_data``             clk_core  0 to 4.7 ns
update stream       ``upd_ready``                           clk_core  0 to 4.7 ns    10 fF
register port       ``reg_req``, ``reg_we``, ``reg_addr``,  clk_reg   0 to 10.0 ns
                    ``reg_wdata``
register port       ``reg_ack``, ``reg_rdata``              clk_reg   0 to 10.0 ns   10 fF
=================== ======================================= ========= ============== ===========

The tone input budget assumes the symbol mapper beside the west edge, and the
output budget the IFFT across the die. The latency from tone input to tone
output is 36 clk_core cycles, the same for every tone.

Scan
----

Every flip-flop is on one of 20 scan chains, with ``scan_in[19:0]`` and
``scan_out[19:0]``. Each lane has four chains, and the top adds three on
clk_core and one on clk_reg. A chain stays within one clock domain, so it has
no lockup latches. Both clocks shift at 25 MHz.

=============== ================================================================
Port            Use
=============== ================================================================
``test_mode``   high for the whole scan test, bypasses the reset synchronizers
                and opens the clock gates
``scan_en``     high during shift, also opens the clock gates
=============== ================================================================

Neither port is registered. In functional operation both are low.

SRAM macros
-----------

==================================== ====== ======================================
Macro                                Count  Use
==================================== ====== ======================================
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 12     coefficient sets, three per lane
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` 1      bit-load table
``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      update FIFO
==================================== ====== ======================================

The wrappers tie the BIST inputs low and A_DLY high, so the macros have no
test access from the block ports.

Two engines
-----------

The two engines are identical and independent. Each has its own tone ports,
update stream, register port and scan chains (40 chains for both), and nothing
inside one engine depends on the other. Both return the same ID value
(0x54485031), so the host tells them apart by its own address decode.

Open items
----------

* The outline and pin positions follow from the first synthesis. The first
  estimate is about 4.17 x 2.09 mm.
* The names of the supply pins and the connection of the SRAM array supply.
* The width and pitch of the TopMetal2 straps over the lanes.
* The port timing of the scan ports in shift mode, the order of the chains
  on ``scan_in`` and ``scan_out`` and their lengths.
* The share of the IR drop allowed to the chip grid up to the ring.
* Power figures, which come from the workload run of the testbench.
* Whether the two engines share clocks and resets, and how they are placed.
* The block is not yet signed off.
