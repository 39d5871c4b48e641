L3: lane at three MACs, global route
====================================

The pin channel between the second and third SRAM was widened from 60 to
68 um, the SRAM stack was moved 20 um off the west core edge so that the west
halo carries part of the channel's buses, and a soft blockage keeps cells out
of the channel's east mouth. Global routing then finished without overflow.

::

  Metal2   62.53%   Metal3 44.12%   Metal4 34.81%   Metal5 9.50%   TopMetal1 19.66%
  Total    0 / 0 / 0
  global route report_wns   wns max -1.30
  global route report_tns   tns max -2.03
  hold violation count 13

The clock tree delays the register tree by a chain of eleven buffers
(about 1.2 ns), so that the SRAMs are clocked no later than their capture
registers. The worst setup path ran from the tone position register through
the store's arbiter into the select of the 192-bit SRAM write-data register
(-1.50 ns with ideal clocks). That select was moved onto a register in the
next RTL commit. The MAC_c product and operand paths missed by 0.05 to
0.19 ns at global route, which the extracted parasitics usually recover.
The 13 hold misses are SRAM input pins still being repaired.
