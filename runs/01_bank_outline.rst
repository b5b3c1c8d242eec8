========================================
01 Bank outline from the first synthesis
========================================

The first synthesis of the bank RTL was floorplanned on the plan's
first outline, a core of 1,180.80 x 910.98 um (2,460 sites by 241
rows), to measure the cell area before the bank was placed.

Synthesis and the floorplan stage reported the following.

.. code-block:: text

   17477 8.57E+05 cells
   Chip area for top module '\jpm_bank': 857120.412600
   [INFO RSZ-0042] Inserted 2809 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 943 buffers.
   [INFO FLW-0910] scan_replace: 2360 plain flops, 2360 scan flops
   Design area 902609 um^2 84% utilization.

Less the four SRAMs (600,410 um2) the cells took 302,199 um2 after scan
replacement, which is 63.6% of the core less the SRAMs, against 53%
planned. About 20,000 um2 of it are tie cells, one for each flip-flop
without a reset (every IHP flip-flop has a reset pin).

The outline was derived again. With about 5% more for placement
buffers, 53% needs about 600,000 um2 of free core, and the core is
then about 1,200,000 um2. Solving that area together with the top's
1.7:1 outline (two banks and the 800 um column across, two banks and
the channel high) gave a core of 1,261.44 x 952.56 um (2,628 sites by
252 rows). The two SRAM channels grow from 72.8 to 93.6 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - After this run
   * - bank core (um)
     - 1,180.80 x 910.98
     - 1,261.44 x 952.56
   * - utilization at the floorplan
     - 63.6%
     - 50.3%
   * - SRAM channels (um)
     - 72.8
     - 93.6

Nothing was placed in this run.
