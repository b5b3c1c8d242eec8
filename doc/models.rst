==================================
Dalkeith-JPM protocol models
==================================

1. Models
=========

The order in which records, commands and resets meet on the write-back
path is the design's own protocol, and it is model-checked in Murphi.
The models' first rules were settled before the RTL of
``jpm_axis_ingest``, ``jpm_cmd_cdc``, ``jpm_scoreboard``, ``jpm_drain``
and ``jpm_bank_ctrl`` was written. The complete model runs came after
that RTL, and the rules they changed are listed in section 4 with the
testbench case that holds the RTL to each. Three models cover it. The
message model follows records and commands between the two clock
domains, event by event. The slot model follows one bank's read and
write slots and its record path, cycle by cycle. The flush model follows
the reset and flush handshake as the RTL builds it, register by register
and edge by edge (section 8). All three are run by
``make model`` with rumur, which turns each model into a C verifier that
is compiled with ``gcc -O2 -mcx16`` and run with four threads. The
verifiers, logs and configured copies of the models are written to
``build/model``.

The table below lists the models and the configurations that
``make model`` runs, with the states explored and the time to check
them on four threads. Every configuration must end without an error in
less than 300 s; a timeout or a build failure counts as a failure.
Compiling the verifiers adds a few seconds per configuration, and the
whole target, seeded faults included, took 4 minutes on its last run.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Configuration
     - States
     - Time (s)
   * - slot
     - ``model/murphi/jpm_slots.m``
     - 3 addresses, predictor depth 2, 3 and 4, rhythm observed
     - 153,856 / 190,014 / 232,861
     - 6 / 7 / 9
   * - slot
     - ``model/murphi/jpm_slots.m``
     - 5 addresses, predictor depth 2, 3 and 4
     - 197,750 / 277,672 / 401,101
     - 11 / 19 / 25
   * - message
     - ``model/murphi/jpm_messages.m``
     - 2 particles, crossing of 3, no reset
     - 2,400,848
     - 62
   * - message
     - ``model/murphi/jpm_messages.m``
     - 1 particle, crossing of 2, one reset of either domain
     - 4,632,914
     - 105
   * - flush
     - ``model/murphi/jpm_flush.m``
     - core clock faster than the fabric clock, two starts, one fabric
       reset / one core reset / two fabric resets / two core resets /
       one of each
     - 1,162 / 1,252 / 2,765 / 3,517 / 9,893
     - below 1 each
   * - flush
     - ``model/murphi/jpm_flush.m``
     - any ratio of the clocks, two starts, one fabric reset / one core
       reset / two fabric resets / two core resets / one of each
     - 1,265 / 1,639 / 2,908 / 4,368 / 11,530
     - below 1 each

Each model also carries seeded faults, selected by its ``FAULT``
constant, and ``make model`` checks that each of them is caught (section
6).

2. Message model
================

2.1 Contents
------------

The message model contains the host's stream, the ingest with its
framing, the two buffers with their ownership toggles and record counts,
the ordered crossing, the scoreboard with its credits, the drain, one
bank's writes and sweep reads, the sweep and BIST commands with their
pending bits and status, both resets and the flush handshake that
follows them. Each rule is one event of one unit on its own clock. Events
of different units interleave freely, so two events of one clock edge are
checked in both orders.

Every synchronized signal has its own copy on the receiving side, and a
rule updates that copy to the source's current value at any later time.
No two synchronizers are therefore assumed to have the same delay. The
write and read pointers of the crossing are kept as differences (entries
written, entries the core has seen, reads the fabric has not seen), which
is what their Gray-coded pointers carry. The core's status crosses as one
word (section 2.4), so its copy is updated as a whole.

A message that its receiver does not expect in its state is an error.
The table below lists them.

.. list-table::
   :header-rows: 1

   * - Receiver
     - Unexpected message
   * - scoreboard
     - an allocation while the youngest entry is still open, or with the
       table full; a close with no open entry
   * - sweep control
     - a sweep start while a sweep or BIST runs
   * - BIST control
     - a BIST start while a sweep or BIST runs, or while the scoreboard,
       a bank write or a buffer is in use
   * - drain
     - a buffer handed over with no record; a record whose scoreboard
       entry names another particle or another framing outcome
   * - scoreboard
     - a ``wb_done`` with no bank write outstanding

