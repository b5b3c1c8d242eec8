============================
Dalkeith-JPM project checks
============================

1. Overview
===========

Several targets of the specification are not measured by the sign-off
command, so the project checks them with its own short scripts. Each
script is run from make, prints one verdict line, and exits with a
non-zero status when the check fails or cannot run. A missing tool or
file, a build error, an unparsed result and a time-out all count as
failures. Each check has been seen to fail on a bad input, as its
section says.

The scripts are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Tool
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
     - placed or final bank and top with scan chains
   * - ``check_flat_timing``
     - ``scripts/flat_timing.sh``
     - OpenSTA
     - final netlists and SPEF of both levels
   * - ``check_bist``
     - ``scripts/bist_netlist.sh``
     - Verilator
     - final netlists of both levels
   * - ``check_bist_clear``
     - ``scripts/bist_clear.sh``
     - Verilator
     - release 1.2's RTL, and final netlists of both levels
   * - ``check_power``
     - ``scripts/power.sh``
     - Verilator, OpenSTA
     - final netlists and SPEF of both levels
   * - ``check_current_density``
     - ``scripts/current_density.sh``
     - OpenROAD, Python
     - sign-off's ir results and the routed databases
   * - ``bank_check_floorplan``, ``top_check_floorplan``
     - ``scripts/check_floorplan.tcl``
     - OpenROAD
     - a database of either level, utilization among its rules
   * - ``liberty_compare``
     - ``scripts/liberty_compare.sh``
     - OpenSTA
     - final netlists and SPEF of both levels, two Liberty revisions
   * - ``spare_check``
     - ``scripts/spare_layout.tcl``, ``scripts/spare_table.py``
     - OpenROAD, Python
     - final databases of both levels
   * - ``check_scoreboard``
     - ``scripts/scoreboard_proof.sh``
     - SymbiYosys, Yices
     - the speed grade's ``jpm_scoreboard`` in ``tests/formal/``
   * - ``check_bank_control``
     - ``scripts/bank_control.sh``
     - Verilator
     - the speed grade's bank RTL
   * - ``check_gatesim_top``
     - ``scripts/gatesim_top.sh``
     - Verilator
     - the speed grade's synthesized top, or ``NETLIST``, with the bank's RTL

``make checks`` runs the first three on the RTL and the placed
databases, and ``make signoff`` runs all but ``spare_used_fault`` and
``power_unannotated`` on the final databases of release 1.2.
Scratch files go to ``build/checks/``, and those of the spare check to
``build/spares/``.
The kit's SRAM models are used with ``FUNCTIONAL`` defined. The RTL
instantiates two kit cells, the clock gate ``sg13g2_slgcp_1`` and the
clock mux ``sg13g2_mux2_2``, and ``tests/models/`` holds simulation
models of both, written from their functions in the kit's Liberty.

The latency, four-state and BIST benches reach the host ports of
``jpm_top`` through one interface, ``jpm_host_if`` in ``tests/common/``.
It holds the AHB-Lite master and the AXI4-Stream beat driver. Both
change their outputs 1 ns after a falling edge of ``fabric_clk``, away
from the rising edge that samples them.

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
the counts of records, last-word reads and bank writes differ. It also
fails when ``ID`` does not read ``EXPECTED_ID`` (section 11) after the
resets.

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
the lengths add up to the number of scan registers in its netlists
that are not spares, which shows that every such register is on a
chain. The lengths come from the run itself, so a chain that gains a
register passes with its new length, and the script prints every one.

Spares are the ECO's spare cells, whose instance names match
``SPARE_PATTERN`` (``spare_*``). The pattern is a glob on the whole
instance name within its own level. Spare scan registers are on no
chain, so they are counted apart and printed for each level. The top's
count takes the bank's four times, once for each of ``u_bank0`` to
``u_bank3``.

4.3 Not covered
---------------

Only shift is simulated, not capture. The databases are those of
placement, without a clock tree, and the cells have no delay, so hold on
shift paths is left to static timing. Latches count toward the bound
but not toward a chain's length, since a lockup latch adds no cycle.
A spare on a chain and a register of the same count off it would
balance, so which registers are on a chain is left to the floorplan
check (section 12).

4.4 Bad inputs
--------------

``make check_scan_fault`` runs the bank alone on two bad inputs, each of
which must fail the check. The first is a copy of the bank's final
netlist with one more ``sg13g2_sdfrbpq_1`` (``loose_scan_register``) on
no chain. The second is the final netlist itself with ``SPARE_PATTERN``
set to ``u_*bist*``, which takes in the 27 registers of the BIST
engine, all of them on the chains.

5. Flat timing
==============

5.1 Run
-------

The sign-off command times each level alone, and the top sees the bank
through its Liberty view. ``scripts/flat_timing.sh`` times the top with
the four routed banks as one design in OpenSTA (``sta``). The top's
final netlist and the bank's final netlist are linked as ``jpm_top``,
so ``u_bank0`` to ``u_bank3`` are each timed through the bank's own
cells. Each corner has its own extraction of each level
(``6_final_CORNER.spef``, section 5.6). The session's SPEF files are
read into one set named after the corner, the top's once and the
bank's once for each instance (``read_spef -name CORNER -path
u_bankN``), and the corner's scene is then defined on that set. The
bank's Liberty view is not read.

Each mode and corner is a session of its own, so that only one corner
is loaded at a time. Two sessions run side by side. The libraries of
each corner are given below. The PDK has no fast standard-cell view at
-55 C, so the fast corner pairs the nearest two, as the flow does. The
standard cells are read from the flow platform's copy (revision 0.1.3),
as the flow and sign-off read them, and the SRAMs from the PDK.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``

Each session reads the mode's SDC of the top (``func``, ``shift`` or
``mbist``) with ``::clock_tree_built`` set, and propagates every clock.
The port budgets therefore count from the mean clock arrival over all
registers of the clock, the banks' included, where the top's own
sign-off counts only its own. The top's func mode holds the BIST clock
pins of the buffers at 0, and the bank's func mode does the same for
its macros. The top's SDC cannot name the bank's pins, so the script
adds the bank's half in func and requires it to find all 16 pins.

The flow writes the final netlist without physical-only cells, but the
antenna diodes (``sg13g2_antennanp``) remain in its SPEF, often in the
middle of a net's resistor chain. Before the SPEF is read, each diode
is put back on the net that the SPEF gives it. Without this, the timer
warns of every missing name, and a net whose chain passes a diode
loses the wire beyond it (ten drivers of the development run were left
partially annotated).

A session reports the following figures, each as a ``FIGURE`` line
named ``flat_NAME_MODE_CORNER`` with the value in ns.

.. list-table::
   :header-rows: 1

   * - Name
     - Figure
   * - ``setup_wns_ns``, ``hold_wns_ns``
     - worst setup and hold slack of every timed path, recovery,
       removal, gating and bounded crossings included
   * - ``setup_tns_ns``, ``hold_tns_ns``
     - total negative slack
   * - ``into_bank_setup_ns``, ``into_bank_hold_ns``
     - worst slack of a path that enters a bank
   * - ``from_bank_setup_ns``, ``from_bank_hold_ns``
     - worst slack of a path that leaves a bank
   * - ``check_setup_ns``, ``check_hold_ns``
     - worst slack of the scoreboard check, from ``sb_req`` or
       ``sb_addr`` out of a bank to ``sb_hold`` back into one (func
       and mbist)
   * - ``bank_setup_ns``, ``bank_hold_ns``
     - worst slack of a path that ends inside a bank, from the top or
       from the bank itself
   * - ``u_bankN_latency_offset_ns``
     - mean clock latency of the bank's registers less that of the
       top's registers
   * - ``crossing_WORD_delay_ns``
     - worst path delay from a count's or held word's registers to the
       other clock, clock latency left out (func and mbist)
   * - ``crossing_WORD_window_ns``
     - that delay plus the spread of the launch and of the capture clock
       arrivals of the word's bits and the worst setup
   * - ``crossing_WORD_allowed_ns``
     - the crossing bound of those paths plus the spread of the launch
       and of the capture clock arrivals over all of the top's
       registers of each clock and the worst setup

The words are the Gray counts of the command FIFO (``cdc_read_gray``,
``cdc_write_gray``) and the scoreboard's release count
(``release_gray``), and the held words: the FIFO's entries
(``cdc_memory``), the ingest's buffer record counts
(``handed_counts``) and the sweep and BIST results (``sweep_results``,
``bist_results``). Each is named by its launch registers, and its paths
are all paths from them to a register of the other clock. Both windows
are upper bounds, since they take the earliest bit at no delay. A count
has one period of the clock on which it steps, and a held word two
periods of its capture clock (Dalkeith-JPM timing constraints, section
6.1). The first window judges the layout as built. The second judges
the constraint: it is what any layout that meets the bound and keeps
the level's skew may reach.

A path enters a bank when it passes a leaf load inside the bank on a
net that drives a bank input, and leaves one when it passes a leaf load
in the top on a net that a bank output drives. The slack of such a pin
is that of the worst path through it.

The report ``build/flat/flat_timing.rpt`` holds, for each session, the
annotation counts, the register that each clock's port budgets count
from, a table of worst slacks, and the clock latency of the registers
and SRAMs of each level (mean, earliest and latest). It then gives the
ten worst setup and hold paths of each path group, one path through
each of the three worst pins into and out of the banks, the worst
scoreboard check and the worst setup path that ends inside a bank, all
with the clock paths expanded. The bank signs off alone with 0.001 ns
of setup slack, so its own paths are reported even where the top's
paths are worse.

5.2 Pass and fail
-----------------

