==========================================
13 Top clock trees, per-corner extraction
==========================================

The top was built again from RTL on the bank of run 12, with its clock
trees set up by the clock scripts at CTS in place of the ECO edits of
run 12. The bank's database is run 12's. Its views were written again,
each corner from that corner's own extraction, and it was signed off
again against the specification's limits with the new die area goal.

Per-corner extraction
=====================

The flow extracted each level once, with the platform's nominal rules,
and the bank's views and flat timing read that one SPEF at every
corner. Each level is now extracted once for each corner (``make
bank_extract``, ``make top_extract``). The kit's own rule sets for
OpenRCX were tried first: read with the nominal set, the bank's nets
carried 2.7 times the capacitance of the platform's rules, the bank's
slow view gave its clock pin 0.2023 pF (0.1026 pF on the nominal SPEF)
and the top's global placement stopped in its first timing-driven
repair:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin u_drain.wb_data\[9\]$_DFFE_PP_/Q: wire step options empty

The extraction now takes the platform's rules with capacitance times
1.12 at slow and 0.88 at fast, as sign-off extracts. The bank's clock
pin then reads 0.1130 pF at slow, and its insertion delay 1.444 ns
against 1.405 ns on the nominal SPEF.

Top clock trees
===============

In run 12 the tree builder balanced each buffer's read clock gate
against the registers through a chain of delay buffers, so the read
clocks reached their SRAMs with the drain's registers, and three ECO
rounds moved gates and split buffers afterwards. The tree of run 12's
placement, walked up from buffer 0's B_CLK at slow, shows the chain:

.. code-block:: text

   u_clock_ctrl.g_buffer_core[0].u_read_gate.u_cell/GCLK  sg13g2_slgcp_1  4.165
   delaybuf_34_core_clk/X                                 sg13g2_buf_8    3.826
   ...
   delaybuf_26_core_clk/X                                 sg13g2_buf_8    2.972
   clkbuf_1_0_1_core_root_clk/X                           sg13g2_buf_8    2.850