2.2 Sizes
---------

The model runs at the smallest sizes at which requests collide. The
table below gives them with the collision each one allows.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
     - Collision reached
   * - particles
     - 2,048 in 4 banks
     - 2 in 1 bank (1 with resets)
     - a sweep read meets a record of its particle in flight, two records
       of one particle are in flight
   * - scoreboard entries and credits
     - ``SB_DEPTH`` (32 to 128)
     - 2
     - a first beat finds no credit
   * - buffers
     - 2 of 64 records
     - 2 of 1 record
     - a first beat finds the filling buffer full and the other not back
       (R11), both buffers with the core
   * - beats per record
     - 8
     - 2
     - early ``tlast``, missing ``tlast``, a reset between the first and
       the last beat
   * - crossing entries
     - as built
     - 3 (2 with resets)
     - a beat and a command find the crossing full
   * - resets per run
     - any
     - 1 (0 in the traffic run)
     - each reset alone at any point, with a pulse shorter than a clock
       cycle

With two particles and one reset the model grows past 20 million states
and rumur's liveness proof does not end in 15 minutes. The reset run is
therefore made with one particle, and the two-particle collisions (a
read held by another particle's record, records of two particles in the
buffers) are checked in the traffic run. A run with one particle and two
resets in a row was made once outside ``make model`` (section 5).

2.3 Checks
----------

The checks of the message model are given below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - ownership
     - the ingest writes only a buffer that it owns and the core does not;
       the drain reads only a buffer that the core owns and the fabric
       does not; no buffer is owned by both sides outside a flush
   * - data
     - a bank read never takes place while a record of that particle,
       whose first beat was accepted before the sweep's AHB write, is
       unwritten or its bank write is in flight; a written record holds
       the beats of one packet only, exactly 8 of them (2 in the model),
       and started on the packet's first beat
   * - order
     - records are drained, written and released in the order of their
       first beats; a record leaves that order only by a flush, and a
       record lost in a flush is never drained afterwards
   * - crossing
     - the crossing never overflows; the credits always cover the live
       scoreboard entries; reachable: crossing full, and a command
       waiting for room
   * - status
     - while a sweep runs or its start is on the way to the core, the
       fabric side shows ``SWEEP_BUSY`` or ``CORE_RESET``; the sweep
       pending bit is set only while its start is on the way, the sweep
       runs, or its end is on the way back
   * - flush handshake
     - neither side leaves its flush before the other side has put its
       pointers, toggles and counts back to their reset values
   * - deadlock
     - from every reachable state a path exists on which the write-back
       path drains, both resets are released, and a new sweep or BIST
       start would be accepted (``WB_EMPTY``, no pending bit, no
       ``CORE_RESET``)

2.4 Decided rules
-----------------

The RTL follows these rules, which the model was built and checked with.

Ingest. The ingest is in one of three states: between records (framing
flag clear), storing a record, or dropping beats up to ``tlast`` (framing
flag set). ``s_axis_tready`` comes from registers only. It is low while
the fabric side is in flush or sees ``CORE_RESET``, and while
``BIST_BUSY`` is 1. The conditions that follow apply between records
only: it is also low while an accepted command waits for room in the
crossing, when the crossing has no free entry, in a cycle in which a
handover takes place, and in the wait state of every AHB write to
``COMMAND``, and it needs a free credit and a free record slot in a
filling buffer that the fabric owns. The wait-state rule is decoded from the registered address phase because a path from
``ahb_hwdata`` (10 ns input delay) to ``s_axis_tready`` (11 ns output
delay) cannot fit in the 20 ns fabric cycle.

Crossing. At most one entry is written per fabric edge. A first beat
writes an allocation, which also carries the close when the first beat
has ``tlast``. The record's end writes a close, good or void. An
accepted command is written into a one-entry command register in the
cycle of the AHB write, together with its pending bit, and enters the
crossing at the first edge with a free entry. The ingest writes nothing
while the command register is full, so every allocation accepted before
the command's write is ahead of it, and every later one behind it. The
core reads one entry per edge and never stalls the crossing.

