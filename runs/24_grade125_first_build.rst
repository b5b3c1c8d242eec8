======================================
24 First build of release 2.0 (8.0 ns)
======================================

Run 24 took release 2.0's RTL (``rtl_125/``, the scoreboard check a
cycle ahead, the reworked predictor, the bank's local reset release and
the BIST capture per port) through the flow to GDS at both levels, with
the grade's constraints, the clock settings of run 23 and the spare
coverage of 150 um, at the flow's 8 threads unless noted. It is the
first build and is not a sign-off: the bank gave SIGNOFF FAIL on two
checks, and the top's sign-off run had not finished when this record
was written. Each attempt below found a fault and changed the sources
that the next one read.

24a Bank, first attempt
=======================

At 6 threads the bank's clock tree stage read -1.73 ns on the check's
next address, from ``ctl_start`` through the bank to ``sb_addr``:

.. code-block:: text

   check_address     -1.732    6.365    4.633      10  ctl_start -> sb_addr[6]
   bist              -0.051    4.684    4.633       2  u_bist.state[0]$_DFFE_PN0P_/Q -> sb_req

A path from an input pin to the check's output pins must fit both
levels' budgets in one cycle. The bank now registers the sweep start
before its first slot (``start_pending``), which adds one cycle to a
sweep (1,560 cycles), and the next slot's bank share grew from 2.5 to
3.24 ns. The run was stopped in detailed routing.

24b Bank
========

The bank routed at 6 threads with 0 router markers and 0 antenna
violations, at 51.1% utilization before spares. Its timing before the
ECO rounds, by group at slow (``make bank_groups``), is given below.

.. list-table::
   :header-rows: 1

   * - Group
     - Revision 0.1.3 (ns)
     - Revision 0.1.4 (ns)
   * - check, next slot to ``sb_addr``
     - +0.367
     - +0.298
   * - check, ``sb_hold`` to ``A_MEN``
     - +0.382
     - +0.336
   * - SRAM read into its capture register
     - +0.134
     - +0.107
   * - predictor
     - +0.569
     - +0.272
   * - reset (the local stage)
     - +3.656
     - +3.619
   * - lane outputs
     - -0.046
     - -0.049
   * - write port
     - +0.020
     - -0.024

The first ECO round put repeaters on the tree builder's delay chain
ahead of the SRAMs' clock gate, which clocked the SRAMs 0.9 ns late: the
read missed setup by 0.767 ns, and the second round's spare placement
stopped with ``FLW-0988`` because 115 rows held paths within 0.05 ns of
zero. ``clock_repeaters.tcl`` now leaves delay chains alone. With that
the rounds read as below (``FLW-0950``).

.. list-table::
   :header-rows: 1

   * - Round
     - Slow setup (ns)
     - Fast hold (ns)
     - Note
   * - before
     - -0.132
     - +0.025
     - routed database
   * - 1
     - -0.060
     - -0.161
     - port buffers, clock repeaters
   * - 2
     - +0.003
     - -0.109
     - 51 spare groups (867 cells) by coverage
   * - 3
     - +0.003
     - -0.110
     - no edits, ``RSZ-0064`` on five write data registers
   * - 4
     - +0.003
     - +0.101
     - write port budget 4.5 ns in place of 5.0 ns

The write data registers met setup by 0.02 ns at slow under a 5.0 ns
input budget, so hold repair could add no delay. The budget is now 4.5
ns. ``make grade125_bank_eco`` runs three rounds, the third with the
new budget, so a rebuild does not repeat rounds 3 and 4 as they ran
here. The final bank is at 53.5% utilization (floorplan check passed,
chains of 1,218 and 1,217).

Sign-off of the bank (``signoff run signoff/jpm_bank_125.toml``, without
``--record``) gave 27 passed and three failed:

