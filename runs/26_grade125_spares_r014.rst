=====================================================================
26 Release 2.0 rebuilt: spare room, chain ends and Liberty 0.1.4
=====================================================================

Run 26 rebuilt release 2.0 from an empty build folder at the flow's 8
threads, to close the two items that run 25 left open in ``tb/pending``:
the bank's spare coverage (237.6 um against 150 um) and flat timing with
the PDK's standard-cell Liberty of revision 0.1.4 (setup -0.162 ns, hold
-0.007 ns). The bank was built twice (26a, 26b) and the top once (26c)
on run 26b's views. The layout pictures are ``jpm_bank_125_route.png``
and ``jpm_top_125_route.png``.

Changes
=======

All of them apply to the 125 MHz grade alone (``GRADE=125`` or the
grade's own make steps); release 1's flow runs as before.

- Spare room (``SPARE_RESERVE``): eight boxes of 104 sites by five rows,
  held by placement blockages until the ECO's spare round. Run 25b's six
  boxes (two corners, three along row 236, one at channel B's east end)
  had left 9 tiles up to 161.1 um from a group on the inner edge between
  y 830 and 870 um, and a group had reached the column's north-west
  corner at 149.6 um only. A seventh box holds the first stretch and an
  eighth the second.
- Reserved boxes take their groups first (``spare_cells.tcl``). A box on
  rows that no near-critical path keeps clear is open to the grid groups
  too, and in 26a's first ECO three grid groups filled the box beside
  the lane's pins before its own group came to it (``FLW-0988``).
- Chain ends (``SCAN_ENDS_AT_PINS``, ``chains.tcl``): each chain's last
  register is taken first, the one nearest its ``scan_out`` pin among
  all registers, before the rest are split into halves. Both pins stand
  at y 794 um, and chain 0, which took the south half, had ended on its
  northernmost register, 265 um away (run 25a), which missed the pin's
  6.74 ns budget by 0.073 ns in run 25b.
- ECO clock repeaters on register nets only (``CLOCK_REPEATER_REGISTERS``).
  Run 25a's repeaters on six nets between tree buffers made the bank's
  final insertion 2.514 ns against the 2.184 ns that the top's tree was
  balanced to.
- Both revisions in every ECO round (``ECO_REVISION_LIBRARY_DIR``,
  ``eco.tcl``): each corner gets a twin (``slow_r014``, ``fast_r014``)
  that reads revision 0.1.4's standard cells, the same SRAM views and
  the bank's views written with 0.1.4 (``write_views.tcl``, one corner a
  session), on its own corner's parasitics. The rows that the spare
  round keeps clear still follow the platform's corners, which sign-off
  reads.
- Route check (``ECO_ROUTE_CHECK``, ``eco.tcl``): after each round's
  reroute the router's checker reads the whole level, and the nets of
  any marker are routed again, up to three times (26b).

26a Bank, spare box on the pins' column (not taken)
=====================================================

The seventh box first stood on the pins' own column (x 1290.24 to
1340.16 um). It pushed the lane's output registers north, and global
route stopped with an overflow of 63 (``GRT-0116``): horizontal on Metal2
beside the lane's ``fa_data`` pins at x 1288 to 1325 um, y 892 to 965 um,
and vertical at the core's west edge, where the write data wires from
channel B's input buffers run down to the ``sram_din`` registers of
channel A (9 wires for 8 tracks). The box moved one box width in from
the pins (x 1240.32 to 1290.24 um), and the bank was placed again.

26b Bank (taken)
================

The second placement routed globally without overflow. The chains end
on ``u_bist.bist_done`` (chain 0) and ``u_reset.stage`` (chain 1), both
beside their pins. The ECO rounds read as below (``FLW-0950``, the
rounds' own sessions, extracted parasitics times 1.12 at slow and 0.88
at fast).

.. list-table::
   :header-rows: 1

   * - Round
     - Slow setup, 0.1.3 / 0.1.4 (ns)
     - Fast hold, 0.1.3 / 0.1.4 (ns)
     - Note
   * - before
     - -0.487 / -0.582
     - +0.030 / +0.006
     - routed database, 12 endpoints over setup
   * - 1
     - -0.010 / -0.014
     - +0.110 / +0.097
     - 3 port buffers, no clock repeater, 180 cells added
   * - 2
     - +0.009 / -0.004
     - +0.110 / +0.098
     - 52 spare groups (884 cells), 23 of them for coverage
   * - 3
     - +0.007 / +0.003
     - +0.110 / +0.102
     - no edits; route check: 3 markers, then 1, 2 and 0

Round 3 was first run without the route check. Its reroute reported 0
markers, but sign-off's routing and DRC checks failed on three
TopMetal1 spacing errors over the SRAMs (TM1.b, 1.64 um), between four
nets that the round had routed again (``net6116``, ``net6120``,
``net7108`` and the new ``net8485``). The router's checker, run on the
whole database, found the same three. With the route check the round
routed those nets again three times and ended with none. Rounds 1 and 2
held no marker, so they stand as run. The round changed the bank's
views by up to a few picoseconds, so the top's ECO rounds were run
again from the start on them.

