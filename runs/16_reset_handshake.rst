==============================================
16 Both levels on the acknowledged handshake
==============================================

The testbench runs ``flush_slow``, ``flush_both`` and
``flush_core_slow`` and the flush model's runs at any clock ratio failed
on the RTL of commit 58f96d4 with a core clock far slower than the
fabric clock. Commit 67bf6b2 changes the top's clock control so that
the fabric flush ends only on the core side's acknowledgement
(``u_fabric_flush_ack_sync``), and holds the register file's busy
synchronizers until a core reset is acknowledged
(``u_fabric_core_status``). The bank's RTL is unchanged. Run 16 is one
``make signoff`` call at that commit, in a clean checkout with
``build/`` linked to an empty folder, at the flow's pinned 8 threads.
It ran beside run 15 for its first 100 minutes.

Result
======

The call took 2 hours 56 minutes. Every step passed but the top's
release run:

.. code-block:: text

   PASS  signoff_jpm_bank     1253 s  SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  release_jpm_bank      407 s  SIGNOFF PASS jpm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  release_jpm_top       923 s  SIGNOFF FAIL jpm_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   PASS  flat_timing           329 s  check_flat_timing: PASS: modes func shift mbist, corners slow fast typ
   PASS  signoff_jpm_top      2312 s  SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  check_handoff           5 s  check_handoff: PASS: jpm_top: LEF, netlists, 3 corners of Liberty and SPEF, 3 modes of SDC agree

The release run compares its figures with ``runs/signoff.csv`` as it
stands when it starts. ``make signoff`` started the top's release beside
its record, so it read run 14's top, and three figures differed by more
than the allowed amount:

.. code-block:: text

   fail excepted_endpoints: 854, recorded as 842 (within 0.02)
   fail setup_slack_ns: 0.37211, recorded as 0.18198 (within 0.174)
   fail wire_length_um: 3.3303e+06, recorded as 3.4546e+06 (within 6.91e+04)

In runs 14 and 15 the layouts equalled the record, so the order did not
show. The top's release now follows its record (commit ba34826). The
same release command was run again on run 16's databases once the
record had been written, and passed. It left out the kit's extra DRC
rules, as a release of over 10,000 cells, and ran 590 rules, while the
record run ran all 862 with no marker.

.. code-block:: text

   PASS  release_jpm_top       734 s  SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt, faults

The bank's layout is identical to run 15's. Its picture
(``jpm_bank_route.png``) and every recorded figure are unchanged.

Top ECO rounds
==============

The five rounds are those of run 14, each with its reason beside it in
``mk/eco.mk``. The first repairs slew, setup and hold on the routed top
in the flow's own mode. The second repairs hold in shift, where
test_clk drives both trees and the fabric side's data meets the core
side's synchronizers (run 11). The third repairs the flow's mode again.
The fourth repairs setup with 0.1 ns of margin and the lanes' output
hold with one of its own (run 13). The fifth moves port registers off
far-sink chains and scan chain ends off crossings' source registers
(run 14). On this RTL the fifth had nothing to move. The rounds' own sessions read the figures below
(ns, slow setup and fast hold).

.. list-table::
   :header-rows: 1

   * - Round
     - Run 15 setup
     - Run 15 hold
     - Run 16 setup
     - Run 16 hold
   * - 1
     - +0.014
     - +0.050
     - -0.134
     - +0.034
   * - 3
     - +0.013
     - +0.050
     - +0.021
     - +0.050
   * - 4
     - +0.037
     - +0.048
     - +0.063
     - +0.012
   * - 5
     - +0.100
     - +0.050
     - +0.119
     - +0.050

Sign-off
========

The table below compares the top's sign-off with run 15's (equal to run
14's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - setup, func, slow
     - +0.182 ns
     - +0.372 ns
   * - hold, func, slow, typical and fast
     - +0.190, +0.147 and +0.069 ns
     - +0.069, +0.074 and +0.067 ns
   * - hold, shift, fast
     - +0.056 ns
     - +0.050 ns
   * - lane output hold, fast
     - +0.126 ns
     - +0.138 ns
   * - fabric port skew, slow
     - 0.437 ns
     - 0.426 ns
   * - clock slew at typical, worst pin
     - 85.7 ps
     - 88.7 ps
   * - cells at synthesis
     - 20,070
     - 20,122
   * - cell area
     - 463,806 um2
     - 456,496 um2
   * - power at the peak workload
     - 137.37 mW
     - 136.62 mW
   * - IR drop, VDD and VSS
     - 0.93% and 0.83%
     - 0.93% and 0.82%

Flat timing passed in every mode and corner, with each corner's own
extraction. Its worst setup is +0.019 ns at slow, the core reset's
recovery at a bank register, and its worst hold +0.044 ns in shift at
fast. The scoreboard check reads +0.241 ns at slow.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (func)
     - Hold (func)
     - Setup (shift)
     - Hold (shift)
   * - slow
     - +0.019
     - +0.074
     - +3.432
     - +0.064
   * - typical
     - +2.205
     - +0.079
     - +4.047
     - +0.068
   * - fast
     - +2.471
     - +0.067
     - +4.382
     - +0.044

The top's clock report (``make top_clock_report``) gives the insertion
delay in func at slow below, in ns, with the skew over each group.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Mean (min to max)
     - Skew
   * - core_clk, 1,980 top registers
     - 4.73 (4.47 to 5.88)
     - 1.41
   * - core_clk, bank registers through the views
     - 4.40 (4.27 to 4.59)
     - 0.32
   * - core_clk, buffer B_CLK (0 and 1)
     - 3.46 and 3.46
     -
   * - fabric_clk, 411 registers
     - 2.15 (1.70 to 2.48)
     - 0.78
   * - fabric_clk, buffer A_CLK (0 and 1)
     - 1.87 and 1.76
     -

The latest top register is ``u_mbist.state[0]``, at 5.88 ns. Latencies are 4 and
12 cycles, the scan chains 1,221 long in the bank and 1,486 to 1,550 at
the chip, BIST passes on all 18 macros, and idle power is 4.97% of peak.
