# THP engine

The THP engine is the ordered Tomlinson-Harashima precoder of a four-line
G.fast vectoring processor. For each downstream tone it permutes the four
lines' constellation points into the tone's encoding order, subtracts the
lower-triangular feedback row by row with a modulo reduction, applies three
Householder reflections and sends the precoded vector out in line order. It
runs at 105.984 MHz on IHP SG13G2 as one hard block, `thp_top`
(4368.48 x 2184.42 um): four instances of the hardened lane partition
`thp_lane` (three 1024x64 SRAMs each) in a row, and a strip above them with
the re-triangularization engine, the register port, the tone distributor and
merge, and two more SRAMs. The same RTL is synthesized on sky130hd as a
reference.

![thp_top as routed in run C1: the strip of the top's own logic with the bit-load table's and the update FIFO's SRAMs above the four lanes](runs/thp_top_route.png)

## Status

**Release 1.0 is commit 8eacc60, built by run C2.** In that run, a clean
`make signoff` from an empty build folder (2 h 27 min on this 15-core
machine), both IHP levels end **SIGNOFF PASS** with the installed `signoff`
command, and `signoff run --release` passes on both. The design is **not
signed off as a whole**: one of the project's own checks fails, the lane's
utilization (59.2% against 56% within 2 points, row `lane_utilization` in
`signoff/pending`), so `make signoff` exits with an error. Every other
project check passes: flat timing, scan shift through every chain,
four-state simulation, the sky130 reference against the IHP netlists
(identical streams, latency 36 cycles, the 64-tone update at 90.797 cycles a
tone), TM2.bR, the IR share, channels and pin edges. `make handoff` built the
hand-off views from C2's databases (`runs/signoff_c2.rst`). The commits after
8eacc60 add the records and documents of C1 and C2, and the shared tie cells
for the lane's utilization (41071ac), which no clean run has built yet.

Figures name their run and commit. Runs C1 and C2 are clean `make signoff`
runs from an empty build folder (`runs/signoff_c1.rst`,
`runs/signoff_c2.rst`); earlier runs are development runs
(`runs/README.rst`).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (29 checks; 30 with `--release`) | C2, 8eacc60 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks; 31 with `--release`) | C2, 8eacc60 |
| Core clock, lane | 9.435 ns at the slow corner, 5% derates, 0.3 ns setup uncertainty | setup +0.140 ns, hold +0.070 ns (fast corner), both modes at every corner | C2, 8eacc60 |
| Core clock, top | the same; clk_reg 20 ns | setup +0.054 ns, hold +0.082 ns (fast corner), both modes at every corner | C2, 8eacc60 |
| Flat timing, top with its lanes | both modes, slow and fast corners | setup +0.042 ns, hold +0.068 ns | C1 and C2 |
| Before the ECO, routed | within about 0.15 ns, no electrical miss | lane +0.070 ns setup, -0.042 ns hold, 6 electrical misses; top +0.056 ns setup, -0.216 ns hold, 6 electrical misses | C1 and C2 |
| Port skew | 0.5 ns | lane 0.357 ns, top 0.392 ns | C2, 8eacc60 |
| Clock slew at typical | 150 ps | lane 67 ps, top 78 ps | C2, 8eacc60 |
| Electrical | Liberty's slew, capacitance, fanout 8 | no pin over at any corner, either level | C2, 8eacc60 |
| DRC, LVS, antenna | clean | clean on both levels (the kit's main rules; extra rules not run on the top, below) | C2, 8eacc60 |
| Static IR drop | lane 1%, top 2%, 3% a rail in all | lane 0.07%, top 0.80% from its ring; 0.86% a rail together | C1 and C2 |
| Power at typical, workload run | figure | lane 48.76 mW, top 246.6 mW with its four lanes | C2, 8eacc60 |
| Latency, tone in to tone out | at most 46 cycles, the same for every tone | 36 on the RTL, the IHP final netlists and the sky130 netlist | C1 and C2 |
| Tones per symbol | at least 800 | 802.91 (lane interval 11 cycles) | C2, 8eacc60 |
| Update of 64 tones | at most 100 cycles a tone | 90.797 | C2, 8eacc60 |
| Lane utilization | 56% within 2 points | **59.2%** (not met) | C1 and C2 |
| Channels between lanes | at most 40 um | 30.2 um | C1 and C2 |
| Outline | 2:1 landscape; lane at most 1,781,000 um2, top at most 9,543,000 um2 | 2.000; lane 1,780,859 um2, top 9,542,595 um2 | C2, 8eacc60 |
| Top's own cells | at most 1.5 x 28,000 | 37,926 (40,840 with buffers and ties) | C2, 8eacc60 |
| Mutants | 26 of 30, 14 of 20 control | lane 28 of 30 and 19 of 20, top 27 of 30 and 17 of 20 | C2, 8eacc60 |
| Coverage | 90% of lines and branches | lane 100% and 98.4%, top 99.2% and 98.5% | C2, 8eacc60 |
| Scan | every flop on a chain | 20 chains, 15,059 flops, shift through each chain | C1 and C2 |
| sky130 reference | synthesized, bench passes | 125,670 cells, bench passes; data paths +1.41 ns at tt, -5.51 ns at ss (synthesis, no wires) | C2, 8eacc60 |

## What is closed and what is open

Closed, each in the clean `make signoff` of runs C1 and C2:
- The specification, the reference model with its tests, the RTL (3 MACs a
  lane, four-product MACs in the engine), the top-level testbench (7 runs)
  and the lane-level testbench (3 runs), coverage and mutants of both levels
  at their bars, the constraints for both modes and the sign-off
  configurations.
- Both IHP levels from the RTL to GDS in the flow's own stages with one ECO
  round each, in 2 h 27 min (C1) on this machine, and `signoff` on both:
  SIGNOFF PASS on `thp_lane` and `thp_top` in C2 (C1's top failed only on a
  stale pending row, which C2's commit removed).
- Flat timing of the top with its four lanes, scan shift through all 20
  chains, four-state simulation of the RTL and the final netlists, the
  sky130 reference against the IHP netlists (identical digests, latency 36),
  TM2.bR, the IR share and the top's channels, outline and pin edges.
- The lanes' timing views carry the derates on their input checks and the
  cells' slew limit on their inputs (`flow/lane_views.tcl`), which made the
  top's view of its lanes agree with flat timing.
- CI (11 steps) passed in a fresh clone with an empty HOME at commits
  8eacc60, 41071ac and 20f3d9c.

Open, with the reason:
- Lane utilization: 59.2% of the placeable area against 56% within 2 points
  (`make lane-check-routed`, runs C1 and C2), the one project check that
  fails (row `lane_utilization` in `signoff/pending`). One tie cell for each
  constant pin took 4.1% of the lane's cell area. Tie cells shared by up to
  eight nearby loads (`flow/tie_merge.tcl`, commit 41071ac) took the lane to
  51.2% at placement and 56.1% after its tree in development run L15 (4
  threads), against C1's 53.3% and 58.2%; L15's detailed route stood at two
  Metal4 shorts through its stubborn-tile iterations when it was stopped, so
  the change has not yet been through a clean run.
- The routed databases before the ECO are not free of misses: hold -0.216 ns
  at the top and -0.042 ns in the lane, and 6 pins over a slew, capacitance
  or fanout limit on each level (run C1's stage figures), which the ECO
  mends.
- Release 1.0 carries the lane's utilization miss; the next clean run with
  the shared tie cells is the second attempt at it.

## What was run and what was not

Run: the whole `make signoff` twice from an empty build (C1 at 527004e,
C2 at 8eacc60), `signoff run --release` on both levels of C2, `make handoff`
on C2's databases, CI at 8eacc60. An own OpenSTA session on C1's top gave the
paths through the reciprocal square root (doc/plan.rst, Known risks).

Not run, or left out by the checks:
- The kit's extra DRC rules on the top (`extra_rules = false`, which signoff
  allows at over 10,000 cells; they took over 78 minutes without ending in
  run T5); the lane runs them. Density is not checked: the block is
  delivered without fill.
- Timing of the sky130 reference is a synthesis estimate (ideal clocks, no
  wires); the reference is not placed, and its SRAMs have a typical view
  only, which the constraints derate by 10%.
- Power rests on a zero-delay simulation's activity (glitch power left out);
  the IHP SRAMs' power comes from their typical view.
- The layouts were not streamed with metal fill, and the strict antenna deck
  of the kit was not run on the top's GDS.

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 and sky130 kits, OpenSTA
(`sta`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its
Python module and Python 3 with pytest.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: model tests, the top's and the lane's bench with mutants and coverage, the lane through global placement, early sign-off of every level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff --record` on each level, the sky130 reference's bench and size, the stage figures and the project's own checks; independent steps run side by side, and `build/stage_times.log` records each step's start and end |
| `make handoff RUN=NAME` | the hand-off views of both levels and the sky130 reference synthesis, with a manifest naming the run and commit (`build/handoff`) |
| `make bench` | `signoff run signoff/thp_top.toml --only lock,design,bench,mutants` |
| `make bench-top`, `make bench-lane` | bench, mutants and coverage of one level, in a folder of their own |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-place`, `make lane-route`, `make lane-eco` | the lane's flow up to a stage, one database per stage; the ECO works on the routed lane in a flow variant of its own |
| `make lane-abstract-early`, `make lane-abstract` | the lane's LEF and Liberty views after its tree and after its ECO, one corner per session (`flow/lane_views.tcl`) |
| `make top-place`, `make top-route`, `make top-eco` | the same for the top |
| `make ref` | the sky130 reference synthesis and its timing at three corners (`build/ref/timing`) |
| `make lane-figures`, `make top-figures` | timing and electrical figures of the placed, tree and routed databases before the ECO, in both modes at the slow and fast corners (`build/figures/LEVEL/figures.rst`) |
| `make checks`, `make checks-fail` | the project's own checks on the final netlists and databases, and each check on a bad input |

A stage restarts only when the content of its inputs changes (a hash per
stage in the build folder). Where the inputs of a built stage changed, the
flow stops and asks for `RESTART=1`, or for `make LEVEL-accept STAGE=...`
when the change does not reach that level (`make LEVEL-eco-accept` for the
ECO's scripts). The top's floorplan depends on the lane's stages, so a top
target can restart the lane; run the two levels from one `make`. Thread
counts are pinned (lane 6, top 8, top ECO 12), because placement and routing
depend on them; run C1 repeated run L14's lane figure for figure. The ECO
runs one round of the same script (`flow/eco.tcl`) at each level.

The test command is `bash .ci/run`.
