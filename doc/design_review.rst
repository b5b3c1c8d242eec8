==========================
Dalkeith-JPM design review
==========================

1. Findings on the plan
=======================

The Dalkeith-JPM design plan was reviewed before any design work, with
only the requirements and the plan to hand. Every finding is a fault
shown by a concrete failing case, worked step by step through the plan.
The plan was then fixed, and the fixes are part of the Dalkeith-JPM
design plan and the Dalkeith-JPM interface specification. The findings,
their fixes and the test or run that covers each are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full rate, buffer 0 came back at beat 2 of record 2 while
       buffer 1 held record 1. The handover fired, the rest of record 2
       had no legal buffer, and the drain paired an index with the wrong
       words.
     - high
     - The handover is decided only at a record boundary, and a record
       never spans two buffers.
     - - message model
       - testbench run test=buffers with the buffer return at every
         beat phase
   * - R2
     - A core reset at beat 4 made the ingest take beat 5 as a first
       beat, and every later record was spliced from two packets. An
       early TLAST shifted the stream for good, and a record left open
       held its entry and hung the sweep.
     - high
     - Records are framed by TLAST. Short and long records are void
       (drained and released without a write, sticky status). The
       allocation and the close cross in the ordered channel, and the
       drain waits for the close. The host's stream master shares
       ``fabric_rst_n``.
     - - message model
       - testbench runs test=reset_core, test=reset_fabric and
         test=framing (early and missing TLAST, resend after reset)
   * - R3
     - ``SWEEP_START`` in the first fabric cycle after ``core_rst_n``
       rose got OKAY but was lost in the crossing, still in reset. The
       first AHB access after a synchronized fabric reset met a slave
       still in reset. A core reset cleared a core copy of the block
       time that the register file still held.
     - high
     - Commands get ERROR while the fabric side sees the core side in
       reset. ``fabric_rst_n`` is the bus reset and is used directly.
       Block time and step live only in the register file and travel
       with each start.
     - testbench runs test=reset_core and test=reset_fabric, each with
       an access in the first cycle after release, and test=flush (a
       fabric reset alone of one to three cycles, then ``STATUS`` and
       ``SWEEP_START`` in each of the first 14 cycles)
   * - R4
     - After ``START`` at fabric edge F, busy reached the fabric side
       no earlier than F + 37 ns, so a status read at F + 20 ns showed
       idle and the host started the next block mid-sweep. A second BIST
       run's first poll showed done with the old fail bits.
     - high
     - A command write sets a pending bit that the core's acknowledge
       clears, and busy is pending or synchronized busy. An accepted
       BIST start clears done.
     - testbench run test=status (command, then ``STATUS`` in the
       next transfer, for sweep and BIST)
   * - R5
     - With ``fa0_ready`` low the predictor took x, y and z at edges 3,
       4 and 5, while the read at edge 3 loaded the next record at edge
       4. Particle P left with the z position and velocity of P+1.
     - high
     - The read enable gets a term for a free record register. The
       second review's S5 replaces it with the two-level record path.
     - - slot model with the lane stall
       - testbench run test=stalls against the reference model
   * - R6
     - The host streamed bank 0 records in ascending order during a
       sweep. The sweep caught up near address 239 and then moved at the
       host's rate, about 5,750 cycles in all.
     - high
     - A held address goes into a four-entry retry list and the sweep
       moves on. The bank stalls only on a full list, and a hold costs
       one read slot.
     - - slot model
       - testbench run test=chase
       - ``FIGURE sweep_cycles`` of test=workload against 1,600
   * - R7
     - The predictor's clock gate was enabled by "lane not full", which
       is always true with no sweep. About 8,000 flip-flops clocked at
       idle (about 24 to 30 mW, estimate), putting idle at 30 to 45% of
       peak.
     - high
     - The gate is open only while a sweep runs or a stage is valid,
       and the lane is not full. The SRAM output and lane registers get
       gated branches of their own.
     - idle and peak power script on the final netlist
       (``check_power``): idle 6.23 mW against 126.26 mW of peak,
       4.93%, on the final netlists and SPEF of runs 10 and 11 (5.46%
       on runs 08 and 09c). The bench's internal checks (``make
       bench_internal``) also fail on any branch clock that toggles in
       the workload's idle window, and on the scoreboard gate opening
       with an empty table.
   * - R8
     - A 720 um top column left 17 um beside each buffer, about 358
       vertical tracks for 340 to 360 wires before the column's own
       TopMetal1 straps.
     - high
     - The column is widened to 800 um (57 um gaps, about 330 more
       tracks) with no TopMetal1 strap over the buffers. The banks and
       die were derived again.
     - top global route overflow and congestion map, read before
       detailed routing (run 09): the first route spilled 15,101 gcells
       over the banks, since the south banks' pins and both buffers'
       nets had to pass the buffers. With the buffers facing away from
       each other and the bank's pins in a band at the north end of its
       edge the route has no overflow (run 09b). On the routed banks of
       run 10 it again ended without overflow, after eight extra
       iterations (run 11). On the grid of run 12, with the TopMetal1
       straps at 36.48 um and two-cut via stacks, the first route had
       no overflow (``runs/jpm_top_grt_usage.png``), and so had run
       13's.
   * - R9
     - BIST started during streaming switched ``A_BIST_EN`` while port
       A was written on the fabric clock. After BIST the drain wrote
       March data under real indices, and a sweep during BIST sent BIST
       data as particles.
     - medium
     - BIST starts only with no sweep and an empty write-back path.
       During BIST ``s_axis_tready`` is low and a sweep start is refused.
       A BIST enable changes only with enables low and clocks gated.
     - - message model
       - testbench run test=bist (start while streaming refused, sweep
         after BIST)
   * - R10
     - A level 11 particle updated at time 0 missed its update at
       2,048. At 4,096 the time wrapped, dt read 0 and no flag was set.
     - medium
     - Step levels run from 0 to 10, and a level above 10 is overdue.
     - testbench run test=overdue (missed update at level 10 across the
       wrap)
   * - R11
     - With ``SB_DEPTH`` 128, the filling buffer full and the other
       still with the core side, a free credit let a first beat in with
       no slot to hold it.
     - medium
     - A first beat needs a free credit and a free record slot.
     - - message model at the chosen depth
       - testbench run test=buffers (both buffers full)

