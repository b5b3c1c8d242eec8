==============================================
14 Both levels from an empty build folder
==============================================

Both levels were built in a clean checkout, with ``build/`` linked to
an empty folder, to GDS with their ECOs, signed off with ``--record``
and with ``--release``, and taken through every project check, the
hand-off views and the analyses. The run took two calls of ``make
signoff`` in the same build folder, a fifth ECO round of the top and
the steps after it, as below. It was not one ``make signoff`` call.

First call
==========

The first call (commit 5f59c7e) built the bank from RTL in 55 minutes
and the top on the bank's views in 71 minutes. Its layouts differ
slightly from runs 12 and 13: since run 13 the clock scripts remove tree
buffers left without a load, and the bank's tree had one.

.. code-block:: text

   [INFO FLW-0970] early clock: 1 tree buffers left without a load removed

The bank's sign-off then failed on one clock pin:

.. code-block:: text

   FAIL  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 162.27 ps (at most 150), u_ctrl.sram_din[182]$_DFF_P_/CLK; 1 of 2442 pins over

The pin hangs on ``clknet_3_4_0_u_ctrl.u_write_gate.gated_clk``, whose
sg13g2_buf_8 drives two registers, five leaf buffers and one tree buffer
456 um south. That wire loads the registers' clock pins. Run 12's bank
had the same net, with a slew just under the limit. The call was
stopped once the top's layout was done, since everything after it reads
the bank's ECO.

Fix
===

The bank's ECO now gives every register clock net with a tree buffer
over 400 um from its driver an sg13g2_buf_16 driver
(``flow/lib/clock_far_leaves.tcl``). The tree keeps its shape. On the
first call's database the pin then read 110 ps at typical. The round
found three such nets:

.. code-block:: text

   [INFO FLW-0972] clock driver clkbuf_3_4_0_u_ctrl.u_write_gate.gated_clk of clknet_3_4_0_u_ctrl.u_write_gate.gated_clk: sg13g2_buf_8 to sg13g2_buf_16, a leaf 456 um away, 2 registers
   [INFO FLW-0972] clock driver clkbuf_3_7_0_u_ctrl.u_write_gate.gated_clk of clknet_3_7_0_u_ctrl.u_write_gate.gated_clk: sg13g2_buf_8 to sg13g2_buf_16, a leaf 522 um away, 1 registers
   [INFO FLW-0972] clock driver clock_repeater_9 of clock_repeater_net_9: sg13g2_buf_8 to sg13g2_buf_16, a leaf 449 um away, 2 registers

The bank's views are now written beside the old ones, and a file
replaces its old copy only where the contents differ, so that views
written again with the same contents leave the top's layout up to date.

Second call
===========

The second call (commit 33cb3a9) ran in the same build folder. Both
levels' layouts were up to date (9 s and 18 s) and the bank's base views
came out unchanged. It then ran the bank's ECO, everything after it,
and the top's four ECO rounds on the new bank views.

The bank signed off at the first try of the second call:

.. code-block:: text

   SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below compares the bank with run 12's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - setup, slow, inside the bank
     - +0.085 ns
     - +0.019 ns
   * - setup, slow, at the ports (``ctl_overdue``)
     - +0.001 ns
     - +0.007 ns
   * - hold, fast
     - +0.019 ns
     - +0.019 ns
   * - clock slew at typical, worst pin
     - 147.14 ps
     - 97.91 ps
   * - cell area
     - 371,625 um2
     - 371,965 um2
   * - power at the peak workload
     - 28.13 mW
     - 28.13 mW

The top's four rounds on the new bank views ended with setup +0.037 ns
and hold +0.048 ns in the rounds' own sessions, but its sign-off failed
two items:

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
         fail synchroniser/u_cdc.write_gray: u_cdc.write_gray[2] reaches scan_out[3], which is no flip-flop
   FAIL  clocks       19 of 21 items passed
         fail port_skew/func/slow_1p08V_125C/fabric_clk: 0.63959 ns (at most 0.6), u_ingest.write_data[1]$_DFFE_PP_/CLK at 2.303, mean 1.663; 1 of 387 port registers over

The stitcher ends each chain on the register nearest its scan_out port,
and on chain 3 that was the crossing's Gray-coded write pointer bit,
whose output then reached the port beside its synchronizer. The stream
register ``u_ingest.write_data[1]`` was 638 um from its tree buffer at
CTS, so the clock scripts had put it on a chain of two repeaters, while
the leaf buffer of its neighbours stood 45 um away at the end. The
second call was stopped there.

Fifth ECO round
===============

A fifth round of the top, timed as the fourth with its margins, now
follows the four (commit 826ce15). Its edits take every port register
off a far-sink chain onto the nearest leaf of its own tree behind the
same clock gates (``flow/lib/clock_port_sinks.tcl``), and trade the last
register of a chain with the one ahead of it where the last launches a
crossing (``flow/lib/scan_ends.tcl``).

