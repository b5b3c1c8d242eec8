==========================
Dalkeith-JPM design plan
==========================

1. Design overview
==================

Dalkeith-JPM is the j-particle memory and predictor of an N-body force
chip in IHP SG13G2. It holds 2,048 particles in four identical bank
partitions of 512 particles each. In a sweep each bank reads its
records, predicts each one to the current block time and sends the
predicted particle north into its lane of the force array, one particle
every three core cycles. Corrected records from the host arrive on a
32-bit AXI4-Stream on the fabric clock, are staged in two ping-pong
buffers in the top logic and are written back into the banks in the
cycles that the predictors leave free. A scoreboard of pending updates
holds back any bank read that would return a stale or half-written
record. An AHB-Lite slave on the fabric clock sets the block time and
step and starts sweeps and memory BIST.

The core clock is 115 MHz (8.695 ns) at the slow corner (1.08 V,
125 C). The fabric clock is 50 MHz and asynchronous to the core clock.
The ports, formats, registers and the outcome of requests that meet are
specified in the Dalkeith-JPM interface specification. This plan gives
the architecture, the budgets and their derivation, the floorplan, the
clocking and the power grid.

Figures in this plan are planned or estimated unless the text says
otherwise. Nothing here is a measured result. Measured figures are kept
in the run records.

2. Levels and units
===================