The clock scripts now place these sinks when the tree is built
(Dalkeith-JPM design plan, section 6.5). The read and BIST read gates
join the core trunk twelve buffers up, the write gates three buffers up
the fabric trunk and the BIST write gates six up the core trunk. Clock
gates stay off the far-sink repeater chains, and tree buffers more than
500 um from their driver on a net that also clocks registers get a
chain (three in this run, leaves of the register file's fabric tree). Clock
buffers over the fanout limit are split at CTS, though this run's tree
had none. The 15 delay buffers that
the moved gates left without a load are removed.

.. code-block:: text

   [INFO FLW-0969] early clock: u_clock_ctrl.g_buffer_core[0].u_read_gate.u_cell up to 12 levels, on clknet_1_0_0_core_root_clk
   [INFO FLW-0970] early clock: 15 tree buffers left without a load removed
   [INFO FLW-0958] far clock sink clkbuf_leaf_58_fabric_root_clk_regs/A: 804 um from its driver, 3 repeaters

The table below compares the placed top at CTS, with placement
estimates at slow in func.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 tree
     - Run 13 tree
   * - buffer 0 and buffer 1 B_CLK
     - 4.452 and 4.754 ns
     - 3.320 and 3.416 ns
   * - core registers, mean
     - 4.244 ns
     - 4.403 ns
   * - buffer 0 and buffer 1 A_CLK
     - 2.013 and 1.671 ns
     - 1.402 and 1.305 ns
   * - fabric registers, mean
     - 1.735 ns
     - 1.635 ns
   * - hold buffers at CTS
     - 223
     - 196
   * - setup at global route, both corners
     - 43 endpoints, -0.243 ns
     - none

Route and ECO
=============

The top's global route had no overflow, and detailed routing ended with
no marker after eleven stubborn-tile iterations. A diode on
``test_mode``, which the global route's repairs leave alone, first
stopped the stage:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net test_mode

The test nets are now released before antenna repair. Sign-off's timing
groups on the routed top before its ECO read setup -0.824 ns at slow
from the scoreboard's drain pointer into the drain, through four delay
cells that hold repair had put on the shared cone, shift hold -0.643 ns
into the crossing's synchronizers, lane output hold -0.057 ns at fast,
and 14 SRAM address pins over their slew limit. Every clock pin met the
150 ps limit.

The ECO took four rounds, as below. Each is timed on its own
extraction, slow and fast in one session.

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Before
     - After
   * - 1
     - func
     - setup -0.824 ns (14 endpoints), hold -0.028 ns
     - setup -0.205 ns (6), hold +0.062 ns
   * - 2
     - shift
     - hold -0.645 ns (37 endpoints)
     - hold +0.060 ns
   * - 3
     - func
     - setup -0.190 ns (6)
     - setup -0.026 ns (1), hold +0.059 ns
   * - 4
     - func, with margins
     - setup -0.376 ns with the bank margin (7), hold -0.049 ns at fast
       with the lane margin (110)
     - setup +0.049 ns with the bank margin, hold +0.028 ns at fast

After the third round sign-off read setup -0.0255 ns on the scoreboard
check (``u_bank0`` ``sb_addr[1]`` to ``sb_hold``) and output hold
-0.023 ns at fast on 41 of the 706 lane outputs, which the round's own
two-corner session read as met. Flat timing of the same netlist with
the four banks read the scoreboard check at -0.334 ns at slow, from
``u_bank0/u_ctrl.sb_addr[1]`` to ``u_bank0/u_sram2`` ``A_MEN``. The
bank's view gives ``sb_hold`` one setup value (-0.54 ns at slow), net of
the bank's internal clock latency of about 2.1 ns, so at the top that
latency is derated late with the data where flat timing derates it
early. The fourth round therefore holds every path into a bank 0.35 ns
beyond the setup uncertainty (``set_clock_uncertainty`` on the banks'
clock pins), the lanes to 0.1 ns of output hold and setup to a margin of
0.1 ns, all in ``constraints/jpm_top/eco_func.sdc``. It resized 19 cells
and added 237 delay cells on the lanes.

Flat timing
===========

Flat timing of the fourth round's top with the four banks, each corner
on its own extraction, meets setup and hold in every mode and corner.
Its worst slacks in ns are given below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Scoreboard check
     - Worst into a bank
     - Hold
   * - func, mbist
     - slow
     - +0.056
     - +0.245
     - +0.085
     - +0.133
   * - func, mbist
     - typical
     - +2.178
     - +3.461
     - +2.248
     - +0.108
   * - func, mbist
     - fast
     - +2.453
     - +5.237
     - +3.213
     - +0.069
   * - shift
     - slow, typical, fast
     - +3.303, +3.983, +4.354
     -
     - +31.050, +33.182, +34.159
     - +0.133, +0.108, +0.069

A first flat run on these netlists failed at -0.165 ns at slow inside
``u_bank0``'s predictor (``s6_vel_sign`` to ``s7_vel_mantissa[7]``).
The bank alone on the same SPEF gave that path +0.085 ns with the flow
platform's standard-cell Liberty (revision 0.1.3), which the flow and
sign-off read, and -0.165 ns with the PDK's own copy (revision 0.1.4),
which flat timing had read. Flat timing now reads the platform's copy.
Neither level is closed against revision 0.1.4.

Sign-off
========

Sign-off of the fourth round's top passed every check, with the bank
signed off again on its database of run 12 (both recorded in
``runs/signoff.csv``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4040 s
   SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slacks of the top in ns are given below. TNS is 0 in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slow
     - Typical
     - Fast
   * - func, mbist
     - setup
     - +0.049
     - +2.162
     - +3.106
   * - func, mbist
     - hold
     - +0.133
     - +0.108
     - +0.069
   * - func, mbist
     - lane output hold
     - +0.332
     - +0.163
     - +0.054
   * - shift
     - setup
     - +16.517
     - +17.611
     - +18.252
   * - shift
     - hold
     - +0.133
     - +0.108
     - +0.069

The table below compares the top's sign-off with run 12's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - setup, func, slow
     - -0.011 ns (4 endpoints)
     - +0.049 ns
   * - clock pins over 150 ps at typical
     - 1 (167.54 ps)
     - 0
   * - static drop, VDD and VSS
     - 0.98% and 0.86%
     - 0.93% and 0.85%
   * - current density, worst
     - 23.21%
     - 21.78%
   * - power over the peak window
     - 137.52 mW
     - 137.17 mW
   * - cell area
     - 462,608 um2
     - 464,864 um2
   * - ECO rounds
     - 3, with clock gate and supply pin edits
     - 4, with port buffers alone
   * - flat timing
     - hold -0.042 ns at slow
     - met, setup +0.056 ns at slow

The project's checks ran on the final netlists: latencies of 4 and 12
cycles, no unknown control value after reset (48 clock gates watched),
every scan chain intact (the top's eight chains 1,489 to 1,533 long),
BIST passing on all 18 macros, idle power 5.03% of peak (6.40 mW
against 127.31 mW), current density at most 21.78% of the LEF limit in
the top and 10.18% in the bank, both floorplan checks, and the hand-off
views' cross-check. The static drop of both levels together at 1.25
times peak is 1.21% on VDD and 1.10% on VSS, against 2%.

These steps were run one at a time and side by side, not as one ``make
signoff`` call from a clean checkout, and the bank was not built again.
The first sign-off of this database was stopped after its timing
groups, because the pending row of run 12's setup miss was still listed
and nothing failed under it. A first flat timing run failed on the
Liberty revision given above.
