=========================
Dalkeith-JPM test plan
=========================

1. Testbench
============

The self-checking testbench ``jpm_tb`` drives ``jpm_top`` at its ports
only, as ``dut``. It is written from the Dalkeith-JPM interface
specification and does not depend on the RTL's structure, except for
the checks of section 3.5, which only a separate build contains. Verilator
builds it with ``--binary --timing``, and each run is selected by a
``+test=NAME`` plusarg. The core clock period is taken from
``+period_ns`` (8.695 ns), the fabric clock runs at 20 ns with a 3.7 ns
offset so that the two clocks drift through every phase, and ``scan_en``
is held low. ``test_mode`` is low and ``test_clk`` stopped at 0, except
in the test mode phase of ``+test=status`` (section 3.4).

The files are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``tb_release10/jpm_tb_ref.sv``
     - reference prediction, due and overdue rules, written from
       sections 4.4 and 4.5 of the interface specification
   * - ``tb_release10/jpm_tb_if.sv``
     - the bench's view of the ports
   * - ``tb_release10/jpm_tb_env.sv``
     - AHB-Lite master, AXI4-Stream master, lane drivers, models,
       checks and the runs, as one class
   * - ``tb_release10/jpm_tb.sv``
     - clocks, the design and the output samples
   * - ``tb_release10/jpm_tb_internal.sv``
     - checks on internal nets of the RTL (section 3.5), built only with
       ``JPM_TB_INTERNAL`` defined

These files are release 1.0's bench and stay as they are. Release 1.2's
bench, the files above with both releases' patches applied, is kept
unchanged in ``tb/`` with the predictor vectors, since it is the bench
that the 125 MHz speed grade is judged by. Release 1.1
(revision 2) adds ``STATUS.CREDIT_STALL`` and reads 0x4A504D02 in
``ID``. Its bench, reference model and model tests are the files above
and ``model/`` with ``eco/rev2/02_bench.patch`` applied, which ``make
rev2_sources`` does in ``build/eco/rev2`` after the RTL patch. The rows
marked release 1.1 below hold only for that bench.

Release 1.2 (revision 3) lets a 1 in bit 2 of ``STATUS_CLEAR`` clear
``STATUS.BIST_DONE`` and reads 0x4A504D03 in ``ID``. Its bench, reference
model and model tests are release 1.1's with ``eco/rev3/02_bench.patch``
applied after ``eco/rev2/02_bench.patch``, which ``make rev3_sources``
does in ``build/eco/rev3`` after both RTL patches. That bench keeps the
release 1.1 rows with the ID of revision 3, and the rows marked release
1.2 below hold only for it.

1.1 Stimulus
------------

The AHB-Lite master pipelines its transfers, so a ``STATUS`` read can
follow a command write in the very next transfer. It checks the two-cycle
ERROR response of a refused write, and it fails on any wait state. In
release 1.2's bench it can also send a window of up to 128 transfers
back to back, with the first address phase at a given fabric edge
(section 3.7). The stream master sends records of eight beats with
optional idle cycles, and can end a packet early, send it past beat 8
without ``TLAST``, or pause inside it. It drives random values on
``s_axis_tdest`` after the first beat. In release 1.1's bench it can
also hold each first beat back until ``s_axis_tready`` is high (section
3.6). Each lane's ready is always high, random, periodic or held low,
and can be changed while a sweep runs.

Inputs change at the falling edge of their clock or 1 ns after it, and
``core_rst_n`` and the assertion of ``fabric_rst_n`` also between edges.
Every output is copied at the rising edge of its clock before the
design's flip-flops update, so the bench sees exactly the value that
the edge samples.

Both resets start released and are asserted a quarter core period into
the run, before the first edge of any clock. A simulator sees no falling
edge on a reset that is low from time zero, so a register behind a
closed clock gate would keep its random start value through the reset.

1.2 Expected results
--------------------

A model of the bank contents holds, for every particle, the set of
records that it may contain. A record enters the set when its eighth
beat is accepted with ``TLAST``. It becomes the only member once a
``STATUS`` read shows ``WB_EMPTY``, and a reset of either domain adds
every record not yet confirmed to the set, since it may or may not have
been written. A particle never written since the start or a BIST run is
unknown. A reset during a sweep also lets that sweep read the old version
of a record that it would otherwise have to see new, since the record may
have been lost before its bank write.

The framing model follows section 5.2 of the interface specification
beat by beat, so void records, dropped beats and a core reset inside a
record are predicted from the accepted beats alone.

For each sweep, every particle may return the records allowed by
sections 6.1 and 9 of the interface specification: the latest record
whose first beat was accepted before the edge that samples the command's
address phase, or, without one, any member of its set, and any record
that arrived after that edge. A record that was still arriving at that
edge must be seen, so its particle matches nothing until the record is
complete.

Particles carry no index and a held address leaves late, so each
particle is matched against the lowest unseen address of its lane first
and then against the rest, bit for bit with the reference prediction.
A particle of an unknown record is counted but not compared. At the end
of every sweep each lane must have delivered exactly 512 particles, one
for every address. ``DUE_COUNT`` must lie between the due particles
matched and that number plus the unknown ones, ``STATUS.OVERDUE`` must
be set if an overdue particle was matched and clear if none could have
been, and ``SWEEP_CYCLES`` must be at least 1,533 and no more than the
cycles the bench measured.

2. Checks in every run
======================

