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
Nothing here is signed off yet: no level has a whole `signoff` run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 9.435 ns (105.984 MHz) | lane placed with 0.00 ns WNS at the slow corner | L2, a306c12 |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, a306c12 |
| Lane interval | 800 tones a symbol or more | 11 cycles, 802 tones possible, 800 served | bench, a306c12 |
| Update, 64 tones | at most 100 cycles a tone | 84.3 | bench, a306c12 |
| Lane cells | about 18,000 (plan) | 29,389 logic cells at 3 MACs (34,582 at 4) | synthesis, 713a8d7 |
| Partition utilization | 56% within 2 points | not yet measured on a routed lane | |
| Channels between partitions | at most 40 um | 30.24 um by construction | floorplan |
| Outline | 2:1 landscape | 4367.76 x 2180.38 um planned | floorplan |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | not yet measured | |
| sky130 reference | synthesized | 155,040 logic cells | ref synthesis |

## What is closed and what is open

Closed: the specification, the reference model with its tests, the full RTL
at 3 MACs per lane, the self-checking testbench (7 runs, all passing on the
RTL), constraints for both modes, the sign-off configurations and the sky130
reference synthesis.

Open: both IHP levels still have to be routed and signed off; the
re-triangularization engine is larger than planned; mutants, gate-level
simulation, equivalence and the project's own checks have not run on final
netlists. `signoff/pending` and `tb/pending` list each miss with its figure.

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
