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

![thp_top after its ECO rounds (run T7, round 6 of record): the strip of the top's own logic and its two SRAMs above the four lanes](runs/thp_top_route.png)

![thp_lane after its ECO rounds (run L9): the three SRAMs stacked on the west, the pin channel between the lower two, and the logic band to the north](runs/thp_lane_route.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit that gave them.
The lane is signed off: its whole `signoff` run ends SIGNOFF PASS (run L9,
28 checks). The top is not: its whole run of record (run T7, round 6 of its
ECO, commit 3207219) ends SIGNOFF OPEN, with 27 checks passing, DRC and LVS
among them, and slack, electrical and clocks open, their misses in
`signoff/pending`. The figures of this README come from the runs and commits
named in each row; the project's checks ran on the final netlists of runs L9
and T7, from the tree of commit 3207219.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 9.435 ns, slow corner with OCV | signoff: setup +0.090 ns and hold +0.054 ns, in both modes at every corner | L9, 81aa2df |
| Electrical, lane | Liberty limits | signoff: no slew, capacitance or fanout miss at any corner | L9, 81aa2df |
| Clocks, lane | clock slew 150 ps (typical), port skew 0.5 ns | 81 ps, 0.37 ns (SRAMs clocked ahead of their registers) | L8, 8d83d74 |
| DRC and LVS, lane | clean | DRC clean (the kit's 862 rules), LVS clean | L9, 81aa2df |
| Static IR drop, lane | 1.0% | passes in signoff (ir) | L9, 81aa2df |
| Core clock, top, placed | within 5% of the period (-0.47 ns) | -0.078 ns after the tree's repair | T6, 8d83d74 |
| Core clock, top, routed | 9.435 ns, slow corner with OCV | signoff: setup -0.684 ns on 26 of 11872 endpoints (functional, slow), hold -0.056 ns on 2 (fast), after six ECO rounds | T7, 3207219 |
| Electrical, top | Liberty limits | signoff: one capacitance pin, 311 fF of 300, at the slow corner; no slew or fanout miss | T7, 3207219 |
| Clocks, top | clock slew 150 ps (typical), port skew 0.5 ns | 56 ps; port skew 0.514 ns on 1 of 286 port registers (slow corner) | T7, 3207219 |
| DRC and LVS, top | clean | DRC clean (the kit's main rules; its extra rules not run, as signoff allows over 10,000 cells), LVS clean; the lanes and SRAMs as black boxes, each lane signed off | T7, 3207219 |
| Static IR drop, top | 2.0%, fed at the ring only | passes in signoff (ir) | T7, 3207219 |
| RTL against netlist (rtl) | every register and output | passes | T7, 3207219 |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, 96d2579 |
| Tones per symbol | at least 800 | 802 (lane interval 11 cycles), 800 served | bench, 96d2579 |
| Update, 64 tones | at most 100 cycles a tone | 90.8 | bench, 96d2579 |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | T7, 3207219 |
| Mutants, lane | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 with the lane bench (25 and 15 with the top's bench alone) | L9, 81aa2df |
| Coverage | 90% of lines and branches | lane 97.7% and 95.2% by the design's bench; top passes | L9 and T7 |
| Lane cells | about 18,000 | 29,389 logic cells at 3 MACs (34,582 at 4) | synthesis, 713a8d7 |
| Partition utilization | 56% within 2 points | 57.7% on the routed lane of L7 (flow/check_floorplan.py); not measured on L9 | L7, 458cd25 |
| Channels between partitions | at most 40 um | 30.24 um | T6, 8d83d74 |
| Outline | 2:1 landscape, four partitions in one row | 4368.48 x 2184.42 um (2.000) | T6, 8d83d74 |
| Top's global route | no overflow | 0 on Metal2 to TopMetal2 | T6, 8d83d74 |
| IR share | 3% per rail | VDD 0.06% lane + 0.62% top = 0.68%, VSS 0.69% (checks/ir_share.py) | L9 and T7 |
| TopMetal2 spacing (TM2.bR) | none | 0 on the top's GDS (checks/tm2_spacing.py) | T7, 3207219 |
| Scan shift | every chain | lane: 4 chains of 592 flops; top: 20 chains, 14,911 flops with the lanes (checks/scan_shift.py, final netlists) | L9 and T7 |
| Four-state simulation | no unknown control output after reset | 0 of 11,768 samples, on the RTL and on the final netlists | L9 and T7 |
| Flat timing | both modes, slow and fast | fails with the top: setup -0.867 ns (functional, slow), hold -0.130 ns (fast, both modes); every driver annotated (checks/flat_timing.py) | L9 and T7 |
| sky130 against IHP | identical outputs, same latency, at most 46 cycles | identical output digests on the RTL, the sky130 reference and the IHP final netlists, latency 36 (checks/compare_ref.py) | L9, T7 and ref |
| sky130 reference | synthesized, bench passes | 123,100 cells, bench passes | ref, 96d2579 |

## What is closed and what is open

Closed: the specification, the reference model with its tests, the RTL at 3
MACs per lane (frozen: the two changes that the last runs called for are in,
see below), the top-level testbench (7 runs) and the lane-level testbench (3
runs), coverage and mutants of both levels at their bars, the constraints for
both modes, the sign-off configurations, the sky130 reference, the project's
own checks (each seen to fail on a bad input), CI, and both IHP levels routed
to GDS with whole `signoff` runs. The lane is signed off (SIGNOFF PASS); the
top passes 27 checks, DRC, LVS and IR drop among them.

RTL changes made in this round, each called for by a run, and none left
before freeze:
- The engine's clock gate also opens while the core reset is asserted. The
  lane's gate-level runs (L7) started with a random STATUS.COEF_SATURATED in 5
  of 7 runs; gatesim now passes at both levels.
- The reciprocal square root's Newton step is written with explicit signed
  operands; the rtl check now passes at the top (T6, T7).

No RTL change is made for the top's remaining setup misses: they start at
the sequencer's issue_op[3], 1.3 to 1.5 mm along the strip from the operand
selects that it drives, and steps on the routed database (an earlier clock
for that register from a nearby node, or placing it by its loads) may still
take their 0.7 ns. If they cannot, the RTL change would be a copy of
issue_op and issue_slot for each MAC, placed by its loads; it is not made.

Open, with the reason:
- The top's timing (run T7, round 6 of its ECO): setup -0.684 ns on 26
  endpoints at the slow corner, the engine's operand selects driven from its
  sequencer, which sits 1.3 to 1.5 mm along the strip from them
  (issue_op[3]); hold -0.056 ns on 2 endpoints at the fast corner, from the
  update FIFO into the engine's scan inputs. Flat timing of the top with its
  lanes reads setup -0.867 ns and hold -0.130 ns.
- The top's electrical limits: one capacitance pin, a repair buffer at 311
  fF of 300.
- The top's port skew: 0.514 ns against 0.5 ns on one of 286 port
  registers, u_distributor/bitload_address[3], an input register placed 1 mm
  from its neighbours, after the last round took two delay buffers off the
  engine's clock gate and lowered the clock's mean.
- The top's first try of its sixth ECO round was discarded: it clocked 26
  port registers up to 1 ns earlier and hung an early-clock buffer on the
  engine's clock gate output, and sign-off read hold -0.74 ns on 328
  endpoints and two tree buffers over the fanout limit (runs/top_t7.rst).
  The round of record ran from round 5 again with the port-clock pull taken
  out and early-clock nodes only from nearby buffers.
- The top's stages up to routing (run T6) were built on the lane's views of
  run L7, and its ECO rounds on the signed-off lane's (run L9); the merged
  GDS holds the signed-off lane. A `make` in that build folder therefore
  finds the top's floorplan inputs changed and asks for `RESTART=1`; a clean
  build makes every stage on the final lane.
- Both levels' databases of record took several ECO rounds (lane eleven, top
  six), and the ECO script grew between them (runs/lane_l9.rst,
  runs/top_t7.rst). A clean `make` runs the final script in each round;
  that build was not made here.
- The lane's extra bench counts for the mutants check outside a release
  only; by the top's bench alone the lane has 25 of 30.
- The kit's extra DRC rules were not run on the top (signoff's
  `extra_rules = false`, allowed for a design of over 10,000 cells); they
  had run 78 minutes without ending on run T5.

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