The check fails when any of the following holds in any session:

- the setup or the hold WNS is negative,
- a driver whose net has a load is not fully annotated, beyond
  ``FLAT_UNANNOTATED_MAX`` (0),
- the timer prints a warning or an error, which covers an SDC query
  that matches nothing, a SPEF name that is not in the netlist, and a
  cell or module that is not found,
- an instance has no Liberty cell, or a bank instance is not linked to
  the bank's netlist,
- no path crosses the bank boundary, no path ends inside a bank, or
  no scoreboard check is timed in func or mbist,
- in func or mbist, a crossing word has no path to the other clock, a
  path of one is under no crossing bound, or either of its windows
  reaches the time the word has,
- the session exits with an error, or does not finish within
  ``CHECK_TIMEOUT`` (900 s).

A netlist or SPEF that is missing, or a corner without a SPEF of
each level, fails the check before any session starts. No level falls
back to another corner's SPEF. Drivers with no load (the clock tree's dummy loads and unused
input ports) need no parasitics and are only counted.

5.3 Not covered
---------------

The run judges slack only. Slew, capacitance, fanout and pulse width
are left to each level's sign-off. The script notes when one SPEF is
given for every corner. Coupling
capacitance is grounded as the timer reads it, with no crosstalk. The
latency offsets count registers only. Clock gates are not sinks, and
the SRAMs are listed apart in the report.

The PDK's own standard-cell Liberty is a later revision (0.1.4) than the
platform's. Releases 1.0 to 1.2 are not closed against it; release
2.0's ECO rounds repair against both revisions, and its flat timing
passes with both (run 26). Section 5.7 compares the two.

5.4 Results
-----------

On the final netlists of run 12, the bank after its two ECO rounds and
the top after its three, with the flow's extraction of each level, the
check fails on hold at the slow corner. Its worst slacks in ns are given
below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func, mbist
     - slow
     - 0.015
     - -0.042
   * - func, mbist
     - typ
     - 1.950
     - 0.039
   * - func, mbist
     - fast
     - 2.526
     - 0.044
   * - shift
     - slow
     - 3.142
     - -0.042
   * - shift
     - typ
     - 3.837
     - 0.039
   * - shift
     - fast
     - 4.228
     - 0.028

The hold misses run from ``u_ingest.write_data[29]`` into buffer 1's
write port (``A_DIN[29]``), a path that the top's own sign-off, with
its own extraction for each corner, finds met. The scoreboard check
through the banks has 0.139 ns of setup slack at slow (run 11: -0.456
ns). The banks' clock latency lies between 0.329 and 0.025 ns below the
top's mean over all modes and corners.

With each corner's own extraction of both levels (section 5.6) on the
same netlists, the hold miss is gone and the check fails on setup at
the slow corner. Its worst slacks in ns are given below, with those of
the paths that end inside a bank.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Bank endpoints, setup
     - Bank endpoints, hold
   * - func, mbist
     - slow
     - -0.277
     - 0.022
     - -0.277
     - 0.147
   * - func, mbist
     - typ
     - 1.950
     - 0.039
     - 1.950
     - 0.108
   * - func, mbist
     - fast
     - 2.547
     - 0.036
     - 3.044
     - 0.080
   * - shift
     - slow
     - 3.075
     - 0.022
     - 30.800
     - 0.224
   * - shift
     - typ
     - 3.837
     - 0.039
     - 32.872
     - 0.128
   * - shift
     - fast
     - 4.255
     - 0.005
     - 33.981
     - 0.080

The setup miss is the scoreboard check, from ``sb_addr[7]`` of
``u_bank0`` through the top's scoreboard to ``A_MEN`` of the bank's
``u_sram2``, which had 0.139 ns of slack on the nominal extraction. It
is also the worst path into a bank in func and mbist at slow. At typ
and fast the worst path into a bank ends at
``u_bank1/u_lane.fa_data[1]``, and in shift at slow inside a bank's
predictor. The fault run passed, each of its five bad inputs failing
for its own reason.

The first figures below come from a development run, before the top
was routed.

The figures below come from a development run at commit 3cb31cf on the bank's routed netlist
and SPEF and the top's netlist after clock tree synthesis (``4_cts``),
whose parasitics were estimated from placement. They show what the run
reports. They are no result of the check, and such a run never passes.

The linked design had 128,162 leaf instances. 212 antenna diodes were
put back (53 in each bank, none in the top), after which every driver
with a load was fully annotated and the timer printed no warning. 1,295
drivers have no load. Each session took about 2.5 min, and the nine
took 12 min with two at a time. The worst slacks are given below in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Into bank, hold
     - Scoreboard check, setup
     - Bank latency offset
   * - func
     - slow
     - -0.942
     - -0.232
     - 0.206
     - -0.508
     - -0.277 to -0.121
   * - func
     - fast
     - 1.901
     - -0.115
     - -0.073
     - 4.414
     - -0.068 to 0.176
   * - func
     - typ
     - 1.459
     - -0.146
     - 0.017
     - 2.622
     - -0.129 to 0.098
   * - shift
     - slow
     - 3.098
     - -2.414
     - 0.068
     -
     - 0.125 to 0.281
   * - shift
     - fast
     - 4.195
     - -1.020
     - -0.147
     -
     - 0.088 to 0.332
   * - shift
     - typ
     - 3.800
     - -1.498
     - -0.077
     -
     - 0.113 to 0.340
   * - mbist
     - slow
     - -0.942
     - -0.232
     - 0.206
     - -0.508
     - -0.277 to -0.121
   * - mbist
     - fast
     - 1.901
     - -0.115
     - -0.073
     - 4.414
     - -0.068 to 0.176
   * - mbist
     - typ
     - 1.459
     - -0.146
     - 0.017
     - 2.622
     - -0.129 to 0.098

The worst setup path (``u_bist.compare_expect`` to ``bist_fail[2]``)
and the worst hold paths of func and mbist (``sram_din`` to the SRAM
data inputs) lie inside the banks. The bank timed alone in its own func
mode at the slow corner gives the same -0.94 ns on that setup path and
-0.23 ns on those hold paths, so the flat run reproduces the bank's own
timing. The scoreboard check misses setup by 0.508 ns at the slow
corner, from ``sb_addr[8]`` of ``u_bank3`` to the SRAM enables. The
shift hold misses lie in the top, between the fabric and core trees,
which both carry ``test_clk`` in shift: ``fabric_rst_n`` into the reset
synchronizers, and the buffer handover toggles into theirs. In every mode the port budgets of the core and test
clocks count from a bank register, because the banks hold most of
their registers.

Each bad input below failed the check for its own reason, on the same
development netlists and in func at the fast corner.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - top SPEF missing
     - fails before any session
   * - bank netlist with one ``sg13g2_buf_1`` renamed ``sg13g2_buf_99``
     - module not found, link fails
   * - bank netlist with its 102 clock tree buffers swapped for
       ``sg13g2_dlygate4sd3_1``
     - bank latency offset 1.02 to 1.26 ns, hold into the banks -1.672
       ns, hold WNS -2.033 ns, fail
   * - func SDC with ``u_scoreboard/no_such_pin``
     - timer warning 363 (pin not found), fail

5.5 Variables
-------------

``make check_flat_timing`` takes the final netlists and each corner's
extraction of the ECO variant of both levels by default. The variables
below select other files.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``, ``FLAT_BANK_NETLIST``
     - ``6_final.v`` of each level
   * - ``FLAT_TOP_SPEF_SLOW``, ``_FAST``, ``_TYP``, and the same for
       ``FLAT_BANK_SPEF``
     - ``6_final_slow.spef``, ``6_final_fast.spef`` and
       ``6_final_typ.spef`` of each level
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift mbist`` and ``slow fast typ``
   * - ``FLAT_JOBS``
     - 2 sessions at a time
   * - ``FLAT_UNANNOTATED_MAX``
     - 0

``make check_flat_timing_fault`` runs func at the fast corner on five
bad inputs, each of which must fail for its own reason: the top's SPEF
missing, the bank's SPEF of the corner not given, a bank netlist with a cell of an unknown type, a bank netlist
whose 102 clock tree buffers are swapped for delay cells
(``sg13g2_dlygate4sd3_1``), and a func SDC with a pin that does not
exist. A sixth, at slow, bounds the crossings at 8 ns in func, and must
fail on a Gray count that could have two bits in flight. The slowed clock demonstrates a timing failure only where
``check_flat_timing`` passes on the same files.

The script can also be tried on a top that is not routed yet.
``FLAT_DEV_TOP_DB`` names a placed database, from which the top's
netlist is written and its parasitics estimated from placement. Such a
run gives figures but never passes, and make never sets it.

5.6 Extraction of each corner
-----------------------------

``make bank_extract`` and ``make top_extract`` extract the level's
``6_final.odb`` of ``FLOW_VARIANT`` once for each corner, in a session
of its own (``flow/lib/extract_corners.tcl``, 8 threads), and write
``6_final_slow.spef``, ``6_final_typ.spef`` and ``6_final_fast.spef``
beside it. They must run after the level's final stage or ECO, and
before ``bank_views`` at ``FLOW_STAGE=6_final``, which reads the
corner's own SPEF.

Every corner is extracted with the platform's rules, as the flow's
``6_final.spef`` is, and its capacitance is then scaled as given below.
This is the sign-off command's own extraction of each corner, so the
flat run and each level's sign-off time the same parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - RC
     - Capacitance factor
   * - slow
     - max
     - 1.12
   * - typ
     - nominal
     - 1.00
   * - fast
     - min
     - 0.88