Buffers. The filling buffer is handed over only between records, when it
holds 64 records (``SLOTS`` in the model), or when it holds at least one and the other
buffer is back and empty. The open record's buffer and slot are held in
registers from its first beat. The core drains buffers in turn from
buffer 0, copies the record count when it takes a buffer, and toggles
its return after the last record of the buffer has been passed or its
bank write issued. The fabric clears a buffer's count when it sees the
buffer come back.

Scoreboard. An entry becomes done at its ``wb_done`` (good) or when the
drain passes it (void). ``wb_done`` marks the oldest entry whose write
was issued. Done entries are released from the head in order, and each
release returns one credit through a Gray-coded release count.

Status. The core's ``{sweep busy, BIST busy, sweep end toggle, BIST end
toggle}`` crosses as one word, held stable by the core and copied by the
fabric under a request and acknowledge toggle pair. ``SWEEP_BUSY`` is
the sweep pending bit OR the copied sweep busy bit, and ``BIST_BUSY``
likewise. The fabric notes the copied end toggle when it accepts a
command, and clears the pending bit when the copied toggle differs. The
end toggle flips when every bank's ``ctl_busy`` has fallen. Separate
bit synchronizers would let the fabric see the end toggle and the busy
bit in either order, which either opens a gap in ``SWEEP_BUSY`` or
clears the pending bit of the next command. ``CORE_RESET`` is 1 while
the fabric side is in flush and until the first status word after the
flush has arrived, so a command written in that window is refused
rather than lost. Note that ``STATUS`` therefore reads 0xC0 for a few
fabric cycles after a fabric reset ends, and the reset value of the
register map (0x80) holds once the handshake is over.

The RTL carries the status differently from this model. The sweep and
BIST busy levels cross through two separate two-flop synchronizers
(``u_sweep_sync``, ``u_bist_sync`` in the register file), a pending bit
is cleared once the synchronized busy level is seen high, and the
results are taken at the edge where it falls. This is sound only
because a sweep keeps its busy level for at least 1,536 core cycles
(over 600 fabric cycles), and a BIST run for longer, far beyond the
synchronizers' latency, so the fabric sees every run's rise and fall. The message model does not
cover this scheme. After a core reset both synchronizers are held at 0
until the core side has acknowledged its flush, because a slow core
clock keeps a stopped run's busy level until its next edge. The flush
model of section 8 checks that part for the sweep.

Reset handshake. Each side has a flush flag. Its own reset, or the other
side's reset captured asynchronously and applied at one of its own
edges, sets the flag, stops the side and returns its private state to
reset (the ingest keeps its framing flag on a core reset, so a record cut
by the reset is dropped up to its ``tlast``). State that the other side
can see (pointers, ownership toggles, record counts, the release count)
is not touched at that point, because the other side may still be
running and would see a multi-bit jump. It is reset only in the
handshake that follows:

1. The core flips its episode toggle when it enters its flush.
2. The fabric, in flush with both resets released as it sees them,
   answers a new episode toggle once it has seen the core leave the
   previous episode. It resets its visible state and echoes the toggle.
3. The core, with both resets released as it sees them and no bank write
   outstanding, leaves its flush when it sees the echo of its own
   toggle. It resets its visible state and sets its done toggle to the
   episode.
4. The fabric leaves its flush when the done toggle equals its echo.

The scoreboard entry of a bank write already issued is kept through the
core's flush until its ``wb_done`` arrives, and the core does not leave
its flush before then.

These rules are checked with one reset at any point. A second reset
during the handshake can still deadlock it (section 4), and that case is
open. The RTL implements the handshake with reset levels in place of
episode toggles. The core side keeps a flag that it has seen the fabric
flush, and that flag returns to the fabric side as its acknowledgement.
The flush model of section 8 checks that scheme. Sweeps and BIST stop on
a core reset and continue through a fabric reset.

3. Slot model
=============

3.1 Contents
------------