One finding was not adopted. It is given below with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Reason for no change
     - Covered by
   * - N1
     - Choosing ``SB_DEPTH`` to bring the top near its planned size was
       read as logic added to reach a size.
     - medium
     - Depth is the top's area parameter in the requirements (32 to 128
       once trial synthesis gives the area) and sets how many updates
       can be outstanding. The rule stays, bounded by the one-cycle
       check.
     - first synthesis, cells and check-path slack per depth
       (Dalkeith-JPM design plan, section 7.4)

The area and utilization sums, the SRAM clock-to-output at the slow
corner, the scoreboard check at about 5.4 ns of 8.435 ns, both latency
budgets, the 680 north pins in the top column and the conversion of the
2% drop at 1.25 times peak to 1.6% at peak were recomputed and found
sound.

2. Findings on the fixed plan
=============================

The fixed plan was reviewed again in the same way and six more cases
failed. Their fixes are part of the plan and the interface
specification, as given below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset alone the ingest dropped beats up to the next
       TLAST, so a complete good record sent between records was taken
       and silently discarded.
     - high
     - The framing flag is kept through a core reset and cleared only
       by TLAST or a fabric reset. After a core reset the ingest drops
       beats only if the flag is set.
     - - message model
       - testbench run test=reset_core (reset between records, then a
         good record that must be written)
   * - S2
     - An asynchronous reset assertion reached running SRAM inputs
       (``sb_hold``, ``wb_addr`` and ``wb_data`` with ``wb_valid`` high,
       the address during a write) and could write a mixed record.
     - high
     - Each reset is captured asynchronously but applied to the other
       domain's logic, and to flip-flops that feed SRAM pins or clock
       gates, on edges of the receiving clock at assertion and release.
     - - testbench runs test=reset_core and test=reset_fabric with
         resets during bank writes, checked against the reference model
       - ``signoff`` crossings
       - four-state reset simulation
       - flush handshake model (each reset alone, two in a row, both),
         with the core clock faster than the fabric clock
   * - S3
     - A sweep counted as ended while particles were still in a stalled
       predictor, so a new ``START`` changed the block time under them
       or a BIST start overwrote them.
     - high
     - The sweep runs, and ``ctl_busy`` stays high, until the retry
       list, record registers, predictor and lane output register are
       empty. The refusal rules use this.
     - - slot model
       - testbench run test=stalls (sweep and BIST start refused
         while the last particles are stalled)
   * - S4
     - A core reset flushed a command in the crossing but left its
       pending bit set, so status showed busy for ever.
     - high
     - The fabric side clears the pending bits when it sees a core
       reset, and both ends of the acknowledge return to reset.
     - - message model
       - testbench run test=reset_core (command in flight, next command
         accepted)
   * - S5
     - The read enable rule gave four cycles per particle, 2,048 per
       sweep against 1,600. Reading at the y edge instead lost the z
       word on a lane stall.
     - high
     - The read may be issued at the edge that takes y. A two-level
       record path (SRAM output register, then the predictor's record
       register) keeps the record until the predictor has taken it.
     - - slot model
       - testbench run test=stalls
       - ``FIGURE sweep_cycles`` of test=workload against 1,600
   * - S6
     - BIST start had no agreed way to close the ingest. Beats accepted
       before ``s_axis_tready`` fell could be overwritten by the March
       test, and a start in mid-record could hang.
     - medium
     - BIST start gets ERROR unless the ingest is between records, both
       buffers are back and empty and every credit is back. When it is
       accepted ``s_axis_tready`` falls in the cycle of the write.
     - - message model
       - testbench run test=bist (start in mid-record and with records
         in flight refused, start with ``WB_EMPTY`` accepted)