The checks in the table below run on every clock edge of every run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - particle at a lane
     - matches an allowed record of an unseen address of that lane, and
       arrives only during a sweep
   * - valid and ready
     - a particle not accepted stays valid and unchanged
   * - ``faN_valid`` in core reset
     - 0 from the third core edge after ``core_rst_n`` falls
   * - ``s_axis_tready`` in reset
     - 0 during a fabric reset, and from the fourth fabric edge after
       ``core_rst_n`` falls
   * - AHB outputs in fabric reset
     - ``ahb_hreadyout`` 1 and ``ahb_hrdata`` 0
   * - AHB response
     - no wait state; ERROR only as ``ahb_hreadyout`` 0 then 1 with
       ``ahb_hresp`` 1 in both
   * - command then ``STATUS``
     - an accepted start reads busy in the next transfer (review R4)
   * - watchdog
     - the run ends within 4 ms of simulated time
   * - ``STATUS.CREDIT_STALL``, release 1.1
     - reads 1 only after a fabric cycle, since its last clear or fabric
       reset, in which the stream waited between records with at least
       96 first beats taken since the path was last seen empty or
       flushed; once read 1 it stays 1 until a clear or a fabric reset
       (section 3.6)
   * - ``STATUS.BIST_DONE`` and ``BIST_FAIL``, release 1.2
     - ``BIST_FAIL`` reads 0, since no macro fails in this bench, and
       ``BIST_DONE`` reads 0 beside ``BIST_BUSY``. Otherwise
       ``BIST_DONE`` holds the value that the bench's last event gives:
       0 after an accepted ``BIST_START``, a ``STATUS_CLEAR`` with bit
       2 or a fabric reset, and 1 from the first read without
       ``BIST_BUSY`` after a start. Where a clear or a reset falls
       between the last read with ``BIST_BUSY`` and that read, either
       value is taken and then held (section 3.7)

3. Runs
=======

