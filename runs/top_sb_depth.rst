==================================
Top synthesis and scoreboard depth
==================================

The top was synthesized alone with yosys against the slow Liberty, the
four banks as black boxes, at each scoreboard depth that the
specification allows (commit 6fff472 at 96, the others by the
parameter). The scoreboard compare was timed in OpenSTA at the slow
corner with no wires, one ``buf_4`` driving each address bit's loads.

.. list-table::
   :header-rows: 1

   * - SB_DEPTH
     - Cells
     - Cell area (um2)
     - Flip-flops
     - Compare and OR (ns)
   * - 32
     - 6,554
     - 139,464
     - 1,459
     - 1.41
   * - 64
     - 9,745
     - 199,701
     - 1,916
     - 1.91
   * - 96
     - 12,796
     - 258,385
     - 2,373
     - 2.12
   * - 128
     - 15,656
     - 316,448
     - 2,821
     - 2.41

At 64 entries the whole check path, from the bank's ``sb_addr`` pin
through the top to its ``sb_hold`` pin, had 3.86 ns of slack against the
bank's port budgets. Each step of 32 entries adds about 3,000 cells and
0.2 to 0.3 ns of compare.

The depth rule asks for the table that brings the top nearest 13,000
cells while the check keeps its margin. 96 entries gives 12,796 cells
and about 3.65 ns of path slack, so it was chosen. 128 entries is 2,656
cells further from the plan.

Not checked here: wires, placement and the fabric side's credit count at
96, which the testbench and the placed top cover.
