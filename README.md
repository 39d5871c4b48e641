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
command, and `signoff run --release` passes on both. Release 1.0 is **not
signed off as a whole**: one of the project's own checks fails there, the
lane's utilization (59.2% against 56% within 2 points). `make handoff` built
the hand-off views from C2's databases (`runs/signoff_c2.rst`).

**The latest clean run is C4, of commit ab4a03d** (2 h 41 min,
`runs/signoff_c4.rst`). It closes the lane: `thp_lane` **SIGNOFF PASS**,
also with `--release`, at **57.1% utilization** (shared tie cells, grouped by
SRAM for the SRAMs' constant pins), setup +0.204 ns. The top ends **SIGNOFF
FAIL** on its slack check alone: setup -0.000013 ns on one endpoint
(`u_retri/send_turn` into `u_lane0/coef_data[41]`) and hold -0.011 ns on one
(`upd_data[26]` into `u_update_fifo/input_data[26]`), both at the slow
corner; flat timing fails with it (setup -0.039 ns on the same path). Every
other check of both levels and every other project check passes in C4,
the strict antenna check and the scan, four-state and sky130 comparisons
among them. So **no clean run has yet signed off the design as a whole**:
C2 misses the lane's utilization, C4 the top's slack.

The cause of the top's hold miss is found and fixed in 5ae1a10: the ECO
timed the input ports against the port budgets' reference register that the
constraints had chosen after the tree, while sign-off chooses it again on
the final extraction; the ECO now reads the constraints again on its
extraction. In development run T15, one more round of the ECO with that fix
on C4's routed top (21 minutes) gave setup +0.028 ns and hold +0.031 ns at
the top's sign-off, every check passing but record (the development
configuration's name has no row), and flat timing +0.033 and +0.029 ns.
No clean run has built 5ae1a10 yet; that run is the next step.

Figures name their run and commit. Runs C1 to C4 are clean `make signoff`
runs from an empty build folder (`runs/signoff_c1.rst` to
`runs/signoff_c4.rst`); earlier runs are development runs
(`runs/README.rst`).

## Targets and results

Release 1.0 is run C2 of 8eacc60; the latest clean run is C4 of ab4a03d.
Where C4 reads as C2 the cell repeats the figure.

| Target | Limit | Release 1.0: C2, 8eacc60 | Latest: C4, ab4a03d |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (29 checks; 30 with `--release`) | SIGNOFF PASS (29 checks; 30 with `--release`) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks; 31 with `--release`) | **SIGNOFF FAIL** on slack (29 checks pass; 30 with `--release`) |
| Core clock, lane | 9.435 ns at the slow corner, 5% derates, 0.3 ns setup uncertainty | setup +0.140 ns, hold +0.070 ns (fast corner) | setup +0.204 ns, hold +0.112 ns (fast corner) |
| Core clock, top | the same; clk_reg 20 ns | setup +0.054 ns, hold +0.082 ns (fast corner) | **setup -0.000013 ns, hold -0.011 ns** (both slow corner); fast-corner hold +0.032 ns |
| Flat timing, top with its lanes | both modes, slow and fast corners | setup +0.042 ns, hold +0.068 ns | **setup -0.039 ns**, hold +0.001 ns |
| Before the ECO, routed (slow corner; fast for hold) | within about 0.15 ns, no electrical miss | lane +0.070 ns, -0.042 ns; top +0.056 ns, -0.216 ns; misses in C1's record | lane -0.036 ns, -0.077 ns, one net over slew and capacitance; top -0.340 ns, -0.228 ns, 1 capacitance and 2 fanout pins |
| Port skew | 0.5 ns, also before the ECO | lane 0.357 ns, top 0.392 ns (before the ECO 0.365 and 0.409) | lane 0.327 ns, top 0.455 ns (before the ECO 0.316 and 0.391) |
| Clock slew at typical | 150 ps | lane 67 ps, top 78 ps | lane 58 ps, top 89 ps |
| Electrical | Liberty's slew, capacitance, fanout 8 | no pin over at any corner, either level | no pin over at any corner, either level |
| DRC, LVS, antenna | clean | clean on both levels; the top's extra rules passed in a later run on C2's GDS | clean on both levels (the top with the kit's main rules) |
| Strict antenna deck, top's GDS | ratio at most 220 (rule 200) | 6 gates over 200, largest 202.3 (later run on C2's GDS) | 12 gates over 200, largest 201.2 |
| Static IR drop | lane 1%, top 2%, 3% a rail in all | lane 0.07%, top 0.80%; 0.86% a rail together | lane 0.07%, top 0.80%; 0.86% a rail together |
| Power at typical, workload run | figure | lane 48.76 mW, top 246.6 mW with its four lanes | lane 48.80 mW, top 246.6 mW with its four lanes |
| Latency, tone in to tone out | at most 46 cycles, the same for every tone | 36 on the RTL, the IHP final netlists and the sky130 netlist | 36 on the same three |
| Tones per symbol | at least 800 | 802.91 (lane interval 11 cycles) | 802.91 |
| Update of 64 tones | at most 100 cycles a tone | 90.797 | 90.797 |
| Lane utilization | 56% within 2 points | **59.2%** (not met) | 57.1% |
| Channels between lanes | at most 40 um | 30.2 um | 30.2 um |
| Outline | 2:1 landscape; lane at most 1,781,000 um2, top at most 9,543,000 um2 | 2.000; lane 1,780,859 um2, top 9,542,595 um2 | the same |
| Top's own cells | at most 1.5 x 28,000 | 37,926 (40,840 with buffers and ties) | the same |
| Mutants | 26 of 30, 14 of 20 control | lane 28 of 30 and 19 of 20, top 27 of 30 and 17 of 20 | the same |
| Coverage | 90% of lines and branches | lane 100% and 98.4%, top 99.2% and 98.5% | passes (same RTL and benches; percentages not read) |
| Scan | every flop on a chain | 20 chains, 15,059 flops, shift through each chain | the same |
| sky130 reference | synthesized, bench passes | 125,670 cells, bench passes; data paths +1.41 ns at tt, -5.51 ns at ss (synthesis, no wires) | bench and size pass |

