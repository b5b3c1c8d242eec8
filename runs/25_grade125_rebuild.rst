=====================================
25 Rebuild of release 2.0 (8.0 ns)
=====================================

Run 25 rebuilt release 2.0 from an empty build folder at the flow's 8
threads, with the clock, constraint and test changes that run 24's
failures called for. It is the release's first build whose bank and top
both pass sign-off. Run 25a is the build that was taken; run 25b tried
more room for spare groups in the bank and was not taken.

25a Bank
========

Run 24b's bank failed the clocks check because the ECO's clock
repeaters and stronger drivers on the write gate's far leaves clocked
eight write data registers 0.76 ns after the port registers' mean. The
tree stage now moves far registers and far leaf buffers onto a leaf of
their own branch, or onto a chain that starts higher up
(``clock_sinks.tcl``, with ``CLOCK_SINK_DISTANCE`` of 400 um and
``CLOCK_SINK_LEAF_DISTANCE`` of 200 um), before timing repair:

.. code-block:: text

   [INFO FLW-0977] far clock sinks: 4 registers moved to leaves of their own branch
   [INFO FLW-0959] far clock sinks: 27 sinks, 65 repeaters

Two placement blockages of 104 sites by five rows held room for spare
groups in the logic column's north-east and south-east corners until the
ECO's spare round. The bank routed with 0 router markers and 0 antenna
violations. The ECO rounds read as below at slow and fast (``FLW-0950``).

.. list-table::
   :header-rows: 1

   * - Round
     - Slow setup (ns)
     - Fast hold (ns)
     - Note
   * - before
     - -0.024
     - +0.013
     - routed database, slow hold -0.002
   * - 1
     - -0.007
     - +0.015
     - 3 port buffers, 6 clock repeaters, 247 cells added
   * - 2
     - +0.001
     - +0.084
     - 57 spare groups (969 cells), 34 of them for coverage
   * - 3
     - +0.002
     - +0.085
     - no edits

The clock repeaters of round 1 sat on six nets between tree buffers,
and they made the clock insertion of the bank's final views 2.514 ns at
slow, against 2.184 ns in the views of its routed database, to which
the top's tree was balanced. The bank's clocks check passed, with the
port registers within the limit and no clock pin over 150 ps. The SRAMs
are clocked 0.22 to 0.28 ns after the registers' mean of 2.073 ns at
slow (``make bank_clock_report``), so the gate's climb of one buffer did
not give the planned offset of 0.2 ns ahead, and the read keeps its
slack from the late capture registers of the read branch (up to 2.854
ns).

25b Bank with more spare room (not taken)
=========================================

Run 25a's bank left 170 tiles up to 237.6 um from a spare group, in the
north of the logic column beside the lane's pins and at channel B's
east end, where no window within 150 um had room after routing. Run
25b held room at six places and took clock repeaters only on nets that
clock registers (``CLOCK_REPEATER_REGISTERS``). Its insertion stayed at
2.088 ns and its coverage reached 161.1 um with 9 tiles over, but after
three ECO rounds ``scan_out[0]`` still missed its 6.74 ns output budget
by 0.073 ns at slow, since the chain's last register had moved away from
the pin. The top could not be rebuilt on it within the session, so the
configuration returned to run 25a's and the spare coverage of the bank
stays open in ``tb/pending``.

25c Top
=======

The top was laid out on run 25a's routed bank views. Its sign-off
found three faults of run 24d's configuration, each fixed as follows.

- Crossings: each grade now names the Gray registers that its netlist
  keeps, and the 2.0 entry names ``u_cdc.write_pointer[3]`` and
  ``u_scoreboard.release_count[7]``. The check passed 16 of 16.
- Exceptions: the 8 ns bound of buffer port A's read was given through
  the ``A_DOUT`` pins. Timing applied it (the 64 paths read -1.93 ns
  under the 6 ns crossing bound without it, and +0.14 ns with it), but
  sign-off's exception check found no path for it, with the pins given
  inline as well as through a variable. Given from the macros' ``A_CLK``
  pins, the same bound covers 64 endpoints in func and mbist.
- Gate simulation: the top's netlist failed every run from random starts
  2 and 3 with the bank simulated from its RTL. Sign-off gives its
  power-on event to the netlist's cells alone, and the bank's local
  reset is low from time zero without an edge when its release stage
  starts at 0, so ``u_bist.macro_en`` kept a start value of 1 behind
  its closed clock gate and held every SRAM of that bank on its BIST
  port. The configuration now names the bank's final netlist as the
  bank's model, and all 24 runs pass. ``make check_gatesim_top`` runs
  the netlist with the bank's RTL under a reset from time zero beside
  it.

The ECO rounds read as below (``FLW-0950``, slow setup and fast hold in
the repair's own sessions, whose bank inputs carry 0.35 ns of extra
setup uncertainty).

.. list-table::
   :header-rows: 1

   * - Round
     - Slow setup (ns)
     - Fast hold (ns)
     - Slew pins
   * - before
     - -0.350
     - -0.029
     - 1,106
   * - 1
     - -0.115
     - +0.050
     - 96
   * - 2 (shift)
     - 
     - +0.081 at slow, from -0.472
     - 0
   * - 3
     - -0.036
     - +0.056
     - 42
   * - 4
     - -0.308
     - +0.033
     - 33
   * - 5
     - -0.312
     - +0.050
     - 38

