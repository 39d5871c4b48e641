T16: the top's route with a second repair pass on global routes
================================================================

Development run T16 routes the top of release 1.3 again with a second
``repair_design`` pass on global routes (commit 1869cef), from run C9's
database after the tree, copied into a build folder of its own. Lane run
L16 (``runs/lane_l16.rst``) ran beside it with the same change. The
second pass is taken out again after this run.

Cause
-----

In C8 and C9 the top's routed database before its ECO carried two fanout
misses, ``load_slew31850`` and ``load_slew31852``: two ``sg13g2_buf_8``
that the slew repair on global routes (``flow/grt_repair.tcl``) had
inserted with 38 and 35 loads. ``repair_design`` does not check the fanout
of the buffers that it inserts within the same pass.

Run
---

``make -j2 RESTART=1 lane-route top-route`` at 8 threads for the top,
12:07 to 13:30, beside L16; the ECO's first extraction alone and ``make
top-figures`` after it. The top's ECO and sign-off were not run.

The first pass repaired 26 slew, 1 fanout and 28 capacitance misses with 49
buffers, as in C9. The second pass read::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0035] Found 2 fanout violations.
  [INFO RSZ-0036] Found 2 capacitance violations.
  [INFO RSZ-0038] Inserted 13 buffers in 6 nets.

Detailed routing ended with 0 violations and 0 antenna nets.

Results
-------

Routed database before the ECO, functional mode, on the ECO's first
extraction scaled as sign-off scales it:

================= =========== =========== =========
Figure            C9          T16         Change
================= =========== =========== =========
setup WNS (slow)  -0.340 ns   -0.229 ns   +0.111 ns
setup endpoints   2           3
hold WNS (slow)   -0.228 ns   -0.159 ns   +0.069 ns
hold WNS (fast)   -0.167 ns   -0.115 ns   +0.052 ns
slew pins (slow)  0           2
capacitance pins  1           0
fanout pins       2           0
================= =========== =========== =========

The fanout misses are gone, and so is the capacitance miss of
``u_bitload_table/_699_/X``. Two new slew misses stand on the bit-load
table's SRAM data inputs (``A_DIN[17]`` at 0.82 ns and ``A_DIN[1]`` at
0.81 ns against the SRAM's 0.60 ns). Together with L16, where the lane's
setup before its ECO fell from -0.036 to -0.404 ns, the change does not
take the misses away and was taken out of the flow again. The second pass
times the nets that the first pass split on their old global routes, which
the flow does not route again between the two passes. Routing those nets
before the second pass, or repairing only fanout there, was not tried.
