L7: lane to GDS with the narrow grid, one ECO round and a whole sign-off run
============================================================================

The lane of commit fcb46b4 (TopMetal1 straps 2.0 um every 30 um) placed,
built its tree and routed globally without overflow. It skipped the flow's
repair after global routing (``SKIP_INCREMENTAL_REPAIR``, set while L6 still
overflowed). Detailed routing ended with one Metal5 short at the top SRAM's
edge. The database was rebuilt once from placement after a shared-script
change restarted it by mistake (see the note below); the second build is the
one recorded.

ECO on the routed lane (``flow/eco.tcl``, commit 458cd25), on parasitics
extracted in a session of its own:

::

  before   worst setup -0.897 ns, worst hold -0.077 ns, TNS -7.509 ns
  repair_design   130 slew, 8 fanout and 106 capacitance misses found, 46 buffers, 79 cells resized
  repair_timing   34 setup endpoints; hold repaired after
  detailed_route  0 violations

Three earlier forms of the script failed and are not used: an estimate from
the global routes of the routed database (GRT-0228), the resizer inside an
incremental global route (GRT-0703, RSZ-0074), and repairs on placement
estimates, which saw 4 slew misses where the routed wires had 282.

======================================== ============ ============
Flow final report, slow corner           before ECO   after ECO
======================================== ============ ============
WNS (ns)                                 -0.90        -0.98
TNS (ns)                                 -6.04        -4.41
setup endpoints missing                  29           13
max slew / capacitance / fanout misses   282 / 89 / 0 51 / 15 / 5
======================================== ============ ============

flow/check_floorplan.py on the routed lane: 57.7% utilization (target 56%
within 2), every halo, pin edge, SRAM orientation, the 68 um pin channel,
layers up to TopMetal1 and four complete scan chains (2,368 flops) pass.

The whole ``signoff run signoff/thp_lane.toml`` on this database (first run,
before the unread-input allowance was added) passed lock, design, size,
placement, antenna, crossings, grid, equiv, parasitics, corners, macros,
constrained, exceptions, sdc, coverage, lvs, rtl, bench, power, ir and
mutants (28 of 30, with the lane bench). It failed:

::

  slack       setup/func/slow_1p08V_125C: -1.1006 ns, u_sram1/u_macro/A_DOUT[43] to
              u_store/read_word[107]/D; 42 of 4968 endpoints miss. Hold passes at every corner.
  electrical  slew/func/slow: 93 pins over, worst u_sram1/u_macro/A_ADDR[8] 2.75 ns (at most 0.5952)
              capacitance/func/slow: 33 pins over, worst u_store/place11055/X 860.7 fF (at most 600)
  clocks      slew/func/typ: 524.79 ps (at most 150) at u_store/sram_write_data[94]/CLK, 14 of 2368 pins
  routing     rules/Metal_Spacing/TopMetal1: 1, u_store/_1496_ at 397.040 1007.160 um
  drc         TM1.b (TopMetal1 space 1.64 um): 1 at (397.04, 1006.40)
  gatesim     5 of 7 runs of the top bench with the lane's synthesized and final netlists start
              with STATUS.COEF_SATURATED set
  structure   16 unread inputs, the two top bits of each 12-bit sample of lane_in_data
  record      no row in runs/signoff.csv yet

The unread inputs are by design: every row is reduced into [-M, M) with M
at most 512, which depends only on the ten low bits of each sample. They are
now listed under [[allow]] with that reason. The other misses stand in
signoff/pending. The SRAM address and read-data paths are the common cause
of the slack, slew and clock-slew misses: the address and read-capture
registers of the two lower SRAMs drive and receive long wires across the
shared pin channel, and one ECO round did not cure them. The gate-level
failure's cause was not found in this session.

Note on the restart: the flow's stage stamps hashed the floorplan script,
which both levels share, so a change in the top's plan restarted the lane
from its floorplan and deleted its routed database. The flow now stops on
such a change and asks for RESTART=1 or an explicit accept.
