L18 and L19: the lane's ECO again on run C10's routed lane
==========================================================

Run C10's lane ECO left one TopMetal1 spacing between two nets over SRAM1,
and its hold repair put two delay cells on ``coef_data[7]``, which cost the
top its setup margin into that pin (``runs/signoff_c10.rst``). Development
runs L18 and L19 run the lane's ECO again on C10's routed lane database,
copied into build folders of their own, at 6 threads, beside C10's last
steps.

L18: TopMetal1 in the ECO's global route
----------------------------------------

C10's ECO routed 639 nets again, and its detailed route held the last
violation through 60 iterations::

  [INFO DRT-0199]   Number of violations = 1.
  Viol/Layer      To..l1
  Metal Spacing        1

The route stage leaves TopMetal1 whole, and its detailed route parts the
crowded wires over the SRAMs, but the ECO's detailed route moves few wires.
L18 gives the ECO's global route the reduction of 0.10 on TopMetal1 again
(commit eb96268). Its first detailed route ended without a violation, one
antenna round (2 nets) ended the repair, and ``signoff run
signoff/thp_lane.toml --record`` passed::

  SIGNOFF PASS thp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.064 ns, hold +0.103 ns, 48.94 mW, cell area 510,960 um2. The top's
run T18 (``runs/top_t18.rst``) took L18's views.

L19: the lane's input hold budget in the ECO
--------------------------------------------

The lane's constraints take the inputs' minimum delay 0.25 ns below
sign-off's 0 ns in the flow, for the skew that routing adds after the last
hold repair. The ECO's hold repair is the last one and times the routed
clock wires, and with that margin on top of its own 0.12 ns it put two
``sg13g2_dlygate4sd3_1`` on ``coef_data[7]`` in C10 (none there after the
tree). L19 runs L18's ECO with the constraints' 0 ns in the ECO (the lane's
SDC keeps -0.25 ns only where ``THP_ECO_INPUT`` is unset):

============================== =========== =========== ===========
Figure                         C9          C10         L19
============================== =========== =========== ===========
ECO hold buffers               not read    52          46
ECO nets routed again          not read    639         260
detailed route violations      0           1           0
antenna rounds                 not read    1           1
coef_data[7] setup, slow view  -0.234 ns   +0.469 ns   -0.232 ns
coef_data[7] hold, slow view   +0.873 ns   +0.234 ns   +0.865 ns
============================== =========== =========== ===========

The view's setup figure is the time that the pin needs before the lane's
clock; C10's top missed it by 0.023 ns and T18's by 0.035 ns.

``signoff run signoff/thp_lane.toml --record`` on L19::

  SIGNOFF PASS thp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.463 ns (the lane's worst path in C10 and L18 also came in through
a delayed input), hold +0.114 ns, 48.76 mW, cell area 507,860 um2. The top
was not timed with L19's views.
