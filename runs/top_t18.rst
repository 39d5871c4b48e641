T18: the top on run C10's routed database with L18's lane
=========================================================

Development run T18 runs the top's ECO of commit eb96268 on run C10's routed
top, copied into a build folder of its own, with the views and GDS of the
lane's run L18 (``runs/lane_l18.rst``), at 12 threads, and then ``signoff
run signoff/thp_top.toml --record`` with the bench of commit 2a622d5. It
shows what C10's top gives once the lane's TopMetal1 spacing and the bench's
power-up check are mended.

The ECO routed 1,146 nets again and ended its antenna repair after three
rounds (32 nets on its global routes, then 7, 8, 2 and none after the detailed
routes), as C10's did (27, then 6, 8, 2 and none). Sign-off::

  fail setup/func/slow_1p08V_125C: -0.035091 ns (at least 0), u_retri/coef_word[1]$_DFFE_PN0P_/Q to u_lane0/coef_data[7]; 1 of 12216 endpoints miss, by 0.03509 ns in all
  SIGNOFF FAIL thp_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

DRC (3 of 3), LVS, levels and gatesim (14 of 14) pass. Hold +0.033 ns,
247.87 mW, cell area 877,630 um2. The one miss is the pin whose setup time
L18's lane view gives as +0.441 ns; L19's ECO takes it back to -0.232 ns.

T19: the same with L19's lane
-----------------------------

Development run T19 repeats T18 on C10's routed top with the views and GDS
of the lane's run L19, whose ECO takes sign-off's 0 ns input budget (commit
4090700). The ECO routed 989 nets again and ended its antenna repair after
three rounds (26 nets on its global routes, then 4, 8, 2 and none).
``signoff run signoff/thp_top.toml --record``::

  SIGNOFF PASS thp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.389 ns, hold +0.037 ns, 247.14 mW, cell area 876,740 um2. With
L19's lane sign-off (SIGNOFF PASS, 29 checks), both levels of C10's routed
databases pass sign-off once the ECOs of 4090700 have run on them. This is
a development run on C10's routed databases, not a clean run, and neither
``--release`` nor the project checks ran on it.