The runs and what each covers are given in the table below. The review
findings R1 to R11 and S1 to S6 are those of the Dalkeith-JPM design
review, and M2 and M3 those of its review of the release 1.2 change.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - all 2,048 records loaded at full rate, then a sweep with every
       lane ready while the stream fills and the drain writes at full
       rate, a 3 us idle window, and a second sweep on the corrected
       records; prints the sweep cycles and the peak and idle windows
     - sweep time goal, peak and idle power windows, R6
   * - ``+test=workload``, release 1.1
     - ``ID`` reads 0x4A504D02 (in every run); prints
       ``credit_stall after workload: N`` from a ``STATUS`` read at the
       end, which is recorded and not judged
     - whether the peak workload waits for a credit
   * - every run, release 1.2
     - ``ID`` reads 0x4A504D03, and every ``STATUS`` read is judged on
       ``BIST_DONE`` (section 2). In ``+test=reset_fabric`` this takes
       in a BIST run that goes on through a fabric reset, which must be
       recorded
     - sections 7.2 and 7.3 of the interface specification
   * - ``+test=vectors``
     - the 512 vectors of ``tests/cases/predict_vectors.hex``, compared
       bit for bit at the lanes and with the bench's reference
     - section 4.4 of the interface specification
   * - ``+test=bist``
     - BIST start refused in mid-record, while streaming, with records
       in flight (core clock slowed tenfold) and during a sweep; a beat
       presented in the data phase of an accepted start must wait until
       BIST ends; ``STATUS`` right after the start; sweep and BIST start
       refused during BIST; a run cut by a core reset; a run that passes
       on all 18 macros; a sweep on records written after BIST; a
       command with both start bits refused
     - R4, R9, S6
   * - ``+test=bist``, release 1.2
     - after the run cut by a core reset, two runs with the core clock
       locked at 10 ns: the first finds the edge at which ``BIST_BUSY``
       falls, and in the second a ``STATUS_CLEAR`` of bit 2 has its data
       phase in the cycle that ends at that edge, where the next read
       must show ``BIST_DONE`` 1 and ``BIST_BUSY`` 0 (section 3.7). Then,
       each followed by a ``STATUS`` read in the next transfer, a
       ``STATUS_CLEAR`` of 0, of 0x130 and of 0xFFFFFFFB must keep
       ``BIST_DONE``, and one of 0x4 must clear it with ``BIST_FAIL`` 0
       and ``BIST_RESULT`` unchanged. The third run starts after that
       clear and must be accepted and complete
     - sections 7.3, 7.4 and 9 of the interface specification, M3
   * - ``+test=reset_core``
     - core reset in mid-record with the rest of the packet dropped and
       the burst sent again; between records with the next record
       waiting; in mid-sweep with write-back traffic; at eight offsets
       around a command in the crossing; a command in each of the first
       six fabric cycles after release, which is refused only while
       ``CORE_RESET`` can still be seen and must otherwise run; register
       file and ``STATUS.VOID`` kept; a reset at twelve points of a
       burst, every other one with the core clock slowed tenfold, each
       followed by the burst sent again and written whole; core reset
       pulses shorter than a core cycle and core reset pulses inside the
       flush handshake of a fabric reset (section 3.3)
     - R2, R3, S1, S2, S4
   * - ``+test=reset_core``, release 1.1
     - a credit burst (section 3.6) sets ``CREDIT_STALL``, and it reads 1
       after the core reset in mid-record, beside ``VOID``
     - section 7.3 of the interface specification
   * - ``+test=reset_fabric``
     - fabric reset in mid-record with an AHB write and the first beat
       of a resend in the first cycle after release; registers cleared;
       in mid-sweep, where the sweep runs to its end and a start is
       refused; at four offsets after a command; at twelve points of a
       burst as in ``+test=reset_core``; with a full buffer on the core
       side, behind a full crossing holding a sweep start, and at twenty
       points around a bank write that a sweep waits for (section 3.3);
       during BIST, which runs on with ``s_axis_tready`` low
     - R2, R3, S2
   * - ``+test=reset_fabric``, release 1.1
     - a credit burst sets ``CREDIT_STALL``, and the ``STATUS`` read in
       the first cycle after the fabric reset in mid-record shows it 0
     - section 7.3 of the interface specification
   * - ``+test=framing``
     - ``TLAST`` on beats 1 to 7, missing ``TLAST`` with 1, 5 and 9
       extra beats, void records between good records of one particle,
       ``STATUS.VOID`` and ``STATUS_CLEAR``, a void record during a
       sweep, resends after a core and a fabric reset in mid-record
     - R2
   * - ``+test=status``
     - reset values, register widths, ignored ``ahb_haddr[1:0]`` and
       ``ahb_hsize``, writes to read-only and unmapped addresses, no
       transfer without ``ahb_hsel`` or with ``ahb_htrans`` IDLE or BUSY;
       every refusal of section 7.4; ``BLOCK_TIME`` and ``BLOCK_STEP``
       written during a sweep; exact ``DUE_COUNT`` and ``OVERDUE`` with
       every record known; test mode with ``scan_en`` low, then a sweep
       with every record unchanged (section 3.4); BIST start then
       ``STATUS``; after BIST, a sweep start behind a full crossing
       (section 3.3)
     - R4, sections 3.1 and 7 of the interface specification
   * - ``+test=status``, release 1.1
     - ``OVERDUE``, ``VOID`` and ``CREDIT_STALL`` set together by an
       overdue particle, a void record and a credit burst; a
       ``STATUS_CLEAR`` of 0 and one of 0xFFFFFECF keep all three; 0x30
       clears ``OVERDUE`` and ``VOID`` and keeps ``CREDIT_STALL``; 0x100
       clears ``CREDIT_STALL`` and keeps a ``VOID`` set again
     - sections 7.3 and 9 of the interface specification
   * - ``+test=status``, release 1.2
     - in place of the release 1.1 sequence, whose 0xFFFFFECF would now
       clear ``BIST_DONE``: ``BIST_DONE`` from the BIST run before,
       ``OVERDUE``, ``VOID`` and ``CREDIT_STALL`` set together; a
       ``STATUS_CLEAR`` of 0 and one of 0xFFFFFECB keep all four; 0x10,
       0x20, 0x100 and 0x4 each clear their own bit and leave the
       others. Then another BIST run, all four set again, and
       0xFFFFFFDF, which must clear ``BIST_DONE``, ``OVERDUE`` and
       ``CREDIT_STALL`` and keep ``VOID``
     - sections 7.3 and 9 of the interface specification, M2
   * - ``+test=stalls``
     - lane ready low in each phase of the three-cycle read rhythm,
       periodic and random patterns, a 400-cycle stall in mid-sweep, and
       a stall over the last particles with sweep and BIST starts
       refused until the lanes drain
     - R5, S3, S5
   * - ``+test=stalls``, release 1.1
     - the stream never waits between records in this run, and
       ``CREDIT_STALL`` must read 0 at its end
     - section 7.3 of the interface specification
   * - ``+test=chase``
     - bank 0 records streamed in ascending index while a sweep started
       200 records behind; every particle in its allowed version; the
       sweep ends within 1,800 core cycles; prints the cycles. Then
       sweeps started with the scoreboard nearly full (section 3.1), the
       retry list emptied in the tail of a sweep (section 3.2), and five
       addresses of one bank held in mid-sweep (section 3.3)
     - R6, sections 5.3 and 9 of the interface specification
   * - ``+test=buffers``
     - a record, a gap of 0 to 15 cycles and five more records, repeated,
       so that the drained buffer returns at every beat phase; a core
       clock slowed tenfold so that both buffers fill while credits are
       free, with the stream held back; random gaps; a sweep over every
       record
     - R1, R11
   * - ``+test=buffers``, release 1.1
     - with the core clock at 1 us the stream is held with at most 12
       records in flight, and ``CREDIT_STALL`` stays 0; a credit burst
       that never waits between records, then the core clock stopped
       with the credits spent, where the bit must set at the edge that
       ends the first cycle with ``s_axis_tvalid`` high and not before
       (section 3.6); then a credit burst with a ``STATUS_CLEAR`` of bit
       8 and a ``STATUS`` read back to back throughout, where some read
       right after a clear must show the bit (the set wins), and a clear
       once the stream is idle must clear it
     - sections 7.3 and 9 of the interface specification
   * - ``+test=overdue``
     - all records last updated before the time wrap to block time 0,
       none overdue, ``dt`` of exactly 2^L included; then one particle at
       a time overdue: level 10 missing its update across the wrap, level
       10 one tick past 2^10, level 11 and level 15; exact ``DUE_COUNT``
       at steps 0, 3, 7 and 10
     - R10

   * - ``+test=flush``
     - a fabric reset alone of 1, 2 and 3 cycles, a ``STATUS`` read in the
       first cycle after the release, and 0 to 13 cycles later a
       ``STATUS`` read, a ``SWEEP_START`` and a ``STATUS`` read back to
       back; ``STATUS`` is 0xC0 in the first cycle, ``CORE_RESET`` falls
       once and stays clear, and the start is refused only while it is
       set; core reset pulses with the crossing's pointers away from 0;
       a 2 us idle window
     - section 2.2 of the interface specification, the mutants of
       section 4
   * - ``+test=flush_slow``
     - the core clock at 1 us: ``CORE_RESET`` in each of the first eight
       cycles after a fabric reset; a fabric reset and a core reset
       5 ns before a core edge; two fabric resets in a row at twelve
       points; a ``SWEEP_START`` four cycles after a fabric reset that
       followed an accepted start, at 30 points, which must run
       (``DUE_COUNT``)
     - the flush model's counterexamples (section 3.3), section 6.4 of
       the Dalkeith-JPM design plan. Run by ``make bench_internal`` only
   * - ``+test=flush_both``
     - a core reset of 3, 17 or 52 ns followed by a fabric reset of 1 to
       3 cycles, asserted from inside the core pulse to 60 ns after
       ``s_axis_tready`` returns, against an idle stream, a burst, a
       running sweep or a ``SWEEP_START`` just written (40 points), a
       start accepted between the two resets (16 points) and the core
       clock at 1 us (8 points); ``STATUS`` every cycle, ``CORE_RESET``
       falls once, ``s_axis_tready`` low while it is set, a start at its
       fall must run whole, no record half-written
     - the flush model's two-domain case (Dalkeith-JPM protocol models,
       section 4). Run by ``make bench_internal`` only
   * - ``+test=flush_core_slow``
     - a core reset that stops a sweep (6 points) or a BIST run (5
       points), at the nominal core clock and at 1 us, at several
       phases and widths; from the fifth fabric edge after
       ``core_rst_n`` falls the stopped run must not read busy, and
       ``DUE_COUNT``, ``SWEEP_CYCLES``, ``BIST_RESULT`` and ``OVERDUE``
       must keep the values of the last completed run
     - section 2.1 of the interface specification, the flush model's
       stopped sweep case. Run by ``make bench_internal`` only