The endpoint left after rounds 4 and 5 is ``u_bank3/fa_ready``, whose
path is five buffers from the port and misses only the repair's extra
0.35 ns. Sign-off, without that margin, reads setup +0.052 ns and hold
+0.056 ns in every mode and corner. Round 5 added 44 spare groups for
coverage, and every standard cell of the top is within 149.2 um of a
group (``make spare_coverage``).

The clock arrivals of the final top at slow in func (``make
top_clock_report``) are given below, against release 1.2's 4.73 ns of
insertion and 1.41 ns of skew among the top's core registers.

.. code-block:: text

   clock       group      sinks   min_ns  mean_ns   max_ns  skew_ns  latest pin
   core_clk    register    2145    4.143    4.435    4.523    0.381  u_scoreboard/entry_live[371]$_DFFE_PN0P_/CLK
   core_clk    bank           4    1.903    1.969    2.109    0.206  u_bank1/clk
   core_clk    bank_regs      4    4.417    4.483    4.623    0.206  view insertion 2.51431

   group         paths   min_ns   max_ns  widest (launch -> capture)
   check             4   -0.132    0.056  u_bank1/clk -> u_scoreboard/check_req[1]$_DFF_PN0_/CLK
   write_port     1471   -0.165    0.342  u_drain.wb_data[182]$_DFFE_PP_/CLK -> u_bank1/clk
   lane            680   -0.189    0.189  port -> u_bank1/clk
   reset             4    0.150    0.356  u_clock_ctrl.u_core_reset.stage3$_DFF_P_/CLK -> u_bank1/clk
   bist             24   -0.382    0.393  u_mbist.bank_start$_DFF_PN0_/CLK -> u_bank1/clk

Skew among the top's core registers is 0.381 ns (at most 0.5 ns), and
their mean insertion 4.435 ns. The banks' registers arrive 0.05 ns after
the top's mean on the final views.

Sign-off
========

Both levels were signed off on these databases, the bank first, since
the top's check of levels reads the bank's report. The record runs wrote
the levels' first rows into ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/jpm_bank_125.toml --record
   SIGNOFF PASS jpm_bank_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/jpm_bank_125.toml --release --out build/signoff/jpm_bank_125.release
   SIGNOFF PASS jpm_bank_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/jpm_top_125.toml --record
   SIGNOFF PASS jpm_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff run signoff/jpm_top_125.toml --release --out build/signoff/jpm_top_125.release
   SIGNOFF PASS jpm_top_125: 31 passed; not applicable: frozen, rebuilt, faults

The main figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - Setup slack, every mode and corner (ns)
     - +0.002
     - +0.052
   * - Hold slack, every mode and corner (ns)
     - +0.085
     - +0.056
   * - Synthesized cells
     - 18,422
     - 19,120
   * - Cell area (um2)
     - 378,720
     - 470,610
   * - Power at the workload's peak (mW)
     - 30.0
     - 147.1
   * - Sweep of 2,048 particles (cycles)
     - 1,560
     - 1,560

The bank's utilization is 54.2% of the core less the SRAMs (floorplan
check passed, chains of 1,218 and 1,217 registers).

25d Project checks
=================

``make grade125_checks`` ran on run 25's final databases and netlists,
and ``check_power``, ``check_current_density``, ``tap_currents`` and the
IR part of ``analyses`` ran again on them after the sign-off runs
above. The results are given below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of bank and top
     - passed, bank 54.2%, chains of 1,218 and 1,217
   * - skew among the top's core registers at slow, func and mbist
     - 0.381 ns, insertion 4.435 ns
   * - latency on the RTL and the final netlists at 8.0 ns
     - 4 of 6 and 12 of 16 cycles
   * - four-state, scan shift, BIST on 18 macros
     - passed, with their bad inputs
   * - top netlist with the bank's RTL from random starts 2 and 3
     - 24 of 24 runs on the synthesized and on the final top
       (``make check_gatesim_top``)
   * - BIST_DONE clear
     - passed on the RTL and the netlists; the bad inputs on release
       1.1's netlists were not run, since this build holds no release 1
   * - spares used, spare coverage
     - 0 used; coverage bank 237.6 um, failed; top 149.2 um
   * - idle power at 8.0 ns
     - 7.129 mW, 5.23% of the peak of 136.370 mW
   * - flat timing, every mode and corner, Liberty 0.1.3
     - passed, setup +0.002 ns (func, slow), hold +0.030 ns (shift, fast);
       check ahead +0.053 ns, check read +0.457 ns
   * - flat timing with Liberty 0.1.4 (``make liberty_compare``)
     - setup -0.162 ns at slow in func and mbist, hold -0.007 ns at fast
       in shift, failed
   * - IR at 1.25 times peak
     - 1.297% for both levels together (at most 2%)
   * - current density
     - bank 13.69%, top 27.47% (at most 70%)
   * - hand-off views and their check
     - passed, with the check's bad inputs

Not checked
===========

The BIST_DONE clear check's bad inputs on release 1.1's netlists were
not run, and the analyses step, which reads the logs of the scan and
BIST steps of the same call, failed for want of them in the second
pass. The build was made by separate calls of ``make
grade125_bank_eco``, the top's layout command of ``make
grade125_top_steps`` and ``make grade125_top_eco_steps``, not by one
``make signoff`` call. The top's ECO rounds read
``constraints/jpm_top_125/crossings.sdc`` while the port A bound was
being rewritten between forms that bound the same 64 paths by 8 ns, so
a rebuild is expected to repeat the figures, but that is not shown
until the single call runs. The top's configuration later took the
bank's model through a variable, and the top's release run was repeated
with it (SIGNOFF PASS, 31 passed).