.. code-block:: text

   [INFO FLW-0974] port clock sink u_ingest.write_data\[1\]$_DFFE_PP_: from clock_sink_net_16 to clknet_leaf_54_fabric_root_clk_regs, 45 um from its driver
   [INFO FLW-0975] port clock sinks: 1 moved, 2 chain repeaters removed
   [INFO FLW-0977] scan chain of scan_out[3]: u_regs.bist_result\[3\]$_DFFE_PN0P_ now ends it, after u_cdc.write_gray\[2\]$_DFFE_PN0P_
   [INFO FLW-0952] 7 cells added, 3 resized, 2 removed
   [INFO FLW-0954] 0 router markers after the reroute

The round was run as ``make top_eco_round`` with the fifth round's
arguments of ``top_eco`` on a copy of the fourth round's result, and the
steps of ``make signoff`` after ``top_eco`` then ran one at a time, as
their recipes give them. ``make top_eco`` now runs all five rounds.

Results
=======

The top signed off with ``--release`` and with ``--record``:

.. code-block:: text

   SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt, faults

With ``--release`` the command left out the kit's extra DRC rules
(``the kit's extra rules were not run: this is a release of over 10,000
cells``) and ran 590 rules; the ``--record`` run ran all of them.
The table below compares the top's sign-off with run 13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - setup, func, slow
     - +0.049 ns
     - +0.182 ns
   * - setup, func, typical and fast
     - +2.162 and +3.106 ns
     - +1.974 and +2.362 ns
   * - hold, func, slow, typical and fast
     - +0.133, +0.108 and +0.069 ns
     - +0.190, +0.147 and +0.069 ns
   * - hold, shift, fast
     - +0.069 ns
     - +0.056 ns
   * - scan output hold, shift, fast
     - +0.053 ns
     - +0.097 ns
   * - lane output hold, fast
     - +0.054 ns
     - +0.126 ns
   * - fabric port skew, slow
     - 0.514 ns
     - 0.437 ns
   * - clock slew at typical, worst pin
     - under 150 ps
     - 85.7 ps
   * - cell area
     - 464,864 um2
     - 463,806 um2
   * - power at the peak workload
     - 137.17 mW
     - 137.37 mW
   * - IR drop, VDD
     - 0.93%
     - 0.93%

Flat timing passed in every mode and corner: setup +0.019 ns at slow
(inside a bank), the scoreboard check +0.280 ns, and hold +0.002 ns in
shift at fast, from ``s_axis_tlast`` into ``u_cdc.memory[1][18]``, an
input budget that flat timing counts from a bank register and the top's
sign-off, which reads +0.069 ns there, from its own. The scan chains
are 1,221 long in the bank and 1,485 to 1,534 at the chip, BIST passed
on all 18 macros, and idle power is 4.94% of peak.

The steps after the fifth round gave the verdicts below (wall time of
each step, beside the last line of its log).

.. code-block:: text

   PASS  top_eco_extract        46 s  jpm_top: fast extracted in 15 s, /work/clean/build/flow/jpm_top/r
   PASS  bank_floorplan         14 s  floorplan check passed: jpm_bank 6_final
   PASS  top_floorplan          32 s  floorplan check passed: jpm_top 6_final
   PASS  clock_report          243 s  fabric_clk  sram           1    0.496    0.496    0.496    0.000
   PASS  latency               387 s  check_latency: PASS: buffer to bank 4 of 6 cycles, read to lane 1
   PASS  fourstate              73 s  check_fourstate: PASS: no unknown control value after reset, 48 c
   PASS  scan                  116 s  check_scan: PASS: jpm_bank jpm_top
   PASS  bist                  446 s  check_bist: PASS: BIST passed on all 18 macros
   PASS  release_jpm_top      1328 s  SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt,
   PASS  power                 838 s  check_power: PASS: idle 6.2943 mW is 4.94% of peak 127.5032 mW, l
   PASS  flat_timing           453 s  check_flat_timing: PASS: modes func shift mbist, corners slow fas
   PASS  signoff_jpm_top      3628 s  SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt,
   PASS  current_density        99 s  check_current_density: PASS
   PASS  handoff               129 s  handoff: jpm_top written to build/handoff/jpm_top
   PASS  check_handoff          13 s  check_handoff: PASS: jpm_top: LEF, netlists, 3 corners of Liberty
   PASS  tap_currents            5 s  tap_currents: PASS: every rail's taps feed the current it draws,
   PASS  analyses              119 s  check_scan: PASS: jpm_bank jpm_top

The static drop of both levels together at 1.25 times peak power is
1.21% on VDD and 1.07% on VSS, against 2% (``make analysis_ir``), and
current density is at most 10.28% of the LEF limit in the bank and
23.05% at the top, against 70%.

Unchecked
=========

The first call's top layout was not signed off before the bank's ECO
changed, and the fourth round's DRC was not finished. One ``make
signoff`` call from an empty folder at commit 826ce15 has not been run.
