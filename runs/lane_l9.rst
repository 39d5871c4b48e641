L9: lane ECO with SRAM pin buffers, rebuilt fanout trees, scaled parasitics and useful skew
============================================================================================

The routed lane of run L8 took eleven ECO rounds, after which its whole
``signoff run signoff/thp_lane.toml --record`` ended SIGNOFF PASS: 28 checks
pass, among them setup (+0.090 ns), hold (+0.054 ns), electrical, clocks,
drc, lvs, ir, gatesim, rtl, coverage and mutants. The figures are in
runs/signoff.csv. The ECO script grew between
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
      (be39ea0)
5     useful skew (2fb1808)        246 nets rerouted                        -0.220 ns
6     as round 5                   144 nets rerouted                        -0.297 ns
7     skew guard of 0.3 ns         36 registers delayed by 47 buffers       -0.010 ns
      (ebb7596)
8     far load buffers (3522e26)   16 far load buffers, 11 registers        +0.073 ns
                                   delayed
9     as round 8                   5 far load buffers, 19 registers delayed +0.046 ns
10    as round 8                   2 far load buffers, 2 registers delayed  +0.049 ns
11    setup margin 0.15 ns,        1 far load buffer                        +0.068 ns
      capacitance 25% (81aa2df)
===== ============================ ======================================== =====================

Sign-off after the rounds (slow corner, functional mode):

===== ============== ======================= ==============================================
Round Setup          Electrical              Other checks
===== ============== ======================= ==============================================
2     -0.700 ns, 42  39 slew, 35 capacitance clocks, drc, lvs, routing pass
5     -0.297 ns, 4   6 slew, 16 capacitance  26 of 28 checks pass
7     -0.003 ns, 1   8 slew, 14 capacitance  26 of 28 checks pass
8     -0.029 ns, 1   10 slew, 5 capacitance  run stopped after timing
9     -0.027 ns, 1   2 capacitance (313 fF   run stopped after timing
                     and 302 fF of 300)
10    -0.008 ns, 1   1 capacitance (320 fF)  run stopped after timing
11    met            met                     SIGNOFF PASS, 28 checks
===== ============== ======================= ==============================================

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
buffer). The ECO's timer read up to 0.07 ns more setup slack and 6.5% less
capacitance than sign-off on the same database, so round 11 raised the ECO's
setup margin to 0.15 ns and its capacitance margin to 25%. The database of
record has 11 rounds; a clean ``make`` runs the final script in each of its
rounds (``ECO_ROUNDS_lane``), and its result was not built here.
