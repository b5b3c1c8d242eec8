===============================
Dalkeith-JPM timing constraints
===============================

1. Overview
===========

The timing constraints of both levels are written in SDC, one file for
each clock and each interface, and a small file for each mode sources
them. Every mode of a level times the same port budgets. The modes
differ in their clock and in what case analysis holds, as section 3
shows. All budgets count from the mean clock arrival at the level's
registers (``at_mean_arrival``), so they stay valid once the clock tree
is built.

The files are listed below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/common/derates.sdc``
     - 5% early and late derates on cells and nets, both levels
   * - ``constraints/LEVEL/clock_*.sdc``
     - one clock each, with its uncertainty
   * - ``constraints/LEVEL/drivers.sdc``
     - driving cell of every input and load of every output
   * - ``constraints/LEVEL/ports.sdc``
     - the reference for the port budgets, and the interface files
   * - ``constraints/jpm_bank/lane.sdc``, ``write_port.sdc``,
       ``check.sdc``, ``control.sdc``, ``bist.sdc``, ``test.sdc``
     - port budgets of the bank, one file per interface
   * - ``constraints/jpm_top/lanes.sdc``, ``host_stream.sdc``,
       ``ahb.sdc``, ``resets.sdc``, ``test.sdc``
     - port budgets of the top, one file per interface
   * - ``constraints/jpm_top/crossings.sdc``
     - bounds on the paths between the core and fabric clocks
   * - ``constraints/LEVEL/func.sdc``, ``mbist.sdc``, ``shift.sdc``
     - the three sign-off modes
   * - ``constraints/LEVEL/implement.sdc``
     - the mode that the physical flow places and repairs against

Files are sourced by paths from the project's root, which is where the
flow and the sign-off both read them.

2. Clocks
=========

The clocks of both levels are given below. The bank has one clock port,
``clk``, which carries the core clock and, in scan shift, the test
clock from the top's clock muxes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Port
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Modes
   * - ``core_clk``
     - top
     - ``core_clk``
     - 8.695
     - 0.26 / 0.05
     - func, mbist
   * - ``fabric_clk``
     - top
     - ``fabric_clk``
     - 20.0
     - 0.60 / 0.05
     - func, mbist
   * - ``test_clk``
     - top
     - ``test_clk``
     - 40.0
     - 0.60 / 0.05
     - shift
   * - ``core_clk``
     - bank
     - ``clk``
     - 8.695
     - 0.26 / 0.05
     - func, mbist
   * - ``test_clk``
     - bank
     - ``clk``
     - 40.0
     - 0.26 / 0.05
     - shift

The specification gives no setup uncertainty for shift, and a zero one
is not accepted, so ``test_clk`` takes the figure of the trees it runs
on: the core clock's in the bank and the larger fabric clock's in the
top.

Every mode derates cell and net delays by 5% early and late. Every
input is driven by ``sg13g2_buf_4`` and every output carries 20 fF,
which stands for the neighbour's buffer at the pin and about 100 um of
wire.

3. Modes
========

The modes and what each one holds are given below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Timed
   * - func
     - core, fabric (top); core (bank)
     - ``test_mode`` 0, ``scan_en`` 0, macro BIST clock pins 0
     - functional paths
   * - mbist
     - as func
     - ``test_mode`` 0, ``scan_en`` 0
     - functional paths and the macros' BIST ports
   * - shift
     - ``test_clk`` on both domains
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift, every register on the one clock
   * - implement
     - as func
     - ``test_mode`` 0
     - functional, scan and BIST paths, for placement and repair

In func the BIST clock pins of every SRAM (``A_BIST_CLK``, and
``B_BIST_CLK`` of the buffers) are held at 0, because their clock gates
stay closed outside memory BIST. The BIST ports are timed in mbist. The
flow works on implement, in which ``scan_en`` is free, so that hold is
repaired on the scan paths as well. ``test_mode`` is held at 0 there:
it is a strap that changes only between modes, and left free it is
timed as core data into the fabric outputs and draws needless repair.

4. Top ports
============

