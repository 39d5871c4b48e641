THP engine interface
====================

From outside, the THP engine is a pipeline of fixed latency for tones, a
valid/ready sink for channel matrices and a four-phase register port. The tone
path and the update stream run on clk_core, and the register port runs on
clk_reg, which is asynchronous to it. The port list, the number formats, the
coefficient set layout and the precoding arithmetic are those of the THP engine
specification (sections Top-level ports, Number formats, Coefficient set layout
and Precoding arithmetic). This document gives everything else that a host, or
a testbench standing in for it, can observe.

Every data and handshake input is sampled by a register at a rising edge of its
clock, and every output is driven by a register. A signal that is high in cycle
n is sampled at the rising edge that ends cycle n. Clocks, resets, test_mode
and scan_en are not registered. In functional operation test_mode and scan_en
are low, and the rest of this document assumes so.

Tone path
---------

A tone is presented by holding ``tone_in_valid`` high for one cycle together
with ``tone_in_sos``, ``tone_in_index`` and ``tone_in_data``. The other tone
inputs are ignored in cycles where ``tone_in_valid`` is low. A tone that is
taken leaves exactly 36 cycles later (``LATENCY``).

=========== ================================== ===================================
Cycle       Input                              Output
=========== ================================== ===================================
n           ``tone_in_valid`` = 1,
            ``tone_in_sos`` = f,
            ``tone_in_index`` = t,
            ``tone_in_data`` = x
n + 36                                         ``tone_out_valid`` = 1,
                                               ``tone_out_sos`` = f,
                                               ``tone_out_index`` = t,
                                               ``tone_out_data`` = precoded x
=========== ================================== ===================================

``tone_out_valid`` is low in cycles that carry no tone, and ``tone_out_sos``,
``tone_out_index`` and ``tone_out_data`` are zero in those cycles (THP engine
specification, section Top-level ports). The time from the assertion of a
core reset to the second rising edge of clk_core after it, and the time from
power-up to the release of the first core reset, are the exceptions given
under Core reset. The output data is the precoded tone
computed with the coefficient set and the bit loading that the tone took at the
input, as defined in the specification. A tone taken
while COEF_VALID is 0 carries zero data, and its valid, index and
start-of-symbol flag leave as usual. The tone whose start of symbol raises
COEF_VALID already carries precoded data.

Input contract
~~~~~~~~~~~~~~

Tone t belongs to lane t mod 4. A tone is dropped when either condition holds.

=========================================== ==========================================
Condition                                   Example
=========================================== ==========================================
``tone_in_index`` is 800 or more            index 1000
the lane took a tone in cycle m and this    tones 8 and 12 in cycles 100 and 110
tone arrives in cycle n with n - m < 11
=========================================== ==========================================

The interval is counted from the last tone that the lane took, so a dropped
tone does not restart it. Tones 8, 12 and 16 in cycles 100, 107 and 111 give
two tones out (8 and 16), because tone 16 is 11 cycles after tone 8.

A dropped tone gives no output, so ``tone_out_valid`` stays low in its cycle
n + 36. It increments DROP_COUNT, which stops at 0xFFFF, and sets
STATUS.TONE_DROPPED. DROP_COUNT and TONE_DROPPED count a dropped tone one
clk_core cycle after its input cycle. It does not enter a lane and does not read the bit-load
table. Tones presented while the core is in reset are ignored and are not
counted as dropped.

Each lane takes one tone every 11 cycles at most, so the engine takes 800 tones
in 2200 of the 2208 cycles of a symbol.

Symbols and the active set
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone with ``tone_in_sos`` high starts a symbol. In its input cycle the symbol
counter advances from N to N + 1 (modulo 65536). If a swap is armed for symbol
N + 1, the active set flips in the same cycle, and this tone is the first to use
the new set for both its coefficients and its bit loading. Every tone that was
taken earlier finishes on the set that it entered with. If FULL_UPDATE_DONE is
set, COEF_VALID rises in the cycle of the flip, so the tone that starts the
symbol is the first to carry precoded data.