3. Findings on the supply change
================================

After run 11 read 1.87% of static drop against the top's 1.1%, the
supply taps were moved over the top column and the column's TopMetal1
straps were set at a pitch of 36.48 um (Dalkeith-JPM design plan,
section 9). The changed plan was reviewed again in the same way, and the
cases below failed. The reviewers' drop figures come from a resistor
model of the grid scaled to run 11, not from the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The south taps' current passes the buffers on one or two
       TopMetal1 straps a rail in each 57 um gap, which drop about 7 mV
       over the 460 um of buffer rows. The model gave 1.07 to 1.15%
       against 1.1%.
     - medium
     - None. Sign-off reads 0.98% on VDD and 0.86% on VSS, with the
       rails' via stacks two cuts wide. A wide strap a rail in each gap
       remains the next step if the drop grows.
     - ``signoff`` ir on run 12, and on run 13 (0.93% on VDD, 0.85% on
       VSS)
   * - T2
     - The south tap at 1/2 lies under buffer 0's x range, where no
       TopMetal1 strap runs, so it does not meet the column's straps as
       the plan said.
     - low
     - The plan says that this tap feeds the front-end band and the
       south ring.
     - plan text
   * - T3
     - The chip's core ring cannot be sized from the integration notes,
       which give no current per tap.
     - low
     - The integration notes give the current at each tap of each rail
       from sign-off's per-segment currents, written by ``make
       tap_currents``. The taps sum to the current drawn (114.60 mA on
       VDD at peak in run 12). An earlier one-off sum gave 40.7 mA on
       north 3/7 where the pin shape carries 35.53 mA.
     - ``make tap_currents`` on run 12; integration notes
   * - T4
     - The integration notes and the plan's die table still gave the
       estimated die of 3,240 x 1,910 um, so the tap places did not
       follow from the fractions.
     - low
     - Both give the die of run 11, 3,550.56 x 2,022.30 um.
     - plan and integration notes

4. Findings of the closure runs
===============================