The top's port budgets follow the specification's limits and are given
below as delays outside the die, against the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock (func, mbist)
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``fa0_*`` to ``fa3_*``
     - north
     - ``core_clk``
     - 3.5 / 0.0
     - 3.5 / 0.0
   * - ``s_axis_*``
     - south
     - ``fabric_clk``
     - 11.0 / 0.0
     - 11.0 / 0.0
   * - ``ahb_*``
     - south
     - ``fabric_clk``
     - 10.0 / 0.0
     - 10.0 / 0.0
   * - ``fabric_rst_n``
     - south
     - ``fabric_clk``
     - 10.0 / 0.0
     -
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - west
     - ``core_clk``
     - 2.0 / 0.0
     -
   * - ``scan_out[7:0]``
     - west
     - ``core_clk``
     -
     - 5.0 / 0.0

``fabric_rst_n`` is the AHB bus reset, released synchronously to
``fabric_clk``, and takes the AHB budget. The test ports have no limit
in the specification. Their input budget is kept at 2.0 ns because
``scan_in``, ``scan_en`` and ``test_mode`` continue across the die to
the banks (section 5.6). In shift every port is timed against
``test_clk`` with the same delays.

5. Bank ports
=============

5.1 Basis
---------

The bank's budgets are derived from the top's floorplan, since every
bank pin connects to a wire in the top column. The distances below are
Manhattan distances in the placed top of run 09c (die 3,439.20 x
2,022.30 um, bank 1,296.00 x 975.24 um). The banks have since grown to
1,351.68 um (die 3,550.56 um wide, column 1,375.20 to 2,175.36 um),
which leaves every distance inside the column as it was and adds 111 um
to the last one. Buffered wire is
taken at 0.6 ns per mm at the slow corner, and a register's clock to
output at 0.5 ns (estimates).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Distance (um)
   * - scoreboard, between the banks' middle groups
     - check pins of a bank (middle group)
     - about 900
   * - drain, above the buffers
     - write port pins of a north bank
     - about 1,500
   * - lane pins of a south bank
     - north edge of the column
     - about 1,300
   * - sweep and BIST control, by the scoreboard
     - middle-group pins of a bank
     - about 900
   * - west edge, channel between the west banks
     - middle-group pins of an east bank
     - about 3,060

Each budget below is stated as the bank's share of the cycle after the
setup uncertainty (8.435 ns), with the delay that the SDC sets outside
the bank. An input delay is the latest arrival at the bank pin, and an
output delay is the cycle less the uncertainty less the bank's share.

5.2 Scoreboard check
--------------------

The check path is given below, segment by segment, with the plan's
estimates (Dalkeith-JPM design plan, section 7.1).

.. list-table::
   :header-rows: 1

   * - Segment
     - Level
     - Budget (ns)
   * - address register to the ``sb_addr`` pin
     - bank
     - 0.6
   * - across the top to the scoreboard
     - top
     - 0.5
   * - compare against 64 entries and OR of the hits
     - top
     - 2.0
   * - back to the ``sb_hold`` pin
     - top
     - 0.5
   * - ``sb_hold`` pin to the SRAM enables in both channels
     - bank
     - 0.8
   * - SRAM enable setup at the largest slews
     - bank
     - up to 0.97
   * - margin
     - top
     - 3.07

The bank is held to its two segments. ``sb_req`` and ``sb_addr`` must
be at the pin 0.6 ns after the clock (output delay 8.435 - 0.6 = 7.835
ns), and ``sb_hold`` may arrive 6.665 ns after it (8.435 - 0.8 - 0.97),
which leaves 1.77 ns to the SRAM enables including their setup. The
margin stays with the top, where the compare's depth is still open.

5.3 Write port
--------------

The drain's record register drives ``wb_data``, ``wb_addr`` and
``wb_valid`` to all four banks, about 1.4 mm to the far ones with four
loads a bit. With 0.5 ns clock to output and about 1.2 ns of buffered
wire that takes about 1.7 ns. The top is given 5.5 ns (input delay
5.5 ns), and the bank 2.935 ns from the pin to its input register,
which may stand at the pins or in the SRAM channels. ``wb_done`` is a
registered pulse to the scoreboard at the centre, and the bank's share
is 1.0 ns (output delay 7.435 ns).

5.4 Lane
--------

``fa_data`` and ``fa_valid`` leave the lane register of the bank for the
north ports without another register. The top's output budget of 3.5 ns
and the bank's share of 1.0 ns leave the top 3.935 ns for up to 1.45
mm, about 0.9 ns. ``fa_ready`` comes in 3.5 ns after the clock at the
north edge and crosses up to 1.45 mm, so it reaches the bank pin by
about 4.4 ns. The input delay is 5.0 ns, and the bank has 3.435 ns to the lane
register's enables.

