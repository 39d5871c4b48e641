# THP engine

The THP engine is the ordered Tomlinson-Harashima precoder of a four-line
G.fast vectoring processor. For each downstream tone it permutes the four
lines' constellation points into the tone's encoding order, subtracts the
lower-triangular feedback row by row with a modulo reduction, applies three
Householder reflections and sends the precoded vector out in line order. It
runs at 105.984 MHz on IHP SG13G2, with four hardened lane partitions (three
1024x64 SRAMs each) and a top level that holds the lanes, the
re-triangularization engine, the register port and two more SRAMs. The same
RTL is synthesized on sky130hd as a reference.

![thp_top after the ECO's two rounds (run T11): the strip of the top's own logic with the bit-load table and the update FIFO's SRAM above the four lanes](runs/thp_top_route.png)

![thp_lane after its ECO rounds (run L9): the three SRAMs stacked on the west, the pin channel between the lower two, and the logic band to the north](runs/thp_lane_route.png)

## Targets and results

The design is not signed off. The flow of this commit has not been run clean
from an empty build folder (`make signoff`). Its stages were run by level in
development runs: the top as run T11 (routed with no violation, two ECO
rounds, whole `signoff` run FAIL with setup -2.06 ns), the lane as runs L11
and L12. The databases of record from earlier flows stay L9 (lane, SIGNOFF
PASS) and T7 (top, SIGNOFF OPEN), which no committed script rebuilds. Figures
name the run (see `runs/README.rst`) and the commit that gave them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane, signed off | 9.435 ns, slow corner with OCV | signoff: setup +0.090 ns and hold +0.054 ns, in both modes at every corner, after eleven ECO rounds | L9, 81aa2df |
| Core clock, lane, after the tree | no ECO needed | +0.012 ns setup (the tree stage's own repair, placement estimate) | L11, 212b735 |
| Core clock, lane, routed before its ECO | within about 0.15 ns | -0.997 ns setup, -0.101 ns hold (the ECO's timer, extraction scaled as sign-off scales it); L10 -1.089 and -0.590 ns | L12, 4e8a939 |
| Core clock, lane, after the fixed ECO's two rounds | 9.435 ns, slow corner with OCV | signoff: setup -0.170 ns on 8 of 4,968 endpoints (the update into `u_mac_c/vector`, from the `tone_at[16]` select), hold met; every other check but record passes, DRC, LVS, antenna, electrical and clocks among them. L11: -0.067 ns on SRAM reads; L10: -0.105 ns on the product stage | L12, 4e8a939 |
| Electrical, lane | Liberty limits | signoff: no slew, capacitance or fanout miss at any corner | L9, 81aa2df; L10 too |
| Clocks, lane | clock slew 150 ps (typical), port skew 0.5 ns | 81 ps, 0.37 ns (SRAMs clocked ahead of their registers) | L8, 8d83d74 |
| DRC and LVS, lane | clean | DRC clean (the kit's 862 rules), LVS clean | L9, 81aa2df |
| Static IR drop, lane | 1.0% | passes in signoff (ir) | L9, 81aa2df |
| Core clock, top, after the fixed ECO's two rounds | 9.435 ns, slow corner with OCV | signoff: setup -2.064 ns on 71 of 12,037 endpoints, the engine MACs' multiplier stage (`a_im_1` to `term_common`); hold met at every corner, output hold -0.003 ns on `scan_out[15]` (slow) | T11, 4e8a939 |
| Core clock, top, six ECO rounds of changing scripts | 9.435 ns | signoff: setup -0.684 ns on 26 endpoints, hold -0.056 ns on 2 | T7, 3207219 |
| Core clock, top, after the tree | no ECO needed | -0.88 ns on 13 endpoints, TNS -3.8 ns (functional mode, placement estimate; T8 -3.07 ns and T9 -0.99 ns, TNS -21.9 ns); the misses moved from the operand selects to the MACs' multiplier stage | T11, 4e8a939 |
| Core clock, top, routed before its ECO | within about 0.15 ns | -3.08 ns setup, -0.56 ns hold, 483 slew, 175 capacitance and 9 fanout misses (the ECO's timer, extraction scaled as sign-off scales it) | T11, 4e8a939 |
| Electrical, top | Liberty limits | signoff: no slew, capacitance or fanout miss at any corner | T11, 4e8a939 |
| Clocks, top | clock slew 150 ps (typical), port skew 0.5 ns | 94 ps; port skew 0.439 ns (slow), 0 of 288 port registers over | T11, 4e8a939 |
| DRC and LVS, top | clean | DRC clean (the kit's main rules; its extra rules not run, as signoff allows over 10,000 cells), LVS clean; the lanes and SRAMs as black boxes | T11, 4e8a939 |
| Antenna, top | none | fails on one net: `upd_data[41]` at the ECO's hold cell, ratio 582 of 200 | T11, 4e8a939 |
| Static IR drop, top | 2.0%, fed at the ring only | VSS 0.81%, VDD 0.79% | T11, 4e8a939 |
| RTL against netlist (rtl) | every register and output | fails on T11: synthesis merged two of each unit's new operand-source registers into equal ones, so 164 operand registers read other registers than the RTL's; the RTL now holds no such duplicate (6bc5bd4, bench unchanged), not yet checked on a layout | T11, 4e8a939 |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, 789dd09 |
| Tones per symbol | at least 800 | 802 (lane interval 11 cycles), 800 served | bench, 789dd09 |
| Update, 64 tones | at most 100 cycles a tone | 90.8 | bench, 789dd09 |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | bench-top, 789dd09 |
| Mutants, lane | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 by the lane's own testbench, its design bench since this round, so that they count at a release | bench-lane, 789dd09 |
| Coverage | 90% of lines and branches | top 99.3% and 98.6%; lane 97.7% and 95.2% | CI, 789dd09 |
| Top cells | at most 1.5 x 28,000 | 38,457 logic cells (buffers and ties aside) | T11, 4e8a939 |
| Lane cells | about 18,000 | 30,553 synthesized cells at 3 MACs | L10, this round |
| Partition utilization | 56% within 2 points | 57.8% on the lane after its ECO (`make lane-check-routed`, now part of `make signoff`) | L10, this round |
| Channels between partitions | at most 40 um | 30.24 um | T7, 3207219 |
| Outline | 2:1 landscape, four partitions in one row; die area goals | 4368.48 x 2184.42 um (2.000); lane 1,780,859 um2 of 1,781,000 (L9), top 9,542,595 um2 of 9,543,000 (T7) | L9 and T7 |
| IR share | 3% per rail | VDD 0.06% lane + 0.62% top = 0.68%, VSS 0.69% (checks/ir_share.py) | L9 and T7 |
| TopMetal2 spacing (TM2.bR) | none | 0 on the top's GDS (checks/tm2_spacing.py) | T7, 3207219 |
| Scan shift | every chain | lane: 4 chains of 592 flops; top: 20 chains, 14,911 flops with the lanes (checks/scan_shift.py, final netlists) | L9 and T7 |
| Four-state simulation | no unknown control output after reset | 0 of 11,768 samples, on the RTL and on the final netlists | L9 and T7 |
| Flat timing | both modes, slow and fast | fails with the top: setup -0.684 ns (functional, slow), hold -0.068 ns (fast, both modes), now that the check reads the flow's cell Liberty as sign-off does (it had read -0.867 and -0.130 with the kit's later revision); every driver annotated (checks/flat_timing.py) | L9 and T7, this round |
| sky130 against IHP | identical outputs, same latency, at most 46 cycles | identical output digests on the RTL, the sky130 reference and the IHP final netlists, latency 36 (checks/compare_ref.py) | L9, T7 and ref |
| sky130 reference | synthesized, bench passes | 124,230 cells, bench passes (`--only lock,design,bench,size`) | ref, 789dd09 |

## What is closed and what is open

Closed: the specification, the reference model with its tests, the RTL at 3
MACs per lane, the top-level testbench (7 runs) and the lane-level testbench
(3 runs), coverage and mutants of both levels at their bars (the lane's at a
release too), the constraints for both modes, the sign-off configurations,
the sky130 reference, the project's own checks (each seen to fail on a bad
input), and CI (11 steps, passed in a fresh clone at commit 4bc5f4d, in about 8 minutes).

Changes of this round, each where its cause lay:
- RTL: each MAC unit's element select, operand sources and element shift are
  registered a cycle ahead from the program that its copies load, which took
  the operand selects from -0.99 ns after the tree (T9) out of the misses
  (T11); bench digests unchanged (doc/design_review.rst, R34).
- Floorplan: the bit-load table sits 240 um from the west edge, and the
  strip's ends carry a density limit for global placement (T9).
- Scan chains run in nearest-neighbour order within each clock gate's flops
  (mean hop 35 um, against 52 um in serpentine bands).
- Clock tree: the top's tree takes sg13g2_buf_8 at a repeater every 200 um
  (33,000 um2 against 76,000 um2), the lane's a repeater every 200 um; SRAM
  delay buffers come off past the tree builder's dummy loads (L11).
- Routing: the top routes globally at 0.35, 0.2 and 0.1 with no overflow in
  under two minutes, and detailed routing ends clean in 29 minutes (T11);
  its ECO routes with the same reductions. The lane keeps 10% on Metal4 and
  up.

Step times of T11 at 8 threads: synthesis 42 s, floorplan 17 s, placement
5.4 min, tree 4.1 min, global route 4.3 min, detailed route 29 min, ECO
rounds 33 and 25 min, final 3 min. The lane's detailed route took 37 to 43
minutes at 6 threads. `make signoff` has not been timed end to end.

Open, with the reason:
- Neither level is signed off by the flow of this commit, and the clean
  `make signoff` has not been run.
- Top setup: -2.06 ns on the engine MACs' multiplier stage. Each MAC unit
  (106,000 um2) spreads over 0.9 to 1.2 mm of the strip, and the stage that
  has 2.2 ns to spare on the synthesized netlist crosses wires that need
  repeaters. Regions that held each unit's cells failed in global placement
  (divergence at 500 um, an over-full strip at 700 um), and the flow's repair
  after global routing left -1.63 ns (runs/top_t11.rst).
- Both levels' routed databases before the ECO miss by far more than the
  placement estimate reads: extraction gives 1.22 times the estimate's wire
  capacitance on the top (1.32 on nets over 100 fF) before sign-off's scale
  of 1.12. The top's ECO left -1.60 ns by its own timer and sign-off read
  -2.06 ns.
- Top antenna: the ECO's hold repair put a delay cell on an input port's own
  net, which the flow's antenna check passes and sign-off does not.
- Top RTL comparison: fixed in the RTL at 6bc5bd4, not yet checked on a
  layout. The `macros` failure of T11's run comes from a lane LEF of an
  earlier obstruction script that the development run placed with, which the
  flow does not use.
- Flat timing has not been run on T11.
- Lane setup: -0.170 ns on 8 endpoints after the ECO (run L12), where the
  ECO's own timer read +0.164 ns. The select from `tone_at[16]` runs
  through an sg13g2_nor2_2 at 119 fF and sg13g2_buf_1 fan-out buffers that
  no repair sized. The product stage and the SRAM reads met.
- The kit's extra DRC rules were not run on the top (signoff's
  `extra_rules = false`, allowed for a design of over 10,000 cells).

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 and sky130 kits, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: model tests, the top's and the lane's bench with mutants and coverage, the lane through global placement, early sign-off of every level |
| `make bench` | `signoff run signoff/thp_top.toml --only lock,design,bench,mutants` |
| `make bench-top`, `make bench-lane` | bench, mutants and coverage of one level, in a folder of their own |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-place`, `make lane-route`, `make lane-eco` | the lane's flow up to a stage, one database per stage; the ECO works on the routed lane in a flow variant of its own |
| `make lane-abstract-early` | the lane's LEF and Liberty views after its tree, from which the top is placed and routed |
| `make lane-abstract` | the routed lane's LEF and Liberty views, one corner per session, at sign-off's extraction scale |
| `make top-place`, `make top-route`, `make top-eco` | the same for the top |
| `make ref` | the sky130 reference synthesis |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own checks; independent steps run side by side, and `build/stage_times.log` records each step's start and end |
| `make checks`, `make checks-fail` | the project's own checks on the final netlists and databases, and each check on a bad input |

A stage restarts only when the content of its inputs changes (a hash per
stage in the build folder). Where the inputs of a built stage changed, the
flow stops and asks for `RESTART=1`, or for `make LEVEL-accept STAGE=...`
when the change does not reach that level (`make LEVEL-eco-accept` for the
ECO's scripts). Note that the top's floorplan depends on the lane's stages, so
a top target can restart the lane; run the two levels from one `make`. Thread
counts are pinned (lane 6, top 8, top ECO 12), because placement and routing
depend on them. The ECO runs the same script (`flow/eco.tcl`) in each of its
two rounds at each level.

The test command is `bash .ci/run`.
