L11: the lane with a repeater every 200 um in its tree
======================================================

Run L10 missed sign-off by 0.105 ns on one endpoint of the product stage
(``u_reflect/u_mac_c/cross_re[0]`` to ``product_im[24]``). Its capture
register was clocked 0.43 ns before its launch register, although both sit
behind the same clock gate, twelve buffers down: the two branches part right
below the gate, and the sign-off derates of 5% on the 1.1 ns of buffers after
that point, with unequal branch loads (144 against 47 fF), gave 0.24 ns of the
skew. With a repeater every 200 um instead of 100 um the tree is shallower.
L11 changed that alone, through ``make lane-abstract``. A stronger
timing-driven weight in global placement (``-timing_driven_net_weight_max
5``) was tried on the way and left the MAC's cells where they were (u_mac_c's
area in each part of the lane within 0.1% of L10's), so it was taken out.

Global routing first ended one Metal5 track over at 15% reduction on Metal4
and up, and the flow's incremental route after it stopped on that
(``GRT-0116``). Letting the incremental routes allow congestion moved the
failure to the estimate after the antenna repair (``EST-0005``), so Metal4
and up now keep 10%, and global routing ends with no overflow.

Results
-------

===================================== ============== ==============
Figure                                L10            L11
===================================== ============== ==============
setup after the tree (repair's timer) +0.219 ns      +0.012 ns
detailed route                        (by hand)      43.5 min, 0
                                                     violations
ECO round 1, before / after           -1.089 / (not  -1.756 / -0.075
                                      kept)
ECO round 2, before / after           -0.178 / +0.03 -0.475 / -0.076
sign-off setup, slow                  -0.105 ns, 1   -0.067 ns, 3
                                      endpoint       endpoints
sign-off hold                         met            +0.071 ns
checks passing                        28             28 (DRC, LVS,
                                                     electrical,
                                                     clocks)
===================================== ============== ==============

(ECO figures are the ECO's own timer on the extracted database in the
functional mode, before and after its setup repair.)

The product stage closed: its endpoints no longer appear among the five
worst. The three misses are SRAM reads, ``u_sram1/u_macro/A_DOUT[43]`` to
``u_store/read_word[107]`` (-0.067 ns), ``[108]`` and ``[125]``. Their SRAM was
clocked 2.67 ns after the clock port, through 17 of the tree builder's delay
buffers, and their capture registers at 2.38 ns, so the read lost 0.29 ns,
where the plan has the SRAMs clocked about 1.5 ns ahead. The tree stage's
step that takes such buffers off found them in front of a branch that
carried two SRAMs and one of the tree builder's dummy loads, and kept them,
because the dummy load is not an SRAM. Dummy loads no longer count in that
test (``flow/clock_repair.tcl``); run L12 rebuilds the lane from placement
with it and with the scan order of run T9.

The record check failed as in L10: the lane's bench no longer prints the
figures that L9's record holds, and power reads 49.1 mW against 38.2 mW.
