======================================
04 Top grid and bank views, first pass
======================================

Before the top RTL instantiated its banks, the top flow was brought up
on a stand-in netlist with the top's ports, two buffers, the four banks
as blocks and about 14,800 cells, which was not kept. Four faults of the
first grid and views were found that way, all in the flow.

The first grid stopped in pdngen:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1296.9600, 90.5000) - (1349.2800, 325.3000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The buffers' grid had a halo over the 57 um gaps beside them, so that
its Metal5 straps could reach TopMetal1 there. pdngen clears the core
grid inside the halo, which left the gaps' Metal1 rails with no
TopMetal1 above. The gaps are routing channels for the wires that pass
the buffers, so their rows are now cut, and the halo is gone.

Then the banks' grids held nothing:

.. code-block:: text

   [WARNING PDN-0232] The grid "bank - g_bank\[0\].u_bank" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

pdngen clears the core grid over any instance that has a grid of its
own, so the TopMetal2 straps stopped at the banks. The bank grid now
carries its own TopMetal2 straps. Their pitch is 1/21 of the distance
between the south and the north banks, so both rows of banks take the
core's offset and the straps run on unbroken.

With TopMetal1 kept off the buffers, their Metal5 straps were joined to
TopMetal2 by via stacks along the whole strap, and pdngen filled
TopMetal1 between the cuts:

.. code-block:: text

   VDD DRCFILL 1351915 572040 2036935 577860

That is a horizontal TopMetal1 bar 685 um long every 23.5 um, which
closes the buffers to vertical TopMetal1 wires. The joins are now
limited to four columns (``-max_columns 4``), one stack at the middle of
each strap. At about 0.3 mA a strap this costs about 1 mV (estimate).

Last, the check path at the top read a slack of 11.4 ns:

.. code-block:: text

   3    0.149    0.942  -13.713  -13.713 ^ g_bank[1].u_bank/sb_addr[1] (jpm_bank)

The bank's timing model, written from the placed bank, took its
unbuffered clock nets as an insertion delay of 14.8 ns
(``max_clock_tree_path``). Before the tree that insertion is now set to
zero in the written views, as the bank's own timing has it.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - top grid
     - PDN-0179, then PDN-0233
     - built, check_power_grid clean
   * - TopMetal1 shapes over the buffers
     - 18 bars
     - none (via stacks only)
   * - check path slack read at the top
     - 11.361 ns (false)
     - as section 05
