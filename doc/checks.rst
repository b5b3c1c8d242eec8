============================
Dalkeith-JPM project checks
============================

1. Overview
===========

Three targets of the specification are not measured by the sign-off
command, so the project checks them with its own short scripts. Each
script is run from make, prints one verdict line, and exits with a
non-zero status when the check fails or cannot run. A missing tool or
file, a build error, an unparsed result and a time-out all count as
failures.

The scripts are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Simulator
     - Design
   * - ``check_latency``
     - ``scripts/latency.sh``
     - Verilator
     - RTL, or a netlist given by ``NETLIST``
   * - ``check_fourstate``
     - ``scripts/fourstate.sh``
     - Icarus Verilog
     - RTL, or a netlist given by ``NETLIST``
   * - ``check_scan``
     - ``scripts/scan_shift.sh``
     - Verilator
     - placed bank and top with scan chains

``make checks`` runs all three. Scratch files go to ``build/checks/``.
The kit's SRAM models are used with ``FUNCTIONAL`` defined. The RTL
instantiates two kit cells, the clock gate ``sg13g2_slgcp_1`` and the
clock mux ``sg13g2_mux2_2``, and ``tests/models/`` holds simulation
models of both, written from their functions in the kit's Liberty.

2. Latency
==========

2.1 Measurement
---------------

The bench ``tests/latency/jpm_latency_tb.sv`` resets the design, loads
all 2,048 particles over the host stream, and then starts a sweep over
AHB. During the sweep 96 new records follow its reads, the banks taken
in turn. Each takes its address when its first beat is sent, six reads
ahead of the sweep's position, so bank writes take slots from the sweep
and the scoreboard holds reads for retry. The bench counts the read
slots whose check found a live entry. Every lane is ready throughout,
since the read-to-lane limit applies to a ready lane.

Probes are bound to every instance of the two macro types, so they find
the macros by type in the RTL and in a flattened netlist alike. Each
probe takes its bank, SRAM or buffer number from its instance path
(``u_bank``, ``u_sram`` and ``u_buffer`` followed by a digit). The two
latencies are measured between the core clock edges given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - From the edge that samples
     - To the edge that samples
   * - ``latency_buffer_to_bank``
     - ``B_MEN`` and ``B_REN`` of a buffer macro with ``B_ADDR[2:0]`` = 7
     - ``A_MEN`` and ``A_WEN`` of the record's bank, on all four macros
   * - ``latency_read_to_lane``
     - ``A_MEN`` and ``A_REN`` of a bank macro
     - the particle loaded into the lane register (``faN_valid``, ``faN_data``)

Records are drained and written in arrival order, and every record of
the run is good, so the nth last-word read belongs to the nth record
accepted. Its bank write must carry that record's bank, address and all
256 bits, which confirms the pairing. Every particle has its own mass,
which the predictor passes unchanged, and its record's time equals the
block time, so its predicted position equals the stored one. A particle
at the lane is matched to its bank read by its mass, and its position
must be that of the old or the new record.

2.2 Pass and fail
-----------------

The limits are set in ``mk/checks.mk`` from sections 5.4 and 6.4 of the
interface specification: 6 cycles from buffer to bank and 16 from read
to lane. The bench prints the maximum of each latency over every record
and particle of the run as a ``FIGURE`` line. The check fails when
either maximum is above its limit, when a particle is not read and
delivered exactly once, when a bank write does not reach all four
macros at one edge, when a write does not match its record, or when
the counts of records, last-word reads and bank writes differ.

2.3 Not covered
---------------

Lane stalls are not part of the run, because their wait is not part of
either limit. The run uses one block step and no reset. A netlist run
takes the top's and the bank's netlists in ``NETLIST`` and, unless
``CELL_MODELS`` is given, cell models that Yosys writes from the kit's
Liberty, with the project's clock gate model added.

3. Four-state simulation
========================

3.1 Run
-------

The bench ``tests/fourstate/jpm_fourstate_tb.sv`` holds every input at
a known value and both resets unknown for 1 ns, then applies both
resets, releases ``fabric_rst_n`` on a falling edge of ``fabric_clk``
and ``core_rst_n`` 13.1 ns later. It then reads ``ID`` and ``STATUS``,
writes block time and step, runs memory BIST, which leaves every macro
word known, sends eight records, and runs a sweep with two lanes held
stalled for its first 200 cycles.

3.2 Pass and fail
-----------------

From the release of the second reset to the end of the run, the check
fails on an unknown or floating value of any pin listed below, sampled
at every edge of both clocks.

.. list-table::
   :header-rows: 1

   * - Place
     - Pins
   * - top
     - ``s_axis_tready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``fa0_valid`` to ``fa3_valid``, ``scan_out`` (RTL runs only)
   * - top, when valid
     - ``faN_data`` while ``faN_valid``, ``ahb_hrdata`` at the end of every
       transfer
   * - each bank
     - ``fa_valid``, ``wb_valid``, ``wb_done``, ``sb_req``, ``sb_hold``,
       ``ctl_start``, ``ctl_busy``, ``ctl_due``, ``ctl_overdue``,
       ``bist_start``, ``bist_done``, ``bist_fail``, and ``sb_addr``
       while ``sb_req``
   * - each clock gate cell
     - ``GATE`` and ``SCE`` at each rising edge of its ``CLK``

The clock gate cells are found in the elaborated design. A first run
dumps the design's scopes, ``scripts/clock_gate_checks.py`` picks every
scope with the ports ``CLK``, ``GATE``, ``SCE`` and ``GCLK``, and writes
one check for each into an include file, which the second build reads.
The check also fails when fewer gates are watched than were found, and
on any report of the design's own assertions after the release. Those
before the release see the resets' unknown start and are only counted.

