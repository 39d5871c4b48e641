THP engine specification
========================

The THP engine is the ordered Tomlinson-Harashima precoder of a four-line
G.fast vectoring group. For every downstream tone it takes one complex
constellation point per line, permutes the four points into the tone's
encoding order, removes the interference of the lines already encoded by a
strictly lower-triangular feedback with a modulo reduction on each row, and
applies three Householder reflections. The result leaves in line order.
The chip carries two engines, each serving 800 tones at 48,000 symbols/s.

The engine contains four identical lane partitions (``thp_lane``, instances
``u_lane0`` to ``u_lane3``) and a top level (``thp_top``) with the input
distributor, the output merge, the register port, the re-triangularization
engine, the bit-load table and the update FIFO. Tone t is processed by lane
t mod 4.

Parameters
----------

========================== ============ ========================================
Name                       Value        Meaning
========================== ============ ========================================
``LANE_MACS``              3            complex multiply-accumulators per lane
``TONES``                  800          tones per symbol
``LANE_INTERVAL``          11           minimum cycles between two tones of one lane
``LATENCY``                36           clk_core cycles from tone input to tone output
``LANE_LATENCY``           30           cycles from ``lane_in_*`` to ``lane_out_*``
``CYCLES_PER_SYMBOL``      2208         clk_core cycles in one symbol period
========================== ============ ========================================

``LANE_MACS`` is set in the package ``thp_pkg`` and may be 3 or 4. At 4 a lane
takes a tone every 9 cycles and the engine serves 960 tones. The value 3 was
chosen because its lane came nearer the planned 18,000 cells (the first
synthesis gave 29,389 logic cells at 3 and 34,582 at 4). ``LANE_INTERVAL``
and ``TONES`` follow from it, and the rest of this document gives the values
for 3.

The core clock is 105.984 MHz (9.435 ns), half the 211.968 MHz line sample
clock. The register clock is 50 MHz and asynchronous to it.

Number formats
--------------

All values are two's complement integers. A complex value is stored with the
real part in the low half and the imaginary part in the high half.

====================== ======= ========================================================
Quantity               Bits    Format
====================== ======= ========================================================
tone sample            12 + 12 integer, [-2048, 2047] per part
feedback coefficient   12 + 12 Q1.10 scaled by 2^e of its row, e in 0 to 3
reflection element     12 + 12 Q1.10, range [-2, 2)
feedback result y      16 + 16 integer, always within [-M, M) after the modulo
reflection state z     16 + 16 integer, saturated to [-32768, 32767]
dot product p          16 + 16 integer, saturated to [-32768, 32767]
precoded output        12 + 12 integer, saturated to [-2048, 2047]
====================== ======= ========================================================

In the formulas below ``rnd10(a)`` is ``(a + 512) >> 10`` with an arithmetic
shift, which rounds half up. ``sat(a, n)`` clamps a to the n-bit signed range.
Complex products are formed exactly, (a + jb)(c + jd) = (ac - bd) + j(ad + bc),
and sums of products are kept at full width until their single rounding.
``conj`` negates the imaginary part.

Bit loading and the modulo bound
--------------------------------

Each line of a tone has a 4-bit constellation field s. The modulo bound of the
line is M = 2^s per dimension.

=========== ==================================================================
s           Meaning
=========== ==================================================================
0           line inactive, its row result y is 0
1 to 9      M = 2^s
10 to 15    reserved, treated as 9 (M = 512)
=========== ==================================================================

``mod_s(a)`` keeps the low s + 1 bits of a and sign-extends them, which
reduces a into [-M, M). The largest bound is 512 because the reflections keep
the vector norm. With ``|Re y|, |Im y| < 512`` on four lines, ``||y|| < 1449``, so
every output part stays below 1449 plus the rounding error and fits in 12 bits
without saturation. Larger constellations would need a larger output format.

Precoding arithmetic
--------------------

A coefficient set holds the encoding order, the feedback matrix L and three
reflection vectors ua, ub and uc.

1. Permute. ``v[k] = x[order[k]]`` for k = 0 to 3, where x is the tone input
   in line order and ``order[k]`` is the line carried by row k. Row k uses the
   field s of line ``order[k]``.