## What is closed and what is open

Closed:
- The specification, the reference model with its tests, the RTL (3 MACs a
  lane, four-product MACs in the engine), the top-level testbench (7 runs)
  and the lane-level testbench (3 runs), coverage and mutants of both levels
  at their bars, the constraints for both modes and the sign-off
  configurations.
- Both IHP levels from the RTL to GDS in the flow's own stages with one ECO
  round each, in 2 h 27 min (C1, C2) to 2 h 41 min (C4) on this machine.
- The lane, in clean run C4: SIGNOFF PASS, also with `--release`, and every
  project check on it, its utilization of 57.1% among them. Tie cells are
  shared by up to eight nearby loads, the SRAMs' constant pins only with
  pins of the same SRAM (`flow/tie_merge.tcl`); the routed lane went from
  59.2% (C2) to 57.1%.
- The top, in clean runs C1 and C2: SIGNOFF PASS, also with `--release` (C2),
  flat timing, and every project check on it.
- Scan shift through all 20 chains, four-state simulation of the RTL and the
  final netlists, the sky130 reference against the IHP netlists (identical
  digests, latency 36), TM2.bR, the IR share, the strict antenna deck, the
  top's channels, outline and pin edges, in C4 (and C2, the strict deck on
  C2's GDS in a later run).
- The lanes' timing views carry the derates on their input checks and the
  cells' slew limit on their inputs (`flow/lane_views.tcl`), each corner
  written in an OpenROAD session of its own.
- CI (12 steps) passed in a fresh clone with an empty HOME at d2b78f8 and
  fe26f45; the 11 steps before the strict antenna check's passed at
  8eacc60, 41071ac and 20f3d9c.