A start-of-symbol tone that is dropped under the input contract still starts
its symbol, as the THP engine specification fixes (section Symbols and the
active set). The counter advances and an armed swap for symbol N + 1 takes
place in its input cycle as above. The dropped tone leaves no output, so the
next tone taken is the first on the new set.

``tone_in_index`` need not be 0 on a start-of-symbol tone, and the engine does
not check the order of the indices within a symbol.

Channel update stream
---------------------

A beat moves at each rising edge of clk_core at which ``upd_valid`` and
``upd_ready`` are both high. ``upd_ready`` comes from a register and does not
depend on ``upd_valid`` in the same cycle. The source may raise and drop
``upd_valid`` in any cycle, and ``upd_data`` matters only in a cycle where a
beat moves. A beat offered while ``upd_ready`` is low does not move and may be
offered again or withdrawn.

``upd_ready`` is low in these cases:

* while the core is in reset,
* when no accepted update expects beats, which includes the time after a
  reset, after the last beat of an update and after a refused UPDATE_START,
* while the update FIFO is full,
* in single cycles that the engine needs for reading the FIFO.

In any other cycle of an accepted update it may be high. Exactly
6 x UPDATE_COUNT beats are taken for an accepted update, and none for a
refused one. Beat 6k + b of an update (b = 0 to 5) is beat b of tone
(UPDATE_FIRST + k) mod 800.

An accepted update has no abort. It ends after its last shadow write, or at a
core reset, which discards the beats in the FIFO.

Beat format
~~~~~~~~~~~

A tone's matrix is the 384-bit vector of the specification (section Channel
update stream), element ``C[i][j]`` at index e = 4j + i in bits 24e+23:24e, real
part in the low 12 bits. Beat b carries bits 64b+63:64b. Three beats hold eight
elements, so the pattern of beats 0 to 2 repeats in beats 3 to 5 with elements 8
to 15.

====== ============ ===================================================
Beat   Bits of beat Contents
====== ============ ===================================================
0      23:0         ``C[0][0]``
0      47:24        ``C[1][0]``
0      63:48        ``C[2][0]`` bits 15:0 (real part and imaginary 3:0)
1      7:0          ``C[2][0]`` bits 23:16
1      31:8         ``C[3][0]``
1      55:32        ``C[0][1]``
1      63:56        ``C[1][1]`` bits 7:0
2      15:0         ``C[1][1]`` bits 23:8
2      39:16        ``C[2][1]``
2      63:40        ``C[3][1]``
3 to 5 as 0 to 2    ``C[i][2]`` and ``C[i][3]`` in the same places
====== ============ ===================================================

Register port
-------------

Handshake
~~~~~~~~~

The port uses a four-phase handshake on clk_reg. The host is synchronous to
clk_reg. clk_reg may stop, or start after clk_core, while no register transfer
is in progress. The tone path and the update stream do not depend on it.

===== ================================================= ==========================================
Step  Host                                              Engine
===== ================================================= ==========================================
1     drives ``reg_we``, ``reg_addr`` and ``reg_wdata``
      and raises ``reg_req`` in the same cycle or later
2     keeps all four stable                             carries out the access, then raises
                                                        ``reg_ack``
3     samples ``reg_rdata`` (a read), drops ``reg_req``
4     waits                                             drops ``reg_ack``
5     may raise ``reg_req`` for the next access
===== ================================================= ==========================================

``reg_rdata`` is valid while ``reg_ack`` is high after a read and is undefined
after a write. Every request is acknowledged exactly once, including a write
that is ignored or refused. The port carries one request at a time, so two
register requests cannot meet in the core. No register has a side effect on a
read.

The address, write enable and write data are captured into hold registers when
the request is taken, and the read data into a hold register when the access is
done. These registers have no reset, so a reset on one side never changes what
the other side samples.