The design has two hardened levels. The bank partition is built once and
placed four times in the top, as the table below shows. The planned
sizes were corrected at the first synthesis (run records 03 and 05),
since both levels came out above the first estimates. The bank's
predictor needs exact rounding and hand-built fast adders to meet the
core clock. The top's figure is the flow's synthesis with its timing
settings, where a plain synthesis gave 12,796 cells (run record "Top
synthesis and scoreboard depth"); the difference has not been analysed.
The planned sizes are the corrected estimates. The specification's cell
figure of each level is a ceiling of twice the first estimate, because
synthesis settings alone move the count by half, and both levels lie
well under it.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - First estimate
     - Planned cells, from the first synthesis
     - Macros
   * - ``jpm_bank``
     - ``u_bank0`` to ``u_bank3`` in ``jpm_top``
     - 15,000 each
     - 18,500 each (18,537 synthesized)
     - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - ``jpm_top``
     - the delivered block
     - 13,000 in the top logic
     - 17,500 in the top logic (17,514 synthesized)
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``

The design is built from the twelve units listed below. Each unit is one
module, and may have sub-modules. SRAMs, clock gates, clock muxes and
synchronizers are used only through the wrappers ``jpm_clock_gate``,
``jpm_clock_mux``, ``jpm_sync`` and ``jpm_reset_sync`` and the SRAM
wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Job
   * - ``jpm_bank_ctrl``
     - bank
     - core
     - sweep address, retry list, read and write slots, scoreboard
       request, write port
   * - ``jpm_predictor``
     - bank
     - core
     - extrapolation one axis per cycle, assembly of the 168-bit particle
   * - ``jpm_lane_out``
     - bank
     - core
     - two-entry lane output register with valid and ready
   * - ``jpm_bank_bist``
     - bank
     - core
     - March engine on the four macros' BIST ports, one fail bit per
       macro
   * - ``jpm_ahb_regs``
     - top
     - fabric
     - AHB-Lite slave, register file, command pending bits
   * - ``jpm_axis_ingest``
     - top
     - fabric
     - AXI4-Stream sink, framing, buffer write side, credits, buffer
       handover
   * - ``jpm_cmd_cdc``
     - top
     - fabric to core
     - ordered crossing for allocations, closes and commands
       (asynchronous FIFO with Gray pointers)
   * - ``jpm_scoreboard``
     - top
     - core
     - table of ``SB_DEPTH`` pending updates, four one-cycle check
       ports, release in arrival order
   * - ``jpm_drain``
     - top
     - core
     - buffer read side, record assembly, write-back broadcast
   * - ``jpm_sweep_ctrl``
     - top
     - core
     - sweep start with block time and step, busy, due count, overdue
       status
   * - ``jpm_mbist_ctrl``
     - top
     - core
     - starts the bank engines, tests the two buffers, collects 18
       results
   * - ``jpm_clock_ctrl``
     - top
     - all
     - clock muxes for scan, reset synchronizers, branch clock gates of
       the top

3. Record and number formats
============================

3.1 Packing
-----------

A record is 256 bits. Its 64-bit word k is held in SRAM k of the bank at
the address of the particle. One read or one write thus moves a whole
record in one cycle, and a bank cannot hold half of a record. Each axis
takes 72 bits (position 32, velocity 16, half acceleration 14, sixth of
jerk 10), and mass, last update time and step level fill the last 40
bits. On the host stream a record is eight 32-bit beats in bit order.
The predicted particle is 168 bits (position and velocity of the three
axes and the mass). The exact packing is given in the Dalkeith-JPM
interface specification, sections 4.2, 4.3 and 5.1.

3.2 Ranges and exponent biases
------------------------------

Position is 32-bit two's complement in units of its LSB, and all
position arithmetic is modulo 2^32. Time is counted in ticks, modulo
4,096, so the time step dt of a prediction lies between 0 and 4,095,
below 2^12. The short floating point formats have a hidden one, a 6-bit
exponent (63 octaves) and no subnormal numbers. The biases place each
range from a value too small to move a particle by half an LSB in 4,095
ticks up to a value that spans the whole position range within a short
step, as the table below shows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bias
     - Smallest value
     - Largest value
     - Smallest value at dt = 4,095
   * - velocity
     - 32
     - 2^-31 LSB per tick
     - just under 2^32 LSB per tick
     - below 2^-19 LSB
   * - half acceleration
     - 40
     - 2^-39 LSB per tick squared
     - just under 2^24 LSB per tick squared
     - below 2^-15 LSB
   * - sixth of jerk
     - 48
     - 2^-47 LSB per tick cubed
     - just under 2^16 LSB per tick cubed
     - below 2^-11 LSB

The largest velocity crosses the whole position range in one tick, the
largest half acceleration in 16 ticks and the largest sixth of jerk in
about 40 ticks. At the other end the smallest value of each format stays
below half an LSB at the longest dt, and any value that can change a
rounded term is representable. The biases step by 8 from one derivative
to the next because each further term carries one more factor of dt, and
the three largest values give the same displacement, 2^40 LSB, at dt =
256 ticks. Mass is passed through unchanged and only needs range. Its
8-bit exponent has the bias 128 and is centred on one mass unit.

The predicted velocity is summed in units of 2^-24 LSB per tick and is
limited to 2^62 - 1 of them. A velocity of at least 2^-15 LSB per tick
(exponent field 17 or more) therefore passes through a prediction at
dt = 0 unchanged. A smaller velocity, which moves a particle by less
than 1/8 LSB in 4,095 ticks, keeps fewer mantissa bits.

3.3 Rounding
------------

Every term of the prediction is formed exactly from its integer
mantissa, the integer power of dt and its exponent, and is then rounded
once to the unit of the result, to nearest with halves away from zero on
the magnitude. The rules are in the Dalkeith-JPM interface
specification, section 4.4. Rounding each term once makes the result
independent of how the predictor splits its pipeline and of the order of
the additions. The reference model and the RTL therefore agree bit for
bit. The error is at most half an LSB per term, 1.5 LSB for a position,
and rounding on the magnitude gives mirrored particles mirrored results.

4. Sweep
========

4.1 Read slots
--------------

A sweep is started by ``jpm_sweep_ctrl`` with the block time and step of
the register file, which reach the banks on ``ctl_time`` and
``ctl_step`` and stay stable while ``ctl_busy`` is high. Each bank reads
addresses 0 to 511 in order, one read at most every three cycles. The
bank drives its next address on ``sb_addr`` with ``sb_req`` from
registers, and the scoreboard in the top answers on ``sb_hold`` in the
same cycle. The read enable of the four SRAMs is the AND of four terms
in that cycle:

- the bank has an address to read (``sb_req``),
- the scoreboard does not hold it (``sb_hold`` low),
- no write is issued in this cycle,
- the SRAM output register will be free at the next edge.

The record is registered at the SRAM outputs in the channel next to the
pins, because the SRAM clock-to-output of about 6.5 ns at the slow corner
leaves no time for logic in that cycle. At the next edge the record moves
into the record register of the predictor, which takes the x axis. It
takes y and z at the following two edges. The next read may be sampled
at the edge that takes y. The SRAM output register is then loaded at the
edge that takes z and moves on when the record register frees. One
particle then leaves every three cycles.

The SRAM output register and the record register form a two-level record
path. When the lane stalls, the predictor stops with its record still in
the record register, the next record waits in the output register, and
the read enable stays low because the output register will not be free.
No record is overwritten before the predictor has taken its z axis.

4.2 Holds and the retry list
----------------------------

A held address is not retried in place. It goes into a four-entry retry
list, the sweep moves on to the next address, and the list is offered
again in later read slots until the check passes. A hold costs the bank
one read slot (three cycles). The bank stops issuing new addresses only
while the list is full. Particles of a lane therefore leave in address
order except for retried addresses, and the order within a lane is free.

4.3 Predictor and lane
----------------------

The predictor carries a valid bit per stage and advances under one
enable, which is also the enable of the clock gate at the root of its
branch. It stops when the lane output register is full. The lane output
register is a two-entry skid buffer. ``fa_valid`` and ``fa_data`` are
driven from registers, and ``fa_ready`` reaches only the skid logic and
the predictor enable.

The ``ctl_busy`` output of a bank rises in the cycle after ``ctl_start``
and falls only when all 512 addresses have been read and the retry list,
the SRAM output register, the record register, the predictor stages and
the lane output register are empty. The due and overdue pulses are given
when a particle is loaded into the lane output register.

5. Write-back path
==================

5.1 Data flow
-------------

``jpm_axis_ingest`` accepts eight beats per record and reads the 11-bit
particle index from ``s_axis_tdest`` on the first beat (bank in bits
10:9). A first beat is accepted only when a scoreboard credit is free and
the filling buffer has a free record slot. It sends an allocation through
``jpm_cmd_cdc``, and the end of the record sends a close, good or void,
through the same channel. The beats go into the filling buffer through
its port A on the fabric clock.

Release 1.1 (revision 2, ``ID`` reads 0x4A504D02) adds the sticky flag
``STATUS.CREDIT_STALL`` (bit 8) to the register file. It is set in any
fabric cycle in which the ingest is between records, ``s_axis_tvalid``
is high and the ingest's credit count has no free credit, whatever else
holds ``s_axis_tready`` low. A credit is counted free on the fabric side
only once its release has crossed from the core side, which is some
fabric cycles after the bank write. The flag therefore follows that
count and not the bank write. A 1 in bit 8 of ``STATUS_CLEAR`` or a
fabric reset clears it, and a core reset leaves it as it is. When a set
and a clear meet in one cycle, the set wins, as for ``OVERDUE`` and
``VOID``. In release 1.0 (revision 1, ``ID`` reads 0x4A504D01) bit 8 of
``STATUS`` reads 0. The flag is specified in the Dalkeith-JPM interface
specification, section 7.3.

The buffers alternate. At a record boundary only, the filling buffer is
handed to the core side when it holds 64 records, or when it holds at
least one record and the other buffer is back and empty. ``jpm_drain``
reads one 32-bit word per cycle through port B, assembles the record,
takes the bank and address from the head entry of the scoreboard, and
broadcasts the record on ``wb_data`` and ``wb_addr`` to all four banks
with ``wb_valid`` to the addressed one. The bank writes all four SRAMs in
one cycle and reports the write on ``wb_done``, which releases the
oldest scoreboard entry.

The scoreboard is a circular table of ``SB_DEPTH`` entries in arrival
order. An entry holds the bank and address of one accepted record and is
live from its allocation until the bank write of that record, or until
the drain passes it for a void record. The check port of a bank compares
the bank address against all live entries of that bank in one cycle.

5.2 Ordering rules
------------------

The write-back path obeys the eight rules below. They are a protocol
of this design and are model-checked before the ingest, crossing,
scoreboard and drain RTL is written (Dalkeith-JPM model checking).

1. Allocations, closes and commands cross to the core side in one
   ordered channel. A record whose first beat was accepted before the
   AHB write that starts a sweep is therefore in the scoreboard before
   that sweep's first bank read.
2. The fabric side writes only a buffer it owns, and the core side reads
   only a buffer it owns. Ownership passes by toggles through
   synchronizers, and the record count crosses held stable. A buffer
   changes hands only at a record boundary, and a record never spans two
   buffers.
3. Records are drained, written and released in arrival order.
4. The drain starts a record only when its scoreboard entry has arrived
   on the core side and is closed.
5. Records are framed by TLAST. A record that ends before its eighth
   beat, or has no TLAST on its eighth beat, is void. It keeps its
   buffer slot and entry, is drained and released without a bank write,
   and sets ``STATUS.VOID``. The ingest keeps one framing flag, which an
   accepted first beat sets and only an accepted beat with TLAST or a
   fabric reset clears. Beats after the eighth are accepted and dropped
   while the flag is set.
6. A reset of either domain flushes the whole write-back path (ingest,
   buffers, crossing, scoreboard, drain), and a record not yet written
   is lost. The framing flag is kept through a core reset. After a core
   reset alone the ingest drops beats up to and including the next TLAST
   only if the flag is set. A good record sent between records after the
   reset is therefore kept. The stream master of the host shares
   ``fabric_rst_n``, and after a fabric reset the next beat starts a
   record. How each reset is applied is given in section 6.4.
7. A memory BIST start is accepted only when no sweep or BIST runs, the
   core side is out of reset, the ingest is between records, both
   buffers are back on the fabric side and empty, and all credits are
   back (``STATUS.WB_EMPTY``). When it is accepted, ``s_axis_tready``
   falls in the cycle of the AHB write and stays low until the result is
   in ``BIST_RESULT``. The BIST enable of a macro changes only while its
   enables are low and its clocks are gated for a cycle on each side.
   The end of a run sets ``STATUS.BIST_DONE`` at the fabric edge at which
   ``BIST_BUSY`` falls. An accepted start clears it, and from release
   1.2 (revision 3, ``ID`` reads 0x4A504D03) so does a 1 in bit 2 of
   ``STATUS_CLEAR``, which leaves ``BIST_RESULT`` as it is. The end of a
   run wins over a clear in the same cycle.
8. A command write sets its fabric-side pending bit in the cycle of the
   write. The acknowledge from the core side clears it, as does a core
   reset seen on the fabric side. Both ends of the acknowledge return to
   their reset values, and no stale acknowledge is seen after a reset.
   ``STATUS`` shows busy while the command is pending or the core side
   reports busy, and a sweep is busy until the pipelines of all banks
   are empty (section 4.3). A sweep or BIST start is refused with ERROR
   while either runs, while the core side is in reset, or as listed in
   the Dalkeith-JPM interface specification, section 7.4.

Outcomes of requests that meet are listed in the Dalkeith-JPM interface
specification, section 9.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The design has three clocks, given in the table below. Core and fabric
are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Top port
     - Bank port
     - Period
     - Uncertainty (hold, setup)
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - ``clk``
     - 8.695 ns
     - 0.05 ns, 0.26 ns
     - func, mbist
   * - ``fabric_clk``
     - ``fabric_clk``
     - none
     - 20 ns
     - 0.05 ns, 0.60 ns
     - func, mbist
   * - ``test_clk``
     - ``test_clk``
     - ``clk``
     - 40 ns
     - 0.05 ns, none
     - shift

6.2 Modes
---------

Each mode has a constraint file. The mode is set by the pins and
register state in the table below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Macro BIST enables
     - Clock at both roots
   * - func
     - 0
     - 0
     - 0
     - ``core_clk`` and ``fabric_clk``
   * - shift
     - 1
     - 1
     - 0
     - ``test_clk``
   * - mbist
     - 0
     - 0
     - 1
     - ``core_clk`` and ``fabric_clk``

In shift, ``test_mode`` selects ``test_clk`` at both clock roots through
``jpm_clock_mux`` instances in ``jpm_clock_ctrl``. All flip-flops of
both domains then shift on one clock, and the synchronized resets are
held inactive. ``fabric_rst_n``, which acts directly, must be held high.
In mbist the bank engines and the BIST controller of the top run on the
core clock, and the BIST clock pin of each macro is driven from the core
clock through a separate clock gate. In func the BIST enables are held
low.

6.3 Clock gating and idle
-------------------------

Idle power must be at most 15% of peak, and the clock tree to 18 macros
and four predictor pipelines is a large part of it. Clock gates are
therefore placed at the roots of branches, not only at flip-flops. Each
gate is a ``jpm_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on
its test input. The gates and the condition under which each is open are
given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Branch
     - Open while
   * - bank
     - predictor
     - a sweep runs or a stage holds a valid particle, and the lane
       output register is not full
   * - bank
     - sweep address and retry list
     - a sweep starts or a read request is open
   * - bank
     - SRAM output register
     - the SRAMs sampled a read at the previous edge
   * - bank
     - record register
     - a record moves in from the SRAM output register
   * - bank
     - lane output register
     - the register holds a particle or the predictor delivers one
   * - bank
     - SRAM clock pins
     - a read request is open or a write is in the input register of the
       bank, and BIST is not running
   * - bank
     - write port
     - ``wb_valid`` is high for this bank
   * - bank
     - BIST engine, and the BIST clock pin of each macro through a
       separate gate
     - BIST runs
   * - top
     - scoreboard table
     - an allocation, close or release arrives
   * - top
     - drain
     - the core side owns a buffer or a record is in the drain
   * - top
     - buffer port A, each buffer
     - the ingest writes that buffer
   * - top
     - buffer port B, each buffer
     - the drain reads that buffer
   * - top
     - register file
     - an AHB write data phase, or a status update from the core side
   * - top
     - BIST controller, and the BIST clock pin of each buffer through a
       separate gate
     - BIST runs

The SRAM clock gate uses a coarse enable and the memory enable selects
each cycle. The scoreboard check would otherwise reach the enable of the
gate and add its setup to the hardest path.

With no sweep, write-back or bus traffic all gates above are closed (the
predictor gate too, as required by Dalkeith-JPM design review, R7). Only
the trunk from the two roots to the gates toggles, with the few ungated
flip-flops: the synchronizers, the pointers of the crossing, the AHB
address-phase register, the control of the ingest, ``jpm_sweep_ctrl``, a
few valid and busy bits in each bank and the gate enables. Their share
of idle power is measured by the idle and peak power script on the final
netlist.

6.4 Reset scheme
----------------

Both resets are active low. Each reset is captured asynchronously, and a
pulse of any width is seen. Its effect on the logic of the other domain,
and on flip-flops that feed SRAM pins or clock gate enables, is applied
on clock edges of the receiving clock, at assertion and at release. This
keeps an asynchronous assertion away from running SRAM inputs
(``sb_hold``, ``wb_addr`` and ``wb_data`` with ``wb_valid`` high, the
SRAM address during a write), where it could write a mixed record. A
write that is issued is completed.

The paths of the two resets are listed below. ``jpm_reset_sync`` has
two capture stages with asynchronous reset and an output stage without,
and it is held inactive while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Reset
     - Receiving logic
     - Applied by
   * - ``core_rst_n``
     - core logic of the top, and the banks on ``rst_n``
     - ``jpm_reset_sync`` on the core clock
   * - ``core_rst_n``
     - pending bits and ``STATUS.CORE_RESET`` on the fabric side
     - ``jpm_reset_sync`` on the fabric clock
   * - ``core_rst_n``
     - sweep and BIST busy synchronizers of the register file
     - ``jpm_reset_sync`` on the fabric clock (``u_fabric_core_status``),
       released only after the core side has acknowledged the flush that
       the reset began
   * - ``fabric_rst_n``
     - AHB slave, register file, framing flag of the ingest
     - directly, since the bus releases it synchronously to
       ``fabric_clk``
   * - either reset
     - core side of the write-back path (read side of the crossing,
       scoreboard, drain)
     - ``jpm_reset_sync`` on the core clock, released only after the
       core side has seen the fabric side enter its flush and then leave
       it
   * - either reset
     - fabric side of the write-back path (ingest, buffer port A, write
       side of the crossing)
     - ``jpm_reset_sync`` on the fabric clock, released only after the
       core side's acknowledgement has passed ``u_fabric_flush_ack_sync``
   * - either reset
     - end of ``STATUS.CORE_RESET`` after a fabric reset
     - ``jpm_reset_sync`` on the fabric clock (``u_fabric_core_flush``),
       whose input is also held low by the fabric flush, so it is
       released only after the core side has left its flush

Each side waits to see the other in flush because the clocks may be far
apart. Without the wait, a fabric side on a fast clock could leave its
flush before a slow core side had entered its own, and then write a
buffer that the core side still owned. The core side sets a flag once it
has seen the fabric flush, and that flag is its acknowledgement. It is
in its own flush by then and stays there until the fabric flush has
ended. The fabric side leaves its flush only when the acknowledgement
has crossed back, so a fabric flush can never pass unseen between two
core edges. A second reset during the handshake clears the flag and its
synchronizer, and the handshake starts again.

A slow core clock keeps its sweep and BIST busy levels until its first
edge after ``core_rst_n`` falls. The busy synchronizers on the fabric
side are therefore held at 0 from a core reset until its
acknowledgement, so a run that the reset stopped never shows busy again
and is never recorded. ``STATUS.CORE_RESET`` follows ``core_rst_n``
alone after a core reset, and a command accepted once it has cleared
waits in the command register until the fabric flush ends.
After a fabric reset, ``STATUS.CORE_RESET`` stays set, and commands are
refused, until the core side has left its flush. At the specified
clocks ``s_axis_tready`` returns about 130 ns after a core reset ends and
about 210 ns after a fabric reset ends. The flush model checks the
handshake at any ratio of the clocks (Dalkeith-JPM protocol models,
section 8), and the testbench repeats its cases with the core clock at
1 us (Dalkeith-JPM test plan, section 3.3).

What each reset does alone, and the state of the ports during a reset,
is given in the Dalkeith-JPM interface specification, sections 2.1 and
2.2. Block time and step are held only in the register file and travel
with each sweep start. A core reset alone therefore cannot leave two
copies that disagree.

6.5 Clock trees of the top
--------------------------

The core clock enters at the middle of the south edge and reaches the
core clock mux near the die centre, between the south and the north
banks' middle groups. From there the tree builder lays the trunk up
and down the column. Each bank's own tree takes about 2.1 ns at slow
behind its clock pin (from the bank's view), so the trunk of the top's
registers runs through a chain of buffers by the mux until those
registers are clocked with the banks' registers. The fabric tree is
short and stays at the south of the column, by the front ends and the
fabric clock mux.

Four kinds of sink are placed by the clock scripts rather than left to
the tree builder, as listed below.

.. list-table::
   :header-rows: 1

   * - Sink
     - Placement
     - Reason
   * - read clock gates of both buffers (port B), and their BIST read
       gates
     - joined to the core trunk twelve buffers above where the tree
       builder put them
     - The SRAMs' clock to output is 6.98 ns at slow. Clocked with
       the drain's registers, buffer 1's read data missed setup into the
       drain (run 12). Clocked about 1 ns ahead of them, the read data
       meets setup and the drain's address and enable into the SRAM
       gain hold.
   * - write clock gates of both buffers (port A)
     - three buffers up the fabric trunk
     - The SRAM is then clocked ahead of the ingest's registers, so the
       write data meets hold by construction.
   * - BIST write gates
     - six buffers up the core trunk
     - same reason, for the BIST controller's writes
   * - registers more than 500 um from their tree buffer, and tree
       buffers that far away on nets that also clock registers
     - a chain of repeaters along the line to them
     - A lone register hung on a cluster 1 mm away saw 297 ps of slew
       (run 11), and a far leaf buffer on a register net loaded its
       registers' clock pins to 168 ps (run 12), against 150 ps.

Clock gates are never put on such a chain, since the chain delays the
whole gated branch, and buffers of the tree that are left without a
load after a gate moves are removed. Tree buffers over the fanout limit
of 8 are split in two. The insertion delay of each group at the routed
top before its ECO (run 13a) is given below for the slow corner in the
func mode, with the banks' registers taken as the clock pin's arrival
plus the view's insertion.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Mean (ns)
     - Spread (ns)
   * - core registers of the top
     - 1,980
     - 4.62
     - 4.33 to 5.24
   * - bank registers
     - 4 banks
     - 4.16
     - 4.06 to 4.36
   * - buffer SRAM read clocks (B_CLK)
     - 2
     - 3.42
     - 3.30 and 3.54
   * - fabric registers
     - 408
     - 1.88
     - 1.67 to 2.40
   * - buffer SRAM write clocks (A_CLK)
     - 2
     - 1.64
     - 1.59 and 1.69

The figures come from ``make top_clock_report``, which gives every mode
and corner.

7. Budgets and margins
======================

7.1 Scoreboard check
--------------------

The scoreboard check and the read enable it gates complete in one cycle,
across two partition boundaries. The path runs from the address register
of the bank out to ``sb_addr``, to the scoreboard at the die centre,
through the compare, and back on ``sb_hold`` to the SRAM enables in the
two channels of the bank. Its budget at the slow corner is given below.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
     - Basis
   * - bank address register to the bank pin
     - 0.6
     - estimate
   * - across the top to the scoreboard
     - 0.5
     - estimate
   * - 11-bit compare against 64 entries and OR of the hits
     - 2.0
     - estimate
   * - back to the bank pin
     - 0.5
     - estimate
   * - bank pin to the SRAM enables in both channels
     - 0.8
     - estimate
   * - SRAM enable setup at the largest slews
     - 0.97
     - kit Liberty, slow corner
   * - total
     - 5.37
     -
   * - available (8.695 ns less 0.26 ns uncertainty)
     - 8.435
     -
   * - margin
     - 3.07
     -

The margin of about 3 ns is held for routing detours, the 5% derate and
the clock skew between the address register and the SRAM clock pins.
The bank is held to its own two segments, which are short and local.
``sb_addr`` must reach the bank pin within 0.6 ns of the clock edge, and
``sb_hold`` may arrive at the bank pin as late as 6.665 ns after it,
which leaves 1.77 ns to the SRAM enables. The whole margin thus stays
with the long wires and the compare in the top. At 128 entries the OR
tree grows by one level.

7.2 Latencies
-------------

Both latency targets count edges of the core clock. From the edge that
samples the bank read enable to the edge that loads the particle into
the lane output register the target is 16 and the plan is 15, as the
table below shows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read to lane
   * - E0
     - the SRAMs sample the read enable
   * - E1
     - SRAM output register
   * - E2
     - record register, and the predictor takes x
   * - E3
     - the predictor takes y, and the next read may be sampled
   * - E4
     - the predictor takes z, and the record register is free
   * - E5 to E14
     - further predictor stages. The predictor may use up to eleven
       stages per axis (x from E2 to E12, z from E4 to E14), the last
       holding the assembled particle.
   * - E15
     - lane output register

From the edge at which buffer port B samples the read of the last word
of a record to the edge at which the bank samples the write enable the
target is 6 and the plan is 5, as the table below shows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Buffer to bank
   * - E0
     - port B samples the read of the last word
   * - E1
     - the 32-bit word is captured at the buffer outputs
   * - E2
     - the record register of the drain is complete, with bank and
       address from the head of the scoreboard
   * - E3
     - the input register of the bank takes ``wb_data``, ``wb_addr`` and
       ``wb_valid``
   * - E4
     - the SRAMs sample the write, which has priority over a read
   * - E5
     - held in reserve for a register on the broadcast to the north
       banks, if timing in the top needs one

Both latencies are measured by a project script that watches the macro
pins in simulation.

7.3 Sweep time
--------------

A sweep of all four banks takes 512 reads three cycles apart, plus the
start and the pipeline. The estimate below counts from the AHB data
phase that starts the sweep to the last particle accepted, with all
lanes ready.

.. list-table::
   :header-rows: 1

   * - Part
     - Core cycles
   * - command through the crossing, ``ctl_start`` and the first read
     - about 6 (estimate)
   * - 511 further reads, three cycles apart
     - 1,533
   * - last read to the lane output register
     - 15
   * - total
     - about 1,554
   * - goal
     - 1,600

The reads alone take 512 x 3 = 1,536 cycles, the figure of about 1,540
in the requirements, and the start and the pipeline add about 20.

Each retried read costs three cycles, and a write that falls on a read
slot costs the bank one cycle. Banks run in parallel, and the sweep ends
with its slowest bank. The margin of about 46 cycles covers about 15
retried reads, or about 46 write collisions, in the slowest bank. The
sustained run of the testbench (``+test=workload``) prints ``FIGURE
sweep_cycles N``, which is checked against the goal of 1,600.

7.4 Scoreboard depth
--------------------

``SB_DEPTH`` sets how many updates can be outstanding before the ingest
stalls, and it is the area parameter of the top. It may be 32 to 128 and
is planned at 64. It is set once, at the first synthesis, to the deepest
table with which the top comes nearest its planned 13,000 cells and the
check path of section 7.1 still has at least 1 ns of setup slack at the
slow corner. That slack is taken from the synthesized compare and the
budgets of the other segments. The table below is completed at that
synthesis. The table below gives that synthesis (yosys against the slow
Liberty, banks as black boxes, run record "Top synthesis and scoreboard
depth"). The check path slack runs from bank pin to bank pin through the
top, with the bank's port budgets standing in for the bank.

.. list-table::
   :header-rows: 1

   * - ``SB_DEPTH``
     - Compare and OR (slow corner)
     - Top cells
     - Check path slack
   * - 32
     - 1.41 ns
     - 6,554
     - not timed
   * - 64
     - 1.91 ns
     - 9,745
     - 3.86 ns
   * - 96 (chosen)
     - 2.12 ns
     - 12,796
     - about 3.65 ns (the 64-entry figure less the longer compare)
   * - 128
     - 2.41 ns
     - 15,656
     - not timed

A table of 96 entries brings the top nearest its planned 13,000 cells.
Its compare is 0.12 ns over the 2.0 ns share of the budget, which the
path's margin of more than 3 ns absorbs, so the rule's 1 ns of slack
holds. ``SB_DEPTH`` is therefore 96.

7.5 Power and IR drop
---------------------

The IR drop target is 2% per rail at 1.25 times the peak-workload power.
Because static drop is linear in current, this is 1.6% at the power of
the workload itself. The drops of the two levels add, and the 1.6% is
divided into 0.5% in the bank and 1.1% in the top, which are the limits
of the specification for the two levels. At the typical supply of 1.2 V
these are 6.0 mV and 13.2 mV.

The current in each strap and via must stay at or below 70% of the
technology LEF's ``DCCURRENTDENSITY`` with the currents scaled by 1.25.
At the power of the workload itself that is 56% of the LEF value. The
values that size the grid are given below in the LEF's units.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF value
     - 56% (limit at peak power)
   * - Metal5
     - 2
     - 1.12
   * - TopVia1
     - 1.4
     - 0.78
   * - TopMetal1
     - 15
     - 8.4
   * - TopVia2
     - 10
     - 5.6
   * - TopMetal2
     - 16
     - 8.96

Idle standard-cell power, with clocks running and no sweep, write-back
or bus traffic, must be at most 15% of peak. Peak is all four banks
sweeping while one buffer drains and the other fills at full rate. Both
figures come from windows of the sustained run of the testbench on the
final netlist.

8. Floorplan
============

8.1 Macros
----------

The macro sizes below are read from the LEF files of the kit. All signal
pins lie on the bottom edge (Metal2), and the supply comes in on
vertical Metal4 stripes over the whole height.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Width x height (um)
     - Area (um2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - bank record store, 4 per bank
     - 784.48 x 191.34
     - 150,102
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - write-back buffer, 2 in the top
     - 685.49 x 219.77
     - 150,650

``A_DLY`` (and ``B_DLY``) is tied to 1, as the kit recommends, and the
bit masks are tied to all ones because each write is a whole word. The
SRAMs block Metal1 to Metal4, and signals cross them on Metal5 and
TopMetal1 only.

8.2 Bank
--------

Utilization in the bank is its standard-cell area, fill and decap
excluded, over its core area less the SRAM area, planned at 53%. With
about 250,000 um2 of cells (estimate) the core is

   4 x 150,102 + 250,000 / 0.53 = 600,410 + 471,700, about 1,072,000 um2.

The SRAMs stand in one column on the outer side, and the logic column
takes the rest of the width, 1,180 - 784.5 = 395.5 um, about 400 um. The
height is then 1,072,000 / 1,180 = 908 um, and the core is about 1,180
x 910 um (estimate, derived again from the first synthesis). The four
SRAMs take 765.4 um of the height and leave about 145 um for the two
channels and the halos. The SRAMs are placed as below, south to north.

.. list-table::
   :header-rows: 1

   * - Position
     - Macro
     - Orientation
     - Pins
   * - 1 (south)
     - SRAM 0
     - MX
     - up, into channel A
   * - 2
     - channel A
     -
     -
   * - 3
     - SRAM 1
     - R0
     - down, into channel A
   * - 4
     - SRAM 2
     - MX
     - up, into channel B (back to back with SRAM 1)
   * - 5
     - channel B
     -
     -
   * - 6 (north)
     - SRAM 3
     - R0
     - down, into channel B

The SRAM output registers, the write data registers and the hold delay
in front of the SRAM data pins sit in the channels next to the pins.
During global placement each channel is a placement region that holds
exactly these cells of its two SRAMs, and every other cell is kept out
of the channels. When the placer was free to fill the channels,
predictor and control cells landed in both, and their nets crossed
SRAM 1 and SRAM 2 on TopMetal1, the only upright layer over them, more
densely than detailed routing could clear (run 08). Holding the logic
to its own column by a region instead left no room for the port and
repair buffers that the flow adds later, which then went to the
channels' mouths (run 10). The regions are released before detailed
placement.

The first routed bank (run 08) had 368,900 um2 of standard cells with
its tree and repair buffers, 57.2% of its core less the SRAMs. At 53%
the core less the SRAMs is 696,000 um2, and with the SRAM column's
height of 967.68 um (four SRAMs and two channels of 101.16 um) the core
is 1,342.08 um wide (2,796 sites). The bank's die is 1,351.68 x
975.24 um (1,318,210 um2), with a frame of ten sites and one row for the
pins and the ends of the grid. This outline at 53% utilization is the
specification's die area goal for the bank, which allows 1% more for
the grid of the rows (1,332,000 um2).

All bank pins lie on the inner edge, the one that faces the
top column, in a band over its north 42%, in three groups. The rest of
the inner edge faces the buffers in the south banks (section 8.3).

.. list-table::
   :header-rows: 1

   * - Group, south to north
     - Pins
   * - write port
     - ``wb_data``, ``wb_addr``, ``wb_valid``, ``wb_done``
   * - middle
     - ``clk``, ``rst_n``, control (``ctl_*``), check (``sb_req``,
       ``sb_addr``, ``sb_hold``), BIST (``bist_*``), test (``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``)
   * - lane
     - ``fa_data``, ``fa_valid``, ``fa_ready``

The 484 signal pins stand two Metal3 tracks (0.84 um) apart, the
closest that the pin placer keeps them, so the band runs from 567 um to
973 um of the 975 um edge. In the south banks it starts 18 um below the
top of buffer 1.

8.3 Top
-------

The banks form two columns with the top logic in a column between them:
``u_bank0`` north-west, ``u_bank1`` south-west, ``u_bank2`` north-east
and ``u_bank3`` south-east. The east banks are mirrored (MY), so the
inner edges of all four banks face the top column, and the two banks of
a side are 30 um apart. Top signals cannot cross a bank, because the
banks route Metal1 to TopMetal1 and the top adds only TopMetal2, for
power. All top signals therefore run in the column or in the channel
between the west banks.

The two buffers stand at the south of the column, buffer 0 (R0, pins
down) under buffer 1 (MX, pins up). Buffer 0 faces the band below, with
the AXI and AHB front ends, and buffer 1 faces the logic above. The
channel between them and the gaps beside them have no rows. In the
south banks every bank pin lies above the buffers, so the gaps carry
only the nets of buffer 0's read side and the bus. The scoreboard and
the core clock mux sit near the die centre, between the south banks'
and the north banks' middle groups. The fabric clock mux sits by the
front ends, since the fabric domain lies wholly at the south of the
column.

The column must hold the 685.49 um buffers and pass about 360 vertical
wires beside and over them (the 266-bit write-back broadcast to the north
banks and the front ends' signals). At 800 um the gaps beside the
buffers are 57 um each. Metal2 and Metal4 (pitch 0.48 um) in the gaps
give about 475 tracks and TopMetal1 (pitch 3.28 um) about 245, of which
209 are over the buffers, about 720 vertical tracks in all (estimate).
No TopMetal1 strap is placed over the buffers for this reason
(Dalkeith-JPM design review, R8).

The die follows from the banks, the column and the margins for the ring
of the top, as below. The sizes are those of the bank's outline of run 10
and the top of run 11.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - bank
     - 1,351.68 x 975.24
   * - top column width
     - 800.16
   * - channel between the two banks of a side
     - 26.46
   * - width: 2 x 1,351.68 + 800.16 + 2 x 23.52 (ring)
     - 3,550.56
   * - height: 2 x 975.24 + 26.46 + 2 x 22.68 (ring)
     - 2,022.30
   * - die
     - 3,550.56 x 2,022.30 (7,180,300 um2), 1.76:1, long side north

This outline, four banks at their 53% outline with the column and the
ring, is the specification's die area goal for the top, which allows 1%
more for the grid of the rows (7,255,000 um2).

The ports of the top are placed by edge as below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - north
     - ``fa0_*`` to ``fa3_*`` (680 pins)
     - on the north edge of the column, west to east ``fa0``, ``fa1``,
       ``fa3``, ``fa2``, and no lane crosses another on its way up the
       sides of the column
   * - south
     - ``ahb_*``
     - on the south edge of the column, west part
   * - south
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - on the south edge of the column, middle
   * - south
     - ``s_axis_*``
     - on the south edge of the column, east part
   * - west
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - in the 30 um channel between ``u_bank0`` and ``u_bank1``

The lane output register in each bank drives its north port through the
top column without another register. The lane of a south bank runs about
1.2 mm (estimate) to the north edge within the 3.5 ns output budget. The
spare edge of the read-to-lane budget allows one register in the top if
that run misses it.

9. Power grid
=============

There is one supply, VDD and VSS, and the SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are on VDD. Each rail enters from the chip's core
ring at five taps, which are the supply pins of the top, placed as below
for the die of 3,550.56 um. Every tap lies over the top column, since
the column's TopMetal1 straps are the top's only vertical supply metal
(TopMetal1 over the banks is the banks' own). The south taps at 2/5 and
3/5 meet the straps beside the buffers, and the one at 1/2 feeds the
front-end band under buffer 0 and the south ring. With taps at 1/6 and 5/6
of the south edge and 1/3 and 2/3 of the north, over the banks, the
current ran along the 8 um ring to the column, and run 11 read 1.87% of
drop against 1.1%.

.. list-table::
   :header-rows: 1

   * - Edge
     - Fraction of the width
     - x (um)
   * - south
     - 2/5, 1/2, 3/5
     - 1,420, 1,775, 2,130
   * - north
     - 3/7, 4/7
     - 1,522, 2,029

The grid of each level is built as in the table below.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - bank
     - Metal1
     - followpins on the standard-cell rows
   * - bank
     - Metal5
     - horizontal straps, which also cross the SRAMs' Metal4 supply
       stripes and connect to them
   * - bank
     - TopMetal1
     - vertical straps, which are the supply pins of the bank
   * - top
     - TopMetal1 and TopMetal2
     - ring fed by the taps
   * - top
     - TopMetal2
     - horizontal straps across the die, dropping onto the banks'
       TopMetal1 pins
   * - top
     - TopMetal1
     - vertical straps in the column, 4 um at a pitch of 36.48 um, none
       over the buffers
   * - top
     - Metal5
     - straps over the buffers on their Metal4 stripes, reached from
       TopMetal2 by via stacks

Near the taps the TopVia2 arrays and the TopMetal2 widths are set by
current density first. Elsewhere the strap pitch is set by the drop and
the density limits of section 7.5, not by default values, and is checked
for routing overflow at global route before the grid is frozen.

10. Scan
========

Scan uses muxed scan flip-flops in eight chip chains. Each bank has two
chains, and the top joins each of them to a segment of top
flip-flops, as follows:

   ``scan_in[2b+c]`` to bank b chain c to a top segment to
   ``scan_out[2b+c]``

for bank b from 0 to 3 and chain c from 0 to 1. The scan ports of the
bank are declared in its RTL. Each top segment takes its core-domain
flip-flops first and its fabric-domain ones last. The chain then passes
between the two clock trees once, and hold at that point is repaired in
the shift mode. No chain ends on the first stage of a synchronizer,
because that stage may feed nothing but the stage after it. Chains are
balanced at scan insertion, and their lengths are recorded then.

In shift ``test_mode`` selects ``test_clk`` at both roots, the clock
gates are held open by ``scan_en``, and the synchronized resets are held
inactive, with both reset ports held high. A
project script shifts a pattern through each chain of the final
netlist.

11. Memory BIST
===============

Memory BIST runs a March C- test on all 18 macros through their BIST
ports. ``jpm_mbist_ctrl`` starts the four bank engines, which test their
four SRAMs in parallel, and tests the two buffers itself. Each engine
reports one fail bit per macro, and the controller collects the 18 bits
into ``BIST_RESULT``. A run takes about 11 x 512 core cycles, about
49 us (estimate). BIST is started over AHB under rule 7 of section 5.2,
and its register-level procedure is given in the Dalkeith-JPM interface
specification, sections 7.4 and 8. It overwrites all bank records.

12. Verification and sign-off
=============================

A reference model, written from the Dalkeith-JPM interface specification
alone, gives the expected predicted particle for any record and block
time. The testbench compares each particle at the north ports with it
bit for bit. The ordering rules of section 5.2 are checked in two Murphi
models, one of the messages and one of the bank slot pipeline, as
described in Dalkeith-JPM model checking. The runs of the testbench, and
the counterexamples that became runs, are listed in the Dalkeith-JPM
test plan.

The ``signoff`` command is the sign-off. It is configured for
``jpm_bank`` and ``jpm_top`` with the limits of the specification in the
modes func, shift and mbist, and the bank is tested where it stands, as
``dut.u_bank0`` in the testbench of the top. Scripts of the project
measure what the command does not, as listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Checked by
   * - scan shift through each chain
     - simulation of the final netlist
   * - no control output unknown after reset
     - short four-state simulation (Icarus)
   * - flat timing of the top with the four routed banks
     - static timing of the linked netlists with each level's parasitics
   * - read-to-lane and buffer-to-bank latency
     - simulation watching the macro pins
   * - current density at 1.25 times peak
     - the per-segment currents of the IR drop analysis
   * - idle power at most 15% of peak
     - power of the final netlist in the idle and peak windows of the
       sustained run
   * - a faulty macro is caught by BIST
     - BIST run with a faulty SRAM model
   * - floorplan and scan targets
     - the placed design and the flow settings (utilization,
       keep-outs, pin sides, macro orientation, chains, routing layers)

Timing, power and IR figures of the macros rest on the SRAM Liberty and
LEF views of the kit and are estimates to that extent.

13. 125 MHz speed grade
=======================

Release 2.0 is the design with its core clock at 125 MHz (8.0 ns at the
slow corner) in func and mbist. Function, registers, ``ID``
(0x4A504D03), ports, die outline and top pin positions are those of
release 1.2, so the block replaces release 1.2 in the chip. The fabric
and test clocks, every uncertainty, the top's interface budgets in
nanoseconds, the modes and every target of the requirements stay as
they are. The RTL is its own source in ``rtl_125/``, the constraints are
in ``constraints/jpm_bank_125/`` and ``constraints/jpm_top_125/``, and
``GRADE=125`` selects both in the flow. The levels are signed off as
``jpm_bank_125`` and ``jpm_top_125``.

13.1 Paths that set the grade
-----------------------------

Run 21 placed release 1.2's RTL at 8.0 ns and timed it by group with
the flow's standard-cell Liberty (0.1.3) and the PDK's later revision
(0.1.4). The groups, the slack of release 1.2 at 8.695 ns and the
change of each are given below.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Path group
     - Release 1.2 at 8.695 ns
     - Run 21 at 8.0 ns, placed
     - Change in release 2.0
   * - scoreboard check, ``sb_addr`` to ``A_MEN``
     - +0.237 ns flat
     - +0.002 / -0.090 ns at the top, about -0.4 ns expected routed
     - compare a cycle ahead, hold from registers (section 13.2)
   * - SRAM clock to ``A_DOUT`` into its capture register
     - 6.42 to 6.73 ns of Liberty delay
     - +0.627 ns in the bank
     - register beside the macro, as before, and the SRAM clock offset
       of section 13.2
   * - buffer read data into the drain and the BIST capture (port B)
     - met
     - -0.341 ns
     - read clock gates of both buffers 17 levels up the trunk in place
       of 12
   * - buffer port A read data into ``u_mbist.buffer1_word``
     - +0.372 ns
     - -1.631 ns under the 6 ns crossing bound
     - one capture register per port with no select ahead of it, and
       the core period as this crossing's bound (Dalkeith-JPM
       constraints, section 8)
   * - predictor stages
     - +0.085 ns, -0.224 ns with 0.1.4
     - +0.217 / -0.048 ns
     - stage boundaries moved and arithmetic reworked, no stage added
       (section 13.3)
   * - core reset recovery at bank registers
     - +0.019 ns flat
     - not seen before the tree
     - a local release stage in each bank (``jpm_reset_release``)
   * - core to fabric crossings
     - bounded at 6 ns, the chain ends and buffer port A at 8 ns
     - -0.108 ns at ``scan_out`` under 6 ns
     - release 1.2's bounds (Dalkeith-JPM constraints, section 6.1)

The local release stage is a register in each bank, cleared at once by
the top's synchronized core reset and set at the next bank clock edge.
Only its own recovery check crosses the boundary, and it drives the
bank's registers from inside the bank. Test mode holds its output
inactive, since the stage is on a scan chain. A bank leaves reset one
core cycle after the top, and no transfer reaches a bank in that cycle,
because every request to it comes through the top's core registers
after their own reset.

13.2 Scoreboard check and SRAM read
-----------------------------------

In release 1.2 the check compared the bank's read address with every
entry in the read's cycle. In release 2.0 the bank presents its next
slot (the request and address that its slot registers take at the next
edge) on ``sb_req`` and ``sb_addr`` a cycle ahead. The scoreboard
registers a copy of each bank's request, and for each entry whether the
entry's address after the next edge equals the next address of the
entry's bank. An entry allocated at that edge is compared with its
allocation index, so no match is stale. In the read's cycle
``sb_hold`` of a bank is its registered request AND the OR over the
entries of the registered match AND the entry's live bit of that cycle.
The hold is therefore equal to a direct compare against every entry
live in the read's cycle, which ``make check_scoreboard`` proves for
every reachable state. The read's cycle starts at registers of the top
alone. The bank registers ``ctl_start`` before it reaches the next slot,
since a path from that input pin to the check's pins would have to fit
both levels' budgets in one cycle.

The check ends at the SRAM's enables and the read starts at the same
SRAM clock pin, so both are budgeted in one table below, at the slow
corner with the 5% derate, against 7.74 ns (8.0 ns less 0.26 ns of
uncertainty). The planned SRAM clock is 0.2 ns ahead of the bank's mean
register clock, which the check gives up and the read gains. Delays are
estimates unless marked.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - Segment
     - Level
     - ns
     - Basis
   * - **Read cycle of the check**
     -
     -
     -
   * - scoreboard register clock to output
     - top
     - 0.5
     - estimate
   * - live AND match, OR of 96 entries, AND request
     - top
     - 1.5
     - estimate
   * - to the bank pin
     - top
     - 0.6
     - estimate, 0.9 mm
   * - bank pin to the SRAM enables in both channels
     - bank
     - 0.8
     - estimate
   * - SRAM enable setup at the largest slews
     - bank
     - 0.97
     - kit Liberty
   * - SRAM clock 0.2 ns ahead of the top's registers
     - both
     - 0.2
     - planned offset
   * - total, and margin of 7.74 ns
     -
     - 4.57
     - margin 3.17
   * - **Cycle ahead of the check**
     -
     -
     -
   * - bank register to the next slot at the pin
     - bank
     - 2.6
     - run 24a, budget 3.24
   * - across the top to the scoreboard
     - top
     - 0.6
     - estimate
   * - owner select, fanout to 96 compares, 9-bit compare, setup
     - top
     - 1.5
     - estimate
   * - total, and margin of 7.74 ns
     -
     - 4.7
     - margin 3.04
   * - **SRAM read**
     -
     -
     -
   * - SRAM clock to ``A_DOUT``, with the derate
     - bank
     - 6.74 to 7.06
     - kit Liberty
   * - wire and setup of the capture register beside the macro
     - bank
     - 0.2
     - estimate
   * - SRAM clock 0.2 ns ahead of the capture register
     - bank
     - -0.2
     - planned offset
   * - total, and margin of 7.74 ns
     -
     - 7.06
     - margin 0.68

Revision 0.1.4 of the standard cells adds about 4% to the logic of the
check's two cycles (about 0.15 ns on each) and nothing to the SRAM's own
delay, so the table also closes with it. The offset is the figure to
hold at clock tree synthesis. The first routed bank of the grade (run
24b) clocks its SRAMs 0.02 to 0.06 ns after its registers' mean of
2.07 ns at slow, not 0.2 ns ahead, and before its ECO the read keeps
+0.134 ns and the check's last segment +0.382 ns (+0.107 and +0.336 ns
with revision 0.1.4). In the signed-off bank of run 25a the functional
SRAM gate climbs one buffer of its chain, and the SRAMs are clocked
0.22 to 0.28 ns after the registers' mean of 2.073 ns at slow, so the
planned offset is not met. The read keeps its slack because the capture
registers of the read branch are clocked late as well (up to 2.854 ns),
and the bank signs off with setup +0.002 ns in every mode and corner.
In run 26b, whose ECO puts clock repeaters on register nets alone, the
SRAMs are clocked 0.07 to 0.12 ns ahead of the registers' mean of
2.190 ns at slow, closer to the plan but still short of 0.2 ns, and the
bank signs off with setup +0.007 ns; its ECO rounds also repair against
revision 0.1.4, with which they end at +0.003 ns. The skews of the cross-level path groups
are measured by the flat timing script.

13.3 Cell area of the bank
--------------------------

The bank keeps release 1's outline, so its cells must fit the core less
the SRAMs (698,300 um2) at 53% within the floorplan check's 3 points,
which allows 391,000 um2 at most. One point is about 7,000 um2. The
budget below starts from release 1.2's final bank (54.1%, run 20).

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Item
     - um2
     - Points
     - Basis
   * - release 1.2's final bank
     - 377,800
     - 54.1
     - run 20
   * - predictor rework, at synthesis
     - -9,070
     - -1.3
     - measured
   * - local reset stage and next-slot registers
     - +300
     - 0.0
     - estimate
   * - repair and tree at 8.0 ns in place of 8.695 ns
     - +7,000
     - +1.0
     - allowance
   * - spare groups within 150 um of every cell
     - +3,500
     - +0.5
     - allowance
   * - planned total
     - 379,530
     - 54.3
     -
   * - limit (56%)
     - 391,000
     - 56.0
     -

A predictor stage of about 250 scan flops would cost 2.3 points on top
of this, so none is added, and the write port keeps its stages because
write-back takes 4 of its 6 cycles.

13.4 Latencies
--------------

The grade keeps release 1.2's cycle counts, since no pipeline stage is
added. Read to lane is 12 core cycles (limit 16) and buffer to bank 4
(limit 6), measured on the RTL by ``make check_latency``. Each bank
registers the sweep start before its first slot (section 13.2), so a
sweep of 2,048 particles takes 1,560 cycles in the testbench's workload
run (limit 1,600), one more than release 1.2 at 8.0 ns, 12.5 us at
125 MHz against 13.6 us at 115 MHz.

13.5 Clock distribution
-----------------------

Skew among the top's core registers must be at most 0.5 ns at slow,
where release 1.2 had 1.41 ns. Its causes were gated branches whose
means ended 0.41 ns apart, the BIST branch's tree crossing between the
rows of BIST registers, and chains of repeaters that made far registers
up to 0.7 ns late. In the grade, far registers are clocked from a leaf
of their own branch within 200 um, and every branch of the core clock is
balanced to the banks' registers after the tree is built
(``CLOCK_SINK_LEAF_DISTANCE`` and ``CLOCK_BALANCE``). The distribution
reached at clock tree synthesis on the 8.0 ns trial placement (run 23,
placement parasitics, estimates) is given below for the slow corner in
the func mode.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Sinks
     - Arrival (ns)
     - Reason
   * - bank registers (pin arrival plus the bank's own 2.12 ns)
     - 4.41 to 4.50
     - reference of the cross-level groups
   * - top core registers
     - 4.36 to 4.54 (0.175 of skew)
     - within 0.5 ns; every cross-level group within -0.11 and +0.12 ns
       of launch and capture at slow, and 0.24 ns at typical and fast
   * - buffer read clocks (port B)
     - 3.04 and 3.17
     - 1.44 and 1.32 ns ahead of the drain's registers (section 13.1)
   * - fabric registers
     - 1.43 to 1.87
     - as release 1.2

The insertion of the top's core registers is 4.44 ns on average, against
4.73 ns in release 1.2. The bank SRAM clock pins keep the offset of
section 13.2, which the bank's own tree sets. The figures are measured
again on release 2.0's routed top by ``make top_clock_report``, which
also gives the launch-to-capture skew of each group that crosses the
bank boundary.

13.6 Power and IR drop
----------------------

Peak power rises by about 9% at 125 MHz, so idle power, IR drop and
current density are measured again on the grade's own workload run.
The drop budget of 1.6% at peak is split 0.3% to the bank and 1.3% to
the top, since the bank used 0.035% and the top 0.93% in release 1.2.
Run 25 measured 136.4 mW of standard-cell peak power and 7.13 mW idle
(5.23%), both levels within their drop shares in sign-off, 1.297% for
both together at 1.25 times peak, and current density of 13.69% (bank)
and 27.47% (top) of the LEF limits. Run 26 measured 136.6 mW and 6.96
mW (5.09%), 1.286%, and 14.16% and 27.95%.