2. Feedback. ``y[0] = mod_s(v[0])``. For k = 1 to 3,
   ``acc = sum over j < k of L[k][j] * y[j]`` (exact),
   ``f = rnd10(acc << e[k])`` on each part, and ``y[k] = mod_s(v[k] - f)``.
   An inactive row gives ``y[k] = 0``.
3. Reflections. ``z = y``. Then for u in (ua, ub, uc), in this order,
   ``p = sat(rnd10(sum over i of conj(u[i]) * z[i]), 16)`` on each part and
   ``z[i] = sat(z[i] - rnd10(u[i] * p), 16)`` for each element i of u.
   ua has elements in rows 2 and 3, ub in rows 1 to 3 and uc in rows 0 to 3.
4. Output. Line l of the result is ``sat(z[l], 12)`` on each part.

A zero input gives a zero output for any coefficient set, which the engine
uses to send zero while no valid set is loaded.

Coefficient set layout
----------------------

A set is a 384-bit vector S. Complex elements are 24 bits, real part low.

=============== =========== ====================================================
Bits of S       Field       Contents
=============== =========== ====================================================
7:0             order       ``order[k]`` in bits 2k+1:2k
13:8            exponent    e[1], e[2], e[3], two bits each, e[1] lowest
15:14           reserved    written as 0
159:16          L           L10, L20, L21, L30, L31, L32, 24 bits each
375:160         reflections ua2, ua3, ub1, ub2, ub3, uc0, uc1, uc2, uc3
383:376         reserved    written as 0
=============== =========== ====================================================

The set is stored as six 64-bit words, W[n] = S[64n+63:64n]. Lane SRAM k
(k = 0 to 2) holds W[k] at word 0 and W[k+3] at word 1 of each tone, so one
read of all three SRAMs delivers the order and the feedback first. The SRAM
address is ``{set, tone div 4, word}`` (1 + 8 + 1 bits). Rows 0 to 199 are
used.

Re-triangularization
--------------------

The host sends, for each tone to update, the 4x4 complex matrix C whose
column j belongs to line j: ``C[i][j]`` is the conjugate of the gain from
transmitter i to receiver j. The engine sorts the columns by decreasing norm,
runs a Householder QR of the permuted matrix B (``B[:, k] = C[:, order[k]]``),
B = Q R with Q = Hc Hb Ha, and packs the set. ``L[k][j] = conj(R[j][k] / R[k][k])``.
Its fixed-point algorithm is given in the section Re-triangularization
arithmetic below.

Channel update stream
---------------------

A tone's matrix is 16 complex 24-bit elements, element ``C[i][j]`` at index
4j + i (column-major) of a 384-bit vector, sent as six 64-bit beats, beat b
carrying bits 64b+63:64b. Tones follow in the order first, first + 1 and so on,
wrapping from 799 to 0.

Top-level ports
---------------

=================== ===== ======== ==============================================
Port                Dir   Width    Description
=================== ===== ======== ==============================================
clk_core            in    1        core clock, 105.984 MHz
clk_reg             in    1        register clock, 50 MHz
rst_core_n          in    1        core reset, active low, asynchronous assertion
rst_reg_n           in    1        register-port reset, active low
tone_in_valid       in    1        a tone is presented in this cycle
tone_in_sos         in    1        the tone is the first of a symbol
tone_in_index       in    10       tone index, 0 to 799
tone_in_data        in    96       line l in bits 24l+23:24l, real part low
tone_out_valid      out   1        a precoded tone is presented
tone_out_sos        out   1        copy of tone_in_sos
tone_out_index      out   10       copy of tone_in_index
tone_out_data       out   96       precoded tone, format of tone_in_data
upd_valid           in    1        an update beat is presented
upd_data            in    64       update beat
upd_ready           out   1        the beat presented in this cycle is taken
reg_req             in    1        register request, four-phase, on clk_reg
reg_we              in    1        write when high
reg_addr            in    12       word address
reg_wdata           in    32       write data
reg_ack             out   1        register acknowledge, four-phase
reg_rdata           out   32       read data, valid while reg_ack is high
test_mode           in    1        test mode: reset synchronizers bypassed, clock gates open
scan_en             in    1        scan shift enable
scan_in             in    20       scan chain inputs
scan_out            out   20       scan chain outputs
=================== ===== ======== ==============================================