Timing
~~~~~~

With the core out of reset, ``reg_ack`` rises at most 10 clk_reg cycles after
the rising edge that first samples ``reg_req`` high, and falls at most 10
clk_reg cycles after the edge that first samples it low. The bound is the sum
below, rounded up to whole clk_reg cycles (200 ns).

==================================================== ============
Stage                                                Longest time
==================================================== ============
request taken by the front end, 1 clk_reg cycle      20.0 ns
request synchronization, 3 clk_core cycles           28.3 ns
access, 7 clk_core cycles                            66.0 ns
acknowledge synchronization, 2 clk_reg cycles and    60.0 ns
up to 1 of clock alignment
``reg_ack`` output register, 1 clk_reg cycle         20.0 ns
total                                                194.4 ns
==================================================== ============

The access counts from the clk_core edge at which the synchronized request
rises to the edge at which the core's acknowledge rises: one cycle to take the
request, up to 4 in which tone reads hold the bit-load table (they hold it for
at most 4 cycles in a row), one granted cycle and one to read the table. A whole
transfer takes at most 20 clk_reg cycles plus the reaction time of the host.

Register map
------------

Addresses are word addresses on ``reg_addr``. Bits outside a field read 0 and
ignore writes. Addresses not listed read 0 and ignore writes. A core reset
sets every register to the value in the Reset column, and a register reset
alone changes no register.

======== ================= ========== =========== =====================================================
Address  Name              Bits       Reset       Read and write
======== ================= ========== =========== =====================================================
0x000    ID                31:0       0x54485031  read only
0x001    CONTROL           0          0           a write with bit 0 set is an UPDATE_START, reads 0
0x002    STATUS            13:8, 4:0  0           read, and a write of 1 clears a bit of 13:8
0x003    UPDATE_FIRST      9:0        0           read and write, used at the next UPDATE_START
0x004    UPDATE_COUNT      10:0       0           read and write, used at the next UPDATE_START
0x005    SWAP_SYMBOL       15:0       0           read, and a write arms a swap unless it is refused
0x006    SYMBOL_COUNT      15:0       0           read only
0x007    ACTIVE_SET        0          0           read only
0x008    DROP_COUNT        15:0       0           read, and a write of any value clears it
0x009    UPDATE_CYCLES     23:0       0           read only
0x400    BITLOAD[t]        31:0       undefined   t = ``reg_addr[9:0]``, see below
to 0x7FF
======== ================= ========== =========== =====================================================

Writes to UPDATE_FIRST and UPDATE_COUNT during an update do not affect it,
because the update keeps the values that it was started with. UPDATE_FIRST and
UPDATE_COUNT take any value of their width, and the check against 800 is made
at UPDATE_START.

UPDATE_CYCLES restarts from 0 at an accepted UPDATE_START, counts clk_core
cycles while UPDATE_BUSY is high and stops at the last shadow write, so a read
during an update returns the count so far. Its final value is the number of
clk_core cycles in which UPDATE_BUSY was 1. It stops at 0xFFFFFF.

STATUS
~~~~~~

======= =================== ================================================ =========================
Bit     Name                Set                                              Cleared
======= =================== ================================================ =========================
0       COEF_VALID          at a flip while FULL_UPDATE_DONE is set          core reset
1       UPDATE_BUSY         UPDATE_START accepted                            after the last shadow
                                                                             write of the update
2       SWAP_ARMED          SWAP_SYMBOL write accepted                       at the flip
3       COPY_BUSY           at the flip                                      when the lanes and the
                                                                             bit-load table have both
                                                                             finished the copy
4       FULL_UPDATE_DONE    in the cycle in which UPDATE_BUSY falls after an core reset
                            update of 800 tones
