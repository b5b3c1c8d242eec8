=============================================
22 One call for releases 1.0 to 1.2, tb moved
=============================================

Run 22 is one ``make signoff`` call in a clean checkout of commit
52507e3, with ``build/`` linked to an empty folder, at the flow's pinned
8 threads. That commit and e5913e3 before it bring the 125 MHz grade's
locked limits and release 1.2's bench into ``tb/``, move release 1.0's
bench to ``tb_release10/`` (which release 1.0's design files name and
the rev2 and rev3 source copies take as ``tb/``), replace
``signoff/pending`` with ``tb/pending``, move the modes and the bank's
port budgets of the 115 MHz configurations into
``signoff/jpm_bank.grade115.toml`` and ``signoff/jpm_top.grade115.toml``,
and let the flow take its RTL, constraints and ABC period from
``GRADE``, with release 1's values as the default. The call shows that
releases 1.0, 1.1 and 1.2 are unchanged by these moves. No later commit
joined its checkout.

Result
======

Every one of the call's 49 steps passed, and the call ended with exit
status 0 after 3 hours 58 minutes, longer than run 20's 3 hours 32
minutes because other runs shared the machine. The sign-off lines are
given below.

.. code-block:: text

   PASS  signoff_jpm_bank      982 s  SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  release_jpm_bank      414 s  SIGNOFF PASS jpm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_jpm_bank-rev2    983 s  SIGNOFF PASS jpm_bank-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  release_jpm_bank-rev2    304 s  SIGNOFF PASS jpm_bank-rev2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  signoff_jpm_top      2605 s  SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  release_jpm_top      1077 s  SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  signoff_jpm_top-rev2   2492 s  SIGNOFF PASS jpm_top-rev2: 31 passed; not applicable: rebuilt, faults, record
   PASS  release_jpm_top-rev2    890 s  SIGNOFF PASS jpm_top-rev2: 32 passed; not applicable: rebuilt, faults
   PASS  signoff_jpm_top-rev3   2238 s  SIGNOFF PASS jpm_top-rev3: 31 passed; not applicable: rebuilt, faults, record
   PASS  release_jpm_top-rev3    742 s  SIGNOFF PASS jpm_top-rev3: 32 passed; not applicable: rebuilt, faults

Every record run left ``runs/signoff.csv`` as it was committed, so every
recorded figure equals runs 16, 17 and 19. The final netlists and DEF
of every release equal run 20's byte for byte, as listed below
(``cmp`` of ``6_final.v`` and ``6_final.def`` in each variant).

.. list-table::
   :header-rows: 1

   * - Level
     - Variants compared with run 20
     - Result
   * - bank
     - ``base``, ``eco`` (release 1.0), ``rev2`` (releases 1.1 and 1.2)
     - equal
   * - top
     - ``base``, ``eco`` (release 1.0), ``rev2`` (release 1.1), ``rev3``
       (release 1.2)
     - equal

The copies of the patched sources that ``make rev2_sources`` and ``make
rev3_sources`` write equal run 20's, file for file. The project's
checks on release 1.2 passed as below.

.. code-block:: text

   PASS  bank_floorplan         11 s  floorplan check passed: jpm_bank 6_final
   PASS  top_floorplan          17 s  floorplan check passed: jpm_top 6_final
   PASS  clock_report          126 s  fabric_clk  sram           1    0.687    0.687    0.687    0.000  u_buffer1/u_macro/A_CLK
   PASS  latency               268 s  check_latency: PASS: buffer to bank 4 of 6 cycles, read to lane 12 of 16 cycles
   PASS  fourstate              65 s  check_fourstate: PASS: no unknown control value after reset, 48 clock gates watched
   PASS  scan                   99 s  check_scan: PASS: jpm_bank jpm_top
   PASS  bist                  296 s  check_bist: PASS: BIST passed on all 18 macros
   PASS  bist_fault              1 s  check_bist_fault: PASS: check_bist fails on u_bank2.u_sram1 and on no other macro
   PASS  bist_clear            741 s  check_bist_clear: PASS: rtl netlist
   PASS  bist_clear_fault      820 s  check_bist_clear_fault: PASS
   PASS  spares                  4 s  spare_table: PASS: 3 used cells, as expected
   PASS  power                 567 s  check_power: PASS: idle 6.3017 mW is 4.97% of peak 126.7370 mW, limit 15%
   PASS  flat_timing           355 s  check_flat_timing: PASS: modes func shift mbist, corners slow fast typ
   PASS  liberty_compare       274 s  liberty_compare: complete, every mode and corner timed with revisions 0.1.3 and 0.1.4 (report build/fl
   PASS  current_density        72 s  check_current_density: PASS
   PASS  handoff               159 s  handoff: jpm_top written to build/handoff/jpm_top
   PASS  check_handoff           5 s  check_handoff: PASS: jpm_top: LEF, netlists, 3 corners of Liberty and SPEF, 3 modes of SDC agree
   PASS  tap_currents            3 s  tap_currents: PASS: every rail's taps feed the current it draws, within 1%
   PASS  analyses               67 s  check_scan: PASS: jpm_bank jpm_top

Not checked in the call
=======================

The call ran the configurations as split at commit 52507e3. Later
commits change files that releases 1.0 to 1.2 read only through
defaults: the project's check benches take the core period as a
parameter (``CHECK_CORE_PERIOD``, 8.695 ns by default), the latency
bench counts holds on ``sb_hold`` alone, ``check_stage.tcl`` follows
sourced constraint files, ``clock_repeaters.tcl`` leaves delay chains
alone (no release 1 round ever placed a repeater on one) and the spare
script gains a coverage setting that is unset for them. Their effect on
releases 1.0 to 1.2 was checked by ``make check_latency`` on release
1.0's RTL and by the spare script's own runs on copies of release 1.0's
databases, not by another call. ``make rev3_bench_faults``,
``spare_used_fault`` and ``power_unannotated`` are not part of ``make
signoff`` and were not run.