5.5 Control, reset and BIST
---------------------------

``ctl_time``, ``ctl_step``, ``ctl_start``, ``rst_n`` and ``bist_start``
come from registers at the die centre, about 0.9 mm away: 0.5 ns clock
to output and about 0.6 ns of wire. The top is given 3.0 ns (input delay
3.0 ns), which leaves the bank 5.435 ns, enough to spread ``rst_n`` to
every register. ``rst_n`` is asserted and released synchronously to
``clk``, so its recovery and removal are timed like data. The status
and BIST outputs are registered and get 1.0 ns in the bank (output
delay 7.435 ns).

5.6 Test
--------

``test_mode``, ``scan_en`` and ``scan_in`` come straight from the west
edge: 2.0 ns outside and up to 3.1 mm of wire to an east bank, about
1.8 ns, so the input delay is 4.0 ns. ``scan_out`` feeds the first
register of a top segment and gets 1.0 ns in the bank (output delay
7.435 ns).

5.7 Summary
-----------

The bank's budgets are collected below. Minimum delays are 0 ns on
every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside (ns)
     - Bank's share (ns)
   * - ``fa_data``, ``fa_valid``
     - out
     - 7.435
     - 1.0
   * - ``fa_ready``
     - in
     - 5.000
     - 3.435
   * - ``wb_data``, ``wb_addr``, ``wb_valid``
     - in
     - 5.500
     - 2.935
   * - ``wb_done``
     - out
     - 7.435
     - 1.0
   * - ``sb_req``, ``sb_addr``
     - out
     - 7.835
     - 0.6
   * - ``sb_hold``
     - in
     - 6.665
     - 1.77
   * - ``ctl_time``, ``ctl_step``, ``ctl_start``, ``rst_n``
     - in
     - 3.000
     - 5.435
   * - ``ctl_busy``, ``ctl_due``, ``ctl_overdue``
     - out
     - 7.435
     - 1.0
   * - ``bist_start``
     - in
     - 3.000
     - 5.435
   * - ``bist_done``, ``bist_fail``
     - out
     - 7.435
     - 1.0
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 4.000
     - 4.435
   * - ``scan_out``
     - out
     - 7.435
     - 1.0

6. Exceptions
=============

Every exception, with the reason that its comment gives, is listed
below. There is no multicycle path and no false path inside one clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - File
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode``, ``scan_en``
     - ``func.sdc``, ``mbist.sdc``
     - func, mbist
     - scan shift is timed in the shift mode
   * - ``set_case_analysis 1`` on ``test_mode``, ``scan_en``
     - ``shift.sdc``
     - shift
     - the state in which ``test_clk`` reaches every register and the
       chains are selected
   * - ``set_case_analysis 0`` on the macros' BIST clock pins
     - ``func.sdc``
     - func
     - the BIST clock gates stay closed outside memory BIST
   * - ``set_max_delay 6.0 -ignore_clock_latency`` core to fabric, and
       fabric to core
     - ``crossings.sdc``
     - func, mbist
     - asynchronous clocks, every crossing ends on a synchronizer or on
       a word held behind one; the core period less the launch and
       capture skew and the synchronizer's setup, so that no Gray count
       has two bits in flight at a sampling edge (section 6.1)
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from the buffers'
       ``A_CLK`` pins to ``core_clk``
     - ``crossings.sdc``
     - func, mbist
     - port A is read only by BIST on the core BIST clock, and the
       macro's model launches ``A_DOUT`` from ``A_CLK`` with 6.9 ns of
       clock to output; no count or held word
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``fabric_clk``
       to ``scan_out``
     - ``crossings.sdc``
     - func, mbist
     - chain ends on fabric registers, used only in shift, against the
       core clock's 5 ns output budget; no count or held word
   * - ``set_false_path -hold`` core to fabric, and fabric to core
     - ``crossings.sdc``
     - func, mbist
     - no fixed edge to check hold against between asynchronous clocks
   * - ``set_max_delay 16.0 -ignore_clock_latency`` from
       ``fabric_rst_n`` to ``core_clk``
     - ``crossings.sdc``
     - func, mbist
     - the bus reset is asynchronous at the core side's reset
       synchronizer, and gets the crossings' 6 ns on top of its own
       10 ns input budget
   * - ``set_max_delay 8.0`` and ``18.0 -ignore_clock_latency`` on the
       same crossings
     - ``implement.sdc``
     - implement
     - the repair target that releases 1.0 to 1.2 were laid out with
       (section 7); no sign-off bound
   * - ``set_case_analysis 0`` on ``test_mode``
     - ``implement.sdc``
     - implement
     - a strap that changes only between modes
   * - ``set_max_delay 5.0 -ignore_clock_latency`` from ``core_rst_n``
     - ``resets.sdc``
     - all
     - asynchronous assertion, reaching only the capture stages of the
       reset synchronizers
   * - ``set_false_path -hold`` from ``core_rst_n``
     - ``resets.sdc``
     - all
     - no removal edge to check against an asynchronous input