Sign-off runs the first twelve, which take about 20 s of CPU time
together on the RTL, and it takes no more than twelve. The three runs
with the core clock at 1 us are therefore run by ``make
bench_internal`` (section 3.5). The run ``+test=workload`` prints the
lines below for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Meaning
   * - ``sweep_cycles``
     - core cycles from the edge that samples the address phase of the
       ``SWEEP_START`` write to the last of 2,048 particles accepted,
       every lane ready (goal 1,600)
   * - ``peak_start_ns``, ``peak_end_ns``
     - the same sweep, with the stream at full rate throughout
   * - ``idle_start_ns``, ``idle_end_ns``
     - 3 us with clocks running and no sweep, write-back or bus traffic

3.1 Scoreboard positions
------------------------

The scoreboard is a circular table of 96 entries in arrival order
(Dalkeith-JPM design plan, sections 5.1 and 7.4), and a reset of either
domain flushes it. The bench counts the first beats accepted since the
last reset, which gives the table position of each record up to a fixed
offset. In each
round of ``+test=chase`` the core clock is slowed tenfold while 24
records for addresses 256 to 261 and then 48 records for the first
addresses of the banks are sent. The drain falls far behind the
crossing, so the last 48 records are still pending when the sweep is
started and when the banks read their addresses. Each of these reads
must be held until its record is written and must return the new
version (section 6.1 of the interface specification). The bank of each
record is chosen so that its table position gets a bank that it has not
had before. Rounds are repeated until every position has held a pending
record of every bank, which takes eight, and the run fails if twelve are
not enough.

3.2 Retry list in the tail of a sweep
-------------------------------------

Once every lane has delivered 470 particles, the lanes are held not
ready and the core clock is slowed tenfold. Forty records for addresses
already read are sent, followed by records for addresses 506 to 511 of
every bank in the order 509, 506, 511, 508, 510, 507. The lanes and the
clock are then released. Each bank reaches its last six addresses while
their records still wait behind the others, so its retry list fills, the
last address is issued with the list full, and the list then empties one
entry at a time, out of address order, as the records are written. Every
particle must leave exactly once and in an allowed version.

3.3 Protocol model cases
------------------------

Each failing case that the protocol models produced while they were
developed (Dalkeith-JPM protocol models, section 4) is repeated at the
ports, as listed in the table below. Wherever a case resets the design,
the write-back path must then recover: ``CORE_RESET`` clears,
``STATUS`` returns to ``WB_EMPTY`` with no busy bit, ``s_axis_tready`` is
high with the stream idle, the records sent again are written exactly,
and the next sweep is accepted and returns the allowed particles. A
mixed record in a bank would match no allowed version, so every sweep
after a reset also checks that none was written.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Model case
     - Run
     - Stimulus and check
   * - five held addresses
     - ``chase``
     - lanes stalled after bank 2 has sent 250 particles, core clock
       slowed tenfold while 40 records for addresses already read and then
       five for the addresses 20 to 24 past bank 2's count are queued;
       150 core cycles after the lanes are released, bank 2 must not have
       sent more than the particles before the five, since its 4-entry
       retry list (Dalkeith-JPM design plan) is full; then every particle
       once
   * - full buffer drained
     - ``reset_fabric``
     - core clock at 60 ns, so that each buffer handed over holds more
       records than the last and one reaches 64, then at 1 us, so that
       the core side enters its flush long after the fabric side; fabric
       reset once the stream has been held for 40 cycles
   * - allocations and a sweep start in the crossing
     - ``reset_fabric``
     - core clock at 400 ns, good and void records until the stream is
       held, an accepted ``SWEEP_START``, and a fabric reset 0 to 3 fabric
       cycles later; the sweep runs whole or not at all
   * - two resets close together
     - ``reset_core``
     - a fabric reset of two cycles with records in flight, and a core
       reset pulse of 3, 14 or 45 ns at 36 points from 30 ns before its
       release to 40 ns after ``s_axis_tready`` has returned (measured
       first, about 150 ns); a burst and, at every third point, a sweep
   * - command behind a full crossing
     - ``status``
     - right after BIST, core clock at 400 ns, 12 good records then 1-
       and 3-beat void records; a ``SWEEP_START`` once the stream has been
       held for 100 cycles must be accepted and read busy in the next
       transfer, and the 12 records must be seen new
   * - reset after ``wb_valid``
     - ``reset_fabric``
     - the record of one of the last five addresses of a bank pauses
       after beat 4 until the bank has read every other address; a fabric
       reset 0 to 228 ns after the last beat, in 12 ns steps, meets the
       bank write at some point; the next sweep, with no record sent in
       between, must return the same particle as the sweep that met the
       reset
   * - pulse shorter than a core cycle
     - ``reset_core``
     - eight pulses of 0.4 to 6.7 ns between two core edges at three
       phases with the stream idle, each followed by eight back-to-back
       ``STATUS`` reads, one of which must show ``CORE_RESET``, and an
       ``s_axis_tready`` that must fall; then a burst. One more pulse in
       the middle of a record and a sweep, which must stop
   * - core reset in each handshake step
     - ``reset_core``
     - as for two resets close together; a hang shows as ``CORE_RESET``
       or a busy bit that stays, or a burst that is never written
   * - flush: start taken as the core enters its flush
     - ``flush_slow``
     - core clock at 1 us, an accepted ``SWEEP_START``, a fabric reset of
       one cycle at one of 30 points, and a second ``SWEEP_START`` four
       cycles after the release; if it is accepted, ``DUE_COUNT`` must
       be that of its block step
   * - flush: fabric flush between two core edges
     - ``flush_slow``
     - core clock at 1 us, a fabric reset and then a core reset pulse
       asserted 5 ns before a core edge; the path must recover and take
       four records
   * - flush: two fabric resets in a row
     - ``flush_slow``
     - core clock at 1 us, the second fabric reset 0 to 1,100 ns after
       the first one's release; ``CORE_RESET`` must clear

