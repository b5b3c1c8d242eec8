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

The steps below had passed when this record was written, 2 hours 34
minutes into the call.

.. code-block:: text

   PASS  signoff_jpm_bank     1007 s  SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  release_jpm_bank      399 s  SIGNOFF PASS jpm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_jpm_bank-rev2    999 s  SIGNOFF PASS jpm_bank-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  release_jpm_bank-rev2    374 s  SIGNOFF PASS jpm_bank-rev2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  top_eco              2572 s  [INFO FLW-0951] after  endpoints over setup 0 hold 0, pins over slew 121 capacitance 0
   PASS  rev2_top_eco          852 s  [INFO FLW-1021] after  endpoints over setup 0 hold 0, pins over slew 175 capacitance 0
   PASS  latency               245 s  check_latency: PASS: buffer to bank 4 of 6 cycles, read to lane 12 of 16 cycles
   PASS  fourstate              64 s  check_fourstate: PASS: no unknown control value after reset, 48 clock gates watched

Both record runs of the bank left ``runs/signoff.csv`` unchanged, so
release 1.0's bank equals run 16's and release 1.1's bank equals run
17's in every recorded figure. Release 1.1's final netlists and DEF of
both levels are byte for byte those of run 17, so run 17's sign-off of
the top holds for this layout too.
