Design review
=============

The architecture was reviewed before design work by working concrete cases
through it. Findings R1 to R15 come from that review, and R16 on were found
in later work. Findings S1 to S4 come from a review of the spare cell plan
(Floorplan and clocking plan, section Spare cells). Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
check that covers it. Model tests are in
``model/test_model.py`` and ``model/test_retri.py``. Bench runs are runs of the
top-level testbench, named by their test argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - No.
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With a swap armed for symbol S, a 64-tone update started in symbol
       S - 1 has rewritten only about 22 tones at S, so the new active set
       mixes two updates. A swap symbol behind the counter fires after the
       counter wraps, in the middle of a later update.
     - serious
     - UPDATE_START is refused during an update, an armed swap or a copy.
       SWAP_SYMBOL is refused during an update or a copy, while a lane write
       buffer holds a tone, and when S is not ahead by the wrap-aware compare.
       Each refusal sets a status bit.
     - bench runs swap (swap symbol equal to, behind and ahead of the counter,
       across the wrap, and requests while armed and during the copy), update
       and registers (swap and start during an update). Model tests
       test_update_refusals, test_swap_refusals and test_ahead_rule
   * - R2
     - The bit loading is rewritten tone by tone over 8 to 12 symbols while
       the coefficients change at one symbol. A tone sent with 8 bits against
       6 in the table (M of 16 against 8) is decoded wrongly.
     - serious
     - Every bit-load word holds an active and a shadow half, selected by the
       set bit of the tone. The host writes the shadow half, and the active
       halves are copied into the shadow halves after a swap.
     - bench run workload, in which a line joins with the second update and
       every tone before and after the swap is checked against the model.
       Model test test_bitload_shadow_write_and_copy
   * - R3
     - An engine sized at 100 cycles per tone cannot measure 100 or less over
       a 64-tone update, because its latency of about 124 cycles adds fill
       (6424 cycles, 100.4 per tone).
     - serious
     - The interval is designed at 96 cycles. The figure is measured from
       UPDATE_START to the last shadow write (UPDATE_CYCLES).
     - bench run update, FIGURE update_cycles_per_tone against the sign-off
       goal bench_max_update_cycles_per_tone
   * - R4
     - A register reset while the core synchronizes a request clears the
       address and data, and the core writes a mix. A core reset after the
       acknowledge is sampled clears the read data. A 5 ns register reset lets
       a late acknowledge answer the next request.
     - serious
     - The address, write-data, write-enable and read-data hold registers
       have no reset. After a register reset the front end takes no request
       until the synchronized acknowledge has been low for 8 clk_reg cycles.
       Minimum reset lengths are specified.
     - bench runs reg_reset and core_reset, with each reset at its minimum
       length in every cycle of a read and of a write, both resets together,
       and an access in the first cycle after each reset
   * - R5
     - A core reset returns the set select to 0 while set 0 is half written,
       so tones run on a mix of two updates. A first partial update after
       power-up has the same gap.
     - serious
     - A core reset clears COEF_VALID and FULL_UPDATE_DONE. The output data is
       zero until an update of all tones and its swap, and a swap is refused
       before that update.
     - bench run recovery, with a core reset during an update, between an
       update and its swap and during the copy. Model test test_core_reset
   * - R6
     - Beats are taken with no update running. A refused 64-tone update lets
       256 beats in, and every tone of the retry is two beats off.
     - serious
     - ``upd_ready`` is high only while an accepted update expects beats, and
       exactly six beats per tone are taken.
     - bench run update, with beats offered before any update, after refused
       starts and across a core reset
   * - R7
     - A post-swap copy started at the flip rewrites row 0 of the old set
       three cycles later, before the last tone of the old symbol (tone 0)
       has read it.
     - serious
     - Each lane starts its copy after the last read by a tone of the old
       set.
     - bench run workload, whose symbol before the second swap ends on tone 0.
       Model test test_tone_in_flight_keeps_old_set_until_copy
   * - R8
     - The lane has no TopMetal2, against the density rule of 25 to 70%.
     - serious
     - Not changed. Sign-off runs the DRC deck without density rules, and
       chip integration adds the fill. The TopMetal2 strap pattern over the
       lanes is fixed by the floorplan so that fill can be planned around it.
     - THP engine integration notes, section Metal fill
   * - R9
     - The storage figure of 184,320 bits counts both sets, not one.
     - minor
     - Figure corrected.
     - no test needed
   * - R10
     - The coefficient read takes three cycles, not two, so the latency sum
       is 34 with 12 spare.
     - minor
     - Latency budget corrected.
     - FIGURE latency_cycles of every bench run, against the sign-off goals
       bench_max_latency_cycles and latency_spread_cycles
   * - R11
     - SRAM input hold at the slow corner reaches 1.05 ns on data and 1.38 ns
       on address at large slews, not 0.85 ns.
     - minor
     - Hold budget of 1.2 ns, with about two delay cells per driven SRAM
       input reserved in the pin channels.
     - hold slack at the slow and fast corners in the sign-off of thp_lane
   * - R12
     - A registered scan_en drops during shift, and a reset register makes
       the assertion wait for a clock.
     - minor
     - Clocks, resets, test_mode and scan_en are not registered. The lane
       reset stage has asynchronous assertion and a test_mode bypass.
     - bench run core_reset, with a core reset while the clock is stopped.
       Planned: scan shift simulation through every chain
   * - R13
     - A synchronizer wrapper per kit breaks the rule that only memory and
       clock-gate wrappers differ between kits.
     - minor
     - ``thp_sync`` and ``thp_reset_sync`` are kit-neutral.
     - planned: sky130 reference synthesis from the same RTL
   * - R14
     - The lane reaches 56% only with halos near 20 um. The default of 40 um
       gives 71%.
     - minor
     - 20 um halo on edges without pins and a 60 um shared pin channel.
     - planned: utilization script on the placed and routed lane
   * - R15
     - Reflection vectors scaled to u^H u = 2 reach the square root of 2 and
       need one integer bit.
     - minor
     - Reflection elements are Q1.10 with range [-2, 2).
     - model test test_precode_matches_float_thp, whose reflection vectors
       are quantized from a floating-point QR
   * - R16
     - The post-swap bit-load copy overwrites a shadow value that the host
       has already written for the next update.
     - serious
     - BITLOAD writes are refused during the copy and while a swap is armed
       (BITLOAD_REFUSED).
     - bench runs workload (BITLOAD write during the copy) and swap (BITLOAD
       write with a swap armed). Model test test_bitload_shadow_write_and_copy
   * - R17
     - Reflection dot products overflow 12 bits for legal samples.
     - serious
     - Reflection state and dot products are 16 bits and saturate there. The
       output saturates at 12 bits, and the largest M is 512.
     - model tests test_reflection_overflow_is_not_wrapped,
       test_state_saturates_at_16_bits, test_output_saturates_at_12_bits and
       test_largest_constellation_fits_without_saturation. Bench run workload,
       whose tones include full-scale samples
   * - R18
     - Normalized feedback coefficients exceed the Q1.10 range, with L = 2.25
       when two receivers see the channel rows (1, 0, 0, 0) and
       (0.9, 0.4, 0, 0).
     - serious
     - A per-row exponent of 0 to 3 in spare bits of the set, and saturation
       with COEF_SATURATED. A zero diagonal sets ZERO_DIAGONAL.
     - model tests test_feedback_uses_row_exponent (the two rows of the
       finding), test_saturated_row and test_zero_column. Bench run workload,
       which compares both status bits with the model after a full update
       with zero, full-scale and strong-crosstalk channels
   * - R19
     - An asynchronous core reset can cut an SRAM access inside its hold
       window and corrupt the word.
     - serious
     - SRAM contents are undefined after a core reset. The host reloads the
       bit loading and runs an update of all tones and a swap before the
       output carries data.
     - bench run recovery. The gate-level runs of sign-off start from random
       memory contents
   * - R20
     - The engine's MAC operand stage held the operand select and the
       15-bit pre-additions, 7.4 ns of logic before wires; across the 3 mm
       that the engine takes in the strip the top placed at -3.38 ns.
     - serious
     - The pre-additions moved into the product stage, beside the
       multipliers. Same results bit for bit.
     - runs T2 and T3 (placed at -0.20 ns). Bench runs workload and update,
       whose output digest and update rate are unchanged
   * - R21
     - The update FIFO in the middle of the strip left a 270 um channel for
       the engine's east-west buses, which overflowed global routing.
     - serious
     - Both SRAMs at the ends of the strip.
     - run T4 global route
   * - R22
     - The tree builder clocked each lane SRAM 0.46 ns after its read-capture
       registers, through 20 delay buffers, and the top's FIFO SRAM 1.2 ns
       after the registers that address it. The lane missed setup by 1.10 ns
       on the read data and the top hold by 0.51 ns on the FIFO address.
     - serious
     - Delay buffers that reach SRAM clock pins only are removed after the
       tree (flow/clock_repair.tcl), so each SRAM is clocked before its
       registers. The same step buffers far clock-gate outputs and far
       registers.
     - runs L7 and T5; on the L7 placement the read path went from -0.15 to
       +1.89 ns
   * - R23
     - The engine's clock gate was closed through the first reset, so the
       gated registers saw no clock edge under reset. Simulation applies an
       asynchronous reset only on its edge, and 5 of 7 gate-level runs of the
       lane started with STATUS.COEF_SATURATED set.
     - minor
     - The gate also opens while the core reset is asserted.
     - gatesim of the lane on its L7 netlist with the new RTL: every run passes
   * - R24
     - The reciprocal square root's Newton step reassigned a signed variable
       from an expression of mixed signedness, which the two RTL readings of
       the rtl check took differently (26 registers of result_mantissa).
     - minor
     - The step is written with explicit signed operands and bit selects.
     - equal to the model on all 49,152 normalized mantissas; bench digest
       unchanged
   * - R25
     - The top's tree builder hung the engine's clock gate on the macro tree,
       ahead of the 22 delay buffers that meet the lanes' insertion delay, so
       the engine's 4,044 registers were clocked 0.91 ns before the top's
       other registers at the slow corner, and 234 of 286 port registers
       stood more than 0.5 ns from the clock's mean (port skew 1.24 ns).
     - serious
     - The ECO puts the tree's delay buffer in front of a clock gate whose
       registers run early, and takes off such buffers in surplus
       (flow/gate_balance.tcl).
     - run T7: port skew passes after rounds 3 and 5; one register, placed
       1 mm from its neighbours, stays 0.014 ns over after rounds 4 and 6
   * - R26
     - The floorplan's halo around the top's update FIFO SRAM left a cell row
       2.18 um under it, whose NWell stood 1.57 um from the SRAM's along its
       whole width (NW.b1 asks 1.8 um).
     - serious
     - The floorplan blocks 2.5 um under each top-level SRAM (flow/floorplan.py);
       the ECO did so in run T7.
     - run T7: DRC clean from round 4 on
   * - R27
     - The lane's complex multipliers hold about 8.5 ns of logic in their
       product stage, and run L9's lane closed only through useful skew after
       routing.
     - serious
     - Open. Moving the product's final sum into the next stage was tried and
       dropped: behind the MAC's output port it came out as a 5 ns ripple
       chain, and the next stage fell 0.38 ns short. A tighter ABC target
       changes nothing, since the flow's area script gave the same netlist
       at 9.435, 6.0 and 4.5 ns. With scan flops free to size and no rebuffer
       chains, the stage has 0.22 ns after the tree, and -0.105 ns at sign-off
       after the ECO's two rounds.
     - run L10
   * - R28
     - The flow's setup repair strung 506 sg13g2_buf_1 in chains of up to 35
       on side loads of the lane's accumulators, which then became the
       critical paths: -1.33 ns after the tree where the repair had reported
       -0.06 ns.
     - serious
     - The setup repair runs without its rebuffering move
       (SETUP_MOVE_SEQUENCE in both levels' configurations).
     - run L10: no rebuffer cell after the tree, setup +0.22 ns
   * - R29
     - The engine's sequencer drove both MAC units' operand selects from one
       set of registers, 1.3 to 1.5 mm along the strip from the selects;
       setup missed by 0.68 ns after six ECO rounds.
     - serious
     - Each MAC unit has its own registered copy of issue_op, issue_slot,
       issue_step and issue_step_start, kept apart in synthesis. A placement
       region for the engine was tried and dropped (doc/plan.rst).
     - bench: same output digests and latency 36; an induction proof in
       yosys (sat -tempinduct on the sequencer, not kept here) that each copy
       equals its original in every cycle from reset; run T8
   * - R30
     - The flat timing check read the kit's cell Liberty (revision 0.1.4, with
       pin capacitance ranges) while the flow and sign-off read the flow's
       copy (0.1.3), so it read setup 0.18 ns and hold 0.06 ns worse than
       sign-off on the same top paths, and 147 false misses in the lanes.
     - moderate
     - checks/flat_timing.py reads the flow's cell Liberty.
     - sessions on the T7 and L9 netlists: flat setup equals sign-off's
       -0.684 ns with the flow's cells
   * - R31
     - The lane's timing views read the nominal extraction, while sign-off
       scales capacitance by 1.12 at the slow corner and 0.88 at the fast;
       the slow view's clock-to-output read 33 to 128 ps short at the lanes'
       outputs, and its clock tree path 0.19 ns short.
     - moderate
     - Each view is written from the final extraction at its corner's scale
       (flow/lane_views.tcl), one corner per session.
     - the L9 views rewritten so: max_clock_tree_path 3.725 to 3.915 ns (slow)
   * - R32
     - At a release only the design's own bench counts for mutants. The
       lane's design bench was the top's testbench with the lane in place, by
       which 5 lane mutants survive: each is unreachable from the top with
       legal inputs or invisible at its outputs (a clock gate's test enable,
       the reset synchronizer's first stage, a saturation that the engine's
       vectors never reach, a repeated copy of the same row).
     - moderate
     - The lane's design bench is its own testbench (tb/thp_lane_tb.sv); the
       top's testbench covers the lane in place at the top.
     - signoff mutants on the lane: 28 of 30, 19 of 20 control
   * - R33
     - Scan chains were cut by place across clock-gate domains, so a shift hop
       ran from a free flop of the update FIFO into a gated flop of the engine
       across the strip, and missed hold by 0.06 ns after routing.
     - minor
     - Each chain takes the flops of one clock gate after another, each
       gate's flops in nearest-neighbour order (flow/scan_stitch.tcl), and
       hold is repaired after the tree with scan_en free. The serpentine
       order that came first doubled the top's scan wire (run T9).
     - check_floorplan and the scan shift check on the final netlists
   * - R34
     - The engine's MAC operand registers missed setup by 0.99 ns after the
       top's tree (run T9): from the units' copies of the program, 3.7 ns
       went to decoding the opcode, choosing sigma or tau and fanning the
       shift amount out to the shifter, before 5.4 ns of shifter and operand
       multiplexers.
     - major
     - Each unit's element select (one-hot), operand sources (one-hot) and
       element shift are registered a cycle ahead from the program that its
       copies load, the shift from the values that sigma, tau and their next
       values load at the same edge (rtl/thp_retri_datapath.sv). The schedule
       and the outputs are unchanged.
     - bench digests and FIGURE lines unchanged (latency 36, 90.797 cycles a
       tone); a scratch comparison of the old and new operands on every cycle
       of the seven bench runs; worst operand path on the synthesized netlist
       4.245 to 3.674 ns
   * - R35
     - The engine's MAC product stage missed setup by 2.06 ns at sign-off on
       run T11, on 71 endpoints. Its worst path (``a_im_1`` to
       ``term_common``) spent 2.8 ns of its 10.3 ns in the 17-bit
       pre-addition ahead of the multiplier, which R20 had moved there from
       the operand stage; the operand and accumulation stages read 0.0 to
       0.3 ns of slack on the same run, so neither can take the pre-addition
       back.
     - major
     - The complex product is formed from its four real products
       (rtl/thp_retri_cmac.sv): re = rr - ii and im = ri + ir, with a
       conjugated b and a negation applied as complemented terms and ones in
       the carry of the accumulation's carry-save sum, which keeps its
       number of terms. The paired unit takes its partner's four products and
       conjugation flag. Same results bit for bit: all products are exact
       and the 34-bit sums agree modulo 2^34.
     - bench digests and FIGURE lines unchanged (latency 36, 90.797 cycles a
       tone); top synthesis 40,846 cells and 842,776 um2, against 41,367 and
       835,022 um2 with the three-product form
   * - S1
     - One percent of the lane's cells in groups of two flops each comes to
       about 8,400 um2 with their ties, which puts the lane at 58.1%, over its
       bar of 58%.
     - serious
     - The lane's spares are budgeted by area, ties included: 24 groups of
       one flop, 4,442 um2.
     - the flow's line FLW-0934 (groups, cells, area) and the lane
       utilization check on the final database of runs L17 (57.7%), C10
       (57.6%) and C11 (57.3%)
   * - S2
     - A spare flop with a tied clock stops chain stitching (FLW 911, no
       clock port) and could not shift, and a spare hung on a full leaf of
       the tree later breaks the fanout limit of 8.
     - serious
     - Each spare flop is clocked from its domain's ungated clock net before
       the tree is built (``clk_core`` in the lane, ``clk_core`` or
       ``clk_reg`` by the nearest flop in the top), so the tree builder
       balances it.
     - FLW-0935 (spare flops by clock), the chains' lengths (FLW-0914), the
       scan shift check through all 20 chains and sign-off's clock and
       electrical checks on both levels of runs C10 and C11
   * - S3
     - Spares created after the global placement hook miss the scan chains,
       and spares created before it with dont_touch stop the tie merge.
     - major
     - The spares are created first in the hook, the chains are stitched and
       the ties merged (the spares' ties left alone), and only then are the
       spare gates, their ties and the tie nets marked dont_touch. The flops
       stay free, and the later stages check that every group is whole.
     - FLW-0937 and FLW-0941 in the flow's logs and check_floorplan's scan
       targets (every flop on a chain) on runs L17, C10 and C11; the tree's hold
       repair stopped on a dont_touch spare flop in the first attempt of L17
       (RSZ-3009), and the port clock's cleanup on a spare inverter in T17
       (ODB-0362)
   * - S4
     - One tie cell for a group of 11 to 22 tied inputs breaks the fanout
       limit of 8, which no repair can mend on dont_touch loads.
     - major
     - Each group has one ``sg13g2_tiehi`` and two ``sg13g2_tielo`` for its
       20 tied inputs, at most 8 on each.
     - sign-off's electrical check (fanout) on both levels of runs C10 and
       C11