The slot model contains one bank's sweep counter, address register
(``sb_req``, ``sb_addr``), retry list, read enable, SRAM output register,
the predictor's record register, a predictor of ``PRED_STAGES`` stages
that carries one axis word per stage, the particle assembly, the
two-entry lane output register, the write port (``wb_valid`` registered,
write issued in the next cycle, ``wb_done`` in the cycle after) and the
bank's part of the scoreboard. One rule is one core clock cycle. Its
inputs are ``fa_ready``, a new scoreboard entry for any address,
``wb_valid`` for the oldest entry and ``ctl_start``, all chosen freely.
Every register is updated from the values at the start of the cycle.
Within the rule the updates are made in this order: lane output,
predictor and record register, output register load, read, address
register and retry list, bank write, scoreboard release, new scoreboard
entry, sweep end and start.

3.2 Sizes
---------

The slot model runs at the sizes below.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
     - Collision reached
   * - sweep addresses
     - 512
     - 3, and 5
     - 3 fill the retry list and stall the sweep; 5 fill the whole
       record path behind a stalled lane
   * - retry list
     - 4 entries
     - 2 entries
     - a hold finds the list full
   * - scoreboard entries of the bank
     - up to ``SB_DEPTH``
     - 2
     - two held addresses at once
   * - predictor stages
     - as built
     - 2, 3 and 4
     - every phase of the lane's fill against the axis take
   * - lane output register
     - 2 entries
     - 2 entries
     - lane stall at any phase

The retry list is cut from 4 to 2 entries in ``make model``: with 4
entries, 4 scoreboard entries and 5 addresses the model has 9.9 million
states and takes 827 s (section 5). Three addresses are too few to fill
the record path: a seeded fault that overwrites the output register
passes at 3 addresses and is caught at 5. Whether a hazard shows also
depends on the predictor depth modulo 3, which fixes the axis take at
which a particle reaches the lane register, so every configuration is
run at three depths.

3.3 Checks
----------

The checks of the slot model are given below.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - no record overwritten before use
     - the output register is empty or leaving at the edge that loads it;
       the x, y and z words of a particle leave the predictor in order
       with no other particle's word in between
   * - no particle lost or sent twice
     - every address is read once per sweep, sent on the lane once, and
       every address is sent before ``ctl_busy`` falls; every address of
       a running sweep is waiting, in flight or read
   * - no read of a live entry
     - no read of an address with a record allocated and not yet written;
       no read and write in one cycle; no retry list overflow
   * - the sweep ends
     - from every reachable state a path exists on which ``ctl_busy``
       falls (liveness)
   * - three-cycle rhythm
     - reachable: three particles loaded into the lane register three
       cycles apart, and a particle whose read a write delayed by one
       cycle still three cycles after the one before; reachable: retry
       list full

3.4 Decided rules
-----------------

The predictor advances when the lane register has fewer than two
entries, from the register's own state and not from ``fa_ready``. At an
edge that advances, the predictor takes the next axis word of the record
register (y, then z); when the record register is empty, it takes the x
word straight from the SRAM output register and moves the record into
the record register at the same edge. The output register therefore
leaves (``out_leaves``) when the predictor advances, the output register
is full and the record register is empty.

The read enable is ``sb_req & !sb_hold & !write_issue & out_free``, with
``out_free = !read_pending & (!out_valid | out_leaves)``. The output
register is loaded at the edge after a read. A cycle in which a write is
issued is not a read slot, so the address register keeps its address and
nothing joins the retry list; a hold counts only in a read slot. With the
lane ready, reads fall on the x-take edge of the previous particle, one
every three cycles, and a read that a write delays by one cycle keeps
the rhythm.

When a read is issued or held, the address register takes its next
address at the same edge. If the address was held and the retry list is
full, the list rotates: the register takes the list's oldest entry and
the held address joins the tail, and the sweep counter waits. Otherwise a
held address joins the tail, and the register takes the next new address
if any remains, else the oldest retry entry, else ``sb_req`` falls.

``ctl_busy`` rises at the edge after ``ctl_start`` and falls at the edge
that ends a cycle in which no new address remains, ``sb_req`` is 0, the retry
list is empty, no read is pending, and the output register, the record
register, every predictor stage, the particle assembly and the lane
register are empty.

4. Counterexamples and testbench cases
======================================