Every data and handshake port is registered next to its pin. Clocks, resets,
test_mode and scan_en are not registered. While ``tone_out_valid`` is low,
``tone_out_sos``, ``tone_out_index`` and ``tone_out_data`` are zero, except
before the second rising edge of clk_core after ``rst_core_n`` is asserted and
from power-up until the first core reset is released (section Reset). Both resets are asserted asynchronously.

Tone input contract
-------------------

At most one tone is presented per cycle, and two tones of the same lane
(same index mod 4) are at least ``LANE_INTERVAL`` cycles apart. A tone that
breaks the interval, or has an index of 800 or more, is dropped without
output, counted in ``DROP_COUNT`` and flagged in ``STATUS.TONE_DROPPED``.
Every other tone leaves on ``tone_out_*`` exactly ``LATENCY`` cycles after it
was presented: if ``tone_in_valid`` is high in cycle n, ``tone_out_valid`` is
high in cycle n + 36 with the same index and start-of-symbol flag. Because the
latency is fixed and the input carries at most one tone per cycle, no two
lanes present a tone in the same cycle.

Each lane serves one tone every 11 cycles, so the engine takes 800 tones in
2200 of the 2208 cycles of a symbol.

Symbols and the active set
--------------------------

A tone with ``tone_in_sos`` high starts a symbol and increments the 16-bit
symbol counter (``SYMBOL_COUNT``, cleared by a core reset). This holds for a
tone that is dropped as well, so the counter follows the host's symbols. The
interval check of a lane measures from the last tone of that lane that was
accepted. Each lane SRAM
and each bit-load word hold two sets, and the active set bit selects one.
Every tone takes the active set bit at the input register and carries it
through its lane, so tones already inside the engine finish on the set that
they entered with.

Register map
------------

Addresses are word addresses on ``reg_addr``. Unmapped addresses read 0 and
ignore writes.

======== ================= ====== =================================================
Address  Name              Access Contents
======== ================= ====== =================================================
0x000    ID                RO     0x54485031
0x001    CONTROL           WO     bit 0 UPDATE_START, reads 0
0x002    STATUS            RO/W1C see below
0x003    UPDATE_FIRST      RW     bits 9:0, first tone of the next update
0x004    UPDATE_COUNT      RW     bits 10:0, tones in the next update, 1 to 800
0x005    SWAP_SYMBOL       RW     bits 15:0, a write arms a swap at that symbol
0x006    SYMBOL_COUNT      RO     bits 15:0
0x007    ACTIVE_SET        RO     bit 0
0x008    DROP_COUNT        RW     bits 15:0, saturating, a write clears it
0x009    UPDATE_CYCLES     RO     bits 23:0, cycles from the last accepted
                                  UPDATE_START to its last shadow write: its
                                  final value is the number of clk_core
                                  cycles in which UPDATE_BUSY was 1
0x400    BITLOAD[t]        RW     t = 0 to 1023, see below
to 0x7FF
======== ================= ====== =================================================

STATUS bits:

=== =================== ====== =====================================================
Bit Name                Access Set when
=== =================== ====== =====================================================
0   COEF_VALID          RO     a complete set is active, see Reset
1   UPDATE_BUSY         RO     an accepted update has not written its last tone
2   SWAP_ARMED          RO     SWAP_SYMBOL was accepted and has not been reached
3   COPY_BUSY           RO     a post-swap copy runs in a lane or the bit-load table
4   FULL_UPDATE_DONE    RO     an update of all 800 tones completed since reset
8   UPDATE_REFUSED      W1C    an UPDATE_START was refused
9   SWAP_REFUSED        W1C    a SWAP_SYMBOL write was refused
10  BITLOAD_REFUSED     W1C    a BITLOAD write was refused
11  COEF_SATURATED      W1C    a feedback coefficient or exponent saturated
12  ZERO_DIAGONAL       W1C    a diagonal element of R was zero
13  TONE_DROPPED        W1C    a tone broke the input contract
=== =================== ====== =====================================================

A status event in the same cycle as a write-1-to-clear of its bit wins, and
the bit stays set. A write to DROP_COUNT in the cycle of a drop leaves it at 1.
UPDATE_CYCLES restarts at 0 on every accepted UPDATE_START, counts while the
update is busy and stops at 0xFFFFFF.