The factors are the spread of the kit's OpenRCX rule sets for LibreLane
(``max``, ``nom`` and ``min``). Their headers name no corner. The max
set has 10 to 15% more capacitance and 17% more resistance than the
nominal set, so max is the slow corner's RC. The sets themselves were
not used, because OpenRCX reads 2.7 times the platform's capacitance
from the nominal set. With the max set at slow, func missed setup by
8.24 ns and hold by 1.20 ns.

The wall times of the extraction of run 12's ECO databases, with the
top's flow running beside them, are given below in seconds.

.. list-table::
   :header-rows: 1

   * - Level
     - slow
     - typ
     - fast
   * - bank
     - 9
     - 11
     - 12
   * - top
     - 22
     - 21
     - 20

5.7 Liberty revisions
---------------------

``make liberty_compare`` runs ``scripts/flat_timing.sh`` twice on the
same netlists and SPEF, once with the flow platform's standard-cell
Liberty and once with the PDK's own (``FLAT_CELL_LIBRARY_DIR``), in
func, shift and mbist at the slow and fast corners. A mode without an
SDC is left out and named. Each session prints the revision in its
Liberty's header, and the script writes the worst setup and hold slack
of both runs side by side to ``build/flat/liberty/liberty_compare.rpt``.
Flat timing's own verdict is not the comparison's, since the design is
not closed against the later revision. The comparison fails when a
session did not finish or lacks its revision or a figure. It was seen
to fail with an empty Liberty folder and with a time-out of 20 s.

On the final netlists and SPEF of run 17 (release 1.1) the two runs took
276 s with four sessions at a time. The worst slacks are given below in
ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 0.1.3
     - Setup, 0.1.4
     - Hold, 0.1.3
     - Hold, 0.1.4
   * - func
     - slow
     - 0.019
     - -0.224
     - 0.074
     - 0.018
   * - shift
     - slow
     - 3.442
     - 3.424
     - 0.074
     - 0.018
   * - mbist
     - slow
     - 0.019
     - -0.224
     - 0.074
     - 0.018
   * - func
     - fast
     - 2.471
     - 2.468
     - 0.068
     - 0.034
   * - shift
     - fast
     - 4.385
     - 4.374
     - 0.044
     - 0.001
   * - mbist
     - fast
     - 2.471
     - 2.468
     - 0.068
     - 0.034

The figures of revision 0.1.3 equal those of run 17's flat timing. With
revision 0.1.4 flat timing fails on setup at slow in func and mbist. The
worst path is the same in the predictor of every bank, from
``u_predictor.record_valid`` to ``u_predictor.u_datapath/s1_overdue``.
Hold stays met, down to 0.001 ns in shift at fast. On the final
netlists of run 16 (release 1.0) every figure was within 0.010 ns of
these, with the same -0.224 ns of setup at slow. In run 13 the bank of
run 12 alone gave its slowest predictor path (``s6_vel_sign`` to
``s7_vel_mantissa[7]``) -0.165 ns at slow with revision 0.1.4, against
+0.085 ns with 0.1.3.

Release 2.0 is compared by the same target with the grade's design
file, constraints and period (``make grade125_checks``). Repaired
against revision 0.1.3 alone, run 25's levels read setup -0.162 ns at
slow in func and mbist (bank outputs into the scoreboard check, and the
SRAM read data) and hold -0.007 ns at fast in shift (AHB-Lite inputs)
with 0.1.4. Run 26's ECO rounds repair each corner with both revisions,
and the figures below (ns) are those of its final netlists and SPEF.

.. code-block:: text

   mode   corner     setup     setup    change        hold      hold    change
                     0.1.3     0.1.4                 0.1.3     0.1.4
   func   slow       0.109     0.027    -0.082       0.180     0.124    -0.056
   shift  slow       3.204     3.192    -0.012       0.182     0.124    -0.058
   mbist  slow       0.109     0.027    -0.082       0.180     0.124    -0.056
   func   fast       2.047     2.045    -0.002       0.070     0.060    -0.010
   shift  fast       4.252     4.247    -0.005       0.070     0.060    -0.010
   mbist  fast       2.047     2.045    -0.002       0.070     0.060    -0.010

6. Memory BIST on the final netlists
====================================

6.1 Run
-------

The bench ``tests/bist/jpm_bist_tb.sv`` simulates the whole chip from
the final netlists of both levels. The top's netlist holds ``jpm_bank``
as a black box, and the bank's netlist supplies the module for
``u_bank0`` to ``u_bank3``. The cell models are those of section 2.3.
Either netlist may be given as a database instead, and is then written
out with ``scripts/write_netlist.tcl``.

The bench resets both domains, releasing ``fabric_rst_n`` first, and
polls ``STATUS`` until ``CORE_RESET`` is 0. It reads ``ID``, writes
``COMMAND.BIST_START`` and polls ``STATUS`` every 16 fabric cycles until
``BIST_BUSY`` falls. It then reads ``BIST_RESULT``, whose bit 4b+k is
the fail flag of SRAM k of bank b and bits 16 and 17 those of the two
buffers. The fail flags of each bank's own engine are read at its
``bist_done`` and ``bist_fail`` ports.

Probes are bound to every instance of the two macro types, as in
section 2.1, and count the operations at each macro's BIST port. A
write or read is counted at a rising edge of ``A_BIST_CLK`` with
``A_BIST_EN`` and ``A_BIST_MEN`` high, and for the buffers a read of
port B at a rising edge of ``B_BIST_CLK``.

6.2 Pass and fail
-----------------

Each macro gets its own verdict line. A macro passes when every
condition below holds.

.. list-table::
   :header-rows: 1

   * - Macros
     - Condition
   * - all 18
     - its bit of ``BIST_RESULT`` is 0
   * - all 18
     - exactly 2,560 writes and 2,560 reads on port A, which are the five
       writes and five reads of March C- on each of 512 words
   * - bank SRAMs
     - its bank's ``bist_done`` is 1 and the SRAM's bit of ``bist_fail``
       is 0
   * - buffers
     - at least 512 reads on port B

The run fails as a whole when ``ID`` does not read ``EXPECTED_ID``
(section 11), when ``BIST_START`` is refused, when ``BIST_BUSY`` is not
seen right after it, when BIST is still busy after four times 11 x 512
core cycles, when ``BIST_DONE`` is 0 at the end, when
``STATUS.BIST_FAIL`` disagrees with ``BIST_RESULT``, or when the
netlists do not hold exactly 18 macros. The script prints
``FIGURE bist_macros_passed`` and passes only when it is 18.

6.3 Fault
---------

``make check_bist_fault`` sticks one bit of one macro's ``A_DOUT`` at a
value. The probe bound to that macro forces the bit from the start of
the run. The macro, bit and value are set by ``BIST_FAULT_MACRO``
(``u_bank2.u_sram1``), ``BIST_FAULT_BIT`` (17) and ``BIST_FAULT_VALUE``
(1). The target passes only when ``check_bist`` fails, names that macro
as failing and no other, and fails for that reason alone.

6.4 Not covered
---------------

The run has no delays, so timing of the BIST paths is left to the
sign-off's ``mbist`` mode. The macros are the kit's functional models,
so the run shows that every macro's March C- reaches its port and that
a wrong bit at any macro's output reaches that macro's own result bit,
not that a defect inside the array is found. Only the stuck-at fault
above is injected. A reset during BIST is left to the sign-off
testbench.

7. Idle and peak power
======================

7.1 Activity
------------

The activity comes from the sign-off testbench's workload run
(``+test=workload``), compiled unchanged on the same netlists and cell
models as in section 7.1. ``tests/power/jpm_power_tb.sv`` is the top of
the simulation and instantiates the testbench. The workload run prints
its peak window, from the AHB write that starts the sweep to the last
particle at the lanes while the host stream fills a buffer at full
rate, and its idle window of 3,000 ns with the clocks running and no
sweep, write-back or bus traffic.

A first run takes the two windows from its ``FIGURE`` lines and must end
in ``BENCH PASS``. Each window's activity is then the difference of two
SAIF dumps of the same run, both started 200 ns before the window's
start, one ending at the start and one at the end.
``scripts/power_saif_window.py`` subtracts them. A single dump would
not do, because Verilator counts its duration from time 0 and counts a
toggle for every net that is 1 at the first sample, which overstates
idle activity. The script fails unless the dumps differ by exactly the
window and ``core_clk`` toggles 2 x window / 8.695 ns times in it.

7.2 Power
---------

``scripts/power.tcl`` runs in OpenSTA at the typical corner (1.20 V,
25 C). It reads the kit's Liberty for the cells and both SRAM macros,
links the top's netlist with the bank's, and takes the clocks from the
top's clock constraint files, propagated. The top's SPEF is read for
the top and the bank's SPEF once for each bank instance (``read_spef
-path u_bankN``). The window's SAIF is read with the scope
``jpm_power_tb/bench/dut``.

Standard-cell power is the design's total less the power of the 18
SRAM instances, so it holds the clock trees, clock gates and every cell
of both levels. Each bank's figure is that instance's total less its
four SRAMs, and the top's figure is the remainder.

7.3 Pass and fail
-----------------

The check prints ``FIGURE power_peak_mw``, ``FIGURE power_idle_mw`` and
``FIGURE power_idle_pct`` and fails when any condition below holds.

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
   * - idle above 15% of peak
     - the specification's idle limit
   * - fewer than 99% of the pins annotated from the SAIF, in either
       window
     - an unannotated pin would take a default activity
   * - no top SPEF given, or a SPEF that is named but missing
     - the figures would lack parasitics
   * - more than 1% of the nets without parasitics, with a top SPEF given,
       besides the open outputs of spare cells
     - a SPEF of another netlist
   * - the workload run does not pass, or a window check of section 8.1
       fails
     - the activity would not be that of the stated workload