The flush handshake model, flat timing per corner and the sign-off of
both levels showed the cases below. Each row gives what was changed and the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the core clock far slower than the fabric clock (1 us
       against 20 ns), ``STATUS.CORE_RESET`` is set in only 3 of the
       first 8 fabric cycles after a fabric reset, a fabric reset just
       before a core edge can pass its whole flush between two core
       edges and hang the core side, and a second ``SWEEP_START`` after
       a fabric reset can reach a busy sweep control.
     - medium
     - The fabric flush ends only on the core side's acknowledgement
       (``u_fabric_flush_ack_sync``), the fabric view of the core flush
       also waits for the fabric flush, and the register file's busy
       synchronizers are held until the core side has acknowledged a
       core reset (``u_fabric_core_status``). The RTL changed for this
       at commit 67bf6b2.
     - - flush model runs at any clock ratio, two resets in a row and
         seeded faults 5 to 7
       - testbench runs test=flush_slow, test=flush_both and
         test=flush_core_slow with the core clock at 1 us
       - run 16, both levels rebuilt and signed off on this RTL
   * - C2
     - A bank's view gives each input one setup value, net of the
       bank's internal clock latency, so the top's sign-off derates that
       latency late where flat timing derates it early. The scoreboard
       check read -0.026 ns at the top and -0.334 ns flat (run 13).
     - high
     - The top's last ECO round holds every path into a bank 0.35 ns
       beyond the setup uncertainty.
     - ``make check_flat_timing`` on run 13
   * - C3
     - In a session with both corners, the port budgets count from a
       reference register chosen at the slow corner, so the ECO read the
       lanes' output hold at fast as met where sign-off read -0.023 ns
       on 41 outputs (run 13).
     - medium
     - The last ECO round repairs the lanes to 0.1 ns of output hold.
     - ``signoff`` slack on run 13
   * - C4
     - Flat timing read the flow's one nominal extraction at every
       corner, and found hold -0.042 ns at slow into buffer 1's write
       port that sign-off, extracting each corner, did not see (run 12).
     - medium
     - Each level is extracted at each corner, with the platform's rules
       scaled as sign-off scales them, and flat timing, the bank's
       views and the hand-off read that corner's SPEF.
     - ``make check_flat_timing`` on run 13
   * - C5
     - A bank clock net that clocks registers also fed a leaf buffer
       456 um away, and its register pins read 162.27 ps of slew at
       typical against 150 (run 14, first call).
     - medium
     - The bank's ECO gives every such net an sg13g2_buf_16 driver.
     - ``signoff`` clocks on run 14
   * - C6
     - A stream port register hung on a far-sink repeater chain read
       0.64 ns of fabric port skew against 0.6, and scan chain 3 ended
       on a crossing's Gray-coded source register, which then reached
       ``scan_out[3]`` (run 14, second call).
     - medium
     - A fifth ECO round of the top moves port registers off the chains
       onto a near leaf of their tree and moves each chain's end off a
       crossing's source.
     - ``signoff`` clocks and crossings on run 14

5. Findings on the release 1.1 change
=====================================

