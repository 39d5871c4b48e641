C12: clean make signoff of b248f35, confirmation of release 1.4
================================================================

Run C12 is ``make signoff`` from a fresh clone of commit b248f35 with an
empty build folder, started at 07:10 on 2026-12-28. Against run C11
(bfb60bc) the commit changes no input of a layout stage: it adds the sky130
reference synthesis with one job (2c9ad44), the stamp check's dating of
every level at once (2fa05fb), the hand-off scripts and documents. Beside
it ran the kit's extra DRC rules on C11's top GDS and CI of b248f35.

The run ended at 09:39 (2 h 29 min) with exit 0: signoff-lane, signoff-top,
signoff-ref, signoff-model, signoff-figures and signoff-checks all reported
0. **thp_lane: SIGNOFF PASS (29 checks). thp_top: SIGNOFF PASS (30
checks).** The sky130 reference step passed under ``-j8``.

Its figures equal C11's: ``runs/signoff.csv`` as ``--record`` rewrote it is
the file that C11 wrote, byte for byte (lane setup +0.463 ns, hold +0.114
ns, 507,861 um2, 48.76 mW; top setup +0.389 ns, hold +0.037 ns, 876,742
um2, 247.14 mW), and so are every project check's figures (flat timing
+0.388/+0.037 ns, strict antenna no gate over 200, scan 20 chains of 15,202
flops, IR 0.86% a rail). The GDS files of the two runs differ from byte 18
on, where the header carries its date; their geometry was not compared.
``signoff run --release`` and ``make handoff`` were not run on C12.

After the run, ``make lane-abstract top-eco`` and then ``make -j8 -k
lane-abstract top-eco`` on its finished build redid no stage: every stage of
both levels reported nothing to be done and both ECOs and the lane's views
were up to date, where after C11 the second ``make signoff`` (``-j8``) had
begun to rebuild the top from its synthesis before commit 2fa05fb.
