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

![thp_top after the ECO's two rounds (run T11): the strip of the top's own logic with the bit-load table and the update FIFO's SRAM above the four lanes](runs/thp_top_route.png)

![thp_lane after its ECO rounds (run L9): the three SRAMs stacked on the west, the pin channel between the lower two, and the logic band to the north](runs/thp_lane_route.png)

## Targets and results

The design is not signed off. The clean `make signoff` from an empty build
folder has not been run with the flow of this commit. Its stages were run by
level in development runs: the lane as runs L13 and L14, the top as runs T12
to T14 (see `runs/README.rst`). Run L13 passed every check of the lane's
whole `signoff` run but the record, which only a `--record` run writes; run
T13 met setup at the top and failed on hold, two clock buffers' fanout, one
port register's clock and, as an artefact of its split lane views, LVS. T14
and L14 carry the fixes of those failures. L14 passes every check of its
whole `signoff` run but the record; T14 passes setup and hold at every corner
in both modes, DRC, LVS, clocks and IR, and fails on two slew pins (the
electrical check, a pending row), on record (its figures moved and it was no
`--record` run) and on levels (it reads L14's run, which failed on its
record). Figures name their run
and commit; a commit marked + had changes in the working tree that the next
commit holds.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 9.435 ns, slow corner with OCV | signoff: setup +0.313 ns, hold +0.048 ns, both modes at every corner; every check but record passes (DRC, LVS, antenna, electrical, clocks, IR, equivalence among them) | L13, 336f3ab+ |
| Core clock, lane, L14 | 9.435 ns, slow corner with OCV | signoff: setup +0.140 ns, hold +0.070 ns; every check but record passes; port skew 0.357 ns, clock slew 67 ps, IR 0.07%, 524,708 um2, 48.76 mW | L14, 8ec7b48 |
| Core clock, lane, after the tree | no ECO needed | +0.019 ns setup on the flow's scaled estimate (functional, slow) | L13, 336f3ab+ |
| Core clock, lane, routed before its ECO | within about 0.15 ns | -0.791 ns, 97 slew and 31 capacitance misses (L13); +0.070 ns with the repair on global routes (L14), on the ECO's scaled extraction | L13, L14 |
| Clocks, lane | clock slew 150 ps (typical), port skew 0.5 ns | 84 ps, 0.324 ns | L13, 336f3ab+ |
| Static IR drop, lane | 1.0% | 0.06% | L13, 336f3ab+ |
| Core clock, top | 9.435 ns, slow corner with OCV | signoff: setup +0.037 ns (functional, slow; T11 -2.064 ns); hold -0.061 ns (slow) and -0.053 ns (fast) on 12 and 20 endpoints at the lanes' outputs and `tone_in_data` | T13, 336f3ab+ |
| Core clock, top, T14 | 9.435 ns, slow corner with OCV | signoff: setup +0.046 ns (functional, slow), hold +0.010 ns (fast), both modes at every corner; port skew 0.329 ns; DRC, LVS, RTL comparison, clocks and IR pass; electrical fails on 2 slew pins (below) | T14, 8ec7b48 |
| Core clock, top, after the tree | no ECO needed | -0.606 ns on 2 endpoints (`u_lane0/coef_data`), every engine path +0.11 ns or better (scaled estimate; T11 -0.88 ns on the MACs) | T13, 336f3ab+ |
| Core clock, top, routed before its ECO | within about 0.15 ns | -0.315 ns (functional), 249 nets over the slew and capacitance limits; the ECO's first repair then read -0.62 ns | T13, 336f3ab+ |
| Electrical, top | Liberty limits | FAIL on T14: slew 2.862 and 2.574 ns (limit 2.507) at the antenna diodes beside u_lane3's `lane_in_bitload[11]` and `lane_in_data[26]`, nets that one sg13g2_buf_8 drives over 3 mm; T13's two clock root buffers over the fanout limit are fixed | T14, 8ec7b48 |
| Clocks, top | clock slew 150 ps (typical), port skew 0.5 ns | 125 ps, 0.329 ns (T13: 0.646 ns on `u_update_fifo/upd_ready`) | T14, 8ec7b48 |
| DRC, top | clean | clean (the kit's main rules) | T14, 8ec7b48 |
| LVS, top | clean | clean (T13 had failed on one item, its lane GDS from another run) | T14, 8ec7b48 |
| Antenna, top | none | passes | T13 and T14 |
| Static IR drop, top | 2.0%, fed at the ring only | 0.80% | T14, 8ec7b48 |
| Flat timing | both modes, slow and fast | FAIL on T14 with L14: setup -0.157 ns from `u_retri/send_turn` into `u_lane0/u_store/word_data[6]` through two hold delay cells inside the lane, which the top passed on the lane's views (T13 with L13: -0.243 ns); hold -0.298 ns (slow) and -0.100 ns (fast) on `upd_data` into the update FIFO's input register, where the flat session counts the lanes' registers into the port budgets' mean (T13: -0.335 ns) | T14 and L14 |
| Latency, tone in to tone out | at most 46 cycles, fixed | 36 for every tone of every bench run | bench, 9327b62 |
| Tones per symbol | at least 800 | 802 (lane interval 11 cycles), 800 served | bench, 9327b62 |
| Update, 64 tones | at most 100 cycles a tone | 90.797 | bench, 9327b62 |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | bench-top, 9327b62 |
| Mutants, lane | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (own bench); 93.3% and 95% in L13's signoff | L13 |
| Coverage | 90% of lines and branches | top and lane pass (bench-top, bench-lane) | 9327b62 |
| Top cells | at most 1.5 x 28,000 | 40,846 synthesized cells with the four-product MACs (41,367 before) | T12, 9327b62 |
| Partition utilization | 56% within 2 points | 57.8% on L10 (`make lane-check-routed`); not measured on L13 or L14 | L10 |
| Channels between partitions | at most 40 um | 30.24 um | T7, 3207219 |
| Outline | 2:1 landscape, four partitions in one row; die area goals | 4368.48 x 2184.42 um (2.000); lane 1,780,859 um2 of 1,781,000 | L13 |
| sky130 reference | synthesized, bench passes | 124,230 cells, bench passes | ref, 789dd09 |

The project's own checks other than flat timing (scan shift, four-state
simulation, sky130 against IHP, TM2.bR, IR share) last ran on L9 and T7 and
have not been run on this round's databases.

## What is closed and what is open

Closed: the specification, the reference model with its tests, the RTL at 3
MACs per lane with four-product MACs in the engine, the top-level testbench
(7 runs) and the lane-level testbench (3 runs), coverage and mutants of both
levels at their bars, the constraints for both modes, the sign-off
configurations, the sky130 reference, the project's own checks (each seen to
fail on a bad input), and CI (11 steps, passed in a fresh clone with an empty HOME at commit 8ec7b48, about 9 minutes beside the layout runs).

