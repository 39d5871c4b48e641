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

The design is not signed off. The databases of record are still those of
runs L9 (lane, whole `signoff` run SIGNOFF PASS) and T7 (top, SIGNOFF OPEN),
made at commit 3207219 by ECO rounds whose scripts changed from round to
round, so no committed script rebuilds them. This round moved each of their
fixes into the flow stage where its cause lies and cut the ECO to one script
run twice a level; the flow of this commit has not yet been run clean from an
empty build folder (`make signoff`), which is the next work. Runs L10 (lane)
and T8 (top) are development runs of the new flow, and their figures below
are figures before the ECO (runs/lane_l10.rst, runs/top_t8.rst). Figures
name the run (see `runs/README.rst`) and the commit that gave them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane, signed off | 9.435 ns, slow corner with OCV | signoff: setup +0.090 ns and hold +0.054 ns, in both modes at every corner, after eleven ECO rounds | L9, 81aa2df |
| Core clock, lane, after the tree | no ECO needed | +0.219 ns setup, +0.050 ns hold (the tree stage's own repair, placement estimate) | L10, this round |
| Core clock, lane, routed before its ECO | within about 0.15 ns | -1.089 ns setup, -0.590 ns hold, 219 slew, 56 capacitance and 8 fanout misses (extraction scaled as sign-off scales it) | L10, this round |
| Core clock, lane, after the fixed ECO's two rounds | 9.435 ns, slow corner with OCV | signoff: setup -0.105 ns on 1 of 10,283 endpoints (the product stage of u_mac_c), hold +0.045 ns; 28 checks pass, DRC, LVS, electrical and clocks among them | L10, this round |
| Electrical, lane | Liberty limits | signoff: no slew, capacitance or fanout miss at any corner | L9, 81aa2df; L10 too |
| Clocks, lane | clock slew 150 ps (typical), port skew 0.5 ns | 81 ps, 0.37 ns (SRAMs clocked ahead of their registers) | L8, 8d83d74 |
| DRC and LVS, lane | clean | DRC clean (the kit's 862 rules), LVS clean | L9, 81aa2df |
| Static IR drop, lane | 1.0% | passes in signoff (ir) | L9, 81aa2df |
| Core clock, top, routed | 9.435 ns, slow corner with OCV | signoff: setup -0.684 ns on 26 of 11872 endpoints (functional, slow), hold -0.056 ns on 2 (fast), after six ECO rounds | T7, 3207219 |
| Core clock, top, after the tree | no ECO needed | -1.71 ns by the tree stage's repair, -3.07 ns timed on the database it wrote; the misses start at the MAC units' own copies of the decoded program | T8, this round |
| Electrical, top | Liberty limits | signoff: one capacitance pin, 311 fF of 300, at the slow corner; no slew or fanout miss | T7, 3207219 |
| Clocks, top | clock slew 150 ps (typical), port skew 0.5 ns | 56 ps; port skew 0.514 ns on 1 of 286 port registers (slow corner) | T7, 3207219 |
| DRC and LVS, top | clean | DRC clean (the kit's main rules; its extra rules not run, as signoff allows over 10,000 cells), LVS clean; the lanes and SRAMs as black boxes, each lane signed off | T7, 3207219 |
| Static IR drop, top | 2.0%, fed at the ring only | passes in signoff (ir) | T7, 3207219 |
| RTL against netlist (rtl) | every register and output | passes | T7, 3207219 |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, 789dd09 |
| Tones per symbol | at least 800 | 802 (lane interval 11 cycles), 800 served | bench, 789dd09 |
| Update, 64 tones | at most 100 cycles a tone | 90.8 | bench, 789dd09 |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | bench-top, 789dd09 |
| Mutants, lane | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 by the lane's own testbench, its design bench since this round, so that they count at a release | bench-lane, 789dd09 |
| Coverage | 90% of lines and branches | top 99.3% and 98.6%; lane 97.7% and 95.2% | CI, 789dd09 |
| Top cells | at most 1.5 x 28,000 | 39,045 logic cells (buffers and ties aside), 42,053 in all | synthesis, 789dd09 |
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
input), and CI (11 steps, passed in a fresh clone at commit fb7bb43, in about 6 minutes).

Changes of this round, each in the stage where its cause lay:
- RTL: each of the engine's two MAC units has its own registered copy of the
  decoded program (issue_op, issue_slot, issue_step, issue_step_start), kept
  apart in synthesis, so that each copy is placed by its unit.
- Floorplan: no cell within 2.5 um below the top's SRAMs (NW.b1).
- Placement: scan chains take one clock gate's flops after another.
- Clock tree: clock gates balanced against the free registers, port
  registers held to their mean, fanout trees rebuilt by place and SRAM pins
  buffered ahead of the slew repair, scan flops sizable, no delay cells as
  wire buffers and no rebuffer chains in setup repair, repairs at 50% slew and
  40% capacitance margins; the top also clocks registers that start misses
  from higher tree nodes.
- ECO: one script (`flow/eco.tcl`) in two rounds a level; the scripts that
  undid an earlier stage's choice are gone.
- Views: the lane's views read the final extraction at each corner's
  scale, one corner per session; views after the lane's tree let the top
  start while the lane routes.
- `make signoff` runs the levels side by side and records each step's times
  and status; the flat timing check reads the flow's cell Liberty.

Open, with the reason:
- Neither level is signed off by the flow of this commit, and the clean
  `make signoff` has not been run. The lane and top of record (L9, T7) stand.
- The lane's routed database before its ECO (run L10) misses setup by 1.09 ns
  and hold by 0.59 ns, with 219 slew misses: the placement's estimate read
  the routed slews of the placement's own repeaters at under a third, even
  with 50% margin. The wire model of the estimate is the cause left to fix.
  After the ECO's two rounds sign-off reads setup -0.105 ns on one product
  stage endpoint, and every other check but record passes (runs/lane_l10.rst).
- The top after its tree (run T8) misses setup by 1.7 to 3.1 ns, on paths
  from the MAC units' copies of the decoded program through the operand
  multiplexers, whose cells stay small on long wires. Its global routing
  needs more capacity than the lane's reductions give, with the congestion at
  the flanks of its two SRAMs and at the strip's ends, and its detailed
  routing did not converge within the session at the reductions that let the
  global routes fit (run T8).
- The lane's product stage is not rebalanced: it still holds about 8.5 ns of
  logic. Splitting its final sum into the next stage made that stage 0.38 ns
  short, and a tighter ABC target gives the same netlist (run L10).
- A placement region for the engine was tried and dropped: its 0.53 mm2
  cannot be packed into 1 mm of the 0.4 mm strip (doc/plan.rst).
- The port clock step of the top's tree found 3 of 282 port registers off
  their mean; port skew is judged only by a sign-off run, which was not made
  on T8.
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
