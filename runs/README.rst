======================
Dalkeith-JPM flow runs
======================

The runs of the physical flow that decided something are listed below,
failed ones too. Each is read at the slow corner with scan flip-flops,
clock gates, 5% derates and the setup uncertainty in, in the func mode
unless the row says otherwise. Hold is not read before the clock tree,
since the clocks are ideal, and no run has been routed yet, so overflow
and DRC counts are open. Cell area excludes macros, fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - bank
     - first RTL, 17,477 cells
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 302,199
     - ``01_bank_outline.rst``
   * - 02a
     - bank
     - first RTL
     - placement
     - -0.607
     - -22.632
     - not read
     - not routed
     - not routed
     - 323,636
     - ``02_bank_place_repair.rst``
   * - 02b
     - bank
     - first RTL
     - placement, setup repair
     - -0.101
     - -0.580
     - not read
     - not routed
     - not routed
     - 324,012
     - ``02_bank_place_repair.rst``
   * - 03a
     - bank
     - second RTL, 19,357 cells
     - placement, setup repair
     - -0.297
     - -0.297
     - not read
     - not routed
     - not routed
     - 339,589
     - ``03_bank_second_rtl.rst``
   * - 03b
     - bank
     - second RTL, 19,455 cells
     - placement, setup repair
     - 0.010
     - 0.000
     - not read
     - not routed
     - not routed
     - 339,180
     - ``03_bank_second_rtl.rst``
   * - 04
     - top
     - stand-in, not kept
     - floorplan and grid
     - 
     - 
     - 
     - 
     - 
     - 
     - ``04_top_grid.rst``
   * - SB
     - top
     - RTL at each ``SB_DEPTH``
     - synthesis, compare timed alone
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top_sb_depth.rst``
   * - 05a
     - top
     - first RTL, 12,806 cells
     - placement, setup repair
     - 0.010 (implement -7.285)
     - 0.000 (implement -13.292)
     - not read
     - not routed
     - not routed
     - 265,726
     - ``05_top_place.rst``
   * - 05b
     - top
     - first RTL
     - placement, setup repair
     - 0.010 (implement -0.003)
     - 0.000 (implement -0.003)
     - not read
     - not routed
     - not routed
     - 267,521
     - ``05_top_place.rst``
   * - 05c
     - top
     - second RTL, 17,514 cells
     - placement, setup repair
     - -0.159
     - -0.159
     - not read
     - not routed
     - not routed
     - 353,605
     - ``05_top_place.rst``
   * - 05d
     - top
     - second RTL
     - placement, setup repair
     - 0.007
     - 0.000
     - not read
     - not routed
     - not routed
     - 351,712
     - ``05_top_place.rst``
   * - 05e
     - top
     - second RTL
     - placement, setup repair
     - 0.002
     - 0.000
     - not read
     - not routed
     - not routed
     - 351,077
     - ``05_top_place.rst``

Run 03b is the bank's current placement (``jpm_bank_place.png``) and run
05e the top's (``jpm_top_place.png``). Both are reproduced by
``make bank_place bank_views top_place`` and read by ``make
bank_timing top_timing``.