The counterexamples below were found while the models were developed.
Each one fixed or confirmed a rule, and each becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Model
     - Failing case
     - Decision
     - Testbench case
   * - slot
     - With "take a new address only while the retry list is not full",
       a held address is pushed and the oldest entry popped at one edge,
       so the list is never full and one entry is never used (cover not
       reached)
     - new addresses go first; a hold that finds the list full rotates it
     - five addresses of one bank held at once in mid-sweep; the sweep
       stalls, then completes with every particle sent once
   * - message
     - A fabric reset cleared the record count of a buffer that the core
       still owned and was about to drain; the drain saw an empty buffer
     - state the other side can see is reset only in the flush handshake
     - fabric reset while the core drains a full buffer
   * - message
     - A fabric reset put the crossing's write pointer back to zero while
       the core was still reading; the core read entries never written
     - as above
     - fabric reset with allocations and a sweep start in the crossing
   * - message
     - After two resets close together, the fabric left its flush on a
       done toggle left over from an earlier episode while the core had
       already moved its read pointer
     - the fabric answers a new episode only after it has seen the core
       leave the previous one
     - a core reset during the handshake of a fabric reset, then traffic
       and a sweep
   * - message
     - Commands were given a reserved crossing entry, but with a late copy
       of the read pointer a sweep start after a BIST run found the
       crossing full
     - an accepted command waits in a one-entry register; the ingest
       writes nothing while it waits
     - a sweep start written while the crossing is full with allocations
       and closes, with ``STATUS`` read in the next transfer
   * - message
     - A fabric reset cleared the scoreboard while a bank write was in
       flight, and a sweep read of that particle returned the old record
     - the entry of an issued write is kept through the flush until its
       ``wb_done``; the core stays in flush until then
     - fabric reset in the cycle after ``wb_valid`` while a sweep reads
       the same particle
   * - message
     - A core reset pulse that ended before the core's next edge was seen
       by the fabric side only, which then waited for ever
     - each side captures its own reset asynchronously as well as the
       other's, so a pulse of any width starts a flush on both sides
     - ``core_rst_n`` pulse shorter than one core cycle, then traffic
   * - message
     - A core reset pulse during the handshake of a fabric reset, after
       the fabric side had answered: the fabric side re-entered its flush
       and waited for a new episode, which the core side, still in its
       flush, never started
     - open; the rules of section 2.4 are checked for one reset per run
       only
     - a core reset pulse in each step of the flush handshake that
       follows a fabric reset
   * - flush
     - A reset asserted just before a core edge: the core side enters its
       flush at that edge, before the fabric side enters its own, and the
       whole fabric flush passes before the next core edge. The core side
       never sees the fabric side in flush and stays in its own (liveness)
     - the fabric side leaves its flush only on the core side's
       acknowledgement that it has seen it
     - a fabric reset and a core reset 5 ns before a core edge with the
       core clock at 1 us
   * - flush
     - A second fabric reset during the handshake of the first clears the
       core side's record that it saw the fabric flush, and the second
       fabric flush is shorter than a core cycle (liveness)
     - as above, and the second reset clears the acknowledgement, so
       the fabric flush waits for a new one
     - two fabric resets in a row at twelve points, core clock at 1 us
   * - flush
     - The core side takes a sweep start at the edge where it enters its
       flush, and the fabric side clears ``CORE_RESET`` before it sees
       the sweep busy, because its view of the core flush is held low by
       its own reset and rises before the core side has seen the reset;
       a second start is accepted and reaches a busy sweep control
     - the fabric view of the core flush is also held low by the fabric
       flush, so ``CORE_RESET`` clears only after the core side has left
       the flush that it acknowledged
     - a ``SWEEP_START`` four cycles after a fabric reset that followed
       an accepted start, at 30 points, core clock at 1 us
   * - flush
     - A core reset pulse ends before the next edge of a slow core clock.
       The fabric side takes the core side's busy level again, which the
       core side has not yet cleared, and records the stopped sweep as
       ended when the core reset reaches it
     - the busy synchronizers of the fabric side are held until the core
       side has acknowledged the flush that the core reset began
     - a core reset that stops a sweep or a BIST run, core clock at 1 us

5. Runs outside make model
==========================