The spare round reached 149.8 um at (1129.8, 108.8) um, and ``make
spare_coverage`` reads the same on the final database. The SRAM clocks
now arrive 0.07 to 0.12 ns ahead of the registers' mean of 2.190 ns at
slow (``make bank_clock_report``), and the views' insertion is 2.126
ns, against 2.122 ns on the routed database that the top's tree was
balanced to.

.. code-block:: text

   spare_coverage: jpm_bank: 52 of 52 groups hold a free NAND2, NOR2, inverter and flip-flop
   spare_coverage: jpm_bank: 24065 standard cells in 5941 tiles of 10 um, worst 149.8 um at (1129.8, 108.8) um from spare_g37, 0 tiles over 150 um
   PASS  utilization                  53.5% of the core less the SRAMs (53.0 +- 3)
   PASS  chain 0                      1219 registers, 0 lockup latches, to scan_out[0]
   PASS  chain 1                      1216 registers, 0 lockup latches, to scan_out[1]

26c Top
=======

The top was laid out on run 26b's routed bank views (insertion 2.122
ns) and repaired in five rounds against the views of its ECO. The
rounds read as below (``FLW-0950``; rounds 4 and 5 carry the extra 0.35
ns of setup uncertainty at the bank inputs and a setup margin of 0.1
ns, ``eco_func.sdc``). No round's route check found a marker.

.. list-table::
   :header-rows: 1

   * - Round
     - Slow setup, 0.1.3 / 0.1.4 (ns)
     - Fast hold, 0.1.3 / 0.1.4 (ns)
     - Slew pins
   * - before
     - -0.401 / -0.539
     - -0.040 / -0.084
     - 1,328
   * - 1
     - -0.031 / -0.182
     - +0.068 / +0.048
     - 58
   * - 2 (shift)
     - 
     - +0.177 / +0.118 at slow, from -0.628 / -0.676
     - 0
   * - 3
     - +0.020 / +0.013
     - +0.070 / +0.059
     - 28
   * - 4
     - +0.109 / +0.034
     - +0.046 / +0.059
     - 28
   * - 5
     - +0.109 / +0.027
     - +0.050 / +0.060
     - 50

Round 5 added 38 spare groups for coverage, and every standard cell of
the top is within 149.7 um of a group (``make spare_coverage``).

Two clock figures miss their limits on this top, both where the tree
builder ran a branch down and back up between the register rows at
y 80 and 620 um beside the buffers, through hops of 520 to 600 um.

- Skew among the top's core registers is 0.604 ns at slow (at most
  0.5 ns; ``make grade125_clock_skew``). Nine ``u_mbist`` registers on
  leaf ``clkbuf_5_3_0_mbist_clk`` are clocked at 4.786 ns, 0.33 ns
  after the rest, because ``clkbuf_4_1_0_mbist_clk`` stands 540 um
  south of its driver and of both its loads. The other 2,136 registers
  span 4.181 to 4.459 ns (0.278 ns), and their mean insertion is 4.381
  ns, against release 1.2's 4.73 ns.
- Sign-off's clocks check reads a fabric clock port skew of 0.690 ns at
  slow (at most 0.6 ns): 5 of 387 port registers, the latest
  ``u_ingest.write_data[4]`` at 2.309 ns against the mean of 1.619 ns,
  hang on leaf ``clkbuf_leaf_62_fabric_root_clk_regs`` behind three such
  hops. The ECO's ``clock_port_sinks.tcl`` moves only port registers on
  the far-sink repeater chains of the tree stage, and it moved none.

Run 25's top, built on run 25a's bank views, had another tree and met
both (0.381 ns, and the port skew within its limit). The fix is a
scripted edit that takes the registers of such a leaf to a leaf of the
same gated branch whose arrival is near the mean, or a tree stage that
keeps a buffer beside its loads; neither was built in this run.

.. code-block:: text

   clock       group      sinks   min_ns  mean_ns   max_ns  skew_ns  latest pin
   core_clk    register    2145    4.181    4.381    4.786    0.604  u_mbist.compare_expect$_DFF_PN0_/CLK
   core_clk    bank           4    1.888    1.950    2.098    0.210  u_bank1/clk
   core_clk    bank_regs      4    4.014    4.076    4.224    0.210  view insertion 2.12586
   fabric_clk  register     412    1.384    1.708    2.433    1.048  u_ingest.write_data[4]$_DFFE_PP_/CLK

   group         paths   min_ns   max_ns  widest (launch -> capture)
   check             4    0.179    0.388  u_bank2/clk -> u_scoreboard/check_req[2]$_DFF_PN0_/CLK
   write_port     1471   -0.323    0.391  u_bank3/clk -> u_scoreboard/head[1]$_DFFE_PN0P_/CLK
   lane            680   -0.367    0.367  u_bank2/clk -> port
   reset             4   -0.263   -0.054  u_clock_ctrl.u_core_reset.stage3$_DFF_P_/CLK -> u_bank2/clk
   bist             24   -0.207    0.281  u_bank0/clk -> u_mbist.bank_fail_q[3]$_DFF_PN0_/CLK

