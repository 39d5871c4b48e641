L5: lane at three MACs to GDS
=============================

The lane was rebuilt with the store's registered write-data select (commit
e069f55) and taken through detailed routing, fill and GDS. The router ended
with no violations after its antenna rounds.

::

  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  finish report_wns        wns max -0.08
  finish report_tns        tns max -0.12
  setup violation count    3
  hold violation count     22
  max slew violation count 19
  max fanout violation count 4
  max cap violation count  30
  Design area 1299170 um^2 75% utilization.

These are the flow's own final figures with its extraction, both corners
loaded. Standard cells take 507,013 um2, which is 55.8% of the core less the
SRAMs and their halos (908,274 um2), inside the 56% +/- 2 points target, by
this hand count rather than by the project's utilization check. Setup misses
by 0.08 ns on three endpoints and hold on 22, most of them the lane inputs
behind the delayed register tree (see L4). The slew, capacitance and fanout
misses are not yet read path by path. No signoff run, DRC, LVS, IR drop or
fast-corner timing of its own was made on this database; the figures above
are the flow's.
