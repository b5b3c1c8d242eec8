====================================================
18 One call for release 1.0 and release 1.1
====================================================

Run 18 is one ``make signoff`` call in a clean checkout with ``build/``
linked to an empty folder, at the flow's pinned 8 threads. It rebuilds
release 1.0 from RTL with its ECO rounds, signs both levels off with
``--record`` and then ``--release``, applies release 1.1's ECO to
release 1.0's final databases, signs release 1.1 off the same way, and
runs the project's checks, the hand-off views and the analyses on
release 1.1. The call started at commit 71fd7a1. Commits 53bc3f4 (the
power check's count of spare outputs), bfd2bca and 9186fad (the
analyses' choice of the sign-off run's database) change only the
project's checks and were pulled into its checkout during its layout
steps, before any step that reads them. The top-level make had read
``mk/signoff.mk`` at 71fd7a1, which these commits leave as it was.

An earlier call at commit ade03b6, of release 1.0 alone, was stopped
during its top ECO once release 1.1's steps had joined ``make
signoff``. Its bank gave SIGNOFF PASS with ``--record`` and
``--release`` and left ``runs/signoff.csv`` unchanged.

Result
======

Every step of the call passed. It took 3 hours 51 minutes. The sign-off
lines are given below.

.. code-block:: text

   PASS  signoff_jpm_bank     1007 s  SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  release_jpm_bank      399 s  SIGNOFF PASS jpm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_jpm_bank-rev2    999 s  SIGNOFF PASS jpm_bank-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  release_jpm_bank-rev2    374 s  SIGNOFF PASS jpm_bank-rev2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  signoff_jpm_top      2547 s  SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  release_jpm_top       980 s  SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  signoff_jpm_top-rev2   2613 s  SIGNOFF PASS jpm_top-rev2: 31 passed; not applicable: rebuilt, faults, record
   PASS  release_jpm_top-rev2    922 s  SIGNOFF PASS jpm_top-rev2: 32 passed; not applicable: rebuilt, faults

The layouts took 2,347 s (bank), 2,776 s (top), 1,321 s (bank ECO),
2,572 s (top ECO rounds), 419 s (release 1.1 bank ECO) and 852 s
(release 1.1 top ECO). Every project check passed on release 1.1's
final netlists and databases.

.. code-block:: text

   PASS  latency               245 s  check_latency: PASS: buffer to bank 4 of 6 cycles, read to lane 12 of 16 cycles
   PASS  fourstate              64 s  check_fourstate: PASS: no unknown control value after reset, 48 clock gates watched
   PASS  scan                   98 s  check_scan: PASS: jpm_bank jpm_top
   PASS  bist                  286 s  check_bist: PASS: BIST passed on all 18 macros
   PASS  power                 651 s  check_power: PASS: idle 6.3021 mW is 4.97% of peak 126.7374 mW, limit 15%
   PASS  flat_timing           454 s  check_flat_timing: PASS: modes func shift mbist, corners slow fast typ
   PASS  current_density        69 s  check_current_density: PASS
   PASS  check_handoff           7 s  check_handoff: PASS: jpm_top: LEF, netlists, 3 corners of Liberty and SPEF, 3 modes of SDC agree
   PASS  tap_currents            3 s  tap_currents: PASS: every rail's taps feed the current it draws, within 1%

Every record run left ``runs/signoff.csv`` unchanged, so release 1.0
equals run 16 and release 1.1 equals run 17 in every recorded figure.
Release 1.1's final netlists and DEF of both levels are byte for byte
those of run 17. The top's release run of release 1.0 ran after its
record and passed inside the call, which run 16 could not show.
