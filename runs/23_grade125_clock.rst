=====================================
23 Top clock tree at the 8.0 ns grade
=====================================

Release 2.0 allows the top's core registers 0.5 ns of skew at slow,
where release 1.2's routed top had 1.41 ns. Run 23 built the top's clock
tree of the 125 MHz trial (run 21's placed top, release 1.2's RTL at
8.0 ns) with the clock settings of ``GRADE=125``, found where the spread
came from, and built it again with the fixes below. Every figure is at
CTS with placement parasitics, so all are estimates.

The runs
========

Run 21's placed top (flow variant ``trial125``) was copied into flow
variants ``clk125`` (before) and ``clk125e`` (after), and the tree stage
was run on each with ``make top_do-cts GRADE=125 NUM_CORES=4`` and
measured with ``make top_clock_report GRADE=125 FLOW_STAGE=4_cts`` in
every mode and corner. The clock report now also gives the skew
between launch and capture of each path group that crosses the bank
boundary, with the banks' registers taken as clock pin plus view
insertion and a port path counted against the mean of the top's
registers, from which the port budgets count.

Run 21 wrote the bank's views at placement, so they carry no clock tree
(``max_clock_tree_path`` of 0). The views read here are those files
with the ``clk`` pin (capacitance and both clock tree arcs) of release
1.2's routed bank views (run 20): 2.124 ns of insertion at slow, 1.372
ns at typical and 0.943 ns at fast. Their data arcs still assume an
ideal clock, so the setup and hold repair that follows the tree in this
stage (setup -1.230 ns before and -1.117 ns after at ``u_bank3``
``fa_ready``, 1,782 and 1,520 hold buffers) says nothing about the
design and was not read further.

Cause
=====

The tree builder gives the banks their own macro tree and balances each
register branch against it with a chain of delay buffers (29 on the
ungated registers). The core registers of the top came out as below at
slow in func.

.. code-block:: text

   core_clk    register    1980    4.374    4.608    5.489    1.115  u_mbist.element[2]$_DFFE_PN0P_/CLK
   core_clk    bank_regs      4    4.409    4.444    4.499    0.090  view insertion 2.12351

Split by branch, three faults add up to the 1.115 ns. The table below
gives each branch before the fix, in ns.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Range
     - Mean
   * - scoreboard gate
     - 1,392
     - 4.374 to 4.558
     - 4.522
   * - drain gate
     - 350
     - 4.761 to 4.823
     - 4.788
   * - ungated
     - 110
     - 4.723 to 5.339
     - 4.755
   * - mbist gate
     - 128
     - 4.600 to 5.489
     - 4.928

First, the branch means end 0.41 ns apart. As the tree builder left
them they were 4.52 to 4.75 ns, and the flow's own steps after it made
the mbist and drain branches 0.16 and 0.18 ns later. Among those steps
the read gates of both buffers climb seventeen levels onto the delay
chain of the mbist branch, which then drives wires of up to 720 um to
the gates beside the buffers.

Second, the mbist registers stand in three rows (by buffer 0, by
buffer 1 and by the banks' BIST ports), and the H-tree of their gate
crosses between the rows up to three times on one path and never on
another. Its west subtrees ended at 4.60 ns and its east ones at 5.13 ns.

Third, the far-sink chains put ten registers 0.4 to 0.7 ns behind their
neighbours (eight of the BIST controller, ``u_sweep.due_q[0]`` and
``[2]``), although eight of them had a leaf of their own branch within
80 um.

Release 1.2's routed top (run 20's database, variant ``rev3``, on its
slow extraction) shows the same three faults behind its 1.434 ns. Its
branch means lie between 4.689 and 4.847 ns, its mbist branch spreads
0.690 ns inside, and six registers on far-sink chains arrive at 5.331 to
5.905 ns, the latest being ``u_mbist.state[0]``. The clock report gives
its cross-level skews at slow as -0.453 to +0.187 ns on the write port,
0.457 ns on the lanes, -0.477 to -0.160 ns on the reset and -0.584 to
+0.666 ns on BIST.

Fix
===

Two settings apply when ``GRADE=125`` (``flow/jpm_top/config.mk``).
With ``CLOCK_SINK_LEAF_DISTANCE = 200`` a far register moves to the
nearest leaf net of its own branch within 200 um that has room under
the fanout limit of 8. A register with no such leaf gets its chain
from as many tree levels up as the chain has repeaters.

.. code-block:: text

   [INFO FLW-0976] far clock sink u_mbist.element\[2\]$_DFFE_PN0P_/CLK: to leaf clknet_5_14_0_mbist_clk, 53 um away
   [INFO FLW-0977] far clock sinks: 10 registers moved to leaves of their own branch

With ``CLOCK_BALANCE = core_clk`` the new ``clock_balance.tcl`` runs
after the fanout split. Registers that the H-tree hung beside tree
buffers move down a level, a subtree whose latest register is a buffer
and a half or more ahead of its branch's latest gets buffers ahead of
it, and each branch's entry (the gate's clock pin, or for the ungated
registers the input of their shared buffer) moves along its delay chain
until the branch mean is within half a buffer of the banks' registers.