8       UPDATE_REFUSED      UPDATE_START refused                             write 1, core reset
9       SWAP_REFUSED        SWAP_SYMBOL write refused                        write 1, core reset
10      BITLOAD_REFUSED     BITLOAD write refused                            write 1, core reset
11      COEF_SATURATED      a feedback coefficient or exponent saturated     write 1, core reset
12      ZERO_DIAGONAL       a diagonal element of R was zero                 write 1, core reset
13      TONE_DROPPED        a tone was dropped                               write 1, core reset
======= =================== ================================================ =========================

SWAP_ARMED falls and COPY_BUSY rises in the same cycle, so no request sees both
low at a flip. COPY_BUSY falls within two symbol periods (4416 clk_core cycles)
of the flip, for any tone input and register traffic that keep the contracts
above.

BITLOAD
~~~~~~~

BITLOAD[t] holds the constellation fields of tone t for both sets. The field
of line l in a half is bits 4l+3:4l of that half.

=========== ===========================================================
Bits        Contents
=========== ===========================================================
15:0        fields of set 0
31:16       fields of set 1
=========== ===========================================================

A read returns the whole word. A write stores ``reg_wdata[15:0]`` into the
shadow half and leaves the active half alone, and ``reg_wdata[31:16]`` is
ignored.

=========== ==================================== ==================
ACTIVE_SET  Half written with reg_wdata[15:0]    Half kept
=========== ==================================== ==================
0           31:16                                15:0
1           15:0                                 31:16
=========== ==================================== ==================

A BITLOAD write is refused while SWAP_ARMED or COPY_BUSY is set. Words 800 to
1023 are read, written and copied like the others, but no tone uses them.

Update and swap sequence
------------------------

An update replaces the coefficients of UPDATE_COUNT consecutive tones and, if
the host wishes, their bit loading. The host works in these steps.

1. Read STATUS and wait until UPDATE_BUSY, SWAP_ARMED and COPY_BUSY are all 0.
   Write 0x0700 to STATUS to clear the three refusal bits.
2. Write the shadow halves of BITLOAD for the tones whose bit loading changes.
3. Write UPDATE_FIRST and UPDATE_COUNT, then write 1 to CONTROL.
4. Read STATUS. UPDATE_BUSY set means the start was accepted and its beats are
   expected, even where UPDATE_REFUSED is set too (Register reset). UPDATE_REFUSED
   set with UPDATE_BUSY clear means the start was refused and no beat will be
   taken.
5. Send 6 x UPDATE_COUNT beats on the update stream.
6. Wait until UPDATE_BUSY is 0. COEF_SATURATED and ZERO_DIAGONAL report on the
   new coefficients, and UPDATE_CYCLES gives the time taken.
7. Read SYMBOL_COUNT (N) and write SWAP_SYMBOL with a symbol S ahead of it.
   Read STATUS. SWAP_ARMED or COPY_BUSY set means the swap was accepted, even
   where SWAP_REFUSED is set too (Register reset). SWAP_REFUSED set with both
   clear means no swap is armed.
8. At the start of symbol S the active set flips. ACTIVE_SET changes,
   SWAP_ARMED falls and COPY_BUSY rises.
9. Wait until COPY_BUSY is 0 before the next BITLOAD write, UPDATE_START or
   SWAP_SYMBOL write.

S is ahead when (S - N) mod 65536 lies in 1 to 32767. Because a symbol can start
between the read of SYMBOL_COUNT and the write, S = N + 2 or later avoids a
refusal. The write is compared with the counter in the clk_core cycle in which
it takes effect, after any start of symbol in that cycle.

Refusals leave the engine and the written register unchanged, complete the
handshake as usual and set the status bit named.

================= ======================================================= ================
Request           Refused when                                            Status bit
================= ======================================================= ================
UPDATE_START      UPDATE_BUSY, SWAP_ARMED or COPY_BUSY is set,            UPDATE_REFUSED
                  UPDATE_COUNT is 0 or more than 800, or
                  UPDATE_FIRST is 800 or more
