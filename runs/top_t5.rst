T5: top routed on Metal2 to TopMetal2
=====================================

The top of commit 0401293: the update FIFO 400 um from the east edge, 2.0 um
TopMetal1 straps, signal routing up to TopMetal2, repair margins of 20% on
slew and capacitance, and the lane's views written from its database after
the clock tree (``ABSTRACT_SOURCE = 4_cts``; slow-corner insertion delay 2.13
to 2.95 ns, fast 1.03 to 1.74 ns). Views of the placed lane, before its tree,
gave 0 to 20.96 ns and were not used.

Detailed placement first failed (DPL-0036) on merge cells that global
placement had left over the lanes, up to 1.6 mm below the strip, where no
site lies within the legalizer's reach. A larger search window did not help.
``flow/pre_detail_place.tcl`` now moves such cells to the strip edge above
them before legalization (61 cells).

::

  detailed place report_wns   wns max -0.02
  detailed place report_tns   tns max -0.03
  after the tree, timed in a session of its own with the flow SDC:
  worst slack max -0.408   worst slack min 0.049   tns max -1.247

The flow's own report after the tree read -3.03 ns, with the output paths
timed against an ideal clock; the port budgets of the SDC follow the mean
arrival of the tree, which only a session that reads the written SDC applies.

Global routing on six layers ended without overflow:

::

  Metal2      275994   107377   38.91%   0 / 0 / 0
  Metal3      474591   240218   50.62%   0 / 0 / 0
  Metal4      476961    91674   19.22%   0 / 0 / 0
  Metal5      608881   246715   40.52%   0 / 0 / 0
  TopMetal1    84194     2281    2.71%   0 / 0 / 0
  TopMetal2    36575     8610   23.54%   0 / 0 / 0
  Total      1957196   696875   35.61%   0 / 0 / 0

The flow's setup repair after global routing then ran for an hour on 529
endpoints (WNS -0.93 to -0.56 ns) without converging, and was stopped. The
top now skips it (``SKIP_INCREMENTAL_REPAIR = 1``) and is repaired after the
tree and by the ECO on the routed database.