Two larger configurations were run once, to bound what the cuts in
section 2.2 and 3.2 leave out. Their results are given below. They are
not part of ``make model`` because they run past 300 s.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - Result
   * - slot
     - 5 addresses, retry list 4, scoreboard 4, predictor depth 2
     - no error, 9,907,438 states, 827 s, with liveness
   * - message
     - 1 particle, crossing of 2, two resets of either domain at any
       points, without the deadlock check
     - no error, 18,825,457 states, 99 s
   * - message
     - as above, with the deadlock check
     - deadlock found after 533 s (section 4, last row); open

6. Seeded faults
================

Each seeded fault below breaks one decided rule, and ``make model``
passes only if the model reports the expected error for it.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Error reported
   * - ``slots_fault1``
     - output register counted free whenever the predictor advances
     - output register overwritten before its x word was taken
   * - ``slots_fault2``
     - ``ctl_busy`` falls once every address is read
     - sweep ended with a particle not sent
   * - ``slots_fault3``
     - a held address is dropped
     - an address of a running sweep is neither waiting nor read
   * - ``slots_fault4``
     - a read and a write in one cycle
     - read and write in one cycle
   * - ``messages_fault1``
     - handover in the middle of a record (R1)
     - ingest writes a buffer it does not own
   * - ``messages_fault2``
     - first beat admitted on a credit alone (R11)
     - first beat without a free record slot
   * - ``messages_fault3``
     - framing flag cleared by a core reset
     - record started in the middle of a packet
   * - ``messages_fault4``
     - sweep start sent outside the ordered crossing
     - stale read
   * - ``messages_fault5``
     - pending bits kept through a core reset
     - sweep pending only for a sweep on its way, running or ending
   * - ``messages_fault6``
     - BIST start accepted without ``WB_EMPTY``
     - BIST start with the write-back path in use
   * - ``messages_fault7``
     - core leaves its flush without the fabric's echo
     - core leaves its flush before the fabric side reset
   * - ``messages_fault8``
     - flush clears the entry of an issued bank write
     - stale read: the record's bank write is still in flight

   * - ``flush_fault1``
     - core flush released without the fabric flush seen
     - core side leaves its flush before the fabric side has left its
       own
   * - ``flush_fault2``
     - core flush released without waiting for the fabric flush to end
     - as above
   * - ``flush_fault3``
     - ``CORE_RESET`` settles without the core flush seen
     - sweep start lost
   * - ``flush_fault4``
     - crossing write pointer kept through the fabric flush
     - core takes a crossing entry that holds no new command
   * - ``flush_fault5``
     - fabric flush released without the core side's acknowledgement
     - fabric side leaves its flush before the core side has been in
       flush
   * - ``flush_fault6``
     - busy synchronizers released on ``core_rst_n`` alone
     - sweep stopped by a core reset recorded as ended
   * - ``flush_fault7``
     - fabric view of the core flush without the fabric flush term
     - sweep start lost

Some checks have no seeded fault of their own. The order check, the
credits check and the check that a running sweep shows busy were never
seen to fail. The crossing overflow check, the fabric side of the
handshake check and the deadlock check of the message model failed on
the counterexamples of section 4 while the model was developed. The
slot model's liveness check was not seen to fail. Faults 5 to 7 are run
with the clocks at any ratio. With the core clock faster than the fabric
clock none of them is caught, because the core side then enters its
flush within a fabric cycle of either reset.

7. What the models leave out
============================

The models check order, ownership and progress, not values. They leave
out the following, which other checks cover.

- Data: a record is an identity with its framing and ownership, not its
  256 bits. Field packing, the prediction arithmetic, due and overdue
  status, block time and step are left out.
- Time: the message model has no cycle counts, so the latency targets,
  the 16-cycle read-to-lane and 6-cycle buffer-to-bank limits and the
  sweep length are not checked. Same-cycle rules of the message path
  (``tready`` low in a handover cycle and in a ``COMMAND`` data phase)
  come from reasoning about one write per edge, not from the model.
- Synchronizers: any latency is allowed, but metastability and the
  exact two-to-three-edge delay are not modeled. Multi-bit values cross
  either as Gray pointers or as held-stable words and are copied whole.
- Sizes: one bank, the sizes of sections 2.2 and 3.2, and at most one
  reset per run in the message model's runs of ``make model``. The flush
  model leaves out its own items in section 8.5. The slot model has one bank write in
  flight at a time, which the drain's eight words per record ensure.