Open, with the reason (rows of `signoff/pending`):
- The top's slack in C4: setup -0.000013 ns and hold -0.011 ns, one endpoint
  each, at the slow corner, and flat timing -0.039 ns on the setup path.
  The hold miss came from the ECO timing the input ports against the port
  budgets' reference register chosen after the tree; sign-off chooses it on
  the final extraction (`runs/signoff_c4.rst`). Commit 5ae1a10 reads the
  constraints again in the ECO. The setup path runs from the engine's
  `send_turn` into lane 0's coefficient input across the strip; the ECO's
  timer read +0.259 ns there after its repair, and the nets that it changed
  came back from routing longer. Development run T15 closed both with one
  more round of the ECO with 5ae1a10 (setup +0.028 ns, hold +0.031 ns,
  flat +0.033 and +0.029 ns); whether the one round of the flow closes them
  is for the next clean run, the first attempt after C4.
- The routed databases before the ECO are not free of misses (C4: the
  lane's setup -0.036 ns and hold -0.077 ns, one net over its slew and
  capacitance limits; the top's setup -0.340 ns, hold -0.228 ns, one
  capacitance pin and two slew buffers of the resizer over the fanout
  limit). The ECO mends them. The fanout misses that the figures of C1 and
  C2 counted on the routed databases were the router's antenna diodes,
  which sign-off does not count as fanout.
- Release 1.0 (C2) carries the lane's utilization miss, and C4, which
  mends it, the top's slack miss; the design is not signed off as a whole.

## What was run and what was not

Run: the whole `make signoff` four times from an empty build (C1 at
527004e, C2 at 8eacc60, C3 at 215f6c9, stopped after the lane's sign-off had
failed on seven SRAM pins' slew, and C4 at ab4a03d); `signoff run --release`
on both levels of C2 and of C4; `make handoff` on C2's databases; on C2's
databases later, the top's DRC with the kit's extra rules (`make
top-drc-extra`: passed, 2,836 s), the strict antenna check and sign-off's
clock check before the ECO; development run T15 (one more ECO round of the
top on C4's database with 5ae1a10's ECO, then its sign-off and flat timing);
CI at d2b78f8 and fe26f45. An own OpenSTA session on C1's top gave the paths through the
reciprocal square root (doc/plan.rst, Known risks).

Not run, or left out by the checks:
- The kit's extra DRC rules on the top within `make signoff`
  (`extra_rules = false`, which signoff allows at over 10,000 cells, as a
  release does); they passed on C2's GDS in 47 minutes (`make
  top-drc-extra`) and were not run on C4's. The lane runs them. Density is
  not checked: the block is delivered without fill.
- `make handoff` was not run on C4, which is no release.
- Timing of the sky130 reference is a synthesis estimate (ideal clocks, no
  wires); the reference is not placed, and its SRAMs have a typical view
  only, which the constraints derate by 10%.
- Power rests on a zero-delay simulation's activity (glitch power left out);
  the IHP SRAMs' power comes from their typical view.
- The layouts were not streamed with metal fill.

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
| `make lane-clocks-routed`, `make top-clocks-routed` | sign-off's clock check (tree, clock slew, port skew) on the routed database before the ECO (`build/signoff/LEVEL.routed`); part of `make signoff` |
| `make top-drc-extra` | the kit's extra DRC rules on the top's final GDS (about 47 minutes; not part of `make signoff`) |
| `make checks`, `make checks-fail` | the project's own checks on the final netlists and databases (the strict antenna deck on the top's GDS among them), and each check on a bad input |

A stage restarts only when the content of its inputs changes (a hash per
stage in the build folder). Where the inputs of a built stage changed, the
flow stops and asks for `RESTART=1`, or for `make LEVEL-accept STAGE=...`
when the change does not reach that level (`make LEVEL-eco-accept` for the
ECO's scripts). The top's floorplan depends on the lane's stages, so a top
target can restart the lane; run the two levels from one `make`. Thread
counts are pinned (lane 6, top 8, top ECO 12), because placement and routing
depend on them; run C1 repeated run L14's lane figure for figure. The ECO
runs one round of the same script (`flow/eco.tcl`) at each level, with a setup margin of 0.4 ns in the lane and 0.25 ns in the top.

The test command is `bash .ci/run`.