The crossings keep their bound: no clock group and no full false path
is used.

6.1 Crossing bound
------------------

A Gray count is read coherently on the other clock only while no bit
of one step reaches its synchronizer before a bit of the step before.
The bits of one count leave registers whose clocks arrive up to the
launch skew apart and reach synchronizers whose clocks arrive up to the
capture skew apart, and no constraint bounds either for the bits of one
count. With every path between 0 and the bound B, a count that steps
once a period T stays coherent while

   B + launch skew + capture skew + setup < T

The counts that step on the core clock are the command FIFO's read
pointer and the scoreboard's release count (T = 8.695 ns); the FIFO's
write pointer steps on the fabric clock (T = 20 ns). A held word (the
FIFO's entries, the ingest's buffer record counts, the sweep and BIST
results) is taken two periods of the capture clock after the flag that
qualifies it reaches its synchronizer, so the same sum has 17.39 ns
into the core side and 40 ns into the fabric side.

At slow, release 1.2's final top has 1.365 ns of skew among its core
registers and 0.747 ns among its fabric registers, and the
synchronizers' first stages need at most 0.375 ns of setup (run 27,
flat timing). The core period less these leaves 6.208 ns for B. The
bound is 6 ns, which keeps 0.208 ns of margin, and the counts' windows
under it are 8.488 ns at most, against 8.695 ns.
Release 2.0 derives its own 6 ns in the same way from its 8.0 ns period
(section 8.1).

Two groups of crossing paths keep 8 ns: buffer port A's read data in
BIST, which is a core-clocked read that the macro's model times from
the fabric write clock (section 8.1), and the scan chain ends at
``scan_out``, which are used only in shift. Neither carries a count or
a held word. The flat timing check gives for each count and held word
its worst path delay, the clock arrivals of its bits, the window that
they span on the layout and the window that the bound allows with the
level's skews, and fails when either reaches the time the word has
(Dalkeith-JPM checks, section 5.1).

7. Implementation mode
======================

``implement.sdc`` is func with ``scan_en`` and the BIST clocks free,
and with the crossings bounded at 8 ns and the bus reset at 18 ns, the
repair target with which releases 1.0 to 1.2 were laid out, so that the
flow rebuilds those layouts as they were released. It is no sign-off
bound: their final databases meet the bounds of section 6.
The flow reads it at
synthesis and floorplan, and again after the clock tree with
``::clock_tree_built`` set, so that ``at_mean_arrival`` takes its
reference pin from the built tree. At the top it also bounds data
slews at 0.5 ns for repair. Without that bound the fanout buffers of
the scoreboard's address trees stayed ``sg13g2_buf_1`` through setup
repair, with slews up to 1.3 ns, and the check path lost about 1.5 ns
to them on the placed top (run 12). Sign-off judges slews against the
Liberty limits alone.

The bank's ``sb_req``, ``sb_addr`` and ``wb_done`` leave 0.6 ns from the
mean clock arrival to the pin, about a register's clock-to-output and
one buffer. The tree builder balances the small gated branch that
clocks these registers against the predictor's with a delay chain, and
left them 0.16 to 0.31 ns after the mean. After the tree is built their
clock pins are moved up to the output of the branch's first buffer
(``EARLY_CLOCK_PORTS``), which clocks them about 0.2 ns earlier. This
is a placement of the clock pins and no constraint: the budgets and
the uncertainty stay as given. Checks of the flow read every mode
strictly, so that a query that matches nothing stops the run, and
require ``check_setup`` to report nothing in each mode.

8. 125 MHz speed grade
======================

Release 2.0 runs the core clock at 8.0 ns in func and mbist, with the
same uncertainties. Its constraints are in ``constraints/jpm_bank_125/``
and ``constraints/jpm_top_125/``, which take the files that do not
depend on the core period (drivers, derates, the test clock, the top's
port budgets and resets) from release 1's folders. Shift is unchanged.

