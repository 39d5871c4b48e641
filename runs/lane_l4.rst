L4: lane at three MACs, detailed route
======================================

The lane of L3 went through detailed routing. After two rounds of antenna
repair the router ended with no violations.

::

  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 0.

The routed database was timed in a session of its own: parasitics extracted
with the platform's OpenRCX rules, the slow corner (1.08 V, 125 C) alone,
``constraints/thp_lane.sdc`` in functional mode with the tree built, clocks
propagated, 5% derate and 0.3 ns setup uncertainty.

::

  worst slack max  0.090
  tns max          0.000
  worst slack min -0.237
  u_store/read_word[108]/D   required 10.45  actual 10.36   0.09 (MET)
  u_store/word_data[13]/D    required  2.13  actual  1.89  -0.24 (VIOLATED)
  max fanout: u_store/wire11940/X 15, u_store/_2879_/Y 13, u_reflect/u_mac_c/place10422/X 12 (limit 8)

Setup is met at the slow corner, with the SRAM read-capture path the worst.
Hold fails at the lane's coefficient and tone inputs: the register tree is
delayed by a chain of eleven buffers (about 1.2 ns) so that the SRAMs are
clocked before their capture registers, and the input budget's minimum of
0 ns then leaves the port registers short of hold. Either the port
registers move onto an earlier branch of the tree or the lane's inputs get
hold buffers; the next lane run has to take one of the two. Three nets
exceed the fanout limit of 8. The fast corner, the typical corner, the
KLayout DRC, LVS, IR drop and every other sign-off check were not run on this
database, and the RTL of the store changed after it (commit e069f55), so the
database is a trial and not the lane that the top will use.
