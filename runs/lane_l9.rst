L9: lane ECO with SRAM pin buffers, rebuilt fanout trees, scaled parasitics and useful skew
============================================================================================

The routed lane of run L8 took five ECO rounds. The ECO script grew between
rounds, as the figures of each round showed what the one before had missed,
so the rounds did not all run the same script:

===== ============================ ======================================== =====================
Round Script (commit)              Changes made                             Setup, functional mode,
                                                                            read before the repair
===== ============================ ======================================== =====================
1     fanout trees, SRAM pins      15 trees rebuilt (``upper_load``: 10     -1.010 ns
      (114b36b)                    levels to 3), 19 SRAM pin buffers
2     as round 1                   1 SRAM pin buffer                        -0.472 ns
3     as round 1                   84 nets rerouted                         -0.042 ns (nominal C)
4     parasitics scaled per corner 3 SRAM pin buffers, 791 nets rerouted    -0.387 ns
      (commit of the scaling)
5     useful skew (2fb1808)        246 nets rerouted                        -0.220 ns
===== ============================ ======================================== =====================

After round 2 sign-off read -0.700 ns on 42 endpoints where the ECO's own
timer, with nominal capacitance, read -0.042 ns after round 3. Sign-off
scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the
fast one. With the same scale the ECO's timer read -0.700 ns on that
database, so from round 4 on the ECO reads its extraction per corner that
way. The remaining misses were the product registers of the complex
multipliers, 8.5 ns of logic, whose own paths have 3.8 ns to spare. Round 5
clocks such registers later through buffers on their clock pins where setup
repair leaves them short. It found none left after its sizing.

The SRAM pin buffer step prints the index of its last buffer name, not the
number of buffers, in rounds after the first (``20 on 1 nets`` for one
buffer). The database of record has 5 rounds; a clean ``make`` runs the
final script in each of its rounds.
