L14: the lane with its slew and capacitance repaired on global routes
=====================================================================

Run L14 took L13's tree database (the tree stage's new clock fanout split and
port clock relink change nothing on the lane: no clock net of L13's tree has
more than 8 loads, and the lane has no port clock step) and routed it with the
repair on global routes (``flow/grt_repair.tcl``). Scripts as of commit
ea38f4f, through make at 6 threads; the tree stage's database was restored
from a copy after a top make had cleaned it (see below).

Stages
------

=========================== ========= ===========================================
Stage                       Time      Result
=========================== ========= ===========================================
route: global route,        44.2 min  on L13's tree database this repair found
repair on its routes,                 136 slew and 38 capacitance misses at the
global route again,                   flow's margins and inserted 81 buffers
detailed route                        (scratch run of the same step); detailed
                                      route clean
ECO round 1                 12.8 min  see below
ECO round 2                 stopped   signal 11 in the global router's callback
                                      on its first resize (twice)
fill, report, GDS, views    about     from round 1's database
                            4 min
whole signoff run           about     -j 4, out of build/signoff/thp_lane_l14
                            18 min
=========================== ========= ===========================================

The route stage ran beside a top make that, seeing the tree stage's scripts
changed, restarted the lane's tree and deleted the lane's tree and route
databases and the running detailed route's log; that make was stopped, the
route was started again from the restored tree database, and the times above
include CPU shared with the top's stages.

Figures before the ECO
----------------------

From ``make lane-figures`` (L14's routed database with the ECO's first
extraction; placed and tree rows are L13's, the same databases):

======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======
database mode  corner setup WNS setup TNS setup ends hold WNS hold TNS hold ends slew cap fanout
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======
5_route  func  slow   0.070     0.000     0          0.097    0.000    0         2    1   3
5_route  func  fast   2.098     0.000     0          -0.042   -2.716   107       0    0   3
5_route  shift slow   27.214    0.000     0          0.097    0.000    0         2    1   3
5_route  shift fast   28.663    0.000     0          -0.042   -2.717   107       0    0   3
======== ===== ====== ========= ========= ========== ======== ======== ========= ==== === ======

Against L13's routed database (-0.791 ns, 97 slew, 31 capacitance and 6
fanout misses) the repair on global routes left setup met and 2 slew, 1
capacitance and 3 fanout misses before the ECO.

ECO
---

======= ================================ ============ ===========
Round   Step                             Setup (ns)   Hold (ns)
======= ================================ ============ ===========
1       before (functional, after the    +0.070       -0.071
        slew repair: 22 buffers)
1       after setup repair               +0.269
1       after 251 hold buffers           -0.094 (both
                                         modes)
2       before (fresh extraction,        +0.145       +0.071
        functional)
======= ================================ ============ ===========

Round 1 routed 1,704 nets again and inserted 27 antenna diodes. Round 2's
setup repair (0.25 ns margin on a database at +0.145 ns) stopped with signal
11 twice: first in buffer removal (``GlobalRouter::getPinGridPositions``),
then, with buffer removal left out, in its first resize
(``GlobalRouter::addDirtyNet``). A setup repair alone on the routed database
stopped the same way; with ``grt::clear_route_guides`` first it ran, so each
round now clears the guides read back with the database
(``flow/eco_new_nets.tcl``). L14's final database is round 1's.

Sign-off
--------

``signoff run signoff/thp_lane.toml`` on L14: 29 checks pass; record fails,
because the figures moved from those recorded in runs/signoff.csv and the run
was not a ``--record`` run.

==================================== ==========================
Figure                               L14 (L13)
==================================== ==========================
setup, functional, slow              +0.140 ns (+0.313)
setup, functional, fast              +1.945 ns (+1.992)
hold, worst                          +0.070 ns (+0.048)
port skew                            0.357 ns (0.324)
clock slew                           67 ps (84)
cell area                            524,708 um2 (522,564)
power                                48.76 mW (48.56)
IR drop                              0.07% (0.06%)
mutants (all, control)               93.3%, 95%
==================================== ==========================
