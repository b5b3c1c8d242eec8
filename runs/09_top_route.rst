=================================
09 Top clock tree and global route
=================================

The top was taken through its clock tree and global route for the first
time, with the bank's views of run 07. Its global route is the review
item R8: the overflow and the congestion map around the buffers, read
before detailed routing.

Scan enable
===========

After the tree, setup repair stopped at -0.943 ns with 418 endpoints,
most of them scan enable pins (``SCE``) of the fabric and core
registers:

.. code-block:: text

   346* |  5 | 304 | 22 | 0 | 2 | +0.0% | -0.943 | -311.9 | -342.9 | 418 | u_ingest.write_data\[30\]$_DFFE_PP_/SCE

In the flow's ``implement`` mode ``scan_en`` was free and timed against
``core_clk`` from its 2.0 ns input budget, so its tree across the
3.4 mm die had 6.4 ns, and into the fabric registers the crossings'
8 ns bound applied as well. Sign-off times ``scan_en`` in shift mode
alone, against the 40 ns ``test_clk``. ``implement.sdc`` now gives it
four core periods for setup at the same hold edge, and 34.78 ns into
the fabric domain. After the tree the top then met setup (+0.002 ns)
and hold (+0.052 ns) on the placement's parasitics.

First global route
==================

The first global route did not converge: 15,101 gcells of overflow,
11,010 of them over the banks, where the router had spilled the wires
that the column could not hold.

.. code-block:: text

   Metal2          125533         79570           63.39%             1 /  3 / 6708
   Metal4          312012        152219           48.79%             0 /  3 / 5564
   Total          1437048        605070           42.11%             5 / 10 / 15101

Inside the column the overflow lay beside the buffers (y 300 to
600 um). The south banks' write, check and control pins (about 330 a
bank) lay on the part of their edge beside the buffers, and both
buffers faced the channel between them, so those nets and both buffers'
nets had to pass the buffers in the two 57 um gaps. That is the case of
R8, with more wires than the review counted: it counted the write-back
broadcast to the north banks but not the south banks' own pins.

Fix
===

* The bank's pins moved into one band at the north end of its edge
  (run 08), so every pin of a south bank lies above the buffers.
* Buffer 0 turned to face south (R0, pins down) and buffer 1 to face
  north (MX, pins up), so buffer 1's nets reach the logic directly and
  only buffer 0's and the bus's nets pass the gaps. The channel between
  the buffers lost its rows.

Global route then converged with no overflow:

.. code-block:: text

   Metal2          128165         72230           56.36%             0 /  0 /  0
   Metal4          317742        146574           46.13%             0 /  0 /  0
   TopMetal1        54526         16967           31.12%             0 /  0 /  0
   Total          1454618        478880           32.92%             0 /  0 /  0

``jpm_top_grt_usage.png`` is the usage map (horizontal layers left,
vertical right; white under 50%, blue to 80%, yellow to 95%, orange to
100%, red over). The banks are blocked and show orange. The gaps beside
the buffers and the column's middle reach yellow, and no gcell is over.
This route used the bank's views written from its placement, with no
clock tree inside the bank, so its timing was not kept.

Detailed route and first sign-off
=================================

The bank's views were written again from its clock tree database, whose
clock latency (1.16 to 2.11 ns at the slow corner) the top's tree then
balanced. From the top's placement the tree, global route (no overflow)
and detailed route were run again. The router reached no marker in its
ninth pass (23,233, 6,035, 5,717, 339, 34, 25, 24, 24, 0), and again
after a round of antenna repair that put in 193 diodes for 97 nets. A
second round put in 18 more. This run,
09c, used seven threads. ``jpm_top_route.png`` is its layout.

Sign-off ran on it in groups, without drc and lvs, power and ir, since
the bank's GDS did not yet exist. The figures below are from those
runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - pass, 0 router violations, 3.51 m of signal wire
   * - placement, grid, macros
     - pass
   * - antenna
     - 2 nets over, ratios 419 and 752 against 200 (Metal4, output
       buffers)
   * - setup, func and mbist, slow
     - -1.813 ns, 93 endpoints (scoreboard drain pointer to the
       drain's record index); typical +1.944 ns, fast +2.296 ns
   * - hold, func and mbist
     - +0.056 ns slow, +0.021 ns typical, +0.014 ns fast
   * - hold, shift
     - -2.479 ns slow, -1.585 ns typical, -1.126 ns fast (37 crossing
       endpoints)
   * - clocks
     - port skew 2.4 ns in shift (limit 1.2); 19 pins at 228 ps of
       slew at typical (limit 150)
   * - electrical
     - 53 slew and 31 capacitance pins over at slow
   * - size, equiv, rtl
     - pass; 17,332 logic cells, 2,384 registers
   * - structure
     - 9 constant bus outputs and 20 unread bus inputs not yet listed
   * - crossings
     - 474 crossings not yet listed
   * - gatesim
     - synthesized netlist passes all 11 runs from all four starts; the
       final netlist fails one start (seed3) of each run

In shift, ``test_clk`` runs through both the fabric and the core tree,
and the fabric tree is 1.3 to 2.4 ns shorter. The flow's mode treats
the two clocks as unrelated, so the hold of the crossing paths (into
the synchronizers' first stages) was never repaired, and the fabric's
port registers sit 2.4 ns before the mean. Delaying the fabric tree's
root by the difference, which costs nothing in func where the two
clocks are unrelated, would remove both.

The failing random start is a simulation effect of the reset
synchronizer: its output stage starts at 0, so the bank's registers
with an asynchronous reset see no falling edge and keep their random
state, and the lane register's invariant fires at 161 ns.

Judged with the routed bank
===========================

Once the bank was routed (run 08), its views were written again from
its final database and the top's sign-off was run again, with drc,
lvs, power and ir. The top is unchanged, so it still stands on the
clock-tree views: its tree balanced a bank latency that differs from
the routed one, and the LEF it was laid out with differs in its
obstructions (``macros`` fails on that).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func and mbist, slow
     - -1.807 ns, 94 endpoints
   * - hold, func
     - -0.056 ns typical, -0.109 ns fast, ``u_bank0`` ``sb_req`` to
       ``sb_hold``
   * - power
     - 23.87 mW over the peak window (clock 10.52 mW)
   * - ir
     - pass, 0.354% (4.25 mV) against the top's share of 1.1%
   * - macros
     - the bank's LEF differs from the one the top was laid out with
   * - drc, lvs
     - not finished when this record was written

Flat timing of the top with the four routed banks
(``make check_flat_timing``, one extraction per level for every corner)
gives setup -1.723 ns at the slow corner in func, on the scoreboard
check through the banks, and hold -0.981 ns in func and -2.496 ns in
shift.
