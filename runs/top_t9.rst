T9: the top with room at the strip's ends
==========================================

Run T9 took T8's synthesized netlist and changed the floorplan only. T8's
tree stage had displaced 2,600 cells by more than 20 um at the strip's east
end, and its global route overflowed at both ends and at the SRAMs' flanks.
Measured on T8's databases, the ends were where the density stood highest:

========================= ======== ======== ======== ========
Strip column (x, um)      0-125    125-250  4000     4250
========================= ======== ======== ======== ========
T8 after placement        77%      29%      68%      64%
T8 after the tree         87%      34%      76%      85%
T9 after global place     63%      61%      54%      52%
T9 after the tree         73%      66%      64%      61%
========================= ======== ======== ======== ========

(``build`` scratch script over the rows of the strip, cell area over row area
in 125 um columns; T9's west column is 220 um wide.)

Changes:

- The bit-load table moved from 120 to 240 um from the west edge, so the
  distributor has 220 um of strip beside the tone input pins.
- Each end of the strip carries a placement density limit of 85%
  (``create_blockage -max_density``), which global placement reads. The
  legalizer took the limits as full blockages and found no site for 5,097
  cells (``DPL-0034``), so ``flow/pre_detail_place.tcl`` removes them before
  detailed placement.

Results
-------

===================================== ============== ==============
Figure                                T8             T9
===================================== ============== ==============
HPWL after global placement           4.29 m         4.20 m
HPWL after the tree                   5.07 m         4.80 m
cells moved > 20 um by the tree stage 3,790          3,206
setup after the tree (repair's timer) -1.71 ns       -1.21 ns
global route at 0.3/0.1/0.05          0 over         0 over, 1 min,
                                                     6.25 m
detailed route, violations after      55,029 / 4,707 50,308 / 2,842
pass 0 / 3 / 5 / 8                    / 2,574 /      / 1,406 / 886
                                      stopped        
===================================== ============== ==============

Timed in the functional mode on the tree stage's database with the
placement's estimate (scratch STA), setup reads -0.99 ns (TNS -21.9 ns); all
the misses end at the engine's MAC operand registers (``b_re_1``, ``b_im_1``,
``a_im_1``, ``term_common``) and start at the units' copies of the decoded
program (``unit_op[15]`` 31 endpoints, ``unit_op[7]`` 14, ``unit_op[17]``
5). The worst path spends 3.7 ns from ``unit_op[7]`` to the shift amount's
fan-out (decode, the sigma or tau select, three levels of fan-out buffers)
and 5.4 ns in the shifter and the operand multiplexers; its capture register
is clocked 0.44 ns before its launch register.

All 1,406 violations of pass 5 lie between x = 3.1 and 3.5 mm, 30 to 180 um
below the update FIFO's SRAM, where the lane 2 to lane 3 channel meets the
engine's matrix registers (1,024 flops of 32 clock gates, 21,000 um2 in the
300 um around x = 3.3 mm, with about 7,000 um2 of the tree's sg13g2_buf_16
for their gates). Metal2 holds 788 of them, Metal3 284, Metal5 206 and
Metal4 128; 1,127 are shorts.

Scan order and the tree
-----------------------

Ordering each clock gate's flops in serpentine bands of ten rows, as T8 and
T9 did, doubled the scan wire: the hop from one flop's Q to the next one's
scan input averaged 48 um (264,000 um in all, 226 hops over 200 um) against
22 um in T6, and 60 to 71 um between x = 3.0 and 3.5 mm. Each gate's flops
now run in nearest-neighbour order from the flop nearest the last one
(``flow/scan_stitch.tcl``).

The tree builder, given no buffer list, built T9's tree from 1,668
sg13g2_buf_16, 76,245 um2. Scratch tree runs on T9's placement:

============================ ============ ========== ===================
Buffers, repeater distance   Buffers      Area (um2) Latest register
============================ ============ ========== ===================
any (buf_16), 100 um         1,668        76,245     6.05 ns
buf_4, buf_8, buf_16, 100 um 1,668 buf_16 76,245     6.05 ns
buf_8, 100 um                1,674        39,971     6.34 ns
buf_4, 100 um                1,684        24,966     8.38 ns (an SRAM)
buf_8, 200 um                1,392        33,354     5.89 ns
any (buf_16), 200 um         1,386        63,504     5.60 ns
============================ ============ ========== ===================

The top's tree now takes sg13g2_buf_8 at a repeater every 200 um.

Run T10, the same with global placement judging congestion by the global
router (``-routability_use_grt``), stopped in global placement on a floating
point exception (signal 8 in ``dpl::Opendp::pointOffMacro``, under the
timing-driven step's repair), and the option was dropped. T9's detailed route
was stopped after pass 9 (797 violations) for run T11.
