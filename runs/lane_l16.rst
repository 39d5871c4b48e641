L16: the lane's route with a second repair pass on global routes
=================================================================

Development run L16 routes the lane of release 1.3 again with the second
``repair_design`` pass on global routes of commit 1869cef, from run C9's
database after the tree, copied into a build folder of its own, beside the
top's run T16 (``runs/top_t16.rst``, which gives the cause). It then ran the
lane's ECO, its views and ``signoff run signoff/thp_lane.toml`` on the
result. The second pass is taken out again after this run.

Run
---

Route stage 12:04 to 12:55 at 6 threads, ECO 12:56 to 13:22 (two antenna
rounds), views to 13:25, sign-off to 13:44. The first pass repaired 141
slew and 30 capacitance misses with 82 buffers, as in C9; the second read::

  [INFO RSZ-0034] Found 46 slew violations.
  [INFO RSZ-0036] Found 2 capacitance violations.
  [INFO RSZ-0038] Inserted 17 buffers in 48 nets.

Results
-------

================================== =========== ===========
Figure                             C9          L16
================================== =========== ===========
routed, setup WNS (slow)           -0.036 ns   -0.404 ns
routed, setup endpoints            1           9
routed, hold WNS (fast)            -0.077 ns   -0.085 ns
routed, slew pins (slow)           7           0
routed, capacitance pins (slow)    1           1
sign-off                           PASS (29)   PASS (30)
sign-off setup slack               +0.174 ns   +0.001 ns
sign-off hold slack                +0.115 ns   +0.115 ns
cell area                          506,642 um2 507,460 um2
================================== =========== ===========

The second pass found 46 slew misses on nets that the first pass had split,
timed on their old global routes, and its 17 buffers left the routed lane
0.37 ns further from setup; the ECO closed it, but sign-off kept only
+0.001 ns. The one net over slew in C9 is repaired, and a capacitance miss
remains on another driver (``place14765/X``, 0.64 pF of 0.60 pF). With
T16, this is the reason the second pass was taken out again.
