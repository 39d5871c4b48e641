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

![thp_top as routed in run C11, before its ECO (make top-picture STAGE=5_route): the strip of the top's own logic with the bit-load table's and the update FIFO's SRAMs above the four lanes](runs/thp_top_route.png)

## Status

**Release 1.4 is signed off: its layout is run C11, a clean `make signoff`
of commit bfb60bc, and its hand-off views were built at 2c9ad44.** In C11
both IHP levels end **SIGNOFF PASS** with the installed `signoff` command
(lane 29 checks, top 30), and flat timing and every project check pass.
`signoff run --release` passes on both (lane 30 checks, top 31). The
commits after bfb60bc change no input of a layout stage (they change the
sky130 reference synthesis's job count, the hand-off scripts, the stamp
check's dating and documents), and the commit holds no `signoff/pending`
file. Release 1.4 adds spare cells for metal-only ECOs: 24 groups in the
lane (312 cells, 4,442 um2, counted apart from its 30,550 synthesized
cells) and 47 in the top (611 cells, 8,698 um2, apart from its 40,840).

C11's own `make signoff` ended with Error 1: its sky130 reference step was
not run, because the reference synthesis ran twice at once under `-j8` and
failed (mended in 2c9ad44). A second `make signoff` at 2c9ad44 on the same
build passed that step, but began to rebuild the top from its synthesis,
since each level's stamp check gave only its own files new dates, and was
stopped in the top's placement (mended in 2fa05fb); the lane's sign-off was
run again on the same databases and passed with the same figures
(`runs/signoff_c11.rst`). Run C12, a clean `make signoff` of b248f35 (which
holds both mends), ended with exit 0, every step passed, and `--record` wrote
the same `runs/signoff.csv` as C11; make on its finished build, also with
`-j8`, then redid no stage (`runs/signoff_c12.rst`).

`make handoff RUN=C11` built 31 views at 2c9ad44, among them the spare maps
and the constraints of each mode written from a session in that mode, which
`make handoff-check` loaded in plain OpenSTA with the sign-off tool hidden.
The earlier releases are listed in Runs, section Releases.

## Targets and results

The results column holds the figures of the current release's run, as its
record gives them. A figure from another run names that run.

| Target | Limit | Release 1.4: run C11 of bfb60bc |
|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (29 checks; 30 with `--release`) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks; 31 with `--release`) |
| Core clock, lane | 9.435 ns at the slow corner, 5% derates, 0.3 ns setup uncertainty | setup +0.463 ns, hold +0.114 ns (fast corner) |
| Core clock, top | the same; clk_reg 20 ns | setup +0.389 ns, hold +0.037 ns (fast corner) |
| Flat timing, top with its lanes | both modes, slow and fast corners | setup +0.388 ns, hold +0.037 ns |
| Before the ECO, routed (slow corner; fast for hold) | within about 0.15 ns, no electrical miss | lane -0.170 ns, -0.136 ns, three slew and two capacitance pins (missed; the ECO mends them); top +0.124 ns, -0.029 ns, none |
| Port skew | 0.5 ns, also before the ECO | lane 0.401 ns, top 0.314 ns (before the ECO 0.406 and 0.340) |
| Clock slew at typical | 150 ps | lane 71 ps, top 117 ps |
| Electrical | Liberty's slew, capacitance, fanout 8 | no pin over at any corner, either level |
| DRC, LVS, antenna | clean | clean on both levels (the top with the kit's main rules in sign-off; its extra rules passed on C11's GDS, `make top-drc-extra`); antenna: 0 nets over |
| Strict antenna deck, top's GDS | ratio at most 220 (rule 200) | no gate over 200 |
| Static IR drop | lane 1%, top 2%, 3% a rail in all | lane 0.07%, top 0.80%; 0.86% a rail together |
| Power at typical, workload run | figure | lane 48.76 mW, top 247.14 mW with its four lanes |
| Latency, tone in to tone out | at most 46 cycles, the same for every tone | 36 on the RTL, the IHP final netlists and the sky130 netlist |
| Tones per symbol | at least 800 | 802.91 (lane interval 11 cycles) |
| Update of 64 tones | at most 100 cycles a tone | 90.797 |
| Lane utilization | 56% within 2 points | 57.3% (spare cells included) |
| Channels between lanes | at most 40 um | 30.2 um |
| Outline | 2:1 landscape; lane at most 1,781,000 um2, top at most 9,543,000 um2 | 2.000; lane 1,780,859 um2, top 9,542,595 um2 |
| Top's own cells | at most 1.5 x 28,000 | 37,926 (40,840 with buffers and ties; 611 spare cells apart) |
| Mutants | 26 of 30, 14 of 20 control | lane 28 of 30 and 19 of 20, top 27 of 30 and 17 of 20 |
| Coverage | 90% of lines and branches | lane 100% and 98.4%, top 99.2% and 98.5% |
| Scan | every flop on a chain | 20 chains, 15,202 flops (spare flops among them), shift through each chain |
| sky130 reference | synthesized, bench passes | 125,670 cells, bench passes; data paths +1.41 ns at tt, -5.51 ns at ss (synthesis, no wires; `make ref` at 2c9ad44 on C11's build) |

## What is closed and what is open

Closed:
- The specification, the reference model with its tests, the RTL (3 MACs a
  lane, four-product MACs in the engine), the top-level testbench (7 runs)
  and the lane-level testbench (3 runs), coverage and mutants of both levels
  at their bars, the constraints for both modes and the sign-off
  configurations.
- Both IHP levels from the RTL to GDS in the flow's own stages with one ECO
  round each, in 2 h 27 min (C1, C2) to 3 h 40 min (C10); C11 took 2 h 33
  min.
- Both levels in clean run C11 (release 1.4, Status), with spare cells, and
  the hand-off views built from it.
- The kit's extra DRC rules on the top's GDS of C11, release 1.4's (`make
  top-drc-extra`: passed, 862 rules, 3,374 s), and earlier of C8, which C9
  repeats shape for shape.
- Scan shift through all 20 chains, four-state simulation of the RTL and the
  final netlists, the sky130 reference against the IHP netlists (identical
  digests, latency 36), TM2.bR, the IR share, the strict antenna deck, the
  top's channels, outline and pin edges, in C11.
- The lanes' timing views carry the derates on their input checks and the
  cells' slew limit on their inputs (`flow/lane_views.tcl`), each corner
  written in an OpenROAD session of its own.
- Spare cells in both levels (Floorplan and clocking plan, section Spare
  cells): placed, clocked, stitched into the scan chains and held through
  every stage in C11, with the lane at 57.3%; `make handoff` wrote the map
  of each level's spares.
- Hand-off constraints: each mode's file written by `write_sdc` from a
  session in that mode, with the port budgets as numbers against a named
  register, and Liberty views written from the functional one; `make
  handoff-check` loaded all of them in plain OpenSTA without a warning
  (`runs/signoff_c11.rst`).
- `make signoff` looks up its tools, Python modules and kit files first
  (`make preflight`); C11 passed it.
- The top bench checks a dropped start-of-symbol tone's count and swap, and
  the idle outputs, as the specification fixes them.
- CI (12 steps) passed in a fresh clone with an empty HOME at d2b78f8,
  fe26f45, 7fa937b (release 1.1's records), f7f3ebb (release 1.2's) and
  1746164 (release 1.3's) and b248f35 (release 1.4's). The 11 steps
  before the strict antenna check's passed at 8eacc60, 41071ac and 20f3d9c.

Open (no `signoff/pending` file):
- C11's own `make signoff` did not end with exit 0 (Status); C12 of
  b248f35 did, with the same figures, but `--release` and `make handoff`
  were not run on C12, and the geometry of the two runs' GDS files was not
  compared.
- The lane's routed database before its ECO misses the aim of about 0.15 ns
  and no electrical miss: setup -0.170 ns, hold -0.136 ns, three slew and
  two capacitance pins (C10 and C11), which the ECO mends.
- The top's ECO still ends its antenna repair after three rounds (C10, C11,
  T17 and T18; C9 took five). Holding the unchanged cells and repairing on the
  ECO's global routes cut the nets routed again from 2,903 to 1,141 and the
  antenna nets after the first detailed route from 77 to 6, but each round's
  reroute breaks a few other nets. A ratio margin of 20% on both repairs
  (a second ECO of T17) gave the same rounds.
- The top's routed hold before the ECO: the port-budget reference is chosen
  when the constraints are read before the tree's own edits, and the flow's
  clock wire resistance (about Metal2's) puts the estimated clock arrivals
  0.6 ns after the extracted ones, 0.28 ns further at the update FIFO's input
  registers (a timing study of C9's databases). Reading the constraints after
  the tree's edits and a clock wire resistance for the top are not tried.
  C11's routed top read -0.005 ns hold on one endpoint (C9 -0.228 ns on 101).
- The lane's crossings over its SRAM stack: about 100 TopMetal1 tracks
  against 183 nets, so some nets still detour.
- Releases 1.0 (C2) and 1.1 (C6) are not signed off as a whole (Runs,
  Releases).

## What was run and what was not

Run:
- The whole `make signoff` from an empty build twelve times, C1 to C12
  (Runs gives each run's commit). C3 stopped after the lane's sign-off had
  failed on seven SRAM pins' slew; C10 ended SIGNOFF FAIL on both levels;
  C11's sky130 reference step was not run (Status).
- `signoff run --release` on both levels of C2, C4, C6, C8, C9 and C11, and
  `make handoff` on C2's, C6's, C8's, C9's and C11's databases; `make
  handoff-check` on C11's views.
- `python3 -m model.accuracy` with 500,000 and 80,000 channels of each
  class (re-triangularization arithmetic, section Accuracy).
- The top's DRC with the kit's extra rules (`make top-drc-extra`) on C2's
  GDS (2,836 s), on C8's (3,843 s) and on C11's (3,374 s), all passed.
- Development runs L17 and T17 (spare cells), L18, T18, L19 and T19 (the
  ECO's TopMetal1 and the lane's input budget, on C10's routed databases).
- CI at d2b78f8, fe26f45, 7fa937b, f7f3ebb, 1746164 and 434a13e, and at
  4090700 and b248f35 (12 steps passed, about 10 min).

Not run, or left out by the checks:
- The kit's extra DRC rules on the top within `make signoff`
  (`extra_rules = false`, which signoff allows at over 10,000 cells, as a
  release does); they passed on C2's, C8's and C11's GDS (`make
  top-drc-extra`) and were not run on C6's or on C9's own file. The lane
  runs them.
  Density is not checked: the block is delivered without fill.
- `signoff run --release` and `make handoff` were not run on C7 or C10.
- The model test of L against the feedback of the stored reflections
  (`model/test_retri.py`, `test_lower_matrix_matches_effective_channel`)
  draws 300 diagonal-dominant channels and holds them to 4 LSB and a mean
  below 1 LSB. `model/accuracy.py` drew 500,000 channels of the same kind,
  which reached 11.56 LSB (6.87 LSB for those with a condition number below
  20). The test stays as it is; the re-triangularization arithmetic (section
  Accuracy) gives the figures of the larger draw.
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
Python module and Python 3 with pytest and numpy. `make preflight` looks up
each of them.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: model tests, the top's and the lane's bench with mutants and coverage, the lane through global placement, early sign-off of every level; pytest is installed first |
| `make preflight` | looks up every tool, Python module and kit file that `make signoff` needs and stops naming those missing; `make signoff` runs it before anything else |
| `make signoff` | every level from a clean checkout to GDS, then `signoff --record` on each level, the sky130 reference's bench and size, the stage figures and the project's own checks; independent steps run side by side, and `build/stage_times.log` records each step's start and end |
| `make handoff RUN=NAME` | the hand-off views of both levels and the sky130 reference synthesis with its timing at three corners, with a manifest naming the run and commit (`build/handoff`) |
| `make handoff-check` | loads each level's hand-off constraints of both modes with its hand-off netlist, extraction and the kit's Liberty in plain OpenSTA, with the sign-off tool's folder hidden (needs root for `unshare`), and sums up their slacks (`build/handoff_check/summary.txt`) |
| `make bench` | `signoff run signoff/thp_top.toml --only lock,design,bench,mutants` |
| `make bench-top`, `make bench-lane` | bench, mutants and coverage of one level, in a folder of their own |
| `make model-test` | the reference model's tests |
| `python3 -m model.accuracy` | the re-triangularization's accuracy over drawn channels: L against the feedback of the stored reflections, and the receiver error against a quantized floating-point QR (re-triangularization arithmetic, section Accuracy) |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-place`, `make lane-route`, `make lane-eco` | the lane's flow up to a stage, one database per stage; the ECO works on the routed lane in a flow variant of its own |
| `make lane-abstract-early`, `make lane-abstract` | the lane's LEF and Liberty views after its tree and after its ECO, one corner per session (`flow/lane_views.tcl`), the pins' antenna areas from the lane's database (`flow/lane_lef_antenna.py`) |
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
runs one round of the same script (`flow/eco.tcl`) at each level, with a
setup margin of 0.4 ns.

The test command is `bash .ci/run`.
