======================================================
27 Releases 1.0 to 1.2 against the 6 ns crossing bound
======================================================

Run 27 rebuilt releases 1.0, 1.1 and 1.2 from an empty build folder at
the flow's pinned 8 threads and signed off their tops again with the
crossing bounds of commit caab9ed (Dalkeith-JPM timing constraints,
sections 6 and 6.1). The implementation mode keeps the 8 ns bound that
the released layouts were built with, so the flow's inputs are those of
run 22, and the databases were rebuilt rather than taken over. The
sign-off modes func and mbist bound every path between ``core_clk`` and
``fabric_clk`` at 6 ns, buffer port A's BIST read and the scan chain
ends at 8 ns, and the bus reset into the core side at 16 ns.

Why the bound changed
=====================

Up to run 22 the func and mbist modes bounded the crossings at 8 ns,
clock latency left out, with the written reason that a Gray-coded
pointer then never has two bits in flight. That holds only if the bound
plus the launch and capture skew between a count's bits plus the
synchronizer's setup stays below the 8.695 ns period in which the count
can step twice. With the top's register spreads below, 8 ns leaves the
command FIFO's read pointer and the scoreboard's release count a window
of 10.49 ns: a layout that met the bound could sample a pointer that is
neither its old nor its new value, and the ingest would then free a
credit that was never released.

Flat timing before the mend
===========================

The flat timing check with its new crossing-word figures, run on
release 1.2's final databases with the constraints of commit 01aedd8
(func and mbist at slow), fails on both counts that step on the core
clock. The func session's table is below; mbist gives the same figures.

.. code-block:: text

   word            kind paths  delay  bound        launch       capture  setup  window allowed   limit verdict
   cdc_read_gray   gray     4  0.428  8.000  4.483- 4.483  2.354- 2.355  0.373   0.801  10.485   8.695 FAIL bound
   release_gray    gray     8  1.050  8.000  4.485- 4.503  1.773- 2.350  0.375   2.020  10.488   8.695 FAIL bound
   cdc_write_gray  gray     4  1.214  8.000  2.294- 2.355  4.479- 4.479  0.364   1.639  10.476  20.000 ok
   cdc_memory      held   168  3.634  8.000  1.608- 2.355  4.460- 4.516  0.396   4.832  10.509  17.390 ok
   handed_counts   held   140  3.958  8.000  1.756- 2.294  4.447- 4.486  0.366   4.900  10.478  17.390 ok
   sweep_results   held    29  0.829  8.000  4.491- 4.569  1.791- 1.901  0.362   1.379  10.474  40.000 ok
   bist_results    held    18  1.280  8.000  4.260- 5.505  1.792- 1.805  0.363   2.901  10.476  40.000 ok
   top register spreads: core_clk 1.365, fabric_clk 0.747

The window on the layout itself (``window``) is at most 4.90 ns, so the
routed paths of releases 1.0 to 1.2 have no such exposure. The fault lay
in the constraint, which did not exclude it.

Flat timing after the mend
==========================

With the 6 ns bound the same databases pass in every mode and corner
(``make check_flat_timing``, 715 s). The slow corner's table is below.

.. code-block:: text

   word            kind paths  delay  bound        launch       capture  setup  window allowed   limit verdict
   cdc_read_gray   gray     4  0.428  6.000  4.483- 4.483  2.354- 2.355  0.373   0.801   8.485   8.695 ok
   release_gray    gray     8  1.050  6.000  4.485- 4.503  1.773- 2.350  0.375   2.020   8.488   8.695 ok
   cdc_write_gray  gray     4  1.214  6.000  2.294- 2.355  4.479- 4.479  0.364   1.639   8.476  20.000 ok
   cdc_memory      held   168  3.634  6.000  1.608- 2.355  4.460- 4.516  0.396   4.832   8.509  17.390 ok
   handed_counts   held   140  3.958  6.000  1.756- 2.294  4.447- 4.486  0.366   4.900   8.478  17.390 ok
   sweep_results   held    29  0.829  6.000  4.491- 4.569  1.791- 1.901  0.362   1.379   8.474  40.000 ok
   bist_results    held    18  1.280  6.000  4.260- 5.505  1.792- 1.805  0.363   2.901   8.476  40.000 ok
   top register spreads: core_clk 1.365, fabric_clk 0.747

