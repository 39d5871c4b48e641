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

![thp_top after its ECO round (run T6): the strip of the top's own logic and its two SRAMs above the four lanes](runs/thp_top_route.png)

![thp_lane after its ECO rounds (run L9): the three SRAMs stacked on the west, the pin channel between the lower two, and the logic band to the north](runs/thp_lane_route.png)

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit that gave them.
The lane is signed off: its whole `signoff` run ends SIGNOFF PASS (run L9,
28 checks). The top is not: its run (T6) had reported every check but drc,
with the misses in `signoff/pending`, when this README was written. The
figures of this README come from the runs and commits named in each row; the project's checks ran on the tree of commit e29097b.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 9.435 ns, slow corner with OCV | signoff: setup +0.090 ns and hold +0.054 ns, in both modes at every corner | L9, 81aa2df |
| Electrical, lane | Liberty limits | signoff: no slew, capacitance or fanout miss at any corner | L9, 81aa2df |
| Clocks, lane | clock slew 150 ps (typical), port skew 0.5 ns | 81 ps, 0.37 ns (SRAMs clocked ahead of their registers) | L8, 8d83d74 |
| DRC and LVS, lane | clean | DRC clean (the kit's 862 rules), LVS clean | L9, 81aa2df |
| Static IR drop, lane | 1.0% | passes in signoff (ir) | L9, 81aa2df |
| Core clock, top, placed | within 5% of the period (-0.47 ns) | -0.078 ns after the tree's repair | T6, 8d83d74 |
| Core clock, top, routed | 9.435 ns, slow corner with OCV | signoff: setup -6.46 ns on 423 of 11872 endpoints, hold -0.088 ns on 1, after one ECO round | T6, 5aa855d |
| Electrical, top | Liberty limits | signoff: 192 slew and 59 capacitance misses at the slow corner | T6, 5aa855d |
| Clocks, top | port skew 0.5 ns | 1.24 ns on 234 of 286 port registers (slow corner) | T6, 5aa855d |
| DRC and LVS, top | clean | DRC not judged: the run's DRC (main rules) had not ended after 55 minutes when this README was written; LVS passes but for the lane's own clean run on the merged GDS | T6, 5aa855d |
| Static IR drop, top | 2.0%, fed at the ring only | passes in signoff (ir) | T6, 5aa855d |
| RTL against netlist (rtl) | every register and output | passes, 5442 registers (the Newton step rewritten) | T6, 96d2579 |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, 96d2579 |
| Tones per symbol | at least 800 | 802 (lane interval 11 cycles), 800 served | bench, 96d2579 |
| Update, 64 tones | at most 100 cycles a tone | 90.8 | bench, 96d2579 |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | T6, 5aa855d |
| Mutants, lane | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 with the lane bench (25 and 15 with the top's bench alone) | L9, 81aa2df |
| Coverage | 90% of lines and branches | lane 97.7% and 95.2% by the design's bench; top passes | L9 and T6 |
| Lane cells | about 18,000 | 29,389 logic cells at 3 MACs (34,582 at 4) | synthesis, 713a8d7 |
| Partition utilization | 56% within 2 points | 57.7% on the routed lane of L7 (flow/check_floorplan.py); not measured on L9 | L7, 458cd25 |
| Channels between partitions | at most 40 um | 30.24 um | T6, 8d83d74 |
| Outline | 2:1 landscape, four partitions in one row | 4368.48 x 2184.42 um (2.000) | T6, 8d83d74 |
| Top's global route | no overflow | 0 on Metal2 to TopMetal2 | T6, 8d83d74 |
| IR share | 3% per rail | not run on T6: the script reads the top's sign-off report, which the run had not written while its DRC was still going; sign-off's own ir check passes at both levels | L9 and T6 |
| TopMetal2 spacing (TM2.bR) | none | 0 on the top's GDS (checks/tm2_spacing.py) | T6, 5aa855d |
| Scan shift | every chain | lane: 4 chains of 592 flops; top: 20 chains, 14,911 flops with the lanes (checks/scan_shift.py, final netlists) | L9 and T6 |
| Four-state simulation | no unknown control output after reset | 0 of 11,768 samples, on the RTL and on the final netlists | L9 and T6 |
| Flat timing | both modes, slow and fast | fails with the top: setup -6.59 ns (functional, slow), hold -0.042 ns (fast); every driver annotated (checks/flat_timing.py) | L9 and T6 |
| sky130 against IHP | identical outputs, same latency, at most 46 cycles | identical output digests on the RTL, the sky130 reference and the IHP final netlists, latency 36 (checks/compare_ref.py) | L9, T6 and ref |
| sky130 reference | synthesized, bench passes | 123,100 cells, bench passes | ref, 96d2579 |

## What is closed and what is open

Closed: the specification, the reference model with its tests, the RTL at 3
MACs per lane (frozen: the two changes that the last runs called for are in,
see below), the top-level testbench (7 runs) and the lane-level testbench (3
runs), coverage and mutants of both levels at their bars, the constraints for
both modes, the sign-off configurations, the sky130 reference, the project's
own checks (each seen to fail on a bad input), CI, and both IHP levels routed
to GDS with whole `signoff` runs.

RTL changes made in this round, each called for by a run, and none left
before freeze:
- The engine's clock gate also opens while the core reset is asserted. The
  lane's gate-level runs (L7) started with a random STATUS.COEF_SATURATED in 5
  of 7 runs; gatesim now passes at both levels.
- The reciprocal square root's Newton step is written with explicit signed
  operands; the rtl check now passes at the top (T6).

Open, with the reason:
- The top (run T6) had one ECO round. The round rebuilt the engine's chained
  fanout trees, but timed the new upper nets as of no length, so their roots
  (issue_op and issue_slot) drive up to 674 fF unrepaired and setup reads
  -6.46 ns. A second round, which extracts those wires, is the next step; it
  takes about 80 minutes. Port skew (1.24 ns) and one hold miss on an input
  port stand too. The top's DRC had not ended when this README was written,
  so it is not judged, and the project's IR share check, which reads the
  top's finished sign-off report, did not run on T6.
- The top's GDS holds the lane of round 9 of run L9; the lane was improved
  by further rounds after the top was merged, so the top must be merged and
  run again with the lane's final GDS.
- The lane's database of record took eleven ECO rounds, and the ECO script
  grew between them (see runs/lane_l9.rst). A clean `make` runs the final
  script in each of its eleven rounds; that build was not made here.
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
when the change does not reach that level. Thread counts are pinned (lane 6,
top 8, top ECO 12), because placement and routing depend on them.

The test command is `bash .ci/run`.