3.4 Test mode
-------------

With ``test_mode`` at 1, ``test_clk`` clocks every flip-flop of both
domains and the resets are held inactive (section 3.1 of the interface
specification). The scan chains exist only in the netlist, so the bench
keeps ``scan_en`` low and checks what the design does when both domains
run on the test clock.

The phase in ``+test=status`` starts with the write-back path empty and
every record known. The test clock runs at 40 ns and toggles at each
rising fabric edge, so its rising edges fall on fabric edges and the
bench's fabric-side drivers keep their timing. The fabric outputs are
then copied at the rising edges of the test clock. Both clock roots are
switched while the core, fabric and test clocks are all low, so that the
switch itself makes no edge.

In test mode a ``BLOCK_TIME`` write must read back, and 120 void records
of one to seven beats must all be accepted. That is more than the 96
credits, and a void record is drained and released by the core side
without a bank write, so the stream can only end if the core side runs
on the test clock. ``STATUS`` must then show ``WB_EMPTY`` and ``VOID``
with no busy or reset bit, and ``s_axis_tready`` must be high. After
test mode is left, a sweep must return every record unchanged.

Good records and sweeps are not sent in test mode, because the interface
specification gives the bank SRAMs no behaviour there. ``test_mode`` is
0 in functional and memory BIST operation.

3.5 Checks inside the design
----------------------------

The mutants of section 4 that no port shows are held by checks on
internal nets of the RTL, in ``tb_release10/jpm_tb_internal.sv``. Sign-off builds
the bench without them, since its bench may not reach inside the design
and its mutants are simulated on a netlist without these names.
``make bench_internal`` builds the bench on the RTL with
``JPM_TB_INTERNAL`` defined and runs ``workload``, ``reset_core``,
``reset_fabric``, ``status``, ``chase``, ``flush``, ``flush_slow``,
``flush_both`` and ``flush_core_slow``, each of which must end with
``BENCH PASS``, and all nine pass on the RTL. The checks are listed in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - crossing synchronizers in a flush
     - in the middle of every cycle of a fabric flush, the read pointer
       and release count synchronizers are 0; in a core flush, the write
       pointer synchronizer is 0
   * - fabric view of the core flush
     - 1 ns after ``fabric_rst_n`` falls, both capture stages of the
       synchronizer of the core flush into the fabric domain are 0,
       before the core side can have entered its own flush
   * - fabric flush acknowledgement
     - at the fabric edge where the fabric flush ends, the
       acknowledgement synchronizer (``u_fabric_flush_ack_sync``) reads
       1 and the core side is in flush
   * - core status synchronizers in a core reset
     - in the middle of every fabric cycle that follows a fabric edge at
       which the input of ``u_fabric_core_status`` was low, its output
       and the sweep and BIST busy synchronizers of the register file
       are 0
   * - scoreboard clock gate
     - no edge of the scoreboard clock while the core side is out of
       flush, the table is empty and no allocation or close arrives
   * - branch clocks in the idle window
     - no edge on any branch clock of the top (scoreboard, drain, BIST,
       register file, buffer read, write and BIST ports) in the idle
       windows of ``workload`` and ``flush``
   * - credit stall flag, cycle by cycle, release 1.1
     - the flag is followed from the ingest's framing flag, its
       ``credit_free`` and ``s_axis_tvalid``. It is set at the edge that
       ends a cycle of waiting between records with no free credit,
       cleared at the edge that ends the data phase of a
       ``STATUS_CLEAR`` write of bit 8 unless a wait ends there too, and
       0 in a fabric reset. Every ``STATUS`` read must show the value
       that it took at the edge of the read's address phase

For release 1.1 the same target runs on the patched copy with
``CHECK_DESIGN=designs/jpm_top_rev2.json``, which takes the RTL and bench
files, and the internal checks beside the bench, from that design file. ``buffers`` and ``stalls`` are added to its runs
there, since the credit burst with clears and the exact-cycle run are
in ``buffers``. For release 1.2 it runs with
``designs/jpm_top_rev3.json`` in the same way with ``bist`` added, and all twelve runs pass.

3.6 Scoreboard credits (release 1.1)
------------------------------------

``CREDIT_STALL`` is set in a fabric cycle in which the ingest is between
records, ``s_axis_tvalid`` is 1 and the ingest's own credit count has no
free credit (section 7.3 of the interface specification). That count is
not seen at the ports, because a release crosses from the core side at
a phase that the bench does not know. No more credits can be in use,
though, than first beats taken since a ``STATUS`` read last showed
``WB_EMPTY`` or a reset flushed the path. The bench counts them, and
judges every ``STATUS`` read by that bound (section 2).

The count cannot be brought to 96 at a value that the ports show. Every
record sends two items through the crossing to the core side, and with
the core clock stopped the crossing holds the stream after four records.
Each core edge that moves an item on also lets the drain read one word
of the buffer that the core side holds, so a record is released about
every nine core cycles while the last credits are taken. One record and
then 64 into the other buffer, with the core clock slow enough that the
first buffer stays on the core side, is held by the crossing after four
records and never fills the second buffer. The credit burst therefore
slows the core clock to 60 ns and sends 256 records at full rate. The
drain reads one 32-bit word per core cycle, so a record takes at least
480 ns to write against 160 ns to arrive, and the crossing keeps up.
The stream is first held either because the credits have run out, or
because a full buffer has gone to the core side while the other one
drains. In the second case the next 48 records into the other buffer
use up the credits before it is full. The bit must therefore read 1
once the burst has ended.

