================================================
03 Bank on the second RTL, outline derived again
================================================

The predictor was rewritten (carry-save multipliers and adders), and
the bank grew from 17,477 to 19,357 cells at synthesis. Placed on the
1,261.44 x 952.56 um core it read as below.

.. code-block:: text

   wns_ns          -0.297
   cells           23842
   cell_area_um2   339589
   utilization_pct 56.5
   check_ns        0.056   (sb_hold to the SRAM enables)
       -0.297   1  u_sram2/read_data[18]$_DFF_P_/Q  ->  scan_out[1]

Two things were wrong. Utilization was 56.5%, outside 53 +- 3, and
``scan_out[1]`` was driven by a register in channel B, far from the pin:
the loop order of the chain ended wherever its last sector of angle
ended.

The outline was derived again from the placed cell area, 339,589 um2:
53% of the core less the SRAMs needs 640,700 um2 free, and the top's
1.7:1 outline then gives a core of 1,286.40 x 967.68 um (2,680 sites by
256 rows, die 1,296.00 x 975.24 um, channels 101.2 um). The stitcher now
puts the register nearest each ``scan_out`` pin at the end of its chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bank core (um)
     - 1,261.44 x 952.56
     - 1,286.40 x 967.68
   * - WNS (ns)
     - -0.297
     - 0.010
   * - TNS (ns)
     - -0.297
     - 0.000
   * - check path (ns)
     - 0.056
     - 0.099
   * - utilization
     - 56.5%
     - 52.6%
   * - cell area (um2)
     - 339,589
     - 339,180

Before the repair after placement the worst endpoint was the scan
enable of the predictor's registers (-1.187 ns, 579 endpoints), since
``scan_en`` is free in the flow's mode and fans out to 2,442 registers;
repair buffered it. The "after" figures are from the run that also
holds ``test_mode`` in the flow's mode (record 05), the bank's current
placement, shown in ``jpm_bank_place.png``. Its worst endpoint is
``u_ctrl.sb_addr[6]`` to the pin ``sb_addr[6]``, two stages, at 0.010 ns.
