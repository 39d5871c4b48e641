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

Global routing was then run again without that repair, and detailed routing
ended with no violations after two rounds of antenna repair. The flow's final
report on the routed top (both corners loaded, parasitics from its own
extraction, not signoff):

::

  finish report_wns   wns max -2.13
  finish report_tns   tns max -248.21
  setup violation count 652    hold violation count 172
  max slew 135   max capacitance 23   max fanout 13

No ECO round was run on the top. Its layout was made with the views of the
lane after its tree (the lane's obstructions in that LEF stop 7.68 um inside
its edge, those of the routed lane's LEF 0.335 um inside), while sign-off
reads the routed lane's views, so the top has to be rebuilt from its
floorplan on those views before its figures can stand.

The whole ``signoff run signoff/thp_top.toml`` on this database (all checks
but drc, which ran on its own; the lane's routed views as the macro):

::

  pass   lock, design, size, placement, antenna, grid, bench, parasitics, corners,
         crossings, equiv, constrained, exceptions, sdc, coverage, gatesim, power,
         routing, ir, mutants, goals
  slack       setup/func/slow: -3.031 ns, u_retri/u_sequencer/issue_op[6] to
              g_mac[1].u_mac/b_re_1[1]; 1192 of 11872 endpoints miss
              hold/func/slow: -0.512 ns, u_update_fifo/write_pointer[2] to the FIFO SRAM's
              A_ADDR[2]; 75 endpoints (150 at the fast corner)
  electrical  slew/func/slow: 211 pins over, worst u_merge/_1073_/B 4.477 ns (at most 2.507)
  clocks      port_skew/func/slow/clk_core: 0.866 ns (at most 0.5) at u_update_fifo/upd_ready
  structure   16 unread inputs, reg_wdata[31:16] (by the register map; now allowed)
  macros      8 differences from the LEF that the layout was made with (obstructions)
  lvs         the lane's supply pins have no TopMetal1 under them, from the same LEF difference
  rtl         26 registers (u_rsqrt.result_mantissa) differ between the check's two readings
  levels      the lane's own run fails

Static IR drop passes at the top with the ring as its only feed. The setup
misses come from a top that skipped every repair after its tree; the operand
stage that placed at -0.02 ns reads -3.03 ns routed. The top needs its ECO
round and a rebuild on the routed lane's views.
