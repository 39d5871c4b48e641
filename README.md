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

![thp_top after detailed routing (run T5)](runs/thp_top_route.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit that gave them.
Nothing here is signed off: both levels' whole `signoff` runs end FAIL or
OPEN, with every miss in `signoff/pending`. The figures of this README come
from commit 88d6376 and the runs it names.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 9.435 ns, slow corner with OCV | signoff: setup -1.10 ns on 42 of 4968 endpoints (SRAM read path), hold met at every corner | L7, ef43db1 |
| Electrical, lane | Liberty limits | signoff: 93 slew and 33 capacitance misses at the slow corner, clock slew 525 ps on 14 clock pins (typical) | L7, ef43db1 |
| DRC and LVS, lane | clean | LVS clean; one TM1.b marker (also the router checker's one marker) | L7, ef43db1 |
| Static IR drop, lane | 1.0% | passes in signoff (ir) | L7, ef43db1 |
| Core clock, top, placed | within 5% of the period (-0.47 ns) | -0.02 ns at placement, -0.41 ns after the tree | T5, 0401293 |
| Core clock, top, routed | 9.435 ns, slow corner with OCV | signoff: setup -3.03 ns on 1192 of 11872 endpoints, hold -0.51 ns on 75, no ECO round yet | T5, 458cd25 |
| Static IR drop, top | 2.0%, fed at the ring only | passes in signoff (ir) | T5, 458cd25 |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, f1dfa3f |
| Tones per symbol | at least 800 | 802 (lane interval 11 cycles), 800 served | bench, f1dfa3f |
| Update, 64 tones | at most 100 cycles a tone | 90.8 | bench, f1dfa3f |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | mutants, f1dfa3f |
| Mutants, lane | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 with the lane bench (25 and 15 with the top's bench alone) | mutants, 88e586d |
| Lane cells | about 18,000 | 29,389 logic cells at 3 MACs (34,582 at 4) | synthesis, 713a8d7 |
| Partition utilization | 56% within 2 points | 57.7% on the routed lane (flow/check_floorplan.py) | L7, 458cd25 |
| Channels between partitions | at most 40 um | 30.24 um | T5, 0401293 |
| Outline | 2:1 landscape, four partitions in one row | 4368.48 x 2184.42 um (2.000) | T5, 0401293 |
| Top's global route | no overflow | 0 on Metal2 to TopMetal2 | T5, 0401293 |
| IR share | 3% per rail | VDD 0.07% + 0.60%, VSS 0.05% + 0.71% (checks/ir_share.py) | L7 and T5, 9a97461 |
| TopMetal2 spacing (TM2.bR) | none | 0 on the top's GDS (checks/tm2_spacing.py) | T5, 9a97461 |
| Scan shift | every chain | lane: 4 chains of 592 flops; top: 20 chains, 14,911 flops with the lanes (checks/scan_shift.py) | L7 and T5, 9a97461 |
| Four-state simulation | no unknown control output after reset | 0 of 11,768 samples (RTL) | 9a97461 |
| Flat timing | both modes, slow and fast | fails: most drivers without parasitics in the script's sessions | L7 and T5, 9a97461 |
| sky130 reference | synthesized, bench passes | 123,080 cells, bench passes | ref, f1dfa3f |

## What is closed and what is open

Closed: the specification, the reference model with its tests, the full RTL
at 3 MACs per lane, the self-checking top-level testbench (7 runs) and a
lane-level testbench (3 runs), the mutants and coverage of both levels at
their bars (coverage in the whole runs L7 and T5),
constraints for both modes, the sign-off configurations, the sky130 reference
synthesis, the project's own checks (each seen to fail on a bad input), CI,
and placement of both IHP levels within 5% of the period.

Open, with the reason:
- The lane reached GDS and had its first whole `signoff` run (run L7): LVS,
  IR drop, antennas, equivalence, crossings, coverage, mutants, power and
  hold at every corner pass. It misses setup by 1.10 ns on the read path of
  its two lower SRAMs, the slew limit at their address pins, the clock slew
  limit on 14 clock pins, and has one TopMetal1 spacing marker. These stand
  in `signoff/pending`; the read-capture and address registers of the shared
  pin channel need another placement of their drivers or a second ECO round.
- In the lane's run, gate-level simulation fails 5 of 7 runs from a random
  start: the engine's flag register (RTL in that run) behind its clock gate
  keeps its start value through the first reset in simulation. RTL change before freeze: run the engine's
  clock while its reset is asserted.
- The top reached GDS and had its first whole `signoff` run (run T5), with
  DRC run on its own: IR drop, antennas, routing, equivalence, crossings,
  gate-level simulation, coverage and mutants pass. It misses setup by
  3.03 ns and hold by 0.51 ns, because it skipped every repair after its
  tree (the flow's repair after global routing did not converge) and has
  had no ECO round. It was laid out on the lane's views after the lane's
  tree, whose LEF differs from the routed lane's, which fails macros and
  lvs: the top must be rebuilt from its floorplan on the routed lane's views.
- One register group of the engine's reciprocal square root reads
  differently between the two RTL readings that signoff compares (rtl
  check). RTL change before freeze: write its Newton step in a plainer form.
- The project's flat timing script fails: it reads no parasitics for most
  drivers of the top, so its figures do not stand. The comparison of the
  sky130 reference with the IHP netlists was not run in this session.
- The lane's extra bench counts for the mutants check outside a release
  only; by the top's bench alone the lane has 25 of 30.

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 and sky130 kits, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: model tests, bench and mutants, lane through global placement, early sign-off of every level |
| `make bench` | `signoff run signoff/thp_top.toml --only lock,design,bench,mutants` |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-place`, `make lane-route`, `make lane-eco` | the lane's flow up to a stage, one database per stage; the ECO works on the routed lane in a flow variant of its own |
| `make lane-abstract` | the lane's LEF and its Liberty views, one corner per session |
| `make top-place`, `make top-route`, `make top-eco` | the same for the top, after the lane's views |
| `make ref` | the sky130 reference synthesis |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

A stage restarts only when the content of its inputs changes (a hash per
stage in the build folder). Where the inputs of a built stage changed, the
flow stops and asks for `RESTART=1`, or for `make LEVEL-accept STAGE=...`
when the change does not reach that level. Thread counts are pinned (lane 8,
top 6), because placement and routing depend on them.

The test command is `bash .ci/run`.
