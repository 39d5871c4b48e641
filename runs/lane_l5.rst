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
loaded. flow/check_floorplan.py passes on the routed lane and reads 57.2%
utilization, inside the 56% +/- 2 points target but near its edge (a count
by hand of the standard-cell area over the core less the SRAMs and halos gave
55.8%; the check is the figure of record). Setup misses
by 0.08 ns on three endpoints and hold on 22, most of them the lane inputs
behind the delayed register tree (see L4). The slew misses include the SRAM
address pins (1.38 ns against 0.60 ns), and the fanout misses come from
buffers added in repair. After this run the lane's TopMetal1 straps went from
one per net every 60 um to one every 30 um, because the flow's own IR estimate
at placement read 71 mV of worst drop (49 mV after the change); that grid has
not been routed. No signoff run, DRC, LVS, IR drop or
fast-corner timing of its own was made on this database; the figures above
are the flow's.