.. code-block:: text

   FAIL  clocks       8 of 15 items passed, 109 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.76167 ns (at most 0.5), u_ctrl.sram_din[166]$_DFF_P_/CLK at 2.771, mean 2.01; 8 of 672 port registers over
         fail slew/func/typ_1p20V_25C: 222.64 ps (at most 150), u_ctrl.write_addr[0]$_DFF_P_/CLK; 3 of 2435 pins over
   FAIL  mutants      1 of 2 items passed, 287 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL jpm_bank_125 (not signed off): 27 passed; failed: mutants, clocks, record

Setup +0.002 ns and hold +0.101 ns in every mode and corner, IR drop
0.036% against 0.3%, DRC and LVS passed. The write port's registers hang
on the write gate's branch, whose far leaves got repeaters and stronger
drivers in round 1, and eight of them are 0.76 ns late. The mutant
survivors are the never-reset ``read_pending``, ``slot_pending`` and
``slot_addr``, ``lane_busy`` stuck at 0 in ``path_busy``, an inverted
clock at the record gate, and ``write_pending`` stuck at 1 in the SRAM
gate's enable. They need tests in the project's checks, since the bench
is locked. The record item fails because no record run was made.

Every standard cell of the bank is not yet within 150 um of a spare
group: ``make spare_coverage`` reads 302.0 um at the north-east corner
(1339.8, 968.8 um), beside the lane's output registers, where no window
has room for a group. Room must be set aside at placement.

24c Top, first attempt
======================

The top's repair after the clock tree stalled at -9.98 ns on the host
stream inputs. The bound of buffer port A's capture registers had lost
its ``-to`` when the flow's scan replacement rebuilt those registers,
so ``set_max_delay 8.0 -from fabric_clk`` covered every path from the
fabric clock. The bound now names the buffer macros' ``A_DOUT`` pins,
which survive, and an empty match stops the run.

24d Top
=======

The top routed on the bank's grade125 views with 0 router markers and
one antenna violation, which the ECO rounds cleared. The rounds read as
below at slow and fast (``FLW-0950``).

.. list-table::
   :header-rows: 1

   * - Round
     - Slow setup (ns)
     - Hold (ns)
     - Slew pins
   * - before
     - -0.464
     - +0.010 (fast)
     - 1,058
   * - 1
     - -0.171
     - +0.055 (fast)
     - 104
   * - 5 (last)
     - -0.140
     - +0.047 (fast)
     - 39

The fifth round added 77 spare groups, and every standard cell of the
top is within 150 um of one (worst 149.0 um, ``make spare_coverage``).
The last round leaves one endpoint 0.140 ns short at slow and 39 pins
over their slew limit.

The clock arrivals of the final top at slow in func (``make
top_clock_report``) are given below, against release 1.2's 4.73 ns of
insertion and 1.41 ns of skew among the top's core registers.

.. code-block:: text

   clock       group      sinks   min_ns  mean_ns   max_ns  skew_ns  latest pin
   core_clk    register    2145    4.124    4.383    4.734    0.610  u_mbist.buffer1_b_word[15]$_DFFE_PP_/CLK
   core_clk    bank           4    2.022    2.098    2.320    0.298  u_bank1/clk
   core_clk    bank_regs      4    4.582    4.658    4.879    0.298  view insertion 2.55984
   fabric_clk  register     412    1.591    1.789    2.061    0.470  u_regs.data_addr[4]$_DFFE_PN0P_/CLK

The skew among the top's core registers is 0.610 ns, against 0.175 ns
at the tree in run 23 and the limit of 0.5 ns. The latest register is
one of the BIST's new port B capture registers, and the banks'
registers arrive 0.28 ns after the top's mean, since the bank's own
tree now takes 2.56 ns where run 23 assumed 2.12 ns.

Not checked
===========

The top's sign-off, flat timing with either Liberty revision, the
project's checks on the final netlists (BIST, scan, four-state,
latency, power, IR, current density), the hand-off views and
``make signoff`` with release 2.0 were not run in this build. The bank
was built at 6 threads and its ECO rounds ran as listed above, so a
rebuild at the pinned 8 threads will not give the same database.
