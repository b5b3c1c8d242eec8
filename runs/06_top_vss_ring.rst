=============================
06 Top VSS ring cut by pdngen
=============================

Run 05e left the top's grid check open on VSS alone. The warning named
the first 4.6 um of one Metal1 rail, but the check's own report showed
that the fault was far larger:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (1321.920um, 793.580um) - (1326.475um, 794.020um), layer: Metal1.
   violation type: Unconnected shape      10000 listed, all Metal1 rails of the column's west edge
   violation type: Unconnected instance   10000 listed, u_bank0, u_bank1 and the cells of the front band among them

The report stops at 10,000 items of each kind. Reading the grid
shapes of the placed database gave the cause. The VSS ring is the inner
one, 2.0 um off the core, and the banks stand flush with the core.
pdngen removes core grid shapes up to 2.0 um from a macro grid, edge
included, so the VSS ring's TopMetal2 sides were cut along all four
banks:

.. code-block:: text

   VDD RING TopMetal2     3.52    2.68  3435.68   10.68
   VSS RING TopMetal2    13.52   12.68    21.52   20.68
   VSS RING TopMetal2  1355.32   12.68  2088.92   20.68
   VSS RING TopMetal2  3417.68   12.68  3425.68   20.68

Four of the five VSS taps (573.2, 2866.0, 1146.4 and 2292.8 um) then lay
on no metal, and only the column's grid and what it reaches hung from
the fifth. VDD, the outer ring at 12 um from the core, was whole, which
is why it passed.

The ring is now set 2.5 um off the core (``pdn.tcl``), which keeps both
sides whole. ``supply.tcl`` stops with FLW-0930 when a tap does not lie
on its ring side, and was seen to fail on the old offset:

.. code-block:: text

   [ERROR FLW-0930] VSS tap at 573.20 um on the south edge lies off its ring side (3417.68 to 3425.68 um)

Before the flow was run again, the same placed database was checked with
the two missing ring sides drawn in by hand, to confirm the diagnosis.

.. list-table::
   :header-rows: 1

   * - Check on run 05e's placement
     - Before
     - Ring sides drawn in
   * - VSS ring sides on TopMetal2
     - cut in three pieces each
     - whole
   * - VSS taps on metal
     - 1 of 5
     - 5 of 5
   * - ``check_power_grid -net VSS``
     - PSM-0069, over 20,000 items
     - all shapes connected

The top was then floorplanned and placed again from its synthesis of
run 05c, with the bank's views still from its placement (run 06). The
flow's checks passed in all four modes, the grid check of both supplies
included:

.. code-block:: text

   PASS jpm_top 3_place func: constraints strict, check_setup clean, macros legal, supplies connected
   floorplan check passed: jpm_top 3_place

Its timing at the slow corner was 0.011 ns in func, the check path of
``u_bank3``, and -0.228 ns in the flow's own mode, ``scan_en`` to
``u_bank3/scan_en`` in 7 stages, which the repair after the tree is
left to close.