Release 1.1 adds ``STATUS.CREDIT_STALL`` and the ID's revision 2 as a
functional ECO on release 1.0's layout, with spare cells at both levels.
The change and its ECO method were reviewed against the requirements,
the released design and the sign-off tool's documentation before the
work. The findings, their fixes and the test or run that covers each
are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The host writes ``STATUS_CLEAR`` bit 8 while ``s_axis_tvalid``
       waits for a credit. The bit reads 1 or 0 depending on which
       request wins, and a test of the clear passes or fails on a guess.
     - high
     - The set wins, as for ``OVERDUE`` and ``VOID``. The case is a row
       of the Dalkeith-JPM interface specification, section 9.
     - testbench run test=buffers (clears during the credit waits and
       after them)
   * - E2
     - The ingest frees a credit only once the release has crossed from
       the core side, two to three fabric cycles after the bank write. A
       testbench that counts credits from the bank write expects the bit
       clear where the RTL sets it.
     - high
     - The bit is defined on the fabric side's own credit count with the
       framing flag clear, and ``STATUS`` shows it from the next AHB
       transfer (interface specification, section 7.3).
     - testbench run test=buffers (the credits spent, then the core
       clock stopped and a first beat offered among back-to-back
       ``STATUS`` reads) and ``make bench_internal`` on release 1.1's
       copy (every ``STATUS`` read against the ingest's own count)
   * - E3
     - A release 1.1 sign-off configuration that kept release 1.0's
       design file would read ``rtl/``, so its rtl, bench, coverage,
       mutants and gate simulation checks would fail on the new register
       and ID.
     - high
     - Release 1.1 has its own design files, which name the patched
       copy of the RTL and testbench, and make applies the patches
       before every run of it, CI included.
     - ``signoff`` jpm_top-rev2, with rtl and equiv passed (runs 18 and 19)
   * - E4
     - Spare scan flip-flops lie on no chain, and the top sees the
       bank's four times. The scan and floorplan checks counted every
       scan flip-flop against the chains and would fail.
     - high
     - Both checks leave out the spare name pattern (``spare_*``) and
       report the spares apart. Each was seen to fail again on a
       register off every chain and on a pattern that takes in chain
       registers.
     - ``make check_scan`` and the floorplan checks on release 1.1's
       final netlists (runs 18 and 19); ``make check_scan_fault``,
       ``bank_check_floorplan_fault`` and ``top_check_floorplan_fault``
   * - E5
     - The bank has +0.007 ns of setup at its ports and +0.019 ns of
       hold. Spare groups and their tie nets on the rows of those paths
       would add coupling and detours, and a frozen placement leaves no
       legal repair.
     - medium
     - The bank's spare groups stay off the rows of every path within
       50 ps of zero (36 rows on release 1.0's layout). A repair may
       only resize a cell in place, and a cell that legalization would
       move is a named exception.
     - ``signoff`` jpm_bank-rev2 (runs 18 and 19)

6. Findings on the release 1.2 change
=====================================

Release 1.2 lets ``STATUS_CLEAR`` bit 2 clear ``BIST_DONE`` and reads
revision 3 in ``ID``, as a metal-only ECO on release 1.1's top with its
spare cells. The findings on the change and its method, their fixes and
the test or run that covers each are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Only the project's BIST bench can make a macro fail, by forcing a
       read bit inside the SRAM model. Sign-off's bench may not reach
       inside the design and already has its twelve runs, so
       ``BIST_RESULT`` is always 0 there, and a copy whose clear also
       clears ``BIST_RESULT`` passes every sign-off run.
     - high
     - The cases that the ports show join existing runs. The failing
       run and its clear are a project check on the BIST bench, on the
       RTL and on the final netlists, and the test plan names it.
     - ``make check_bist_clear`` on release 1.2's RTL and final
       netlists; ``make check_bist_clear_fault`` (a copy whose clear
       also clears ``BIST_RESULT``)
   * - M2
     - Revision 2 ignored bit 2 of ``STATUS_CLEAR``, and the testbench
       clears ``VOID`` with 0xFFFF_FFDF. A driver that writes such a
       value after a BIST run has ended and before its poll clears
       ``BIST_DONE``, and a poll that waits for ``BIST_DONE`` 1 never
       ends.
     - high
     - The interface specification (section 7.3) says that a write
       carries a 1 only in the bits to be cleared. The BIST procedure of
       the integration notes (section 6) polls until ``BIST_BUSY`` is 0
       and then reads ``BIST_DONE`` and ``BIST_FAIL`` once. The README's
       release 1.2 section names the change for host drivers.
     - testbench run test=status (an all-ones write less the bit kept)
   * - M3
     - The end of a run reaches ``BIST_DONE`` through the core-to-fabric
       synchronizer. With reads in cycles N and N+2 and the clear in
       N+1, both orders can read 0, so a bench that accepts either passes
       a copy whose clear wins, and one that expects 1 fails the correct
       design when the phase slips.
     - high
     - The clock phases are held fixed. A first run finds the cycle in
       which ``BIST_BUSY`` falls, and an identical second run puts the
       clear's data phase in that cycle and requires ``BIST_DONE`` 1 in
       the next read.
     - testbench run test=bist (the exact-cycle case), seen to fail on
       a copy whose clear wins (``make rev3_bench_faults``)
   * - M4
     - Every run checks ``ID`` 0x4A504D03, so on release 1.1's RTL it
       stops at its first read whether or not the clear checks work.
     - medium
     - Release 1.1's RTL is run with the bench's expected ``ID`` set
       back to revision 2, and each new check must fail with its own
       message.
     - ``make rev3_bench_faults``, with the bad inputs and messages in
       the test plan

The lesser points were carried into the ECO itself. The new path from
``ahb_hwdata[2]`` has no minimum input delay, and no delay cell may be
added, so its hold at the fast corner is checked after the edits and
before the nets are routed. No two inputs of one spare share a net, and
a tapped design net stays within the fanout limit of 8 (both checked by
the edit script, which stops otherwise). ``clock_tree`` is kept in the
``[frozen]`` table. Sign-off's count of rerouted nets includes the
neighbours that the router moved, so the run record gives it beside the
ECO's own count. Test patterns must be generated again from release
1.2's netlist.

7. Findings on the release 2.0 plan
===================================

Release 2.0 is the 125 MHz speed grade of release 1.2 (Dalkeith-JPM
design plan, section 13). The plan, the speed grade's locked limits and
release 1.2's testbench, which is locked as the grade's bench, were read
against the requirements and the released design. The locked bench was
first run by sign-off's design and bench checks on release 1.2's RTL
with an 8.0 ns core clock, and passed with a sweep of 1,559 cycles. The
findings, their fixes and the test or run that covers each are given
below. A cover marked open has not yet been run on release 2.0's final
databases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The check runs from the bank's address register through the
       top's compare of 96 entries and back to ``A_MEN``, 8.20 ns long
       in release 1.2, and misses by 0.46 ns at 8.0 ns. A later SRAM
       clock would give the check time but take the same time from the
       SRAM's read, which has 6.74 to 7.06 ns of clock to output with
       the derate.
     - high
     - The bank gives the scoreboard its next slot a cycle ahead, each
       entry registers the compare of its address with its bank's next
       address, and the hold of the read's cycle is the OR of those
       matches under that cycle's live bits. The check and the SRAM read
       share one budget table with the SRAM clock offset as a planned
       figure (design plan, section 13.2).
     - ``make check_scoreboard`` (a proof that the hold equals the
       direct compare against every live entry) and its bad input
       ``check_scoreboard_fault``; flat timing of both path groups with
       both Liberty revisions (open)
   * - S2
     - The bank keeps release 1's outline. It is at 54.1%, one point is
       about 7,000 um2, and a predictor stage of about 250 scan flops
       costs 2.3 points, so two stages or a write-port stage fail the
       floorplan check's 53 +- 3%.
     - high
     - A cell-area budget before the rebuild (design plan, section
       13.3). The predictor's existing stage boundaries are moved and
       its arithmetic reworked, with no stage added, and the write port
       keeps its stages.
     - the floorplan check on the placed and final bank, with its
       utilization in the run records (open for the final bank)
   * - S3
     - Release 1.0's design files ran ``tb/`` as release 1.0's bench,
       and the rev2 and rev3 patches apply to it. With release 1.2's
       bench locked at ``tb/`` every release 1.0 run fails its ID check
       and the rev2 patch finds its hunks applied.
     - high
     - Release 1.0's bench moves to ``tb_release10/``. Release 1.0's
       design files name it, and the rev2 and rev3 source copies take
       it as ``tb/``, so the patches stay as they are.
     - ``make signoff`` of releases 1.0 to 1.2 from an empty folder
       (run 22), with their netlists and DEF compared with run 20's
   * - S4
     - With ``tb/`` locked, sign-off reads ``tb/pending``, and a project
       that still has ``signoff/pending`` stops every run with two lists
       of open items. The locked row ``*`` admits any key.
     - high
     - ``signoff/pending`` is removed in the change that brings the
       locked files. The project's ``tb/pending`` lists each open item by
       name, and a listed item leaves its level open.
     - ``signoff lock`` and every configuration's run in run 22
   * - S5
     - The bank's budgets were cut from the 8.695 ns cycle. At 8.0 ns
       they leave -0.095 ns in the bank for ``sb_req`` and ``sb_addr``,
       1.075 ns for ``sb_hold`` and 0.305 ns for the outputs held to
       7.435 ns, so a bank built to them fails at its ports.
     - high
     - The bank's budgets are derived again from 7.74 ns and the
       grade's floorplan, with the check's time split between the
       levels, before the bank is built (Dalkeith-JPM constraints,
       section 8).
     - the bank's sign-off at 125 MHz and flat timing of the top (open)

The lesser points were carried into the plan. The core-to-fabric
crossing bound is 6 ns, below the new period less the top's skews and
the synchronizer's setup, except for two paths with written reasons
(buffer port A's read data in BIST and the scan chain ends in the
functional modes).
The plan sets skew among the top's core registers at 0.5 ns and plans
the skews of the paths that cross a level, since a cap on insertion
buys little where the derate stops at the common point. The IR drop
budget moves to 0.3% in the bank and 1.3% in the top.
