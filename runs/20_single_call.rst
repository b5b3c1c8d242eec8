====================================================
20 One call for releases 1.0, 1.1 and 1.2
====================================================

Run 20 is one ``make signoff`` call in a clean checkout with ``build/``
linked to an empty folder, at the flow's pinned 8 threads. It rebuilds
release 1.0 from RTL with its ECO rounds, applies release 1.1's ECO to
release 1.0's final databases and release 1.2's metal-only ECO to
release 1.1's top, signs every configuration off with ``--record`` and
then ``--release``, and runs the project's checks, the hand-off views
and the analyses on release 1.2.

The call started at commit da2e3b6. Three later commits joined its
checkout while it ran, each before any step that reads what it changes:

- 9b1d5a7, during the bank's layout: the names of the spares that
  ``rev3_spare_check`` expects, ``check_bist_clear`` and its bad inputs
  (``mk/checks_gates.mk``, ``scripts/bist_clear.sh``,
  ``eco/rev3/03_bist.patch``) and the test plan;
- 9946f3d, during the top's ECO rounds: a procedure of
  ``flow/jpm_top/rev3_edit.tcl`` moved among the others, the spare
  targets' default groups, and documents;
- c3e2299, after release 1.2's ECO had run: a comment in
  ``flow/lib/rev3_eco.tcl``.

The top-level make had read ``mk/signoff.mk`` at da2e3b6, which these
commits leave as it was. Commit c3e2299 therefore holds every file that
the call's steps read.

Result
======

Every one of the call's 49 steps passed, and the call ended with exit
status 0 after 3 hours 32 minutes. The
sign-off lines are given below.

.. code-block:: text

   PASS  signoff_jpm_bank      919 s  SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  release_jpm_bank      377 s  SIGNOFF PASS jpm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_jpm_bank-rev2    938 s  SIGNOFF PASS jpm_bank-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  release_jpm_bank-rev2    283 s  SIGNOFF PASS jpm_bank-rev2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  signoff_jpm_top      1793 s  SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  release_jpm_top       701 s  SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  signoff_jpm_top-rev2   1886 s  SIGNOFF PASS jpm_top-rev2: 31 passed; not applicable: rebuilt, faults, record
   PASS  release_jpm_top-rev2    717 s  SIGNOFF PASS jpm_top-rev2: 32 passed; not applicable: rebuilt, faults
   PASS  signoff_jpm_top-rev3   1873 s  SIGNOFF PASS jpm_top-rev3: 31 passed; not applicable: rebuilt, faults, record
   PASS  release_jpm_top-rev3    670 s  SIGNOFF PASS jpm_top-rev3: 32 passed; not applicable: rebuilt, faults

The layouts took 1,697 s (bank), 2,721 s (top), 1,382 s (bank ECO),
2,036 s (top ECO), 380 s and 560 s (release 1.1's ECOs) and 287 s
(release 1.2's ECO). Every record run left ``runs/signoff.csv`` as it
was committed, so every recorded figure of the three releases equals
runs 16, 17 and 19. The final netlists and DEF of releases 1.1 and 1.2
equal those of runs 18 and 19 byte for byte, and release 1.2's GDS
equals run 19's record by record except for the dates in its headers.

The project's checks on release 1.2 passed as below.

.. code-block:: text

   PASS  bank_floorplan          6 s  floorplan check passed: jpm_bank 6_final
   PASS  top_floorplan          11 s  floorplan check passed: jpm_top 6_final
   PASS  clock_report           90 s
   PASS  latency               173 s  check_latency: PASS: buffer to bank 4 of 6 cycles, read to lane 12 of 16 cycles
   PASS  fourstate              39 s  check_fourstate: PASS: no unknown control value after reset, 48 clock gates watched
   PASS  scan                   69 s  check_scan: PASS: jpm_bank jpm_top
   PASS  bist                  233 s  check_bist: PASS: BIST passed on all 18 macros
   PASS  bist_fault              0 s  check_bist_fault: PASS: check_bist fails on u_bank2.u_sram1 and on no other macro
   PASS  bist_clear            483 s  check_bist_clear: PASS: rtl netlist
   PASS  bist_clear_fault      596 s  check_bist_clear_fault: PASS
   PASS  spares                  4 s  spare_table: PASS: 3 used cells, as expected
   PASS  power                 512 s  check_power: PASS: idle 6.3017 mW is 4.97% of peak 126.7370 mW, limit 15%
   PASS  flat_timing           284 s  check_flat_timing: PASS: modes func shift mbist, corners slow fast typ
   PASS  liberty_compare       236 s  liberty_compare: complete, every mode and corner timed with revisions 0.1.3 and 0.1.4
   PASS  current_density        49 s  check_current_density: PASS
   PASS  handoff               142 s  handoff: jpm_top written to build/handoff/jpm_top
   PASS  check_handoff           5 s  check_handoff: PASS: jpm_top: LEF, netlists, 3 corners of Liberty and SPEF, 3 modes of SDC agree
   PASS  tap_currents            3 s  tap_currents: PASS: every rail's taps feed the current it draws, within 1%
   PASS  analyses               51 s  check_scan: PASS: jpm_bank jpm_top

Not checked in the call
=======================

``make rev3_bench_faults``, ``spare_used_fault`` and
``power_unannotated`` are not part of ``make signoff``. The first ran in
a build folder of its own on the same patches (test plan, section 4),
and the other two on run 19's build (project checks, section 13, and
integration notes, section 5.2).
