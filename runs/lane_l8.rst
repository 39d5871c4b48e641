L8: lane with its SRAMs clocked early, two ECO rounds
======================================================

The lane of commit 8d83d74 restarted from its clock tree with
``flow/clock_repair.tcl``. The step removed 40 delay buffers that reached SRAM
clock pins only, and gave 102 registers of the pin channel, which the tree
builder had left on nets up to 1.1 mm from their driver, 38 buffers of their
own. On the placement the SRAM read path went from -0.15 to +1.89 ns.

The flow's repair after global routing was tried once. It moved a buffer 363
um and its incremental route stopped on congestion (GRT-0116), so the lane
skips it again. Global routing without it had no overflow, and detailed
routing ended with no violation after one round of antenna repair.

The ECO ran two rounds, each on parasitics extracted from the round before:

::

  round 1 before   setup -1.010 ns, hold -0.807 ns (flow constraints, scan_en free)
                   worst: u_reflect/u_mac_c coefficient_re to product_im, 9.6 ns of logic
  round 2 before   functional mode: setup -0.005 ns, hold +0.047 ns

The whole ``signoff run signoff/thp_lane.toml`` on the result (ECO script of
commit d55b0dd, signoff configuration of commit df2d290) passed 23 checks, among them clocks
(port skew 0.37 ns, clock slew 81 ps at the typical corner), routing, drc
(862 rules, no marker), lvs, gatesim, rtl, coverage (97.7% of lines, 95.2% of
branches by the design's bench) and mutants (28 of 30, 19 of 20). It failed:

::

  slack       setup/func/slow: -0.479 ns, u_store/upper_load to sram_write_data[110];
              19 of 4968 endpoints. Hold +0.039 ns at the fast corner
  electrical  slew/func/slow: 31 pins over, worst u_sram1 A_ADDR[4] 2.05 ns (at most 0.595)
              capacitance/func/typ: u_sram2 A_DOUT[63] 96.2 fF (at most 64)
  record      figures differ from runs/signoff.csv (L7)

The address and enable wires of the two lower SRAMs come from the logic band,
730 um over the upper SRAM, and repair_design, which buffers along a wire,
finds no site over an SRAM. The setup miss is the chain of 10 buffers that
the placement's fanout repair built for ``upper_load`` (239 loads). Run L9
takes both into the ECO: a buffer beside each SRAM pin that misses its limit,
and deep buffer trees rebuilt balanced by place.