SWAP_SYMBOL       UPDATE_BUSY, SWAP_ARMED or COPY_BUSY is set,            SWAP_REFUSED
write             a lane write buffer still holds a tone,
                  COEF_VALID and FULL_UPDATE_DONE are both 0,
                  or S is not ahead of the symbol counter
BITLOAD write     SWAP_ARMED or COPY_BUSY is set                          BITLOAD_REFUSED
================= ======================================================= ================

A lane write buffer is not shown in STATUS. UPDATE_BUSY stays high until the
last tone has been written from its buffer into the SRAM, so a SWAP_SYMBOL
write that follows a read of UPDATE_BUSY = 0 is not refused for a buffer.

After a core reset no swap is accepted until an update of all 800 tones has
completed. The first swap after it raises COEF_VALID. Later swaps may follow
updates of any size.

Resets
------

Both resets are active low, are asserted asynchronously and are released
through two-stage synchronizers. An assertion takes effect without a clock
edge, so a reset also acts with its clock stopped. The minimum lengths are
counted with the clock running.

=============== ==================== ==============================================
Reset           Minimum length       Cleared
=============== ==================== ==============================================
``rst_core_n``  3 clk_core cycles    tone pipelines, update FIFO, active set,
                                     symbol counter, every core register
``rst_reg_n``   3 clk_reg cycles     register front end
=============== ==================== ==============================================

The two resets may be asserted and released in any order, together or apart.
When both are asserted, each has its own minimum length.

Ports while a reset is asserted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ========================================= =========================================
Port                 Core reset                                Register reset
==================== ========================================= =========================================
``tone_in_*``        ignored                                   taken as usual
``tone_out_valid``   0                                         as usual
``upd_ready``        0                                         as usual
``reg_req``          waits without acknowledge                 ignored
``reg_ack``          a high ``reg_ack`` falls as usual once    0 at once
                     ``reg_req`` has fallen
``reg_rdata``        kept                                      kept, not valid
==================== ========================================= =========================================

Core reset
~~~~~~~~~~

A core reset loses every tone inside the engine, so no tone that was taken
before the assertion leaves after it. It abandons an update, discards the
beats in the FIFO and clears COEF_VALID and FULL_UPDATE_DONE. The SRAM
contents are undefined after it, because the assertion can cut an SRAM access
inside its hold window. Reads of BITLOAD return undefined data until the word
is written.

The output registers of ``tone_out_sos``, ``tone_out_index`` and
``tone_out_data`` have no reset. They are loaded from the lanes, which present
no tone from the assertion on, so they are zero from the second rising edge of
clk_core after ``rst_core_n`` is asserted. Before that edge they may still hold
a tone while ``tone_out_valid`` is already low. After power-up they are
undefined until the first core reset has been released, since that reset has
no asserting edge. With clk_core stopped during the reset, that edge comes
after the release.

After a core reset the output data is zero until the host has done the
following:

1. write the bit loading of tones 0 to 799 (the shadow halves, bits 31:16,
   because ACTIVE_SET is 0),
2. run an update of all 800 tones and wait until FULL_UPDATE_DONE is set,
3. arm a swap and wait for it, after which COEF_VALID is set.

A register transfer that is in progress when the core reset is asserted ends
with exactly one acknowledge. The access may be carried out before the reset,
after it, or both, because the acknowledge of an access just before the
assertion can be lost in the synchronizer. A read therefore returns a value
from before or after the reset, and a write may be in effect afterwards or
cleared by the reset. A request that the core has not acknowledged when the
reset ends is carried out then.

Register reset
~~~~~~~~~~~~~~

