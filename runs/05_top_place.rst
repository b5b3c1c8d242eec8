=========================
05 Top placement and grid
=========================

The top was placed on its RTL with the bank's views written from run
03b (bank 1,296.00 x 975.24 um, die 3,439.20 x 2,022.30 um). Run 05a
met timing in func and mbist, but the flow's own mode did not:

.. code-block:: text

   mode            func
   wns_ns          0.010
   mode            implement
   wns_ns          -7.285
       -7.285  10  test_mode  ->  s_axis_tready
       -6.007   9  test_mode  ->  ahb_hrdata[6]

With ``test_mode`` free, the strap was timed as core data into fabric
outputs, bounded by the 8 ns crossing limit against an 11 ns output
budget, and repair spent ``buf_16`` cells on it. ``test_mode`` only
changes between modes, so the flow's mode now holds it at 0, in both
levels (run 05b).

The flow's checks then failed on run 05b in two ways:

.. code-block:: text

   FAIL jpm_top 3_place func: check_setup (func): Warning: There are 2 input ports missing set_input_delay.
   FAIL jpm_top 3_place func: power grid VDD: PSM-0069
   [WARNING PSM-0038] Unconnected shape on net VDD at (60.520um, 55.530um) - (1295.720um, 61.530um), layer: TopMetal2.

The two ports were ``core_rst_n``, bounded by its ``set_max_delay``,
and ``test_clk``, a clock of the shift mode. The check now passes such
inputs, as the sign-off does, and still fails on any other. The grid
failure was real: pdngen keeps the core grid 2 um clear of the bank and
buffer grids and trims every strap to its last via, so the column's
TopMetal2 straps ended 37 um short of the banks' and the column's grid
was cut off from the ring. ``supply.tcl`` now joins the pieces of each
TopMetal2 strap across gaps of up to 120 um (76 joins on VDD, 80 on
VSS).

Run 05c took a new top RTL (17,514 cells against 12,806) and failed the
grid check on VSS alone:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (23.520um, 1005.260um) - (24.670um, 1005.700um), layer: Metal1.

Cells had been placed in the 26.46 um channel between the west banks,
whose rails no strap reaches. The channels carry wires only, so their
rows are now cut (run 05d). Run 05d then failed the same check on cells
at the column's edges:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (1319.520um, 1005.260um) - (1322.155um, 1005.700um), layer: Metal1.

pdngen stops the column's rails 2.4 um short of the bank grids, and a
cell in the first sites of a row had its supply pins there. The
keep-out strips along the banks' pin edges grew from 2.0 to 4.8 um (run
05e), which moved the cells but did not clear the check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (1321.920um, 793.580um) - (1326.475um, 794.020um), layer: Metal1.

That shape is the first 4.6 um of a VSS rail, which itself runs
unbroken from 1,321.92 to 2,117.28 um with its first via at 1,355.3 um.
VDD, built the same way, passes. The cause is not found yet, and the
top's grid check stays open.

Run 05c's timing is below, with its worst paths.

.. code-block:: text

   wns_ns          -0.159
   check_ns        -0.159   (bank sb_addr through the compare to bank sb_hold)
       -0.159  17  u_bank3/sb_addr[4]  ->  u_bank3/sb_hold
        0.207  26  u_scoreboard/drain_pointer[0]$_DFFE_PN0P_/Q  ->  u_scoreboard/entry_live[64]$_DFFE_PN0P_/D

The check path now uses about 6.2 ns between the bank pins against the
3.0 ns of the plan (0.5 across, 2.0 compare, 0.5 back). Each
``sb_addr`` bit fans out to every entry's comparator, and the first
buffer of that tree alone takes about 1 ns at 0.2 pF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 05a
     - 05b
     - 05c
     - 05d
     - 05e
   * - top cells (logic)
     - 12,806
     - 12,806
     - 17,514
     - 17,514
     - 17,514
   * - WNS func (ns)
     - 0.010
     - 0.010
     - -0.159
     - 0.007
     - 0.002
   * - TNS func (ns)
     - 0.000
     - 0.000
     - -0.159
     - 0.000
     - 0.000
   * - check path (ns)
     - 0.010
     - 0.010
     - -0.159
     - 0.007
     - 0.002
   * - WNS implement (ns)
     - -7.285
     - -0.003
     - -0.159
     - 0.007
     - 0.002
   * - cell area (um2)
     - 265,726
     - 267,521
     - 353,605
     - 351,712
     - 351,077
   * - grid check
     - not run
     - failed, VDD and VSS
     - failed, VSS
     - failed, VSS
     - failed, VSS (open)

In run 05e the worst endpoints are the check paths of all four banks,
between 0.002 and 0.026 ns, for example ``u_bank3/sb_addr[3]`` to
``u_bank3/sb_hold`` in 21 stages, and the scoreboard's own
``drain_pointer[1]`` to ``entry_live[202]`` in 26 stages at 0.004 ns.
Hold was not read, since the clocks are ideal before the tree.