Sign-off
========

Both levels were signed off on these databases, the bank first, since
the top's check of levels reads the bank's report. The bank's record run
on round 3 without the route check failed on routing and DRC (above) and
was run again after it.

.. code-block:: text

   signoff run signoff/jpm_bank_125.toml --record
   SIGNOFF PASS jpm_bank_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/jpm_bank_125.toml --release --out build/signoff/jpm_bank_125.release
   SIGNOFF PASS jpm_bank_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/jpm_top_125.toml --record
   SIGNOFF FAIL jpm_top_125 (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The top's record run wrote its figures into ``runs/signoff.csv`` as it
ended, so the file holds run 26c's top, whose clocks check failed. Its
release run was not made. With the port skew listed in ``tb/pending``,
``signoff run signoff/jpm_top_125.toml --only clocks`` reads the check
as OPEN. The main figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank (26b)
     - Top (26c)
   * - Setup slack, every mode and corner (ns)
     - +0.007
     - +0.109
   * - Hold slack, every mode and corner (ns)
     - +0.110
     - +0.070
   * - Synthesized cells
     - 18,422
     - 19,120
   * - Cell area (um2)
     - 373,380
     - 469,115
   * - Power at the workload's peak (mW)
     - 30.1
     - 147.2
   * - Sweep of 2,048 particles (cycles)
     - 1,560
     - 1,560

26d Project checks
==================

``make grade125_checks`` ran on run 26's final databases and netlists,
beside the top's record run, so that the steps that read the sign-off
runs (current density, tap currents, analyses) came after it. The
clock skew steps failed at first because ``scripts/clock_skew.sh`` was
committed without its execute bit; they ran again by hand once it was
set. The results are given below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of bank and top
     - passed, bank 53.5%, chains of 1,219 and 1,216
   * - skew among the top's core registers at slow, func and mbist
     - 0.604 ns, failed (above); insertion 4.381 ns; its bad inputs
       failed as they must
   * - latency on the RTL and the final netlists at 8.0 ns
     - 4 of 6 and 12 of 16 cycles
   * - four-state, scan shift, BIST on 18 macros
     - passed, with their bad inputs
   * - top netlist with the bank's RTL from random starts 2 and 3
     - 24 of 24 runs on the synthesized and on the final top
   * - BIST_DONE clear
     - passed on the RTL and the netlists; the bad inputs on release
       1.1's netlists failed for want of those netlists, as in run 25
   * - spares used, spare coverage
     - 0 used; coverage bank 149.8 um, top 149.7 um, passed
   * - idle power at 8.0 ns
     - 6.957 mW, 5.09% of the peak of 136.585 mW
   * - flat timing, every mode and corner, Liberty 0.1.3
     - passed, setup +0.109 ns (func, slow), hold +0.070 ns (shift,
       fast); check ahead +0.222 ns, check read +0.470 ns
   * - flat timing with Liberty 0.1.4 (``make liberty_compare``)
     - setup +0.027 ns at slow in func and mbist, hold +0.060 ns at
       fast, passed
   * - current density
     - bank 14.16%, top 27.95% (at most 70%)
   * - IR at 1.25 times peak
     - 1.286% for both levels together (at most 2%)
   * - hand-off views and their check
     - passed, with the check's bad inputs; tap currents within 1%

The figures of both Liberty revisions are below (ns).

.. code-block:: text

   mode   corner     setup     setup    change        hold      hold    change
                     0.1.3     0.1.4                 0.1.3     0.1.4
   func   slow       0.109     0.027    -0.082       0.180     0.124    -0.056
   shift  slow       3.204     3.192    -0.012       0.182     0.124    -0.058
   mbist  slow       0.109     0.027    -0.082       0.180     0.124    -0.056
   func   fast       2.047     2.045    -0.002       0.070     0.060    -0.010
   shift  fast       4.252     4.247    -0.005       0.070     0.060    -0.010
   mbist  fast       2.047     2.045    -0.002       0.070     0.060    -0.010

Not done
========

- The top's clock skews above are open, and the top was not released.
  Its fix, a scripted edit or a tree stage as described under 26c, was
  not built in this run.
- The build was made by separate calls of the grade's make steps (the
  bank's third round and the top's ECO rounds twice, as described), not
  by one ``make signoff`` call, and releases 1.0 to 1.2 were not rebuilt.
  Their flow runs as before: every change is behind the grade's own
  variables, which release 1 leaves unset, and the ECO's route check and
  Liberty twins read nothing when unset.
- The BIST_DONE clear check's bad inputs on release 1.1's netlists were
  not run, since this build holds no release 1.
