T1: top placement with the rebuilt engine
=========================================

The top was synthesized with the three-MAC lane as a hardened block (its
placed timing views) and the rebuilt re-triangularization engine, and placed
on the 4367.76 x 2180.38 um floorplan. Synthesis gave 42,426 cells for the
top's own logic, ABC buffers included.

::

  detailed place report_wns   wns max -3.38
  detailed place report_tns   tns max -159.16
  u_retri/u_datapath/g_mac[0].u_mac/b_left_1[12]/D    required 8.73  actual 12.10  -3.38 (VIOLATED)
  u_retri/u_datapath/g_mac[0].u_mac/b_right_1[12]/D   required 8.72  actual 12.09  -3.37 (VIOLATED)
  u_bitload_table/u_sram/u_macro/A_ADDR[3]           required 0.60  actual 0.62   -0.02 (VIOLATED)

Every failing path of weight ends at the operand pre-add registers of the
engine's three-multiplier complex MACs. The engine's own synthesis, with
Booth multipliers, a log-depth adder map and ``-arith_tree``, had left
+0.09 ns on these paths before placement; the flow's synthesis of the top
uses the stock ABC script in area mode and maps the same adders as ripple
chains, which costs about 3.5 ns. The fix is either the engine's synthesis
settings in the top's synthesis script or one more register stage in the
pre-add, which the engine's fixed-latency program would have to absorb. The
placement target of the top (WNS no worse than -0.47 ns, 5% of the period) is
not met by this run. The clock tree, routing and every later stage were not run
on the top.