Changes of this round, each where its cause lay:
- RTL: the engine's complex multiply-accumulators form the product from its
  four real products, so that no 17-bit pre-addition sits ahead of the
  multipliers (doc/design_review.rst, R35). Setup at the top went from
  -2.064 ns (T11) to +0.037 ns (T13); bench digests unchanged.
- Wire estimates: every stage times wires at the platform's capacitance
  scaled for each corner by the level's measured ratio of extracted to
  estimated wire capacitance times sign-off's scale (`flow/set_rc.tcl`).
- Top placement without routability inflation, which had spread each MAC
  over a millimetre (T12 -1.96 ns after the tree; T13 -0.61 ns on two lane
  inputs). Metal5 gives up no tracks in global routing.
- Tree stage: a setup pass with rebuffering (top), clock buffers over the
  fanout limit split (`flow/clock_fanout.tcl`), late port registers relinked
  to a net of their branch near the mean (`flow/port_clock.tcl`).
- Repair on global routes before the flow's own global route
  (`flow/grt_repair.tcl`): the lane routed at +0.070 ns before its ECO (L14)
  against -0.791 ns (L13).
- ECO: the nets a round adds get wire loads (`flow/eco_new_nets.tcl`), setup
  margin 0.25 ns in two passes, hold margin 0.12 ns with the setup margin
  kept, no buffer removal.
- `make LEVEL-figures` (`flow/stage_figures.tcl`): placed, tree and routed
  figures before the ECO in both modes at both corners; `make handoff`
  writes the hand-off views with a manifest.

Open, with the reason:
- Neither level is signed off by a clean `make signoff` of one commit, which
  has not been run. The development runs of this round ran stage by stage,
  some steps outside make after crashes and a make that restarted the lane
  under a running route (runs/lane_l14.rst, runs/top_t14.rst).
- Top electrical: two slew pins at lane input diodes (pending row
  `thp_top:electrical`). The broadcast of the lane inputs from the
  distributor at the strip's west end to all four lanes needs repeaters along
  the strip; neither the flow's slew repairs nor the ECO's added them.
- The ECO's second round did not complete on either level in this round: on
  the lane it stopped with signal 11 in the global router's callbacks (since
  mended by clearing the guides), and on the top the detailed route after the
  ECO's antenna repair stood at 72 and, in a later try on the final database,
  at 90 violations without progress, after the round's own route had ended
  clean. Both levels' final databases are their first round's, and the top's
  two slew pins, which that second round's slew repair buffers, remain.
- The routed databases before the ECO still miss: the top by 0.42 ns on one
  endpoint with 16 slew misses, the lane's hold by 0.04 ns at the fast
  corner; the aim is none.
- Flat timing fails on T14 with L14, as on T13 with L13 (above): the lane's input paths carry two
  hold delay cells each, which the lane's views time as the top does not see
  them flat, and the flat session's port budgets count from a mean that takes
  in the lanes' registers, unlike the top's sign-off. Neither cause is fixed.
- The project's checks other than flat timing were not run on this round's
  databases, and partition utilization was not measured on them.
- The kit's extra DRC rules were not run on the top (signoff's
  `extra_rules = false`, allowed for a design of over 10,000 cells).
- Runs T13 and T14 ran their ECO rounds outside make with the recipe's
  commands, on the lane views of an earlier run than the one sign-off read.
- `make handoff` is written but has not been run.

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
| `make lane-figures`, `make top-figures` | timing and electrical figures of the placed, tree and routed databases before the ECO, in both modes at the slow and fast corners (`build/figures/LEVEL/figures.rst`) |
| `make handoff` | the hand-off views of both levels and the sky130 reference synthesis, with a manifest (written, not yet run) |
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