7.4 Not covered
---------------

Only the typical corner is run. SRAM power is excluded and printed for
reference. The simulation has no delays, so glitches are not counted.
The bank's Liberty views are not used, because the bank's netlist is
linked in their place. The flow's netlists leave out the antenna
diodes, which the SPEF still names, so OpenSTA warns about them and
their pin capacitance is not counted.

7.5 Settings
------------

The make variables below name the inputs of both checks. Paths are from
the project's root.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``BIST_TOP_NETLIST``, ``BIST_BANK_NETLIST``
     - ``6_final.v`` of each level in the flow's results folder
   * - ``POWER_TOP_NETLIST``, ``POWER_BANK_NETLIST``
     - the BIST check's netlists
   * - ``POWER_TOP_SPEF``, ``POWER_BANK_SPEF``
     - ``6_final.spef`` of each level in the flow's results folder
   * - ``BIST_FAULT_MACRO``, ``BIST_FAULT_BIT``, ``BIST_FAULT_VALUE``
     - ``u_bank2.u_sram1``, 17 and 1
   * - ``GATES_TIMEOUT``
     - 3,600 s for each step, in place of ``CHECK_TIMEOUT``
   * - ``CHECK_DESIGN``
     - ``design.json``, whose testbench the power check's workload run
       takes. Release 1.1's checks take ``designs/jpm_top_rev2.json``.
   * - ``SPARE_PATTERN``
     - ``spare_*``, the spare cells whose open outputs are counted apart

An empty ``POWER_TOP_SPEF`` runs the top without parasitics, and the
check then fails. Spare cells' outputs drive no wire, so their nets have
no parasitics. On release 1.1's netlists 1,380 of them are counted apart
from the 1,108 other drivers without parasitics (0.82% of 135,520 nets,
as on release 1.0). With a spare pattern that matches nothing
(``SPARE_PATTERN=none_*``) the check fails on 2,488 of 135,520 nets, as
it must. Scratch files go to ``build/checks/bist/`` and
``build/checks/power/``, and a build is kept while the netlists, the
bench and the script are unchanged.

``make power_unannotated`` (``scripts/power_unannotated.tcl``) reads the
same netlists and SPEF in OpenSTA and sorts the drivers without
parasitics by kind. On release 1.1 the 1,108 are 1,066 clock tree dummy
loads (306 in the top and 190 in each bank), 26 input ports that reach
no logic and the open ends of 16 buffer chains in the top. None of them
has a load, so none has a wire to extract. The script also lists the 61
top buffers that drive only open outputs or each other, and gives the
57 drivers that OpenSTA reads as partially annotated, which the check
does not judge. It writes to ``build/checks/power_unannotated/``.

8. Current density
==================

8.1 Measurement
---------------

The specification holds the DC current density in every strap and via
of the supply grid to 70% of the technology LEF's limit at 1.25 times
peak-workload power. The sign-off command solves the static drop of
each supply net but does not judge current density. Its ir check
writes, for each resistor of its grid model, the layer and position of
both nodes and the current in amperes (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``). ``scripts/current_density.py`` reads these
files for one level together with the technology LEF and the routed
database that the run names among its inputs in ``report.json``. The
database must still have the SHA-256 that the run recorded.

A metal segment is judged on its current divided by the width of its
wire across the segment. The supply wires, block pins, via enclosures
and macro pins of the net are read from the database with OpenROAD.
Along each piece of a segment the widest single shape covering it
gives the width, and the narrowest piece counts for the segment, so
overlapping shapes are never added together.

A via is judged on its current divided by its cuts. The file does not
give cuts, so they are found from how the solver builds its model. A
via smaller than the solver's node pitch (10 um, or ten tracks of
either layer when that is less) is one resistor with all its cuts, and
a larger via is a resistor per cut. Nodes within half the node pitch
of each other on one shape are then merged. A row of the file can
therefore stand for several small vias, whose cuts are added, or for a
part of a large via. Each small via is matched to the nearest row whose
nodes are in reach and on the via's own shapes. A large via is judged
on the sum of its rows over all its cuts, or on one of its rows over
the cuts in that row's reach when that gives the higher density. The
check fails when a via finds no row or a row finds no via.

