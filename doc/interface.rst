=====================================
Dalkeith-JPM interface specification
=====================================

1. Overview
===========

Dalkeith-JPM stores 2,048 particles of an N-body force chip and streams
them, predicted to the current block time, into four lanes of the force
array. It has four bank partitions (``u_bank0`` to ``u_bank3``, each an
instance of ``jpm_bank``) and the top logic ``jpm_top``. Corrected
records arrive from the host on an AXI4-Stream and are written back into
the banks between predictor reads. An AHB-Lite slave sets the block time
and step and starts sweeps and memory BIST.

This document gives what is seen at the ports and in the registers. The
architecture, budgets and floorplan are in the Dalkeith-JPM design plan.

2. Clocks and resets
====================

The design has three clocks and two resets, listed in the table below.
Core and fabric clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Frequency
     - Use
   * - ``core_clk``
     - clock
     - 115 MHz (8.695 ns)
     - banks, scoreboard, drain, sweep and BIST control
   * - ``fabric_clk``
     - clock
     - 50 MHz (20 ns)
     - AHB-Lite slave, register file, AXI4-Stream ingest
   * - ``test_clk``
     - clock
     - 25 MHz (40 ns)
     - scan shift of every flip-flop while ``test_mode`` is 1
   * - ``core_rst_n``
     - reset, active low
     - asynchronous
     - core domain
   * - ``fabric_rst_n``
     - reset, active low
     - released synchronously to ``fabric_clk``
     - fabric domain (the AHB bus reset, shared with the host's stream master)

2.1 Reset behaviour
-------------------

Each reset is captured asynchronously, so a pulse of any width is seen.
Its effect on logic that drives SRAM pins, clock gate enables or the
other domain is applied on a clock edge of the receiving domain, both at
assertion and at release. The core side therefore needs two to three
core cycles, and the fabric side two to three fabric cycles, to act on a
reset of the other domain.

The table below gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1

   * - Item
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - Register file (block time, step, sticky status, due count, BIST result)
     - kept
     - cleared
   * - Command pending bits (sweep, BIST)
     - cleared
     - cleared
   * - Running sweep
     - stopped, lanes drop ``faN_valid``
     - continues to its end, and its result is recorded then
   * - Running memory BIST
     - stopped, result not valid
     - continues to its end, and its result is recorded then
   * - Write-back path (ingest, buffers, crossing, scoreboard, drain)
     - flushed
     - flushed
   * - Ingest record framing flag
     - kept
     - cleared
   * - Bank contents
     - kept, except as in section 6.5
     - kept, except as in section 6.5

A record is written into a bank whole or not at all. A record whose
bank write has not started when a reset is applied is lost, and the host
sends it again. ``STATUS.CORE_RESET`` tells the host that the core side
is, or has just been, in reset.

A reset of either domain flushes the write-back path on both sides. The
fabric side leaves its flush only after it has seen the core side in
flush, and the core side leaves its own after the fabric side. After a
fabric reset, ``STATUS.CORE_RESET`` stays 1 until the core side has left
its flush, about 11 fabric cycles after the release at the nominal
clocks, because a sweep or BIST that continues through the reset must
show busy again before the next command is checked. ``STATUS`` therefore
reads 0xC0 in that time.

2.2 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset:

- ``s_axis_tready`` is 0 while either domain's reset is applied, as seen
  on the fabric side, and until the fabric side has left its flush (about
  7 fabric cycles after a core reset ends). After a fabric reset it also
  stays 0 while ``STATUS.CORE_RESET`` is 1.
- ``ahb_hreadyout`` is 1 and ``ahb_hrdata`` is 0 while ``fabric_rst_n``
  is 0.
- A command write gets an ERROR response while ``STATUS.CORE_RESET`` is
  1.
- ``faN_valid`` is 0 while the core side is in reset.

The first transfer after a reset ends is served normally: the AHB access
in the first ``fabric_clk`` cycle with ``fabric_rst_n`` high (a command
write is refused while ``STATUS.CORE_RESET`` is 1), and the first beat
once ``s_axis_tready`` rises.

3. Ports
========

3.1 Top level
-------------

The table below lists the ports of ``jpm_top`` by edge of the die.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``fa0_data`` .. ``fa3_data``
     - out
     - 168
     - core
     - north
     - predicted particle of lane n (section 4.3)
   * - ``fa0_valid`` .. ``fa3_valid``
     - out
     - 1
     - core
     - north
     - particle on ``faN_data`` is valid
   * - ``fa0_ready`` .. ``fa3_ready``
     - in
     - 1
     - core
     - north
     - lane accepts the particle
   * - ``s_axis_tdata``
     - in
     - 32
     - fabric
     - south
     - record beat (section 5.1)
   * - ``s_axis_tdest``
     - in
     - 11
     - fabric
     - south
     - particle index, read on the first beat of a record
   * - ``s_axis_tlast``
     - in
     - 1
     - fabric
     - south
     - last beat of a record
   * - ``s_axis_tvalid``
     - in
     - 1
     - fabric
     - south
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - fabric
     - south
     - beat accepted
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - fabric
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - fabric
     - south
     - AHB-Lite slave outputs
   * - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - in
     - 1
     - 
     - south
     - clocks and resets
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - test
     - west
     - scan clock, test mode select, scan shift enable
   * - ``scan_in``
     - in
     - 8
     - test
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     - west
     - scan chain outputs

``test_mode`` is 0 in functional and memory BIST operation. When it is 1,
``test_clk`` clocks every flip-flop of both domains and the synchronized
resets are held inactive. ``fabric_rst_n`` still acts directly on the
AHB slave, the register file and the framing flag of the ingest, so both
reset ports must be held high during scan testing. ``scan_en`` selects
shift.

Lane n (``faN_*``) carries the particles of bank n, whose records have
``s_axis_tdest[10:9]`` = n.

3.2 Bank partition
------------------

The table below lists the ports of ``jpm_bank``. All of them lie on the
bank's inner edge. ``clk`` is the core clock, or ``test_clk`` in scan
shift, and ``rst_n`` is the core reset, asserted and released
synchronously to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous-edge reset
   * - ``fa_data``, ``fa_valid``
     - out
     - 168, 1
     - lane output
   * - ``fa_ready``
     - in
     - 1
     - lane ready
   * - ``wb_data``, ``wb_addr``
     - in
     - 256, 9
     - write-back record and address, shared by the four banks
   * - ``wb_valid``
     - in
     - 1
     - write this record in this bank (one cycle)
   * - ``wb_done``
     - out
     - 1
     - one-cycle pulse for each record written
   * - ``sb_req``, ``sb_addr``
     - out
     - 1, 9
     - read request and its address, driven from registers
   * - ``sb_hold``
     - in
     - 1
     - the address matches a live scoreboard entry of this bank, same cycle
   * - ``ctl_time``, ``ctl_step``
     - in
     - 12, 4
     - block time and step level, stable while ``ctl_busy`` is 1
   * - ``ctl_start``
     - in
     - 1
     - one-cycle sweep start
   * - ``ctl_busy``
     - out
     - 1
     - sweep in progress (section 6.2)
   * - ``ctl_due``, ``ctl_overdue``
     - out
     - 1, 1
     - one-cycle pulse for each due, and each overdue, particle sent
   * - ``bist_start``
     - in
     - 1
     - one-cycle BIST start
   * - ``bist_done``
     - out
     - 1
     - BIST finished, held until the next ``bist_start``
   * - ``bist_fail``
     - out
     - 4
     - fail flag of each SRAM, valid while ``bist_done`` is 1
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two scan chains

4. Data formats
===============

4.1 Short floating point
------------------------

Velocity, half acceleration, a sixth of jerk and mass are short floating
point numbers. A number has a sign ``s`` (none for mass), an exponent
field ``e`` and a mantissa field ``m`` with a hidden leading one. Its
value is 0 when ``e`` is 0, and otherwise

   (-1)^s x (2^M + m) x 2^(e - B - M)

where M is the mantissa width and B the exponent bias. There are no
subnormal numbers, infinities or NaNs. The formats are given in the
table below. Position is in units of its least significant bit (LSB) and
time in units of the smallest step (one tick).

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Sign
     - Exponent (bits, bias B)
     - Mantissa M
     - Unit
   * - velocity
     - 16
     - bit 15
     - 6, 32
     - 9
     - LSB per tick
   * - half acceleration
     - 14
     - bit 13
     - 6, 40
     - 7
     - LSB per tick squared
   * - sixth of jerk
     - 10
     - bit 9
     - 6, 48
     - 3
     - LSB per tick cubed
   * - mass
     - 24
     - none
     - 8, 128
     - 16
     - mass unit

Within a field the sign is the most significant bit, then the exponent,
then the mantissa.

4.2 Record
----------

A record is 256 bits. Its 64-bit word k (bits 64k+63 to 64k) is held in
SRAM k of the bank at the particle's address, so a bank reads or writes
a whole record in one cycle. The fields are packed as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - position x, two's complement
   * - 47:32
     - velocity x
   * - 61:48
     - half acceleration x
   * - 71:62
     - sixth of jerk x
   * - 143:72
     - axis y, packed as axis x
   * - 215:144
     - axis z, packed as axis x
   * - 239:216
     - mass
   * - 251:240
     - last update time, modulo 4,096
   * - 255:252
     - step level (0 to 10)

4.3 Predicted particle
----------------------

A predicted particle is 168 bits, packed as in the table below. Position
and velocity are in the record's formats, and mass is the record's.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - predicted position x
   * - 47:32
     - predicted velocity x
   * - 95:48
     - axis y, packed as axis x
   * - 143:96
     - axis z, packed as axis x
   * - 167:144
     - mass

4.4 Prediction
--------------

With block time T and a record's last update time t, the time step is
dt = (T - t) mod 4,096, an integer from 0 to 4,095. For each axis the
predictor computes

   x' = x + v dt + a2 dt^2 + j6 dt^3

   v' = v + 2 a2 dt + 3 j6 dt^2

where a2 is the stored half acceleration and j6 the stored sixth of
jerk. Every term is formed exactly from its mantissa, ``dt`` and its
exponent, then rounded once, as follows. A term whose exponent field is
0 is 0, in position and in velocity.

Rounding ``R(P, k)`` of an unsigned integer P by a shift k gives P x 2^k
when k is 0 or more, and floor((P + 2^(-k-1)) / 2^-k) when k is
negative, that is, to nearest with halves away from zero. The rounded
magnitude then takes the field's sign.

Position. Each term is rounded to a whole LSB. With each field's
(2^M + m) written as V, A and J:

.. list-table::
   :header-rows: 1

   * - Term
     - Product P
     - Shift k
   * - v dt
     - V x dt
     - e_v - 41
   * - a2 dt^2
     - A x dt^2
     - e_a - 47
   * - j6 dt^3
     - J x dt^3
     - e_j - 51

Each signed term is taken modulo 2^32, and x' is the sum of x and the
three terms modulo 2^32.

Velocity. Each term is rounded to units of 2^-24 LSB per tick, and its
magnitude is limited to 2^62 - 1.

.. list-table::
   :header-rows: 1

   * - Term
     - Product P
     - Shift k
   * - v
     - V
     - e_v - 17
   * - 2 a2 dt
     - A x dt
     - e_a - 22
   * - 3 j6 dt^2
     - 3 x J x dt^2
     - e_j - 27

The three signed terms are added exactly to a sum S. S is converted to
the velocity format as follows:

- S = 0 gives 0 (all fields zero).
- Otherwise, with p the position of the leading one of the magnitude of S (bit 0 is
  2^-24), the exponent field is p + 8. The mantissa is the nine bits
  below the leading one, rounded to nearest with halves away from zero on
  the bits below them. A carry out of the mantissa adds one to the
  exponent.
- An exponent field above 63 saturates to e = 63, m = 511.
- The sign is that of S.

Mass is passed unchanged.

4.5 Due and overdue
-------------------

A record with step level L is due in a sweep with block step S when
L <= S. It is overdue when L > 10, or when dt > 2^L. The bank pulses
``ctl_due`` and ``ctl_overdue`` once for each such particle when it is
loaded into the lane output register. Due and overdue particles are
predicted and sent like every other.

5. Write-back
=============

5.1 Host stream
---------------

A record arrives as eight 32-bit beats. Beat k carries record bits
32k+31 to 32k, so beat 0 holds position x. ``s_axis_tdest`` is read on
the first beat: bits 10:9 select the bank and bits 8:0 the address. The
eighth beat carries ``s_axis_tlast``.

A first beat is accepted only when a scoreboard credit is free and the
filling buffer has a free record slot. It also waits in the wait state
of a write to ``COMMAND``, while an accepted command waits to enter the
core side, and while the crossing to the core side has no room for the
record's entries. Later beats of a record are accepted without waiting.
``s_axis_tready`` does not depend on ``s_axis_tvalid``.

5.2 Framing
-----------

The table below gives the outcome of each framing case. A void record
keeps its buffer slot and scoreboard entry, is drained and released
without a bank write, and sets ``STATUS.VOID``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tlast`` on beat 8
     - good record, written to its bank
   * - ``tlast`` on beat 1 to 7
     - void record; the next beat starts a record
   * - no ``tlast`` on beat 8
     - void record, closed at beat 8; later beats are accepted and dropped
       up to and including the next ``tlast``
   * - core reset alone, mid-record
     - record lost, and ``VOID`` is not set; after release, beats are
       accepted and dropped up to and including the next ``tlast``
   * - core reset alone, between records
     - no beat is dropped; the next beat after release starts a record
   * - fabric reset
     - record lost; the next beat after release starts a record

The ingest keeps a framing flag that follows the host's stream: it is set
by an accepted first beat and cleared only by an accepted beat with
``tlast``, so it stays set while the tail of an over-long record is
dropped. A core reset leaves it as it is, and a fabric reset clears it.
After a core reset the ingest drops beats only while the flag is set.

5.3 Buffers and scoreboard
--------------------------

Two buffers, each a 512x32 two-port SRAM, hold 64 records each (record
slot s at words 8s to 8s+7). The fabric side fills one buffer while the
core side drains the other. A record never spans two buffers. The
filling buffer is handed to the core side only at a record boundary, when
it holds 64 records, or when it holds at least one record and the other
buffer is back on the fabric side and empty.

The scoreboard is a table of ``SB_DEPTH`` entries in arrival order. An
entry is allocated by a record's first beat and holds the record's bank
and address. It is closed, good or void, by the record's end, and it is
released when the record's bank write is reported (``wb_done``) or, for a
void record, when the drain has passed it. Records are drained, written
and released in arrival order. The drain starts a record only when its
entry has arrived on the core side and is closed.

A bank read of an address that matches a live entry of that bank is held
back. The bank puts the address on its retry list and reads it again in
a later slot. A particle is therefore never read while a newer record for
it is between its first beat and its bank write.

5.4 Latency
-----------

A record's bank write is sampled at most 6 core cycles after the edge
that samples buffer port B's read of its last word.

6. Sweeps and banks
===================

6.1 Sweep
---------

A sweep is started by a write of ``COMMAND.SWEEP_START``. Each bank
reads addresses 0 to 511, predicts each record to the block time and
sends the particle to its lane. Reads are issued once every three cycles
on average (two reads can be two cycles apart, after a read that a write
delayed), so a bank sends one particle every three cycles when its lane
is ready, and a sweep of all four banks takes about 1,540 core cycles. A
held read costs the bank two cycles of its address register.

Particles of a lane leave in address order, except that a held address
leaves later. The order within a lane is therefore free.

A record whose first beat was accepted before the AHB write that starts
a sweep is seen by that sweep in its new version. A record that arrives
after that write may be seen in either version. A half-written record is
never seen.

6.2 Busy
--------

A bank's ``ctl_busy`` rises in the cycle after ``ctl_start`` and falls
only when every address has been read and its retry list, record
registers, predictor stages and lane output register are all empty. The
sweep is in progress, for status and for refusing commands, until then.
``STATUS.SWEEP_BUSY`` is 1 from the end of the AHB write that starts the
sweep until every bank's ``ctl_busy`` has fallen, with no gap.

6.3 Bank read enable
--------------------

A read is issued in a cycle when all of these hold: the bank has an
address to read (``sb_req``), the scoreboard does not hold it
(``sb_hold`` low), no write is issued in this cycle, and the SRAM output
register will be free at the next edge. The check and the read enable
complete in the same cycle. The result of the check is applied to the
address register and the retry list at the next edge, so ``sb_req`` is
low for the cycle after each read or hold. A write is issued in the first
cycle after the bank registers ``wb_valid``, and takes priority over a
read. A write that arrives while memory BIST runs is not performed, and
``wb_done`` still pulses for it.

The SRAM output register is loaded at the edge after a read. Its record
moves into the predictor's record register when that is free, so a lane
stall never overwrites a record that the predictor has not finished.

6.4 Latency
-----------

A particle is loaded into the lane output register at most 16 cycles
after the edge that samples its read enable, when the lane is ready.

6.5 Bank writes across resets
-----------------------------

A write that is issued is completed. A reset of either domain stops
further writes on a clock edge of the core clock, so a bank never holds a
half-written or mixed record.

7. Registers
============

7.1 Bus
-------

The slave inserts no wait states, except that a write to ``COMMAND``
takes one, so that its response can depend on the written data (which
arrives 10 ns into the fabric cycle). ``ahb_haddr[11:2]`` selects a register and
``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, so every access is a
32-bit access. A transfer takes place when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are 1. A refused write takes its wait state
(``ahb_hreadyout`` 0, ``ahb_hresp`` 0) and then the two-cycle ERROR
response (``ahb_hreadyout`` 0 then 1, with ``ahb_hresp`` 1 in both), and
has no effect. A read returns the register as it stands after the edge
that samples its address phase. Reads of an unmapped address return 0
with OKAY, and writes to it or to a read-only register are ignored.

7.2 Register map
----------------

The register map is given below. Release 1.1 is revision 2 of the
design. It adds ``STATUS`` bit 8 (section 7.3) and reads its revision in
``ID``. Release 1.2 is revision 3. In it a 1 in bit 2 of
``STATUS_CLEAR`` also clears ``BIST_DONE`` (section 7.3), and ``ID``
reads revision 3. Everything else is the same in all three revisions.
``COMMAND`` and ``STATUS_CLEAR`` read 0. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4A504D01, revision 2: 0x4A504D02, revision 3: 0x4A504D03
     - identification, bits 7:0 the revision
   * - 0x004
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``SWEEP_START``, bit 1 ``BIST_START``
   * - 0x008
     - ``STATUS``
     - RO
     - 0xC0, then 0x80
     - status bits (section 7.3)
   * - 0x00C
     - ``STATUS_CLEAR``
     - W1C
     - 0
     - a 1 clears the sticky ``STATUS`` bit of the same position: bits 4,
       5 and 8, and in revision 3 also bit 2
   * - 0x010
     - ``BLOCK_TIME``
     - RW
     - 0
     - bits 11:0, block time
   * - 0x014
     - ``BLOCK_STEP``
     - RW
     - 0
     - bits 3:0, block step level S
   * - 0x018
     - ``DUE_COUNT``
     - RO
     - 0
     - bits 11:0, due particles of the last completed sweep (up to 2,048)
   * - 0x01C
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 17:0, fail flag of each macro: bit 4b+k for SRAM k of bank b,
       bits 16 and 17 for buffers 0 and 1
   * - 0x020
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - bits 15:0, core cycles of the last completed sweep, from the edge
       that raises ``ctl_start`` to the edge at which the last
       ``ctl_busy`` falls, saturating at 65,535

7.3 Status
----------

The ``STATUS`` bits are given below.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``SWEEP_BUSY``
     - a sweep command is pending or a sweep is in progress
   * - 1
     - ``BIST_BUSY``
     - a BIST command is pending or BIST runs
   * - 2
     - ``BIST_DONE``
     - the last BIST run completed; cleared by an accepted BIST start,
       and in revision 3 also by a 1 in bit 2 of ``STATUS_CLEAR``
   * - 3
     - ``BIST_FAIL``
     - ``BIST_DONE`` and some bit of ``BIST_RESULT`` is 1
   * - 4
     - ``OVERDUE``
     - sticky, some particle of a completed sweep was overdue
   * - 5
     - ``VOID``
     - sticky, a void record was received; set one fabric cycle after
       the beat that voids the record
   * - 6
     - ``CORE_RESET``
     - the fabric side sees the core side in reset, or a fabric reset has
       ended and the core side has not yet left its flush
   * - 7
     - ``WB_EMPTY``
     - the ingest is between records, both buffers are on the fabric side
       and empty, and every scoreboard credit is back. It reads 1 while
       BIST runs, and once the fabric side has applied a reset, unless
       the tail of a record cut by a core reset is still being dropped
   * - 8
     - ``CREDIT_STALL``
     - revision 2, sticky: the host stream waited for a scoreboard credit

``CREDIT_STALL`` is set in any fabric cycle in which the ingest is
between records (its framing flag is clear), ``s_axis_tvalid`` is 1 and
the ingest's own credit count has no free credit, whatever else holds
``s_axis_tready`` low. A credit becomes free on the fabric side only
once its release has crossed from the core side, two to three fabric
cycles after the bank write, so the bit follows that count and not the
bank write. ``STATUS`` shows the bit from the next AHB transfer. A 1 in
bit 8 of ``STATUS_CLEAR`` and a fabric reset clear it, and a core reset
leaves it as it is. With the scoreboard depth of 96, the bit shows that
the stream was held back because 96 records were in flight.

The sticky bits ``OVERDUE``, ``VOID`` and ``CREDIT_STALL`` keep their
value through a write of 0 to their ``STATUS_CLEAR`` bit, and a clear of
one of them leaves the others.

In revision 3 a 1 in bit 2 of ``STATUS_CLEAR`` clears ``BIST_DONE``, so
that the host can acknowledge a BIST result and tell a fresh result from
a stale one. ``BIST_FAIL`` is ``BIST_DONE`` with some bit of
``BIST_RESULT`` set, so it reads 0 with it. ``BIST_RESULT`` keeps the
last run's flags. A write of 0 to bit 2 leaves ``BIST_DONE`` as it is.
The end of a BIST run sets ``BIST_DONE`` at the fabric clock edge at
which ``BIST_BUSY`` falls; a clear whose data phase is in the cycle that
ends at that edge leaves ``BIST_DONE`` 1 (section 9), so the next
``STATUS`` read shows ``BIST_DONE`` 1 and ``BIST_BUSY`` 0. A clear of
bit 2 leaves ``OVERDUE``, ``VOID`` and ``CREDIT_STALL``, and their
clears leave ``BIST_DONE``. An accepted ``BIST_START`` still clears
``BIST_DONE``, and fabric reset clears it as before.

A write to ``STATUS_CLEAR`` carries a 1 only in the bits to be cleared.
In revision 2 a 1 in bit 2 did nothing; in revision 3 it clears
``BIST_DONE``, so a host that writes ones to every bit but the one it
means to keep also clears ``BIST_DONE``. Bits that clear no ``STATUS``
bit in a revision are ignored in it.

7.4 Commands
------------

A write to ``COMMAND`` with bit 0 set starts a sweep with the block time
and step of the register file, and with bit 1 set starts memory BIST. The
table below gives when a command is refused with ERROR. A refused command
changes nothing.

.. list-table::
   :header-rows: 1

   * - Command
     - Refused when
   * - ``SWEEP_START``
     - ``SWEEP_BUSY`` or ``BIST_BUSY`` is 1, ``CORE_RESET`` is 1, the
       block step is above 10, or the block time is not a multiple of
       2^S; or bit 1 is also set
   * - ``BIST_START``
     - ``SWEEP_BUSY`` or ``BIST_BUSY`` is 1, ``CORE_RESET`` is 1, or
       ``WB_EMPTY`` is 0

In revision 3 a ``STATUS_CLEAR`` write can also clear ``BIST_DONE``
(section 7.3). The refusal rules above are the same in every revision:
``BIST_DONE`` plays no part in them.

An accepted command sets its pending bit in the cycle of the write, so a
``STATUS`` read in the next transfer shows busy. An accepted BIST start
also lowers ``s_axis_tready`` in the cycle of the write, and it stays low
until BIST has ended and its result is in ``BIST_RESULT``. The pending
bit is cleared when the core side acknowledges the command, or when the
fabric side sees a core reset.

When a sweep ends, ``DUE_COUNT`` and ``SWEEP_CYCLES`` are updated and an
overdue particle sets ``STATUS.OVERDUE``, before ``SWEEP_BUSY`` falls. A
sweep or BIST run is recorded two to three fabric cycles after its end
(the fall of the last ``ctl_busy``, or the end of BIST), unless
``fabric_rst_n`` is low then or the fabric side has seen a core reset.

8. Memory BIST
==============

BIST runs a March C- test over all 18 macros through their BIST ports:
the four banks' SRAMs in parallel, and the two buffers from the top's
controller. It takes about 11 x 512 core cycles. The functional ports are
idle while it runs. Each macro's BIST enable changes only while the
macro's enables are low and its clocks are gated for a cycle on each
side. BIST overwrites every bank record, so the host loads every record
again after a BIST run.

9. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Sweep read and write-back of the same particle
     - the read is held while the particle has a live entry and retried;
       it returns the old record if the entry was allocated after the
       sweep's AHB write and the read came first, otherwise the new one
   * - Two records of one particle in flight
     - both are written in arrival order; a read is held until both are
       written, and returns the later one
   * - Sweep read and bank write in one cycle
     - the write goes first; the read waits a cycle
   * - ``SWEEP_START`` while a sweep or BIST runs
     - refused with ERROR
   * - ``BLOCK_TIME`` or ``BLOCK_STEP`` written while a sweep runs
     - accepted; the running sweep keeps the values it started with
   * - ``BIST_START`` while streaming, mid-record or with records in flight
     - refused with ERROR
   * - ``BIST_START`` while a sweep runs
     - refused with ERROR
   * - A command during a core reset, or after a fabric reset while
       ``CORE_RESET`` is 1
     - refused with ERROR
   * - A command in flight when the core side is reset
     - lost; the pending bit clears and the next command is accepted
   * - A command in flight when the fabric side is reset
     - run or lost; ``STATUS`` shows which once ``CORE_RESET`` reads 0
   * - A record framing error
     - as in section 5.2
   * - A sticky ``STATUS`` bit (``OVERDUE``, ``VOID``, ``CREDIT_STALL``)
       set in the cycle that a ``STATUS_CLEAR`` write clears it
     - the set wins, and the bit reads 1
   * - Revision 3: a BIST run that ends (``BIST_BUSY`` falls) at the edge
       that ends the data phase of a ``STATUS_CLEAR`` write with bit 2 set
     - the set wins: ``BIST_DONE`` reads 1, and ``BIST_FAIL`` as
       ``BIST_RESULT`` gives
   * - An AHB read of ``STATUS`` right after a command write
     - shows the command busy
   * - A read held by the scoreboard and retried
     - costs one read slot; the particle leaves later in its lane
   * - The retry list full
     - the bank stops issuing new addresses until an entry is read

10. 125 MHz speed grade
=======================

Release 2.0 runs ``core_clk`` at up to 125 MHz (8.0 ns). Everything
seen at the top's ports and registers is as specified above for release
1.2, including ``ID`` (0x4A504D03), the cycle counts of sections 5.4,
6.1 and 6.4 and the outcome of every case in section 9. The grade
measures 12 core cycles from read to lane and 4 from buffer to bank.

Two things change inside the block, at the ports of ``jpm_bank``, and
are given below. They are seen only by the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.2
     - Release 2.0
   * - ``sb_req``, ``sb_addr``
     - read request and its address, from the bank's slot registers, in
       the read's cycle
     - the request and address that the slot registers take at the next
       edge, one cycle ahead of the read
   * - ``sb_hold``
     - compare of ``sb_addr`` with every live entry of the bank, in the
       same cycle
     - from the top's registers: the registered request AND the OR of
       the entries live in the read's cycle whose registered match with
       the bank's next address is set
   * - ``rst_n``
     - resets every bank register, asserted and released synchronously
       to ``clk``
     - clears the bank's local release stage at once, which resets the
       bank's registers and releases them one ``clk`` edge later

The hold of release 2.0 equals that of release 1.2 in every cycle: a
read is held exactly when its address equals that of an entry of its
bank that is live in the read's cycle. A bank leaves reset one core
cycle after the top's core side, and no request reaches it before then.