3.3 Not covered
---------------

Pins are not judged while a reset is applied. A netlist's ``scan_out``
is the last register of a chain, whose value in functional operation is
not specified, so netlist runs leave it out. Netlist runs use the kit's
own Verilog cells unless ``CELL_MODELS`` is given. Icarus runs them with
no delay, and behind a zero-delay clock tree a register can take the
new value of a register that shares its edge.

4. Scan shift
=============

4.1 Run
-------

The script writes a Verilog netlist of each level from its placed
database (``3_place.odb``) with OpenROAD, and simulates it in Verilator
with cell models that Yosys writes from the kit's Liberty and the
project's clock gate model. The top's run takes the bank's netlist for
its four bank instances, so each chip chain is shifted through a real
bank chain and then the top's own segment.

``test_mode`` and ``scan_en`` are 1, both resets are held inactive at
their pins, the functional clocks stand still, and ``test_clk`` runs at
40 ns. The bound is the number of registers and latches in the netlist,
which no chain can exceed. Each chain first shifts the bound's worth of
zeros. It then takes a one, as many pseudo-random bits as the bound from
a 31-bit LFSR seeded by the chain number, and zeros.

4.2 Pass and fail
-----------------

A chain's length is the number of test clock cycles after which its
first one reaches ``scan_out``. From there on, every bit at
``scan_out`` must equal the bit shifted in that many cycles before. A
chain fails when its pattern never arrives or when any bit differs, so
a broken, swapped or inverting chain fails. The level then fails unless
the lengths add up to the number of scan registers in its netlists,
which shows that every scan register is on a chain.

4.3 Not covered
---------------

Only shift is simulated, not capture. The databases are those of
placement, without a clock tree, and the cells have no delay, so hold on
shift paths is left to static timing. Latches count toward the bound
but not toward a chain's length, since a lockup latch adds no cycle.

5. Results
==========

The figures below are from commit 79ede58. The latency and four-state
runs used its RTL, and the scan run used the placed databases of the
bank and the top in the build folder. No run took more than three
threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
     - Time
   * - ``check_latency``
     - buffer to bank 4 cycles, read to lane 12 cycles
     - 6 and 16
     - pass
     - 1 min
   * - ``check_fourstate``
     - 22,281 pin checks, 48 clock gates watched
     - no unknown value
     - pass
     - 13 s
   * - ``check_scan``, bank
     - chains of 1,221 and 1,221 registers, all 2,442 on chains
     - every chain shifts
     - pass
     - under 1 min
   * - ``check_scan``, top
     - chains of 1,500, 1,500, 1,538, 1,538, 1,488, 1,487, 1,545 and
       1,545 registers, all 12,141 on chains, 4 lockup latches
     - every chain shifts
     - pass
     - 2 min

The latency run carried 2,144 records and 2,048 particles, and 173
read slots met a live scoreboard entry. The chain lengths agree with
the registers that the flow recorded at scan insertion, 1,221 in each
bank chain and 266 to 324 in each top segment. The four-state run
reports 20 assertions of the design before the resets are released,
all at the first core clock edge, where the output stage of the reset
synchronizer is still unknown.

Each check was seen to fail on a bad input, as the table below gives.
The bad inputs were scratch copies and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``check_latency``
     - RTL with three more registers on the drain's ``wb_valid``
     - buffer to bank 7 cycles, fail
   * - ``check_latency``
     - RTL with five more registers between predictor and lane register
     - read to lane 17 cycles, fail
   * - ``check_fourstate``
     - RTL whose lane register ``fa_valid`` has no reset
     - ``fa_valid``, the banks' control pins and clock gate enables unknown, fail
   * - ``check_scan``
     - bank netlist with one register's ``SCD`` tied to 0
     - chain 1 never reaches ``scan_out[1]``, fail
   * - all three
     - a netlist or database that does not exist
     - fail before simulation

Both simulations were also run on the placed netlists that the scan
run wrote, the top's and the bank's, with the default cell models of
sections 2.3 and 3.3. The latency run gave the same 4 and 12 cycles
and the same 173 held read slots in 8 min, most of it in the Verilator
build, and the four-state run passed with 48 clock gates watched in
2 min. These netlists have no clock tree yet, so the runs show that
both benches find their macros, pins and clock gates in a netlist, and
they stand in for no run on the final netlists.

6. Netlist runs
===============

The variables below select netlists. Paths are from the project's root.

.. list-table::
   :header-rows: 1

   * - Variable
     - Checks
     - Use
   * - ``NETLIST``
     - latency, four-state
     - the top's netlist and the bank's netlist, in place of the RTL
   * - ``CELL_MODELS``
     - latency, four-state
     - cell models in place of the defaults of sections 2.3 and 3.3
   * - ``SCAN_BANK_DB``, ``SCAN_TOP_DB``
     - scan
     - placed or final databases (default ``3_place.odb`` of each level)
   * - ``SCAN_BANK_NETLIST``, ``SCAN_TOP_NETLIST``
     - scan
     - netlists in place of the databases
   * - ``SCAN_LEVELS``
     - scan
     - ``jpm_bank``, ``jpm_top`` or both
   * - ``CHECK_THREADS``, ``CHECK_TIMEOUT``
     - all
     - Verilator build threads (3) and the time-out of each step (900 s)

For example, the final netlists are checked with
``make check_latency NETLIST="bank.v top.v"`` and
``make check_scan SCAN_BANK_DB=... SCAN_TOP_DB=...``.