The exact cycle is checked at the ports in ``+test=buffers`` by
stopping the core clock once the credits are spent, so that the count
stays where it is during the check. The burst is sent again at 60 ns,
but the stream master offers each first beat only in a cycle where
``s_axis_tready`` is already high. The stream then never waits between
records, no cycle meets the condition and the bit must stay 0. This
master cannot lock the port, because ``s_axis_tready`` does not depend
on ``s_axis_tvalid``. Once 96 first beats have been taken and the stream
has been held, has taken exactly one record and is held again, as one
returned credit lets it, the core clock period is set to 20 us. When the
stream has been held for eight fabric cycles with no core edge, no
release can cross. A first beat is then offered while eight ``STATUS``
reads run back to back. The read whose data phase is the first cycle
with ``s_axis_tvalid`` high must read 0, and the read whose address
phase is that cycle must read 1, as must every later read. From the
stop to the last read the run also checks at the ports what it relies
on: no core edge, no beat taken and ``s_axis_tready`` low throughout.
The core clock then runs at 60 ns until the burst ends, and the bit must
still read 1.

The ports cannot show that the credits, and not a buffer slot or the
crossing, hold the stream at the stop. Had either held it with a credit
free, the bit would stay 0 and the check would fail, so a wrong cause
can make the run miss but never pass. On the patched RTL the stream is
held in the cycle that ends at 125,493.7 ns. The read with its address
phase at 125,473.7 ns reads 0, and the read with its address phase at
125,493.7 ns reads 1. The internal check of section 3.5 adds the exact
cycle on every ``STATUS`` read of its runs, clears included, from the
ingest's own framing flag and credit count, and it passes on
``buffers``.

A credit wait in the burst lasts at least the 480 ns between two
releases, less one record. The clears written back to back with
``STATUS`` reads in ``+test=buffers`` therefore meet some waits, and in
each of those the set must win (section 9 of the interface
specification). Of 1,109 reads right after a clear on the patched RTL,
186 showed the bit.

The sustained run ``+test=workload`` held the stream between records
for one cycle, with fewer than 96 first beats taken, and never with 96.
It prints ``credit_stall after workload: 0``.

3.7 Clear of BIST_DONE (release 1.2)
------------------------------------

In revision 3 a 1 in bit 2 of ``STATUS_CLEAR`` clears ``BIST_DONE``.
The end of a BIST run sets the bit at the fabric edge at which
``BIST_BUSY`` falls, and wins over a clear whose data phase ends at that
edge (section 9 of the interface specification). The end reaches the
fabric side through a synchronizer, so the bench cannot place that edge
from the start alone. With ``STATUS`` reads in cycles N and N+2 and the
clear in N+1, a clear that wins and a run that ends one cycle earlier
both read 0, so a check that accepts either outcome passes a copy whose
clear wins.

``+test=bist`` therefore finds the edge in one run and meets it in a
second, alike in every clock edge. The core clock is set to 10 ns, and
one half period is stretched once so that its edges lie 2.5 ns from the
fabric clock's. Every fabric cycle then sees the core clock at the same
phase, and the bench sends nothing else meanwhile. The first run reads
``STATUS`` in a window of 128 back-to-back transfers, placed by the
length of the earlier run of the test, and takes the edge of the first
read without ``BIST_BUSY``. That read must also be the first with
``BIST_DONE``. The second run is started the same way, and a
``STATUS_CLEAR`` of bit 2 has its address phase at the edge before the
one found, so its data phase ends there. The read right after must show
``BIST_DONE`` 1 and ``BIST_BUSY`` 0, the three reads before the clear
must show ``BIST_BUSY``, and the two after it ``BIST_DONE``.

On the release 1.2 RTL ``BIST_BUSY`` fell 2,825 fabric cycles after the
end of the ``BIST_START`` write in both runs. The first run's edge was
at 143,633.7 ns. In the second run the clear's data phase ended at
201,593.7 ns, and the read with its address phase there showed
``STATUS`` 0x94. A second run that ended a cycle early would also read
``BIST_DONE`` 0 after the clear, so a moved end makes the check fail and
never pass.

Elsewhere the bench does not know the edge of the end. Where a clear or
a reset falls between the last read with ``BIST_BUSY`` and the first one
without it, the judgement of section 2 takes either value and then holds
the one read. It still finds a clear of bit 2 that does nothing, a
``STATUS_CLEAR`` without bit 2 that clears ``BIST_DONE`` and a start that
leaves it set (section 4).

Sign-off's bench cannot make a macro fail. Only the project's BIST
bench can, by forcing a read bit inside the SRAM model, and sign-off's
bench may not reach inside the design and already has its twelve runs.
``BIST_RESULT`` therefore reads 0 after every run here, and a copy whose
clear of bit 2 also clears ``BIST_RESULT`` passes all twelve runs. The
clear after a failing run, where ``BIST_FAIL`` must fall with
``BIST_DONE`` and ``BIST_RESULT`` must keep its flags, is covered by the
project's BIST check, ``make check_bist_clear``, and not by this
testbench. That check sticks bit 17 of ``A_DOUT`` of ``u_bank2.u_sram1``
at 1. Once ``BIST_BUSY`` has fallen, ``BIST_DONE`` and ``BIST_FAIL`` must
read 1 and ``BIST_RESULT`` 0x00200. After a ``STATUS_CLEAR`` write with
only bit 2 set, ``BIST_DONE`` and ``BIST_FAIL`` must read 0, the other
``STATUS`` bits as before, and ``BIST_RESULT`` still 0x00200. It runs on
release 1.2's RTL and final netlists, and fails on a copy of the RTL
whose clear also clears ``BIST_RESULT`` and on release 1.1's RTL and
final netlists (Dalkeith-JPM project checks, section 14).

4. Limits
=========