The rest of flat timing is as in runs 19 and 20: setup +0.019 ns (func
and mbist, slow), hold +0.044 ns (shift, fast). At the fast and typical
corners the bound's windows are 7.21 and 7.65 ns at most. On release
1.0's final top, run before release 1.2 was built, the windows were
8.454 ns with 6 ns and 10.454 ns with 8 ns (core spread 1.340 ns).

Repairs
=======

None was needed. On release 1.0's routed top before its ECO, timed with
the 6 ns bound and the routed parasitics, the worst crossing from the
core clock had +4.471 ns (``u_mbist.fail[15]`` into
``u_regs.bist_result[15]``), port A's read +0.392 ns under its 8 ns
bound, and the bus reset +2.21 ns under 16 ns. On release 1.2's final
databases the longest path of a crossing word is 3.958 ns (the ingest's
buffer record counts, flat timing at slow). Sign-off's slack, exceptions and
sdc checks of all three tops passed (below).

Sign-off
========

Every configuration of releases 1.0 to 1.2 gives SIGNOFF PASS with
``--record`` and then with ``--release``. The banks have no crossing
and were signed off again because the tops' levels check reads their
reports. The tops' record runs ran side by side, since sign-off writes
``runs/signoff.csv`` under a lock, and each release run followed its own
record run.

.. code-block:: text

   PASS  signoff_jpm_bank     1689 s  SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  release_jpm_bank      618 s  SIGNOFF PASS jpm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  signoff_jpm_bank-rev2   1636 s  SIGNOFF PASS jpm_bank-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  release_jpm_bank-rev2    588 s  SIGNOFF PASS jpm_bank-rev2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  signoff_jpm_top      4189 s  SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  signoff_jpm_top-rev2   4144 s  SIGNOFF PASS jpm_top-rev2: 31 passed; not applicable: rebuilt, faults, record
   PASS  release_jpm_top      1337 s  SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  signoff_jpm_top-rev3   4205 s  SIGNOFF PASS jpm_top-rev3: 31 passed; not applicable: rebuilt, faults, record
   PASS  release_jpm_top-rev2   1441 s  SIGNOFF PASS jpm_top-rev2: 32 passed; not applicable: rebuilt, faults
   PASS  release_jpm_top-rev3   1376 s  SIGNOFF PASS jpm_top-rev3: 32 passed; not applicable: rebuilt, faults

Each top's record run changed only its exception figures in
``runs/signoff.csv``: ``exceptions`` 11 to 13, ``excepted_endpoints`` 854
to 990 and ``max_delays_ns`` 31 to 35. Its setup slack stays +0.372 ns
(buffer port A's read into ``u_mbist.buffer1_word``), and every other
figure of every level is as recorded by runs 16, 17 and 19. The hand-off
views of release 1.2 were written again (``make handoff``), with 6 ns
bounds in the func and mbist SDC, and ``make check_handoff`` passed.
``make check_flat_timing_fault`` passed, the 8 ns bound failing as its
sixth bad input, and ``make liberty_compare`` reads as in run 20 (setup
-0.224 ns with revision 0.1.4 at slow).

Layout steps
============

Every layout step passed. Their times are below, with the bank's
sign-off runs beside the top's layout and ECO.

.. code-block:: text

   PASS  bank_layout          3295 s
   PASS  bank_eco             2551 s  [INFO FLW-0951] after  endpoints over setup 0 hold 0, pins over slew 0 capacitance 0
   PASS  rev2_bank_eco         698 s  [INFO FLW-1021] after  endpoints over setup 0 hold 0, pins over slew 0 capacitance 0
   PASS  top_layout           4173 s
   PASS  top_eco              3943 s  [INFO FLW-0951] after  endpoints over setup 0 hold 0, pins over slew 121 capacitance 0
   PASS  rev2_top_eco         1325 s  [INFO FLW-1021] after  endpoints over setup 0 hold 0, pins over slew 175 capacitance 0
   PASS  rev3_top_eco          699 s  [INFO FLW-1042] after  fast min  slack   0.534  through spare_g07_nor2_0/B to u_regs.bist_done$_DFFE_PN0P_/D

The ``pins over slew`` counts are the ECO's own estimates, as in runs
20 and 22; sign-off's electrical check passed on every level.

Not done
========

- Run 27 is not one ``make signoff`` call. The layout steps ran through
  make's own targets, and the sign-off runs and checks were started
  step by step once their databases existed, the tops' record runs side
  by side.
- The project's checks that do not read the constraints (latency,
  four-state, scan, BIST, power, current density, spares) were not run
  again. Their inputs are unchanged.
- The final netlists and DEF were not compared with run 22's, whose
  build folder was not kept.
