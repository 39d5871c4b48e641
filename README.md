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

![thp_lane after detailed routing (run L4)](runs/thp_lane_route.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit that gave them.
Nothing here is signed off: no level has had a whole `signoff` run yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 9.435 ns, slow corner with OCV | lane to GDS: setup -0.08 ns (3 endpoints), 22 hold misses, flow report | L5, e069f55 |
| Core clock, top | 9.435 ns | placed top: -3.38 ns in the engine's MAC pre-add | T1, 13226bd |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, 6ebb0dd |
| Tones per symbol | at least 800 | 802 (lane interval 11 cycles), 800 served | bench, 6ebb0dd |
| Update, 64 tones | at most 100 cycles a tone | 90.8 | bench, 6ebb0dd |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | mutants, 6ebb0dd |
| Mutants, lane | 26 of 30, 14 of 20 control | 25 of 30, 15 of 20 (pending) | mutants, 6ebb0dd |
| Lane cells | about 18,000 | 29,389 logic cells at 3 MACs (34,582 at 4) | synthesis, 713a8d7 |
| Top's own cells | about 14,000 | 42,426 cells with ABC buffers (engine about 24,200) | T1, 13226bd |
| Partition utilization | 56% within 2 points | 57.2% on the routed lane (flow/check_floorplan.py) | L5, e069f55 |
| Channels between partitions | at most 40 um | 30.24 um | T1, 13226bd |
| Outline | 2:1 landscape | 4367.76 x 2180.38 um | T1, 13226bd |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | not measured | |
| sky130 reference | synthesized | 155,040 logic cells (before the 3-MAC change) | ref synthesis, 284779d |

## What is closed and what is open

Closed: the specification, the reference model with its tests, the full RTL
at 3 MACs per lane, the self-checking testbench (7 runs, passing on the RTL
and on the RTL as Yosys reads it), the top's mutants, constraints for both
modes, the sign-off configurations, the sky130 reference synthesis, the
project's own checks (each seen to fail on a bad input), and CI.

Open, with the reason:
- The top misses placement timing by 3.38 ns in the engine's MAC pre-add,
  because the top's synthesis maps its adders as ripple chains (run T1).
- The lane reaches GDS with no router violations but misses setup by
  0.08 ns on three endpoints and hold on 22, mostly its inputs behind the
  delayed register tree, with slew, capacitance and fanout misses (run L5).
- No level has a whole `signoff` run, so DRC, LVS, IR drop,
  antennas, the fast corner, equivalence and gate-level simulation are not
  judged. Flat timing, TopMetal2 spacing and the IR share wait for those
  results.
- The lane's mutants miss the bar by one (`tb/pending`).
- Coverage, measured at 99.1% of lines and 98.1% of branches on the
  four-MAC RTL, was not run again at three MACs.

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 and sky130 kits, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: model tests, bench, lane through global placement, early sign-off of every level |
| `make bench` | `signoff run signoff/thp_top.toml --only lock,design,bench` |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make lane-place`, `make lane-final` | the lane's flow up to a stage, one database per stage |
| `make top-final` | the top's flow, after the lane's views |
| `make ref` | the sky130 reference synthesis |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

The test command is `bash .ci/run`.