The bench cannot see which address a held read retried or when a buffer
changed hands, so the retry list, the handover at every beat phase and
both buffers full are covered through their results: every particle
correct, the sweep time and the stream held back. Particles of records
never written since the start or a BIST run are counted but not checked.
Scan shift is covered by the scan simulation script on the final
netlist, not by this testbench, since the chains exist only there. The
latency targets (buffer to bank and read to lane) are measured at the
macro pins by a project script, not by this testbench. The bench cannot
see ``wb_valid`` either, so the reset after a bank write is placed by
time from the record's last beat, over a span wide enough to include the
write, and a stale read is caught through the next sweep.

Sign-off's mutation check on the RTL with the acknowledged flush
handshake, with the twelve sign-off runs, catches 28 of 30 mutants over
all modules (a 31st was proved equivalent) and 19 of 20 in control
logic. Its three survivors are the second, third and last rows of the
table below. The first and fourth rows are survivors of earlier draws
(commit a7ed126, before the test mode phase, and run 12), kept with
their outcome on this RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place and change
     - Outcome
   * - core clock mux in ``jpm_clock_ctrl``, ``test_clk`` input stuck
       at 1
     - Caught by the test mode phase of ``+test=status`` (section 3.4).
       The core side gets no clock edge, so nothing leaves the
       crossing, the stream stops after a few records and ``WB_EMPTY``
       does not return.
   * - crossing, fabric-side synchronizer of read pointer bit 2, output
       flip-flop without reset
     - No port shows it (the reason is unchanged: the flush gates every
       user of the pointer until the first edge, where the mutant loads
       the cleared first stage). Caught by the check of the crossing
       synchronizers (section 3.5) in ``flush``, ``reset_core`` and
       ``reset_fabric``: the synchronizer holds 0100 in the first cycle
       of a fabric flush. Sign-off's draw still counts it a survivor.
   * - scoreboard branch clock gate, the term for live entries
       (``tail != head``) stuck at 1
     - No port shows it, since only idle power changes. Caught by the
       scoreboard clock gate check (section 3.5) in every run, and by the
       idle window check in ``workload``. Sign-off's draw still counts
       it a survivor.
   * - clock control, the fabric view of the core flush
       (``core_flush_seen_n``), the ``fabric_rst_n`` term stuck at 1
     - No port shows it. The fabric flush term of the same gate falls
       at the first fabric edge of a fabric reset and holds the view low
       until the core side has left its flush, so the mutant only delays
       the view's fall to that edge, while the register file is still in
       its own reset. Caught by the check of the fabric view of the core
       flush (section 3.5) in ``flush``, ``reset_core`` and
       ``reset_fabric``: its capture stages stay at 1 until that edge.
   * - clock control, core status reset synchronizer
       (``u_fabric_core_status``), second stage without reset
     - No port shows it. The status reset falls at the second fabric
       edge after ``core_rst_n`` in place of the first. The busy
       synchronizers need two edges to show the stopped run's end, so
       the reset still clears them before an end can be recorded, and
       the busy bit clears in time. Caught by the check of the core status
       synchronizers (section 3.5) in ``reset_core``, ``flush``,
       ``flush_slow``, ``flush_both`` and ``flush_core_slow``: the reset
       reads 1 in the first fabric cycle after a core reset. Sign-off's
       draw still counts it a survivor.

The figures of section 3.5 were seen on copies of the RTL with each
mutation applied, outside the repository.

On release 1.0's RTL every run fails on ``ID``, and ``buffers``,
``status``, ``reset_core`` and ``reset_fabric`` also fail on bit 8. The
release 1.1 checks were also run on copies of the patched RTL with the
changes in the table below. Where the RTL's own assertions stopped the
run first, they were taken out of the copy, so that the bench's checks
were seen.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change to the patched RTL
     - Caught by
   * - bit set whenever the stream waits between records
     - the judgement of section 2 in eight runs, the hold with credits
       free in ``buffers``
   * - bit set without the credit term
     - the judgement in all twelve runs, the end check of ``stalls``,
       the exact-cycle run in ``buffers``
   * - bit set without the framing term
     - the judgement in ``buffers``, ``status``, ``reset_core`` and
       ``reset_fabric``, the internal check
   * - bit set one cycle after the wait
     - the exact-cycle run and the judgement after a clear in
       ``buffers``, the internal check
   * - clear wins over a set in the same cycle
     - ``buffers``, where no read after a clear shows the bit
   * - bit not sticky
     - the judgement and the end of the burst in ``status``,
       ``reset_core`` and ``reset_fabric``
   * - bit cleared by a core reset
     - ``reset_core``
   * - bit kept by a fabric reset
     - ``reset_fabric``, and the judgement in ``reset_core``
   * - ``STATUS_CLEAR`` bit 8 also clears ``VOID``
     - ``status`` and ``framing``
   * - release 1.0's register file, bit 8 always 0
     - every check that expects the bit, and the internal check

The model tests fail on release 1.0's reference model and on one whose
clear wins over a credit wait. In ``build/eco/rev2`` two of the 92 model
tests (``test_generated_from_header_command`` and
``test_seed_changes_random_part``) end in an import error, because the
copy holds no ``scripts/`` and they load ``scripts/gen_vectors.py``. With
the checkout's ``scripts`` on ``PYTHONPATH`` all 92 pass.

On release 1.2's RTL and bench (``build/eco/rev3``) sign-off's mutation
check caught 28 of 30 mutants over all modules (a 31st was proved
equivalent) and 19 of 20 in control logic, as on release 1.0, and left
the same three survivors: the second, third and last rows of the table
above. No mutant of the draw lies in the new logic, the clear of
``BIST_DONE`` and the ID, and the bad inputs below stand in for those
mutants. Two more draws (``--seed 2`` and ``--seed 3``) also passed,
with 28 and 27 of 30 and 19 and 16 of 20 caught, and none of their
survivors is in the new logic. One of seed 3's, ``bist_finished``
inverted as the enable of ``BIST_RESULT``, shows only when a macro
fails, which this bench cannot make happen (section 3.7).