- AHB and status detail: refused command writes change nothing and are
  not modeled, nor the ERROR response itself, the result registers
  (``DUE_COUNT``, ``SWEEP_CYCLES``, ``BIST_RESULT``) or the sticky bits.
- BIST: the March test, ``BIST_EN`` sequencing and the bank contents
  after BIST are left out. A BIST run is a busy period that ends.
- Clock gating, scan and the four banks' shared write-back bus.

8. Flush model
==============

8.1 Contents
------------

The flush model contains the handshake of ``jpm_clock_ctrl`` as built:
the three-stage reset synchronizers of both clocks with their
asynchronous capture stages, the fabric flush level synchronizer on the
core clock and the core side's flag that it has seen the fabric flush,
the acknowledgement synchronizer that carries that flag back, the flag
that the core reset has been acknowledged and the core status reset
that follows it, the register file's ``CORE_RESET`` settling and pending
bit, the sweep busy synchronizer, the command register, the crossing's pointers with the
core's copy of the write pointer, the crossing's output register and the
sweep control. One rule is one edge of one clock, and every register of
that clock is updated from the values before the edge. A reset pin may
be asserted or released between any two edges, and every asynchronous
reset then acts at once. Edges of the two clocks interleave freely, so a
synchronizer's first stage sees a changing input either before or after
its edge.

8.2 Sizes
---------

The model runs with two accepted starts and the resets of the table
below. The constant ``CORE_FASTER`` selects the ratio of the clocks:
with it, at least one core edge falls between two fabric edges, as at
115 and 50 MHz; without it, either clock may make any number of edges
while the other makes none. Each run of the table is made with it and
again without it, under the same name ending in ``_any_ratio``.

.. list-table::
   :header-rows: 1

   * - Run
     - Resets
     - Collision reached
   * - ``flush_fabric``, ``flush_core``
     - one of one domain
     - each reset alone at any point of a start's path
   * - ``flush_fabric_twice``, ``flush_core_twice``
     - two of one domain
     - a second reset in any step of the first one's handshake
   * - ``flush_both``
     - one of each
     - both resets overlapping, or in either order

8.3 Checks
----------

The checks are given below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - no half-written record
     - the fabric side leaves its flush only while the core side is in
       flush and has been since the last reset began; the core side
       leaves its own only once the fabric side has been in flush since
       then and has left it. These are the orders on which the data
       checks of the message model rest
   * - crossing
     - the core side takes only entries that the fabric side wrote since
       they were last taken
   * - no command lost without ERROR
     - a start never reaches a busy sweep control; from every state a
       path exists on which every start accepted with no reset since has
       run
   * - no stopped run recorded
     - the fabric side never sees the busy level of a sweep fall, with
       ``fabric_rst_n`` high, when a core reset stopped that sweep
   * - deadlock
     - from every reachable state a path exists on which both resets are
       released, both sides are out of flush, ``CORE_RESET`` is clear and
       a new start would be accepted

8.4 Results
-----------

Every run ends without an error, at the nominal ratio of the clocks
and at any ratio, with the states of section 1. The counterexamples of
section 4 that the earlier level-based handshake gave at any ratio (a
fabric flush that passes between two core edges, with one reset or two,
a second start accepted after ``CORE_RESET`` has cleared too early, and
a stopped sweep recorded) no longer occur. Seeded faults 5 to 7 put each
of them back. Each case is repeated in ``+test=flush_slow``,
``flush_both`` and ``flush_core_slow`` with the core clock at 1 us
(Dalkeith-JPM test plan, section 3.3), and all three pass on the RTL.

8.5 What the model leaves out
-----------------------------

The model carries commands, not records. Records, buffers, credits and
the scoreboard are left out, and "no half-written record" is checked
through the orders of section 8.3 that the message model's data checks
assume. BIST starts, the BIST busy synchronizer, which has the same
reset as the sweep's, the bank write kept through the core's flush, test
mode and scan are left out. Metastability is modeled only as an input
seen before or after an edge. The crossing carries one command word per
entry with 2-bit pointers, enough for two starts, and is never full.
A sweep ends only after the fabric side has seen it busy, since a sweep
lasts far longer than the synchronizers.