The currents are multiplied by 1.25. The ir check runs at the power of
the workload run, over the window that the configuration's ``[power]``
table gives. The check reads that window from the run's own command
line in ``activity/run.log.cmd`` and requires it to be the bench's peak
window (``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` in
``activity/run.log``). At that power 1.25 is the specification's
margin. The power that the solver used is printed from
``ir/NET.log``, and ``report.json`` gives it as ``power_mw`` when the
power check was part of the run.

8.2 Limits
----------

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the kit's
technology LEF, in mA per um of width for metals and mA per cut for
vias. The flow's copy of the LEF carries the same values. The LEF
states no temperature, and its values are used as given.

.. list-table::
   :header-rows: 1

   * - Layer
     - Type
     - LEF limit
     - 70% of it
   * - Metal1
     - metal
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - metal
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - metal
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - metal
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - cut
     - 0.4 mA/cut
     - 0.28 mA/cut
   * - TopVia1
     - cut
     - 1.4 mA/cut
     - 0.98 mA/cut
   * - TopVia2
     - cut
     - 10 mA/cut
     - 7 mA/cut

``Cont`` has no limit and carries no supply wiring. The LEF gives
every limit as a single value. A limit given as a table by width or
cut area is not read, and the check then fails.

8.3 Pass and fail
-----------------

``make check_current_density`` runs the bank and then the top on the
ir folders in ``CURRENT_BANK_IR`` and ``CURRENT_TOP_IR``, by default
those that ``signoff run signoff/NAME.toml`` writes. For each level
the script prints the worst element of every layer (net, place,
current, width or cuts, density, limit and share of the limit) and
``FIGURE current_density_pct_max`` with the highest share. A level
fails in any of these cases:

* an element is above 70% of its limit,
* the ir power was not taken over the peak window,
* a folder, ``report.json``, a net's current file or the database is
  missing, or the database has changed since the run,
* the ir check did not run to its end,
* a row cannot be read,
* a layer that carries a net's wiring has no row in its file,
* a segment lies on no supply shape, or a via and a row cannot be
  matched,
* a layer that carries current has no limit, unless ``CURRENT_EXEMPT``
  names it with a reason (``LAYER=reason``, entries separated by
  semicolons).

``make check_current_density_fault`` copies the bank's run, spoils one
input at a time and requires each copy to fail with its own message,
after the untouched copy has given a figure without any of them.

8.4 Not covered
---------------

Segments inside the standard cells' own supply pins are left out and
counted, because the solver spreads a cell's current evenly over its
pin shapes. The rails that these pins abut are judged. The bank's
TopMetal1 straps are its pins, which the bank's run holds at the supply
along their whole length, so they carry no current at that level. Their
current is found at the top, where the banks' pin shapes are part of
the top's grid. Current inside a macro beyond its pin shapes, signal
nets, and RMS or peak current limits are not checked. Within a large
via the share of each cut is not known, so a hot cut at the edge of an
array can be above the figure.

8.5 Results
-----------

The figures below are from commit a7ed126. The bank was checked on a
copy of its routed database (``build/snap07/6_final.odb``) with the
signoff ir check run alone (``--only ir``, two threads, about 5.5 min
each) and the script taking 40 s. The top has no routed database yet
and was not checked, so ``make check_current_density`` fails at the top.

Two power settings were run on the bank, as the table below shows. The
committed configuration has no ``[power]`` window, so its power is the
average over the whole workload run, a tenth of the peak window's. The
second run added ``from_ns = "peak_start_ns"`` and ``to_ns =
"peak_end_ns"``.

.. list-table::
   :header-rows: 1

   * - Bank run
     - Window
     - Power
     - Highest share
     - Result
   * - configuration as committed
     - whole run, 0 to 363 us
     - 3.09 mW
     - 10.84% (Metal1)
     - fail, not the peak window
   * - with the peak window
     - 328.854 to 342.409 us
     - 29.4 mW
     - 14.27% (Metal1)
     - pass

The run with the peak window was repeated with the power check
(``--only power,ir``), which gave ``power_mw`` 29.42 in ``report.json``
and the same 14.27%. The worst element of each layer in that run is
listed below, with the currents already multiplied by 1.25.

.. list-table::
   :header-rows: 1

   * - Layer
     - Elements
     - Worst at (um)
     - Current (mA)
     - Width or cuts
     - Share of limit
   * - Metal1
     - 194,614
     - VDD rail, (586.580, 287.280) to (588.615, 287.280)
     - 0.0628
     - 0.44 um
     - 14.27%
   * - Via1 to Via4
     - 3,677 (Via4 8,173)
     - VDD stack at (677.400, 287.280)
     - 0.0570
     - 10 cuts
     - 1.42%
   * - Metal4
     - 4,496
     - VDD SRAM pin, (409.915, 865.170) to (409.915, 875.790)
     - 0.0124
     - 2.81 um
     - 0.22%
   * - Metal5
     - 6,322
     - VDD strap, (221.400, 797.130) to (224.025, 797.130)
     - 0.0093
     - 2.0 um
     - 0.23%
   * - TopVia1
     - 6,057
     - VDD stack at (677.400, 287.280)
     - 0.0570
     - 4 cuts
     - 1.02%
   * - TopMetal1
     - 6,283
     - pins held at the supply
     - 0.0000
     - 4.0 um
     - 0.00%

Of the Metal1 segments 14,342 (VDD) and 12,190 (VSS) lie inside cells'
own pins and were left out. ``make check_current_density_fault`` took
3 min. The check was seen to fail on each bad input
that the table below gives. The bad inputs were scratch copies of the
bank's run and are not kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - the via row with the largest current multiplied by 10,000
     - Via1 at 10,219% of its limit, fail
   * - a current that is not a number
     - the row cannot be read, fail
   * - a technology LEF without the Via2 limit
     - Via2 has no limit and is not exempt, fail
   * - the VSS current file removed
     - no current file for VSS, fail
   * - no ir folder for the top
     - folder not found, fail

9. Results of latency, four-state and scan runs
===============================================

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

10. Results of BIST and power runs
==================================

The figures below are from commit 9e4c9cc. The final netlists of
both levels did not exist yet, so the runs took the nearest ones at
hand. The bank was a routed database with routing violations still
open, with its netlist and its extracted SPEF. The top was its
database after clock tree synthesis, with its netlist written out and
no SPEF, since it was not yet routed. The power figures are therefore
estimates, and ``check_power`` fails on the missing top SPEF alone. No
run took more than three threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
     - Time
   * - ``check_bist``
     - 18 of 18 macros pass, ``BIST_RESULT`` 0, BIST about 5,680 core
       cycles
     - 18 macros
     - pass
     - 9 min, almost all of it the Verilator build
   * - ``check_bist_fault``
     - ``A_DOUT[17]`` of ``u_bank2.u_sram1`` stuck at 1 gives
       ``BIST_RESULT`` 0x00200, 17 of 18 macros pass
     - only the faulty macro fails
     - pass
     - under 1 min after ``check_bist``
   * - ``check_power``
     - peak 126.9 mW, idle 6.78 mW, idle 5.34% of peak, every pin
       annotated in both windows
     - 15%
     - fail, no top SPEF
     - 17 min, of which 14 min the Verilator build

The workload run passed on these netlists with a sweep of 1,560 core
cycles. Its peak window ran from 328,853.7 ns to 342,409.3 ns and its
idle window from 345,733.7 ns to 348,733.7 ns. In the peak window
518,663 of 736,422 dumped signals toggled, and in the idle window
2,038, nearly all of them on clock nets. The power of each level is
given in the table below, in mW. OpenSTA found 25,919 of 130,025 nets
without parasitics and 1,298 partly annotated, as expected with the top
unrouted.

.. list-table::
   :header-rows: 1

   * - Level
     - Peak
     - Idle
   * - top (own cells)
     - 18.67
     - 3.49
   * - each bank
     - 27.03 to 27.15
     - 0.82
   * - four banks
     - 108.28
     - 3.29
   * - all standard cells
     - 126.94
     - 6.78
   * - 18 SRAM macros, excluded
     - 10.88
     - 0.01

At idle, OpenSTA puts 79% of the power in the clock group, and the
top's own cells take 3.49 of the 6.78 mW. Both figures still lack the
top's wire capacitance.

10.1 Bad inputs
---------------

Each check was seen to fail on a bad input, as given below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``check_bist``
     - ``A_DOUT[3]`` of ``u_buffer1`` stuck at 0
     - ``BIST_RESULT`` 0x20000, ``u_buffer1`` fails alone, fail
   * - ``check_bist``
     - the top's netlist given as the bank's
     - no module ``jpm_bank``, fail before simulation
   * - ``check_power``
     - the two windows swapped, so that idle takes the sweep's activity
     - idle 1,872% of peak, fail
   * - ``check_power``
     - SAIF read with the scope ``jpm_power_tb/bench``, one level too high
     - no pin annotated in either window, fail
   * - ``check_power``
     - the bank's SPEF given as the top's
     - 21,231 of 130,025 nets without parasitics, fail
   * - both
     - a netlist or a named SPEF that does not exist
     - fail before simulation

The windows are swapped with ``POWER_SWAP_WINDOWS=1`` and the scope is
changed with ``POWER_SAIF_SCOPE``. Both are kept in the script for
such runs.
11. Netlist runs
================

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
   * - ``SPARE_PATTERN``
     - scan, floorplan
     - instance names of spare cells (``spare_*``)
   * - ``EXPECTED_ID``
     - latency, BIST, BIST clear
     - value that ``ID`` must read, in hex (``4A504D01`` for release
       1.0, ``4A504D02`` for release 1.1, ``4A504D03`` for release 1.2
       and by default in ``check_bist_clear``)
   * - ``CHECK_THREADS``, ``CHECK_TIMEOUT``
     - all
     - Verilator build threads (3) and the time-out of each step (900 s)

For example, the final netlists are checked with
``make check_latency NETLIST="bank.v top.v"`` and
``make check_scan SCAN_BANK_DB=... SCAN_TOP_DB=...``.

Both ID checks pass with the default on release 1.0, the latency check
on the RTL and the BIST check on the final netlists of run 16. With
``EXPECTED_ID=4A504D02`` both fail on the same inputs (``ID reads
4a504d01, not 4a504d02``). The latency check passes with that value on
a copy of the RTL whose ``ID`` reads 0x4A504D02, made outside the
repository, and both checks pass with it on the final netlists of run 17
(release 1.1).

12. Floorplan and chains
========================

``make bank_check_floorplan`` and ``make top_check_floorplan`` read the
level's database of ``FLOW_VARIANT`` at ``FLOW_STAGE`` and print one
line for each rule of the floorplan, the pins, the supply grid and the
scan chains. Each chain is walked from its ``scan_in`` port along the
scan inputs, and its rule gives its register count and lockup latches.
At the top the count is that of the top's own segment after the bank's
chain. Every scan register whose name does not match ``SPARE_PATTERN``
must be on a chain, and no spare may be. The spares are counted for the
level, and at the top that count covers the top's own cells, since the
bank is an abstract there.

``make bank_check_floorplan_fault`` and ``make top_check_floorplan_fault``
give the check two bad inputs, each of which must fail it. The first is
a copy of the database with one more ``sg13g2_sdfrbpq_1``
(``loose_scan_register``, written by ``scripts/plant_scan_register.tcl``
to the variant ``floorplan_fault``), which fails the rule that every
register is on a chain. The second is the database itself with
``SPARE_PATTERN`` set to ``u_*bist*``, which takes in chain registers
and fails the rule that spares are off the chains.

The table below gives the runs on the final databases of run 16
(release 1.0) and run 17 (release 1.1), and on copies with spare cells
tied off, made outside the repository. The copies hold three spare scan registers in the bank
and five in the top, and the top's copy holds one more register in
chain 2 ahead of ``u_regs.bist_done``, which stands in for the
``CREDIT_STALL`` register of release 1.1. The scan check ran on netlists
made the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank
     - Top
     - Result
   * - floorplan, run 16
     - chains of 1,221 and 1,221, no spare
     - segments of 329, 328, 266, 265, 297, 297, 303 and 302, no spare
     - pass
   * - floorplan, run 17
     - chains of 1,221 and 1,221, 44 spares
     - segments of 329, 328, 267, 265, 297, 297, 303 and 302, 54 spares
     - pass
   * - floorplan, with spares
     - chains of 1,221 and 1,221, 3 spares
     - chain 2 segment 267, the others unchanged, 5 spares
     - pass
   * - scan, run 16
     - 1,221 and 1,221
     - 1,550, 1,549, 1,487, 1,486, 1,518, 1,518, 1,524 and 1,523
     - pass
   * - scan, run 17
     - 1,221 and 1,221, 44 spares
     - 1,550, 1,549, 1,488, 1,486, 1,518, 1,518, 1,524 and 1,523, 230
       spares (54 in the top and 44 in each bank)
     - pass
   * - scan, with spares
     - 1,221 and 1,221, 3 spares
     - chain 2 at 1,488, the others unchanged, 17 spares (5 in the top
       and 3 in each bank)
     - pass
   * - ``check_scan_fault``
     - 2,443 and 2,415 registers off the spare pattern against 2,442 on
       chains
     - not run
     - both fail, target passes
   * - floorplan fault targets
     - 2,442 of 2,443 chained, and 27 spares on chains
     - 2,387 of 2,388 chained, and 155 spares on chains
     - all fail, targets pass


13. Spare cells
===============

13.1 Used and free cells
------------------------

``scripts/spare_layout.tcl`` reads a level's final database and writes
one row for each spare cell (``spare_gNN_*``) with its place and state.
A cell is free when every input is on a net driven by a tie of its own
group and its output reaches no load. Antenna diodes are not counted as
loads, because the router can add one to any net. Every other cell is
used, and its row gives each input that is not on its group's ties,
with the net, and the pins and ports that its output drives. A tie is
used once its net reaches a pin outside its group, since a fix has then
taken its constant. ``make spare_table`` gives the used and free cells
of each level and group, and ``make spare_nearest`` offers free cells
alone.

``make spare_check`` fails unless the used cells of both levels are
exactly those in ``SPARE_EXPECT_USED``, given as LEVEL/INSTANCE and
separated by spaces. The list is empty by default. ``SPARE_VARIANT``
chooses the top's database, and the bank stays at ``rev2`` unless
``SPARE_VARIANT_bank`` is given, because release 1.2 changes the top's
metal alone. Release 1.2 is therefore checked with
``SPARE_VARIANT=rev3`` and the list of the spares that its fix takes.

13.2 Bad input
--------------

``make spare_used_fault`` writes a copy of the top's database with
``scripts/plant_used_spare.tcl``, in which four cells of one group
(``SPARE_FAULT_GROUP``, by default ``spare_g09``, which release 1.2
leaves free) are taken, each in its own way. The design nets are the two nearest the
group that have a load on a logic cell. The edits change connections
alone and leave the wires as they were, so the copy serves this check
and no other. The cells taken are given below.

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Part of the test that must see it
   * - ``spare_g09_inv_0``
     - ``A`` on the first design net, ``Y`` driving a pin taken off
       that net
     - inputs and output
   * - ``spare_g09_nand2_0``
     - ``B`` on the first design net, ``Y`` open
     - inputs
   * - ``spare_g09_nor2_0``
     - inputs tied, ``Y`` driving a pin taken off the second design net
     - output
   * - ``spare_g09_buf_0``
     - ``A`` on the net of ``spare_g10_tie_0``
     - own group's ties
   * - ``spare_g10_tie_0``
     - lent to ``spare_g09_buf_0``
     - ties

The target lists every free cell of the copy near the group's middle
and requires that none of the four is offered and that the group's
other eight are. ``spare_table`` must count five used cells at the top
and list each of them, and ``spare_check`` must fail with none expected,
naming all five, and pass with the five expected. Cells that the
database's own fixes use are read from it first and stay expected, so
the target also runs on release 1.2's top with a group that its fixes
leave free (``SPARE_FAULT_GROUP`` and ``SPARE_FAULT_OTHER``). The plant
fails on a group whose cells drive a net already.

13.3 Results
------------

On release 1.1's final databases (run 17) both levels have every spare
free, 264 of 374 cells in the bank and 324 of 459 at the top, the rest
being ties, and ``make spare_check`` passes with none expected. On
release 1.2's (run 19) the top has 3 used cells, all in ``spare_g07``,
and 321 free, and ``make rev3_spare_check`` passes with those three
expected. The results of the bad input are given below. The first six
rows were run on release 1.1's top, when the target's groups were
``spare_g07`` and ``spare_g08``.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - ``make spare_used_fault``
     - 8 free cells of ``spare_g07`` offered and none of the four, 5 used
       cells at the top, ``spare_check`` fails on
       ``jpm_top/spare_g07_buf_0 is used, but not expected`` and passes
       with the five expected, target passes in 6 s
   * - the same, with the used test reading the output alone
     - ``spare_nearest offers spare_g07_nand2_0, which is used``, fail
   * - the same, with the used test reading the inputs alone
     - ``spare_nearest offers spare_g07_nor2_0, which is used``, fail
   * - the same, with a tie of any group accepted
     - ``spare_nearest offers spare_g07_buf_0, which is used``, fail
   * - ``make spare_used_fault`` with the planted copy as
       ``SPARE_DB_top``, ``SPARE_FAULT_GROUP=spare_g10`` and
       ``SPARE_FAULT_OTHER=spare_g11``
     - 10 used cells at the top, 5 of them before, target passes
   * - the same, with the default groups
     - ``spare_g07_inv_0 drives a net already``, plant fails
   * - ``make spare_used_fault`` on release 1.2's top (run 19), groups
       ``spare_g09`` and ``spare_g10``
     - 8 used cells at the top, 3 of them before, ``spare_check`` fails
       on ``jpm_top/spare_g07_nand2_0 is used, but not expected`` with
       none expected and passes with the planted cells expected, target
       passes
   * - the same with ``spare_g07``, whose cells release 1.2 uses
     - ``spare_g07_nand2_0 drives a net already, so choose another
       group``, plant fails

The three weakened tests were scratch edits of ``spare_layout.tcl``,
and the copy stood in for a release whose fixes use spares. Neither is
kept.

13.4 Coverage
-------------

Release 2.0 requires every standard cell of both levels to lie within
150 um of a spare group that holds a free NAND2, NOR2, inverter and
flip-flop (Dalkeith-JPM architecture, section 11). ``make
spare_coverage`` reads the final databases of ``SPARE_COVER_VARIANT``
(``grade125_eco`` by default) with ``scripts/spare_layout.tcl``, which
also writes the middle of each standard cell, with fillers, decaps,
antenna diodes and spares left out. A group serves while it holds at
least one free cell of each of the four kinds, free as in section 13.1.
``scripts/spare_coverage.py`` bins the cells into tiles of 10 um and
measures from each tile's centre the Manhattan distance to the farthest
of a serving group's nearest free cells of the four kinds, each taken at
its middle. The nearest serving group gives the tile's distance. The
check prints the worst tile of each level with its place and group, and
fails when any tile is over ``SPARE_COVER_UM`` (150 um), when no group
serves, or when a database cannot be read. Note that a cell in a tile's
corner can lie up to 10 um further than its tile reads.

With ``SPARE_COVER_UM`` set, ``flow/lib/spare_cells.tcl`` places the
groups beside the named units as before and then adds groups one at a
time, each at the candidate place that reaches most of the tiles still
over the distance. The candidates are every other tile centre near the
logic, and each must have room by the rule of the other groups within
24 um. A candidate reaches the distance less the largest extent of a
group placed so far, and after each group every tile is measured as the
check measures it. A place without room is not tried again, and tiles
that no candidate with room reaches are left over the distance with a
warning (FLW-0990), so that the ECO completes and the check fails.
Release 2.0's last ECO round of each level (the bank's second and the
top's fifth) runs the script with 150 um. Unset, the script wrote the
same database, DEF, table and log as before on release 1.0's final bank
and top, so releases 1.1 and 1.2 are rebuilt unchanged.

``make spare_coverage_fault`` runs the check on release 1.2's bank
(``SPARE_DB_bank``), whose groups lie beside the controller and the
lanes alone, and passes only when the check fails there with its worst
distance and a count of tiles over the limit. The results are given
below. The trial databases are release 1.2's RTL placed at 8.0 ns
(``trial125``, ``3_place``), on which the script was run with
``SPARE_SLACK_MARGIN=-0.5``, since several hundred paths there miss
setup by more than the default margin and the rows that they keep clear
leave no room for the first group beside the controller.

.. list-table::
   :header-rows: 1

   * - Database
     - Groups
     - Spare cells
     - Share of cells
     - Worst distance
     - Outcome
   * - release 1.2's bank
     - 22
     - 374
     - 1.47%
     - 735.9 um at (1279.8, 8.8)
     - 3,835 tiles over, fail, so ``spare_coverage_fault`` passes
   * - release 1.2's top
     - 26 of 27 serve
     - 459
     - 1.48%
     - 999.2 um at (2168.5, 1997.7)
     - 4,413 tiles over, fail
   * - trial bank without coverage
     - 21
     - 357
     - 1.49%
     - 819.4 um at (1339.8, 8.8)
     - 3,708 tiles over, fail
   * - trial bank with 150 um
     - 46
     - 782
     - 3.27%
     - 225.6 um at (1339.8, 968.8)
     - 109 tiles over, fail
   * - trial top without coverage
     - 25
     - 425
     - 1.50%
     - 1030.8 um at (1388.5, 1997.7)
     - 4,951 tiles over, fail
   * - trial top with 150 um
     - 64
     - 1,088
     - 3.83%
     - 149.5 um at (1728.5, 1367.7)
     - pass

The tiles left over in the trial bank lie in its north-east corner,
beside the lanes' output registers. There, every window of 50 um by
five rows within 150 um of the corner holds about 30 to 170 free sites and at
most one gap as wide as the spare flip-flop (16.8 um), against the 207
sites and two gaps that a group needs. The corner therefore needs room
set aside at placement, since the ECO does not move the routed cells.

The coverage placement was also run as the edit of an ECO round
(``flow/lib/eco.tcl``) on release 1.0's final bank. It added 27 groups
to the 22 beside the units, 833 spares in all (3.27%), and the round
ended with no router marker or antenna violation, slow setup at
+0.002 ns against +0.006 ns before, and hold met. The check read the
same worst distance on the result as the script (240.0 um, in the same
corner, with 55 tiles over), so the ECO's legalization left the groups
in place.

14. Clear of BIST_DONE after a failing run
==========================================

14.1 Run
--------

From release 1.2 a 1 in bit 2 of ``STATUS_CLEAR`` clears ``BIST_DONE``,
so ``BIST_FAIL`` reads 0 with it, while ``BIST_RESULT`` keeps the last
run's flags (section 7.3 of the interface specification). The sign-off
testbench cannot make a macro fail, so ``BIST_RESULT`` is 0 in all of
its runs, and a clear that also cleared ``BIST_RESULT`` would pass them.
``make check_bist_clear`` checks the clear after a failing run with the
BIST bench of section 6, which can stick a macro's output bit.

Release 1.2's bench is release 1.0's with ``eco/rev3/03_bist.patch``
applied in the patched copy (``build/eco/rev3/tests/bist``), and
``tests/bist`` stays as it is for releases 1.0 and 1.1. The patched
bench follows the BIST procedure of the integration notes (section 6).
It polls ``STATUS`` until ``BIST_BUSY`` is 0, reads ``STATUS`` once
more and then ``BIST_RESULT``, writes ``STATUS_CLEAR`` with only bit 2
set, and reads ``STATUS`` and ``BIST_RESULT`` again. Every run of the
check sticks ``A_DOUT`` bit ``BIST_FAULT_BIT`` of ``BIST_FAULT_MACRO`` at
``BIST_FAULT_VALUE``, as in section 6.3, so the run fails on that macro.

The check makes the runs given below, selected by ``BIST_CLEAR_RUNS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Cell models
   * - ``rtl``
     - the RTL of ``CHECK_DESIGN``, by default release 1.2's patched copy
       with the bank RTL (``designs/jpm_top_rev3.json``)
     - ``tests/models``
   * - ``netlist``
     - ``BIST_TOP_NETLIST`` and ``BIST_BANK_NETLIST``, by default release
       1.2's final top netlist (``rev3``) and release 1.1's final bank
       netlist (``rev2``)
     - those of section 2.3

Each run is built in ``build/checks/bist_clear/RUN/`` and the build is
kept while its sources are unchanged.

14.2 Pass and fail
------------------

The bench checks the reads below, and each check prints its own line
``BIST ERROR`` followed by the message given.

.. list-table::
   :header-rows: 1

   * - Read
     - Condition
     - Message
   * - ``STATUS`` after the poll
     - ``BIST_DONE`` is 1
     - ``STATUS ... at the end, without BIST_DONE``
   * - ``STATUS`` after the poll
     - ``BIST_FAIL`` is 1 exactly when ``BIST_RESULT`` is not 0
     - ``STATUS.BIST_FAIL ... disagrees with BIST_RESULT ...``
   * - ``BIST_RESULT``
     - the faulty macro's bit is 1
     - ``BIST_RESULT ... without the bit of the faulty ...``
   * - ``STATUS_CLEAR`` write
     - OKAY response
     - ``STATUS_CLEAR answered ERROR``
   * - ``STATUS`` after the clear
     - ``BIST_DONE`` is 0
     - ``after the clear: STATUS ... with BIST_DONE``
   * - ``STATUS`` after the clear
     - ``BIST_FAIL`` is 0
     - ``after the clear: STATUS ... with BIST_FAIL``
   * - ``STATUS`` after the clear
     - every other bit as before the clear
     - ``after the clear: STATUS ..., not ... in its other bits``
   * - ``BIST_RESULT`` after the clear
     - as before the clear
     - ``after the clear: BIST_RESULT ..., not ... as before``

A run passes when the fault was applied, all 18 macros have a verdict
of section 6.2, the faulty macro fails and no other does, the bench
reached the clear, and the bench reports no error. The errors of section
6.2, ``ID`` included, count as well. A failed run names the number of
bench errors and the first of them, for example ``netlist: bench errors
2, the first: after the clear: STATUS 0000008c with BIST_DONE``. The
check passes when every run passes.

14.3 Bad inputs
---------------

``make check_bist_clear_fault`` requires the check to fail on each bad
input below with the message given. ``EXPECTED_ID`` is set to the
revision of each input, so that the run reaches the clear and does not
stop at ``ID``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Required message
   * - a copy of release 1.2's RTL whose clear also clears
       ``BIST_RESULT``
     - ``rtl``
     - ``bench errors 1, the first: after the clear: BIST_RESULT``
   * - release 1.1's RTL (``designs/jpm_top_rev2.json``), whose clear
       does nothing, ``ID`` 0x4A504D02
     - ``rtl``
     - ``bench errors 2, the first: after the clear: STATUS ... with
       BIST_DONE``
   * - release 1.1's final netlists of both levels, ``ID`` 0x4A504D02
     - ``netlist``
     - as for release 1.1's RTL

The copy is written to ``build/checks/bist_clear_fault/rtl/`` from the
patched copy by one added line in the register file, with a design file
beside it that names it in place of the patched file. The netlists are
those of ``FINAL_TOP_DIR`` and ``FINAL_BANK_DIR``, by default the
``rev2`` results of each level, and are run only when
``BIST_CLEAR_RUNS`` holds ``netlist``.

14.4 Not covered
----------------

The clear is written well after the run has ended. A clear in the cycle
in which ``BIST_BUSY`` falls, where the set must win (section 9 of the
interface specification), is left to the sign-off testbench. So are a
clear of other bits, which must leave ``BIST_DONE``, and a reset during
the run. Only one stuck-at fault is injected. A netlist run has no
delays, as in section 6.4.

14.5 Settings
-------------

The make variables of the check and their defaults are given below.
Values given on the command line take precedence.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``BIST_CLEAR_RUNS``
     - ``rtl netlist``
   * - ``CHECK_DESIGN``
     - ``designs/jpm_top_rev3.json``
   * - ``EXPECTED_ID``
     - ``4A504D03``
   * - ``FINAL_TOP_DIR``, ``FINAL_BANK_DIR``
     - the ``rev3`` results of the top and the ``rev2`` results of the
       bank, which give ``BIST_TOP_NETLIST`` and ``BIST_BANK_NETLIST``
   * - ``BIST_FAULT_MACRO``, ``BIST_FAULT_BIT``, ``BIST_FAULT_VALUE``
     - as in section 7.5
   * - ``BIST_CLEAR_OUT``
     - ``build/checks/bist_clear``

14.6 Results
------------

The runs below were made on release 1.2's RTL as patched by
``eco/rev3/01_rtl.patch``, and with ``BIST_CLEAR_OUT`` and the netlists
given on the command line. Release 1.2's final top netlist did not
exist yet, so the netlist run took release 1.2's synthesized top
(``rev3/1_2_yosys.v``) with release 1.1's final bank netlist. It stands
in for no run on the final netlist. Every build took three threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
     - Result
     - Time
   * - ``rtl``, release 1.2
     - ``STATUS`` 0x08C before and 0x080 after the clear,
       ``BIST_RESULT`` 0x00200 both times, 5,676 core cycles
     - pass
     - 3 min, nearly all of it the build
   * - ``netlist``, release 1.2's synthesized top, release 1.1's bank
     - as on the RTL
     - pass
     - 4 min, nearly all of it the build

The bad inputs failed as the table below gives, and
``check_bist_clear_fault`` passed in 10 min, of which the three builds
took nearly all. Both runs of ``check_bist_clear`` together took 7 min.
With the default netlists the netlist run fails, because release 1.2's
final top netlist does not exist yet (``file ... not found``).

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - copy whose clear also clears ``BIST_RESULT``
     - ``STATUS`` 0x080 after the clear, but ``BIST_RESULT 00000000, not
       00000200 as before``, fail
   * - release 1.1's RTL
     - ``STATUS 0000008c with BIST_DONE`` and ``with BIST_FAIL`` after
       the clear, ``BIST_RESULT`` kept, fail
   * - release 1.1's final netlists (run 17)
     - as on its RTL, fail

15. Proof of the scoreboard check
=================================

15.1 Run
--------

From release 2.0 the scoreboard compares each bank's next read address
one cycle ahead and registers one match bit per entry, and the hold in
the read's cycle is the OR of those bits under the live bits of that
cycle. ``make check_scoreboard`` proves with SymbiYosys that this hold
equals the release 1 check, the compare of the bank's address register
with every live entry of its bank, in every reachable state.

The harness ``tests/formal/jpm_scoreboard_formal.sv`` clocks the
scoreboard through ``jpm_clock_gate`` and the project's model of the
kit's clock gate, as in the top, and the core clock toggles at every
solver step (``multiclock on``). Each bank is modelled by its request
and address registers, loaded at every core edge from the values that
it presents on ``sb_req`` and ``sb_addr``, which are free. The
allocation, close, drain and release inputs are free, and both resets
are asserted and released at any step. Only the rules below are
assumed.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - inputs other than the resets change only at a rising core edge
     - they come from core clock registers
   * - both resets are asserted at the first step, and a bank reset
       comes only with a flush
     - a core reset resets the banks and flushes the write-back path at
       once, and the flush ends later
   * - no allocation while 96 (``SB_DEPTH``) entries are pending
     - the ingest takes a first beat only with a free credit
   * - no close ahead of its allocation
     - the close follows on the same channel, or comes with it for a
       one-beat record
   * - the conditions of ``a_take_ready``, ``a_void_settled``,
       ``a_one_release`` and ``a_done_drained``
     - the drain and the banks keep the rules that the scoreboard
       asserts

The ``prove`` task of ``tests/formal/jpm_scoreboard.sby`` is
k-induction over three solver steps (a core cycle and a half) with
Yices. The property is ``hold_equals_direct`` and the
scoreboard's own ``a_hold_direct``. The invariants that make it
inductive are asserted beside it: the pointers lie in the table in the
order head, drain, close, tail with at most ``SB_DEPTH`` pending, an
entry is live for at most one bank and exactly while it lies between
head and tail, the registered requests equal the banks' registers while
an entry is live, and the match bit of a live entry equals the compare
of its address with its bank's address register.

15.2 Pass and fail
------------------

The check passes only when SymbiYosys reports ``DONE (PASS)``. A
counterexample, an induction that is not decided, an error or a
time-out (``CHECK_TIMEOUT``, 900 s) fails it. Files go to
``build/checks/formal/``.

15.3 Depth
----------

``SCOREBOARD_DEPTH`` sets the depth of the proof, 24 by default. The
RTL and the harness take ``SB_DEPTH`` as a parameter, and every rule
and invariant is written for one entry or for the distances between
pointers. At 24 entries, as at 96, the index has unused codes and the
OR tree is padded, so the check proved at 24 is the design at 96 with
fewer entries. It is not a proof over every depth. The runs are given
below, each on three threads at most.

.. list-table::
   :header-rows: 1

   * - ``SB_DEPTH``
     - Result
     - Time
   * - 8
     - proved
     - 4 s
   * - 12
     - proved
     - 11 s
   * - 16
     - proved
     - 24 s
   * - 24
     - proved
     - 89 s
   * - 32
     - base case passed, induction not decided in 15 min
     - time-out
   * - 96
     - base case passed, induction not decided in 40 min with Yices,
       and abc pdr not decided in 40 min
     - time-out

15.4 Bad input
--------------

``make check_scoreboard_fault`` runs the same proof on a copy of the
scoreboard whose entries compare their old address, not
``alloc_index``, at the edge that allocates them. It also runs the
``trace`` task of the same file there, a search of eight steps from
reset, so that the failure is shown on a reachable trace and not only
in the induction step. The check passes only when both fail with
``hold_equals_direct`` among the failed assertions. The trace fails at
step 3, one core cycle after an allocation, and ``a_hold_direct`` at
step 5. The whole check takes a few seconds.

16. Bank control
================

16.1 Run
--------

Sign-off's testbench reaches the bank only through the top, where
several of the bank's own rules cannot be seen: what its pins and clock
gates do in the cycle in which ``rst_n`` falls, whether its SRAM clock
stays gated while it is idle, and whether ``ctl_busy`` holds while the
last particle waits at a stalled lane. ``make check_bank_control`` runs
the speed grade's bank RTL (``designs/jpm_bank_125.json``) alone in
Verilator, in ``tests/bank_control/jpm_bank_control_tb.sv``, at the
8.0 ns clock (``BANK_CONTROL_PERIOD``). The bench drives the bank's
ports and reads a few internal nets of the RTL, so it runs on the RTL
only.

The run is made of the steps below, each followed by 40 idle cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
   * - 1
     - ``rst_n`` low for five cycles from the start
   * - 2
     - 32 records written, one every two cycles
   * - 3
     - a sweep with the lane ready, and ``rst_n`` asserted a quarter
       cycle after the edge of the sweep's 20th read and held for four
       cycles
   * - 4
     - a sweep with ``fa_ready`` low, and ``rst_n`` asserted in the same
       way 60 cycles later, with a particle held at the lane
   * - 5
     - a whole sweep with ``fa_ready`` high in one cycle of 24, until
       ``ctl_busy`` falls
   * - 6
     - memory BIST

Each of the nine clock gates of the bank has its own watcher
(``tests/bank_control/jpm_bank_gate_watch.sv``) on its gated clock.

16.2 Pass and fail
------------------

The bench checks the rules below. Each prints a line ``BANK ERROR``
with the message given.

.. list-table::
   :header-rows: 1

   * - Rule
     - Message
   * - a gated clock rises only while ``clk`` is 1
     - ``NAME: gated clock rose while clk was low``
   * - no gated clock rises while ``rst_n`` is low, except the lane
       gate, which the RTL opens in reset
     - ``NAME: gated clock rose while rst_n was low``
   * - no gated clock rises in an idle window
     - ``NAME: gated clock rose while the bank was idle``
   * - ``sb_req``, ``sb_addr``, ``ctl_busy`` and ``fa_valid`` are 0 from
       an eighth of a cycle after ``rst_n`` falls until it rises
     - ``rst_n asserted ...: sb_req ... while rst_n is low, not 0``
   * - in an idle window ``sb_req``, ``ctl_busy``, ``fa_valid``,
       ``wb_done``, ``ctl_due`` and ``ctl_overdue`` are 0, and
       ``sb_addr`` too after a reset
     - ``after ...: sb_req ..., not 0``
   * - ``ctl_busy`` is 1 whenever ``fa_valid`` is 1
     - ``ctl_busy is 0 with a particle in the lane output register``
   * - ``ctl_busy`` falls in step 5 with all 512 particles delivered
     - ``slow lane sweep: ctl_busy fell with ... particles delivered``

The reset rule follows section 10 of the interface specification, by
which ``rst_n`` resets the bank's registers at once, and the busy rules
follow section 6.2. Idle gated clocks are part of the idle power target.
The bench also counts 32 ``wb_done`` pulses in step 2 and requires
BIST to end without a fail flag. It fails when its cases were not
reached: no request pending at the reset of step 3, no particle at the
lane at the reset of step 4, or no cycle of step 5 in which the lane
held a particle with the predictor empty. The script fails when the
bench watches a different number of gates than the bank's RTL
instantiates (``jpm_clock_gate``), when a gate gave no edge in the run,
or when the bench reports an error, for example ``check_bank_control:
FAIL: bench errors 1, the first: u_read_gate: gated clock rose while
rst_n was low at 1732.0 ns``.

16.3 Bad inputs
---------------

``make check_bank_control_fault`` builds a copy of the bank RTL for each
file of ``tests/cases/bank_control`` in ``build/checks/bank_control_fault``,
runs the check on it, and passes only when the check fails with the
message of the file's ``Expect`` line. The cases are the survivors of
sign-off's mutation draws in the bank, written as RTL changes, and are
given below with what each shows. A lost reset shows only when the reset
falls while its register is set, and then only until the next edge.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - What it shows
     - Seen at the bank's pins
   * - ``read_pending_reset``
     - ``read_pending`` set through a reset in the cycle after a read,
       so the read gate gives one more edge and the SRAM output
       register reloads
     - no: the register's data is not used before the next read
       reloads it
   * - ``slot_pending_reset``
     - ``slot_pending`` set through the same reset, so the sweep and
       pipeline gates give an edge in reset
     - yes: ``sb_req`` is 1 until the next edge
   * - ``slot_addr_reset``
     - the slot address kept through a reset, since the sweep gate is
       closed then
     - yes: ``sb_addr`` keeps the read's address until the next sweep
   * - ``lane_busy_lost``
     - ``path_busy`` without the lane register
     - yes: ``ctl_busy`` falls with the last particle at a stalled lane
   * - ``record_clock_inverted``, ``read_clock_inverted``
     - a gate takes the inverted clock, so its registers load half a
       cycle early with the same data
     - no: only timing changes
   * - ``sram_gate_open``
     - the SRAM clock gate open whenever BIST is off
     - no: only power changes
   * - ``fa_valid_reset``
     - ``fa_valid`` without reset, held at a stopped lane through a reset
     - yes: ``fa_valid`` is 1 while ``rst_n`` is low

16.4 Not covered
----------------

``sb_hold`` is held at 0, so a reset in the cycle after a held read is
not tried, and the bench does not judge the scoreboard path. Scan and
test mode are not run. The bench reads internal nets, so it does not run
on a netlist. Sign-off's mutation check does not count this bench, so
the survivors above stay survivors in its report.

16.5 Results
------------

On release 2.0's bank RTL the check passes with all nine gates giving
edges, 512 particles delivered in step 5 and 45 cycles of it with a
particle held at the lane alone. A build and run take about 6 s on
three threads. ``check_bank_control_fault`` passed in 46 s, with every
case failing with its message, and it fails on a case whose change
leaves the bank as it was.

17. Gate simulation of release 2.0's top
========================================

Sign-off's gate simulation of release 2.0's top takes the bank's final
netlist as the bank's model (``signoff/jpm_top_125.toml``). With the
bank's RTL in its place, every run failed from random starts 2 and 3
and passed from start 1 and all ones (run 25). Sign-off gives its
power-on event to the netlist's cells alone, and the bank's
``local_rst_n`` is low from time zero without an edge when its release
stage starts at 0, so a BIST register behind its closed clock gate kept
a start value of 1 and left every SRAM of the bank on its BIST port.

``make check_gatesim_top`` runs the top's netlist with the bank's RTL
under the reset that silicon sees. Verilator builds the locked testbench
of ``designs/jpm_top_125.json`` around the top's synthesized netlist of
flow variant ``grade125``, or the netlist or database that ``NETLIST``
names, with the bank's RTL of ``designs/jpm_bank_125.json``. The cell
models are those of section 2.3. Each of the design file's 12 runs is
made with ``+period_ns=8.0`` from random starts 2 and 3
(``GATESIM_STARTS``). The build adds ``--x-initial-edge``, so that the
first value of every variable counts as an edge, as in an event-driven
simulator, and a reset asserted from time zero clears every register,
in the bank's RTL as in the cells. A run passes when it exits with
status 0 and its last line other than Verilator's own is ``BENCH
PASS``, with no ``BENCH FAIL``, ``%Error`` or failed assertion.

``make check_gatesim_top_fault`` ties ``RESET_B`` of the 18 registers of
``u_regs.bist_result`` to 1 in a copy of the synthesized top. The bist
run then fails from both starts (``BIST_RESULT after reset: register
01c reads 00015754, expected 00000000``). Without ``--x-initial-edge``
the bist run failed from 4 of the starts 1 to 40, and with it from none.
Verilator's draw depends on the build, so start 2 here is not
sign-off's start 2. The start of all ones is not run, and the cells have
no delay. On the synthesized top of run 25 the check passed 24 of 24
runs in 1 minute 27 seconds, and the fault target failed as it must.


18. Release 2.0's checks
========================

``make grade125_checks`` runs the checks of the sections above on
release 2.0's final databases and netlists (flow variant
``grade125_eco`` of both levels), with the grade's design file, the
8.0 ns core period, the grade's constraints for flat timing, power and
the hand-off views, and the sign-off runs of ``jpm_bank_125`` and
``jpm_top_125``. Its outputs and hand-off views go under
``build/grade125/``, so release 1.2's are left as they are. Each step
runs even after another has failed, and ``build/grade125/logs/summary.txt``
gives one line per step. ``make grade125_rtl_checks`` runs the latency,
four-state and BIST_DONE clear checks on ``rtl_125`` alone.

``make grade125_clock_skew`` reads the top's clock report at slow in
func and mbist and fails when the skew among the top's core registers
is over 0.5 ns. It also prints the insertion against release 1.2's
4.73 ns and the spread of each cross-level group. Its fault target
fails on a report widened to 0.6 ns and on a missing report.

In release 2.0 the scoreboard check takes two cycles, so flat timing
with ``FLAT_CHECK_CYCLES=2`` times its halves apart: the next slot from
the bank's register to the scoreboard's match registers
(``check_ahead``), and the hold from those registers to the SRAM
enables (``check_read``). With 1, the check is release 1.2's single
path through ``sb_addr`` and ``sb_hold``.