BITLOAD[t] holds the constellation fields of tone t for both sets: bits 15:0
for set 0 and bits 31:16 for set 1, line l in bits 4l+3:4l of its half. A read
returns the whole word. A write stores ``reg_wdata[15:0]`` into the shadow
half only (the SRAM's bit mask leaves the active half alone).

Update and swap protocol
------------------------

An update runs in this order.

1. The host writes the shadow halves of BITLOAD for the tones that change.
2. It writes UPDATE_FIRST and UPDATE_COUNT and then UPDATE_START.
3. While the update expects beats, ``upd_ready`` may rise, and exactly six
   beats per tone are taken. It is low at all other times, so beats offered
   without an accepted update are never taken.
4. The engine computes each tone's set and writes it into the shadow set of
   lane t mod 4. UPDATE_BUSY falls after the last write. An update of all 800
   tones sets FULL_UPDATE_DONE when it completes.
5. The host writes SWAP_SYMBOL = S. At the start of symbol S the active set
   flips. If FULL_UPDATE_DONE is set, COEF_VALID rises at that flip.
6. After the flip each lane copies its new active set into the new shadow set
   in free SRAM cycles, beginning after the last read by a tone of the old
   set, and the bit-load table copies the active halves into the shadow
   halves of all 1024 words. COPY_BUSY rises in the cycle of the flip and
   falls when both copies are done, within two symbols.

The refusals below leave the engine unchanged and set the status bit named.

============================ ======================================================== ================
Request                      Refused while                                            Status bit
============================ ======================================================== ================
UPDATE_START                 UPDATE_BUSY, SWAP_ARMED or COPY_BUSY, or UPDATE_COUNT    UPDATE_REFUSED
                             not in 1 to 800, or UPDATE_FIRST of 800 or more
SWAP_SYMBOL write            UPDATE_BUSY, SWAP_ARMED or COPY_BUSY; a lane write        SWAP_REFUSED
                             buffer holds a tone; COEF_VALID and FULL_UPDATE_DONE
                             both clear; S not ahead of the symbol counter
BITLOAD write                COPY_BUSY or SWAP_ARMED                                  BITLOAD_REFUSED
============================ ======================================================== ================

S is ahead when (S - N) mod 65536 lies in 1 to 32767, where N is the symbol
counter after any start of symbol in the cycle of the write. A write that
lands in the cycle of a start of symbol is therefore compared with the new
symbol number, and S equal to it is not ahead.

Reset
-----

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through two-stage reset synchronizers, which ``test_mode`` bypasses.

A core reset alone clears the pipelines, the FIFO pointers, the active set
bit, the symbol counter, COEF_VALID, FULL_UPDATE_DONE and every core
register. The SRAM contents are undefined after it, because an asynchronous
assertion can cut an SRAM access inside its hold window. The host must write
the bit loading of every tone and run an update of all 800 tones, followed by
a swap, before the output carries data. Until then ``tone_out_data`` is zero
while ``tone_out_valid``, ``tone_out_index`` and ``tone_out_sos`` follow the
input as usual. While the core reset is asserted ``upd_ready`` and
``tone_out_valid`` stay low, tone inputs are ignored and a register request
waits without acknowledge. The output registers of ``tone_out_sos``,
``tone_out_index`` and ``tone_out_data`` have no reset: they are zero from the
second rising edge of clk_core after ``rst_core_n`` is asserted, may hold a
tone before it, and are undefined from power-up until the first core reset is
released. A request that is pending when the reset ends is
carried out.

A register reset alone returns the register front end to idle and drops
``reg_ack``. The host must then drop ``reg_req`` and start the transfer
again. After the reset the front end accepts no request until the
synchronized core acknowledge has been low for 8 clk_reg cycles (160 ns),
which is longer than the core's slowest response: 3 clk_core cycles of
request synchronization, 7 clk_core cycles of access (counted as the THP
engine interface counts it, section Register port, Timing) and 2 clk_reg
cycles of acknowledge synchronization with up to 1 of clock alignment,
154.4 ns in all.

A core reset during a register transfer can cut the access. A write then
takes effect or not, and a read returns the value from before or after the
reset. The transfer itself completes after the reset ends.

The address, write-data, write-enable and read-data hold registers of the
crossing have no reset, so a reset on one side never changes what the other
side samples.

============== =================== =========================================
Reset          Minimum length      Reason
============== =================== =========================================
rst_core_n     3 clk_core cycles   passes the two synchronizer stages
rst_reg_n      3 clk_reg cycles    passes the two synchronizer stages
============== =================== =========================================

Register port handshake
-----------------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, waits for ``reg_ack``, samples ``reg_rdata`` for a read, drops
``reg_req`` and waits for ``reg_ack`` to fall before the next request. The
request crosses into clk_core through a two-stage synchronizer, the
acknowledge returns through another, and the data wait in the hold
registers.

Latency and throughput
----------------------

============================= =================================================
Figure                        Value
============================= =================================================
tone latency                  36 cycles, the same for every tone
lane interval                 11 cycles
tones per symbol              800 at 11 cycles a lane (802 possible)
re-triangularization interval 96 cycles per tone, at most 100 measured over a
                              64-tone update from UPDATE_START to the last
                              shadow write, at any tone traffic that keeps the
                              input contract
============================= =================================================

Lane partition interface
------------------------

All lane ports are on clk_core and are registered inside the lane, inputs
and outputs alike, except the clock, reset, test and scan controls.

==================== ===== ===== =================================================
Port                 Dir   Width Description
==================== ===== ===== =================================================
clk_core             in    1     core clock
rst_n                in    1     synchronized core reset, active low
test_mode            in    1     bypasses the lane's reset stage, opens clock gates
scan_en              in    1     scan shift enable
scan_in              in    4     scan chain inputs
scan_out             out   4     scan chain outputs
lane_in_valid        in    1     a tone for this lane
lane_in_sos          in    1     start-of-symbol flag of the tone
lane_in_index        in    10    tone index; the SRAM row is index div 4
lane_in_data         in    96    tone samples in line order
lane_in_bitload      in    16    constellation fields of the tone's set, line l
                                 in bits 4l+3:4l
lane_in_set          in    1     set bit of the tone
lane_out_valid       out   1     a precoded tone, LANE_LATENCY cycles after lane_in_valid
lane_out_sos         out   1     start-of-symbol flag of the tone
lane_out_index       out   10    tone index
lane_out_data        out   96    precoded samples in line order
coef_valid           in    1     a coefficient word is presented
coef_row             in    8     SRAM row of the tone, 0 to 199
coef_word            in    3     word number, 0 to 5, sent in order
coef_data            in    64    word W[coef_word] of the set
coef_ready           out   1     the word presented in this cycle is taken
coef_active_set      in    1     the active set; writes go to the other one
coef_refresh         in    1     one-cycle request for the post-swap copy
coef_write_busy      out   1     the write buffer holds words not yet written
coef_copy_busy       out   1     the post-swap copy is in progress
==================== ===== ===== =================================================

The lane reads a tone's set in two consecutive SRAM cycles, word 0 and then
word 1 of all three SRAMs, at a fixed offset after ``lane_in_valid``. These
reads have priority. The write buffer takes the six words of one tone and
writes them into the shadow set in two free SRAM cycles. ``coef_ready`` is
low from the sixth word until both writes are done. On ``coef_refresh`` the
lane copies every row of the active set given by ``coef_active_set`` into the
other set, two words a row, each a read and a write in free cycles. The copy
starts only after every tone that reached ``lane_in_*`` before the request has
read its set, and a pending buffer write goes first. The top raises
``coef_refresh`` in the same cycle as it presents the first tone of the new
set, or in any later idle cycle.

Kit wrappers
------------

Only these modules differ between the IHP and the sky130 builds.

==================== ==========================================================
Module               Ports
==================== ==========================================================
thp_sram_1024x64     clk, enable, write_enable, address[9:0], write_data[63:0],
                     write_mask[63:0], read_data[63:0]
thp_sram_1024x32     the same with 32-bit data and mask
thp_sram_256x64      the same with an 8-bit address
thp_clock_gate       clk, enable, test_enable, gated_clk
==================== ==========================================================

An SRAM access is sampled at a rising edge. Read data is valid before the
next rising edge, where the user registers it. A write stores the bits whose
mask bit is 1. On IHP the wrappers drive the macro directly and tie A_DLY
high and the BIST inputs low. On sky130 they build the sizes from the 1RW+1R
macros and capture their falling-edge read data in a register, so a read
also takes one cycle. ``thp_clock_gate`` is a latch-based gate whose test
enable passes the clock in test mode. Synchronizers (``thp_sync``) and reset
synchronizers (``thp_reset_sync``) are kit-neutral.

.. include:: retriangulation.rst