A register reset returns the front end to idle and drops ``reg_ack``. The host
must drop ``reg_req`` and repeat the transfer. The core may still carry out the
interrupted request with the contents of the hold registers, so an interrupted
write may or may not have taken effect before it is repeated. A repeated
UPDATE_START or SWAP_SYMBOL write is refused when the interrupted one was
carried out, and STATUS then shows the refusal bit beside UPDATE_BUSY, or
beside SWAP_ARMED or COPY_BUSY, of the request carried out. After the reset
the front end takes no request until the synchronized acknowledge has been low
for 8 clk_reg cycles (160 ns), which is longer than the core's slowest
response, the request synchronization, access and acknowledge synchronization
of the table under Timing (154.4 ns), so a late acknowledge of the interrupted
request cannot be taken as the answer to the next one.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronized core reset is released at the second or third rising edge of
clk_core after ``rst_core_n`` rises. Counting the rising edges after
``rst_core_n`` rises:

=============== ==============================================================
Edge            Tone presented in the cycle ending at this edge
=============== ==============================================================
1 and 2         ignored
3               taken or ignored
4 and later     taken
=============== ==============================================================

A register request may be raised during a core reset or at any time after it.
It is carried out once the core is out of reset, and ``reg_ack`` rises within
10 clk_reg cycles after ``rst_core_n`` rises or after ``reg_req`` is sampled
high, whichever is later. ``upd_ready`` stays low until an update is accepted.

After a register reset the host may raise ``reg_req`` in the first clk_reg
cycle after ``rst_reg_n`` rises. The front end holds it until its synchronized
reset is released and the quiet time of 8 cycles has passed, and then serves
it as usual, so ``reg_ack`` rises within 21 clk_reg cycles after ``rst_reg_n``
rises. The bound holds also when the reset cut a transfer: a late acknowledge
of an interrupted request restarts the quiet time, but the acknowledge of a cut
request has ended before the front end leaves a reset of the minimum length.

Requests that meet
------------------

=========================== ================================== ===============================================
Resource                    Requests                           Outcome
=========================== ================================== ===============================================
bit-load table              tone read and register access      the tone read takes the cycle, and the register
                                                               access waits for the next free cycle (at most
                                                               4 cycles)
bit-load table              register access and post-swap      the register access goes first, and the copy
                            copy                               runs in the remaining free cycles
bit-load table              BITLOAD write and post-swap copy   the write is refused while the copy runs and
                                                               while a swap is armed, so the copy never
                                                               overwrites a value that the host has written
BITLOAD[t]                  register read and the copy of      the order is free, and the shadow half reads
                            word t                             as before or after the copy
BITLOAD[t]                  BITLOAD write and a tone read of   no conflict, because the write changes only
                            tone t                             the shadow half
bit-load table              old-set tone read and post-swap    every tone of the old set has read its bit
                            copy                               loading before the copy starts at the flip
lane coefficient SRAMs      tone read and engine write         the tone read takes the cycle, the write waits
                                                               in the lane's one-tone buffer, and the engine
                                                               stalls while the buffer is full
lane coefficient SRAMs      old-set tone read and post-swap    the copy starts after the last read by a tone
                            copy                               of the old set, so those tones finish on the
                                                               old coefficients
lane coefficient SRAMs      tone read and post-swap copy       the tone read takes the cycle
update FIFO                 stream write and engine read       the engine read takes the cycle, and
                                                               ``upd_ready`` is low in it
symbol counter              SWAP_SYMBOL write and a start of   the write is compared with the new count, so S
                            symbol in the same cycle           equal to it is refused
active set                  start of symbol S and tones of     those tones finish on the old set, and the
                            the old set in flight              tone that starts S is the first on the new one
STATUS bits 1 to 3          a request that lands in the cycle  the order is free, and the request sees the
                            in which the bit changes           bit before or after the change
STATUS bits 8 to 13         write of 1 and an event that sets  the bit is set afterwards
                            the bit, in the same cycle
DROP_COUNT                  write and a dropped tone in the    the count is 1 afterwards
                            same cycle
SYMBOL_COUNT, STATUS and    a read and a change in the same    the read returns the value of one clk_core
other counters              access                             cycle during the access
=========================== ================================== ===============================================