The release 1.2 checks were run on the bad inputs in the table below.
Each is a file of ``tests/cases/rev3_bench`` that gives the RTL it
starts from, its patch and the messages it must produce. ``make
rev3_bench_faults`` builds each copy in ``build/rev3_bench_faults``,
runs sign-off's bench on it through a design file that names the copy,
and passes only if the bench fails with every listed message. With
``REV3_FAULT_CLEAN=1`` it builds every copy without its fault, and it
then fails, since each case passes. Release 1.1's RTL stops every run
on the ID, so its second case uses the bench with the ID of revision 2.
The RTL's own assertion of the set was taken out of the copy whose
clear wins, so that the bench's check is seen. The last row is a miss
of this bench and not one of the target's cases: a copy with that change
passed all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Bad input
     - Failing runs
     - Messages (one of each check)
   * - release 1.1's RTL (``rev2_id``)
     - all twelve
     - ``identification: register 000 reads 4a504d02, expected
       4a504d03``
   * - release 1.1's RTL, bench with the ID of revision 2
       (``rev2_rtl``)
     - ``bist``, ``status``
     - ``STATUS read right after a STATUS_CLEAR of bit 2 after a
       passing BIST run is 00000084``; ``BIST_DONE is 1, but the
       STATUS_CLEAR of bit 2 at 202133.7 ns left it 0``; ``after
       STATUS_CLEAR of BIST_DONE: STATUS 000000a4``; ``after
       STATUS_CLEAR of ones in every bit but VOID's: STATUS 000000a4``
   * - the clear wins over the end of a run (``clear_wins``)
     - ``bist``
     - ``exact BIST cycle: a STATUS_CLEAR of bit 2 with its data phase
       ending at 201593.7 ns, where BIST_BUSY falls, left BIST_DONE 0
       (STATUS 00000090): the clear won over the end of the run, or the
       end came a cycle early``
   * - every ``STATUS_CLEAR`` write clears ``BIST_DONE``
       (``clear_any_write``)
     - ``bist``, ``status``
     - ``STATUS read right after a STATUS_CLEAR of 0 is 00000090``;
       ``BIST_DONE is 0, but the STATUS read at 201593.7 ns left it 1``;
       ``after a write of 0 to STATUS_CLEAR``; ``after STATUS_CLEAR with
       bits 2, 4, 5 and 8 at 0``
   * - a 1 in bit 4, 5 or 8 also clears ``BIST_DONE``
       (``sticky_clears_done``)
     - ``bist``, ``status``
     - ``STATUS read right after a STATUS_CLEAR of OVERDUE, VOID and
       CREDIT_STALL is 00000080``; ``... of ones in every bit but bit 2
       is 00000080``; ``after STATUS_CLEAR of OVERDUE: STATUS
       000001a0``
   * - a 1 in bit 2 also clears ``VOID`` (``done_clears_void``)
     - ``status``, ``framing``
     - ``after STATUS_CLEAR of BIST_DONE: STATUS 00000080``;
       ``STATUS_CLEAR cleared VOID with a 0 in bit 5``
   * - an accepted ``BIST_START`` leaves ``BIST_DONE`` set
       (``start_keeps_done``)
     - ``bist``
     - ``BIST_DONE is set beside BIST_BUSY``; ``STATUS read right after
       BIST_START is 00000096``
   * - a clear of bit 2 makes ``BIST_START`` refused until a fabric
       reset (``clear_blocks_start``)
     - ``bist``, ``status``
     - ``BIST_START refused after a STATUS_CLEAR of BIST_DONE with
       STATUS 00000080``
   * - a clear of bit 2 also clears ``BIST_RESULT``
     - none
     - none: every run passes (section 3.7). The project's BIST check,
       ``make check_bist_clear``, covers it

In ``build/eco/rev3`` all 102 model tests pass with the checkout's
``scripts`` on ``PYTHONPATH``. Seven fail on release 1.1's reference
model. On a model whose clear wins over the end of a run
``test_end_in_cycle_of_clear_sets_done`` fails, and on one whose clear
also clears ``BIST_RESULT`` ``test_clear_after_failing_run_keeps_result``
fails.

The cases below have a core clock far slower than the fabric clock,
which the Dalkeith-JPM design plan (section 6.4) says the handshake must
allow. They come from the flush model (Dalkeith-JPM protocol models,
section 4), and ``+test=flush_slow``, ``flush_both`` and
``flush_core_slow`` repeat them with the core clock at 1 us. The
level-based handshake failed every case. All of them pass on the RTL
with the acknowledged handshake. Run 16 took that RTL (commit 67bf6b2)
through the physical flow in one ``make signoff`` call, and both levels
gave SIGNOFF PASS on their final databases, with every project check
passing. The runs with the core clock at 1 us are RTL runs of ``make
bench_internal`` and are not part of that call.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome on the RTL
   * - ``STATUS`` after a fabric reset, core clock at 1 us
     - ``CORE_RESET`` reads 1 in each of the first 8 cycles and until
       the core side has left its flush
   * - a reset 5 ns before a core edge, core clock at 1 us
     - the fabric flush lasts until the core side has acknowledged it,
       and the path takes four records after a fabric reset and after a
       core reset
   * - two fabric resets in a row, core clock at 1 us
     - ``CORE_RESET`` clears at all 12 points
   * - ``SWEEP_START`` after a fabric reset that met a start in the
       crossing
     - a second start four cycles after the release is refused while
       the first one runs, and wherever it is accepted it runs with its
       own block step
   * - a fabric reset 10 ns before the end of a 1,500 ns core reset,
       core clock at 1 us (``flush_both``)
     - ``CORE_RESET`` clears, the stream drains and a ``SWEEP_START`` is
       accepted at all 8 points of the 1 us clock
   * - a core reset that stops a sweep or a BIST run, core clock at 1 us
       (``flush_core_slow``)
     - the stopped run reads idle from the fifth fabric edge after
       ``core_rst_n`` falls, ``DUE_COUNT``, ``SWEEP_CYCLES`` and
       ``BIST_RESULT`` keep the values of the last completed run, and
       the next sweep runs whole