.. code-block:: text

   [INFO FLW-0981] clock balance: 19 registers moved down beside their neighbours
   [INFO FLW-0979] clock balance: 8 buffers ahead of early subtrees
   [INFO FLW-0980] clock balance: u_clock_ctrl.u_drain_gate.u_cell, 350 registers, mean 4.484 ns against 4.444 ns
   [INFO FLW-0980] clock balance: u_clock_ctrl.u_mbist_gate.u_cell, 128 registers, mean 4.475 ns against 4.444 ns

Once the mbist gate had climbed above the read gates' taps, buffer 1's
B_CLK came 1.76 ns ahead of the drain and buffer 0's 1.40 ns, so buffer
1's read gate now climbs 14 levels in place of 17.

A first balancing run (variant ``clk125b``) padded every subtree by
rounding and raised the reference each level, so it added 304 buffers,
262 of them in the scoreboard branch, and left 19 scoreboard registers
early because they hung beside buffers. The rule of a buffer and a half
and the fixed reference came from it. Without a setting both scripts
take exactly their former steps, so releases 1.0 to 1.2 are unchanged.

Before and after
================

The insertion of each sink group at slow in func is given below in ns,
as minimum, mean and maximum, with the spread.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Before (``clk125``)
     - After (``clk125e``)
   * - top core registers (1,980)
     - 4.374 / 4.608 / 5.489 (1.115)
     - 4.363 / 4.440 / 4.538 (0.175)
   * - bank clock pins (4)
     - 2.286 / 2.320 / 2.376 (0.090)
     - 2.286 / 2.320 / 2.376 (0.090)
   * - bank registers (pin plus 2.124)
     - 4.409 / 4.444 / 4.499
     - 4.409 / 4.444 / 4.499
   * - buffer 0 and 1 ``B_CLK``
     - 3.084 and 2.723
     - 3.041 and 3.165
   * - ``B_CLK`` ahead of the drain's mean
     - 1.70 and 2.07
     - 1.44 and 1.32
   * - fabric registers (412)
     - 1.426 / 1.576 / 1.874 (0.449)
     - 1.426 / 1.576 / 1.874 (0.449)
   * - buffer 0 and 1 ``A_CLK``
     - 1.415 and 1.413
     - 1.416 and 1.414

The skew between launch and capture of each group across the bank
boundary (capture less launch, in ns) is given below at slow in func,
with the widest value at typical and fast after the fix.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Before, slow
     - After, slow
     - After, typical and fast
   * - check
     - 8
     - 0.000
     - 0.000
     - 0.000
   * - write port
     - 1,471
     - -0.413 to +0.118
     - -0.111 to +0.041
     - +0.191, +0.233
   * - lanes (against the port reference)
     - 680
     - -0.199 to +0.199
     - -0.059 to +0.059
     - 0.202, 0.234
   * - reset
     - 4
     - -0.346 to -0.256
     - -0.083 to +0.007
     - +0.172, +0.208
   * - BIST
     - 24
     - -0.239 to +0.708
     - -0.053 to +0.124
     - -0.176, -0.201

In release 1.2's RTL the check starts and ends at the bank's clock pin,
so it shows no skew here. The spread of the core registers is 0.234 ns
at typical and 0.255 ns at fast (0.853 and 0.686 ns before), and the
mbist mode reads as func. In shift the test clock's registers spread
1.015 ns at slow (1.967 ns before). The worst register clock pin reads
61 ps of slew at typical (67 ps before). The tree holds 792 clock
buffers, 16 fewer than before.

Not checked
===========

The tree was not routed, extracted or signed off, and it was built on
release 1.2's RTL with the trial's bank views, so the figures above
will move on release 2.0's own placement. The read gates' levels in
particular are taken from this tree. Port skew was not run as sign-off
runs it, but every core register lies within 0.26 ns of the mean at
every corner. Releases 1.0 to 1.2 were not rebuilt. Their settings
leave the new steps off, which ``make top_print-CLOCK_BALANCE`` shows
for ``GRADE=115``.

Three bank clock pins hang on one ``sg13g2_buf_8`` with 1.8 mm of wire
(``clkbuf_leaf_0_core_root_clk``, the same as in release 1.2's routed
top), and read 0.82, 0.72 and 0.69 ns of slew at typical with placement
estimates, against 150 ps at sign-off. The estimate takes the
platform's clock wire of 2.49 ohm/um, and release 1.2's routed top met
150 ps at every clock pin with the same net, so the figure is not yet a
fault. The views' insertion assumes a sharp edge at the pin, and the
slew is left open for the routed top. Clustering the macro sinks within
200 um (variant ``clk125f``, ``CTS_ARGS`` with ``-macro_clustering_size
4 -macro_clustering_max_diameter 200``) left three pins at 0.40 to 0.83
ns, spread the banks' pins to 0.152 ns and the core registers to 0.252
ns, and moved ``B_CLK`` to 1.59 and 1.19 ns ahead of the drain, so it
was not taken. A cluster size of 1 stopped the tree builder with a
segmentation fault in ``writeClockNetsToDb``.