8.1 Top
-------

The top's interface budgets stay in nanoseconds: 3.5 ns at the lanes,
11 ns on the host stream and 10 ns on AHB-Lite. The crossing bound is
6 ns, derived as in section 6.1 from the 8.0 ns period: it leaves 2 ns
for the launch and capture skew and the synchronizer's setup, against
a limit of 0.5 ns on the skew among the top's core registers. The bus
reset into the core side's synchronizer gets 16 ns (10 ns input budget
and the 6 ns bound). The grade's implementation mode carries the same
bounds. The scan enable's bound into the fabric side in the
implementation mode is four core periods, 32 ns.

Two groups of crossing paths keep 8 ns, each with its reason in
``crossings.sdc``. Buffer port A's read data reaches its BIST capture
registers from a macro whose timing model launches ``A_DOUT`` from the
fabric write clock alone, with 6.9 ns of clock to output at slow. The
read itself is a core-clocked BIST read while the fabric clock gate is
closed, so it is bounded by the core period. The bound is given from
the macros' ``A_CLK`` pins to the core clock, which holds the same 64
paths as a bound through the ``A_DOUT`` pins, since sign-off's exception
check finds no path for a bound given through a macro's output pins
(run 25). The scan chain ends at
``scan_out`` are used only in shift. In func and mbist a chain that ends
on a fabric register meets the core clock's 5 ns output budget as a
crossing, and the 6 ns bound would leave it 1 ns.

8.2 Bank ports
--------------

The budgets are derived again from 7.74 ns (8.0 ns less 0.26 ns) on the
distances of section 5.1, which the grade's floorplan keeps, with the
same wire and clock-to-output estimates. The check's two cycles are
split between the levels as in the Dalkeith-JPM design plan, section
13.2. The bank forms its next slot from its own registers in at most
3.24 ns, and the top gets the other 4.5 ns for the wire, the fanout to
96 compares and the compares. The sweep start is registered in the bank
before it reaches the next slot, so no path runs from an input pin
through the bank to the check's pins. The
hold comes from the top's registers, and the top gets 4.6 ns for the OR
of the matches and the wire back, which leaves the bank 3.14 ns to the
SRAM enables with their setup of up to 0.97 ns. Registered outputs keep
the bank's share of 1.0 ns, so the top loses the 0.695 ns of the shorter
cycle. The write port's top share drops from 5.5 ns to 4.5 ns, against
its estimate of 1.7 ns, which leaves the bank 3.24 ns to the write
registers in the channels. At 5.0 ns the routed bank met setup there by
0.02 ns at slow while five write data registers missed hold at fast by
up to 0.11 ns, and repair could not add delay without breaking setup
(run 24b). The budgets are collected below. Minimum
delays are 0 ns on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside (ns)
     - Bank's share (ns)
   * - ``fa_data``, ``fa_valid``
     - out
     - 6.740
     - 1.0
   * - ``fa_ready``
     - in
     - 5.000
     - 2.74
   * - ``wb_data``, ``wb_addr``, ``wb_valid``
     - in
     - 4.500
     - 3.24
   * - ``wb_done``
     - out
     - 6.740
     - 1.0
   * - ``sb_req``, ``sb_addr`` (next slot)
     - out
     - 4.500
     - 3.24
   * - ``sb_hold``
     - in
     - 4.600
     - 3.14
   * - ``ctl_time``, ``ctl_step``, ``ctl_start``, ``rst_n``
     - in
     - 3.000
     - 4.74
   * - ``ctl_busy``, ``ctl_due``, ``ctl_overdue``
     - out
     - 6.740
     - 1.0
   * - ``bist_start``
     - in
     - 3.000
     - 4.74
   * - ``bist_done``, ``bist_fail``
     - out
     - 6.740
     - 1.0
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 4.000
     - 3.74
   * - ``scan_out``
     - out
     - 6.740
     - 1.0

``rst_n`` now reaches only the bank's local release stage, so its share
covers one register's recovery. Only ``wb_done`` is clocked early in the
bank, since the check's pins no longer leave a register. The bank's
implementation mode gives ``scan_en`` four core periods of setup, as the
top's does, because sign-off times it in shift alone.

8.3 Exceptions
--------------

The speed grade has the exceptions of section 6, with its
implementation mode bounded as func. It has no multicycle path and no
false path inside one clock.
