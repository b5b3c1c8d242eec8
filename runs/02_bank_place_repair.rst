=====================================
02 Bank placement and repair after it
=====================================

The first placement of the bank (core 1,261.44 x 952.56 um) was read at
the slow corner with scan flip-flops, clock gates, 5% derates and the
setup uncertainty in. It missed the target of -0.43 ns.

.. code-block:: text

   wns_ns          -0.607
   tns_ns          -22.632
   utilization_pct 53.8
   check_ns        -0.607   (sb_hold to the SRAM enables)
       -0.607   6  sb_hold  ->  u_sram0/u_macro/A_MEN
       -0.436   2  u_ctrl.sb_addr[5]$_DFFE_PN0P_/Q  ->  sb_addr[5]

The check path spent 1.76 ns between ``sb_hold`` and ``A_MEN`` against
0.8 ns planned. Its drivers were never sized: an ``or2_1`` drove
0.101 pF in 0.562 ns, and the port buffer was a ``buf_1``. The SRAM
enable setup at that slew was 0.62 ns. ``sb_addr`` failed the same way,
its register's ``Q`` driving 0.088 pF in 0.684 ns. The stock flow repairs
timing only after the clock tree, so these short port paths stay slow
through placement.

Setup repair now runs on the legal placement (``repair_place.tcl``, the
hook after detailed placement), followed by detailed placement again.
On the same database it gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -0.607
     - -0.101
   * - TNS (ns)
     - -22.632
     - -0.580
   * - check path (ns)
     - -0.607
     - -0.101
   * - cells
     - 21,860
     - 21,868
   * - cell area (um2)
     - 323,636
     - 324,012

The flow's own checks then failed on this database:

.. code-block:: text

   FAIL jpm_bank 3_5_place_dp func: supply pin place6724/VDD is not on a POWER net
   FAIL jpm_bank 3_5_place_dp func: ... 5056 supply pins off their nets in all

The buffers that placement and repair add after the grid is built join
no supply net. ``global_connect`` now ends the repair hook, and all
four modes passed the checks afterwards. Hold was not read, since the
clocks are ideal before the tree.
