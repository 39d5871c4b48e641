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

![thp_top after placement (run T3)](runs/thp_top_place.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit that gave them.
Nothing here is signed off.

FIGURES_TABLE

## What is closed and what is open

CLOSED_OPEN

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
