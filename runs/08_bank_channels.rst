=========================================
08 Bank channels, pin band and routing
=========================================

Run 07 left 2,330 detailed-route markers, 1,652 of them on TopMetal1
over the SRAMs. This run found their cause, changed the bank's
placement and pins, and took the bank to GDS again.

TopMetal1 over the SRAMs
========================

The routed database of run 07 was read for wires inside the SRAMs'
outlines. TopMetal1 carried 39.6 mm of signal wire there, all of it
upright, on nets of the predictor's record registers, the SRAM data and
the repair buffers between them:

.. code-block:: text

   46 net6964                       33 clknet_5_5__leaf_u_predictor.record_clk
   43 u_predictor.record_z[10]      41 u_sram2/net7898
   42 u_predictor.record_z[13]      30 read_data[68]

The placer had put 19,400 um2 of the predictor in channel A and
23,300 um2 in channel B, and 172 nets had pins in both channels. Over
SRAM 1 and SRAM 2 those nets have TopMetal1 alone, whose 1.64 um wires
at 1.64 um spacing on a 2.28 um track pitch use at most every other
track, while global route had counted 85% of all tracks.

``pre_grt.tcl`` now holds global route to half of TopMetal1's tracks
over each SRAM. With the placement of run 07 that moved the overflow to
Metal4 and Metal5 along the SRAMs' east edge (150 at 0.60, 130 at 0.50
with Metal3 at 0.10 and Metal5 at 0.0), so the demand itself had to
come down.

Placement region
================

Three placements were compared by the nets that have pins in both
channels, each with global route on the same settings.

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets in both channels
     - Global route overflow
   * - free (run 07)
     - 172
     - 130 to 150
   * - predictor held to the logic column
     - 242
     - not routed
   * - every cell but the SRAM wrappers held to the logic column
     - 32
     - 136 to 168

With only the predictor held back, the write control (20,000 um2) moved
into channel A and the lane register (21,500 um2) into channel B, which
made things worse. The region is an ``INCLUSIVE`` region of
``odb::dbRegion_create`` with a group, created in ``macros.tcl``. Kept
through detailed placement it failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 322 instances:
   [ERROR DPL-0036] Detailed placement failed.

because the detailed placer keeps every cell outside the group, the
repair and port buffers among them, out of the region. The region is
therefore released once global placement is done
(``global_place.tcl``). The channels then hold the SRAM wrappers'
output registers, write data buffers and tie cells, about 5,800 um2 a
SRAM, and the logic column is 72% full at global placement.

The remaining overflow lies at the channels' mouths and on Metal5 over
the east ends of the SRAMs, one or two wires over in each gcell:

.. code-block:: text

   Metal3          184906         90791           49.10%             3 /  0 / 21
   Metal4          123970         50793           40.97%             0 /  3 / 48
   Metal5          260980         35964           13.78%             3 /  0 / 52
   TopMetal1        32195           969            3.01%             0 /  1 / 15

Each channel's mouth must pass the data and read wires of two SRAMs
(about 260 nets) on Metal3 and Metal5 alone, in 101 um. Global route is
now allowed to end with this overflow (``GLOBAL_ROUTE_ARGS`` with
``-allow_congestion``), and detailed routing is left to clear it.

Pin band
========

The top's first global route (run 09) showed that the bank's pins in
the lower two thirds of its edge lie beside the top's buffers in the
south banks. The bank's pins now stand in one band at the north end of
the edge, 0.84 um apart (the pin placer moved pins placed closer than
two tracks, and some ended outside the die), from 568.26 um to
973.14 um.

Routing
=======

With the pins in the band, global route ended with an overflow of 722,
spread over the channel mouths and, where wires climbed out of channel
B onto Metal5 over SRAM 2, along its north edge:

.. code-block:: text

   Metal3          184906         85456           46.22%             7 /  0 / 189
   Metal4          123970         50425           40.68%             0 /  9 / 215
   Metal5          260980         34786           13.33%             7 /  0 / 232
   TopMetal1        32195          1517            4.71%             1 /  2 /  69

Every incremental route that the global route stage runs after a
repair ran its full round of extra iterations again on that overflow,
over 20 minutes each, so those repairs and the antenna repair on the
global routes are left out for the bank, and each incremental end may
end with congestion (``pre_grt.tcl``). The detailed router did not
converge. It is held to passes 0 to 5, with no antenna repair after
it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16170.
   [INFO DRT-0199]   Number of violations = 10303.
   [INFO DRT-0199]   Number of violations = 9255.
   [INFO DRT-0199]   Number of violations = 6196.
   [INFO DRT-0199]   Number of violations = 5942.
   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5 To..l1
   Metal Spacing      441      0     47    267      0    114     44
   Short             1370      1   1047   1252      8   1334     16

Most markers are shorts on Metal2 to Metal5. With the pins in thirds the
same placement region gave an overflow of 136, so the band at the
north end, which the top needs, is what crowds the logic column beside
channel B's mouth. These passes ran at seven threads while the top's
router ran beside them. The bank's layout is therefore not clean, and
its sign-off figures are those of a dirty database.

The sixth pass ended at 5,907 markers. ``jpm_bank_route.png`` is the
routed bank.

Sign-off
========

Sign-off ran on this database in groups (``--only``), each with its own
output folder. Its figures are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, equiv, rtl, crossings
     - pass; 18,436 logic cells
   * - placement, grid, macros
     - pass
   * - routing
     - 5,628 violations, mostly shorts and spacing on Metal2 to Metal5
   * - antenna
     - 377 nets over the ratio (no repair after the held router)
   * - power
     - 28.06 mW over the peak window (clock 6.76 mW, SRAMs 2.57 mW)
   * - ir
     - pass, 0.040% (0.485 mV) against the bank's share of 0.5%
   * - setup, func, slow
     - -0.704 ns, 183 endpoints in the predictor datapath
   * - hold, func, slow
     - -1.060 ns, 239 endpoints, ``sram_din`` registers into the SRAMs'
       ``A_DIN``
   * - clocks
     - port skew 0.80 ns (limit 0.5) at the ``sb_addr`` registers,
       clock slew 568 ps at typical on 2 pins
   * - electrical
     - 94 slew and 15 capacitance pins over at slow
   * - gatesim
     - 18 of 22 items; one random start of four fails the bist and
       status runs on both netlists (register file not cleared)
   * - lvs
     - 24 shorts, one of them VDD to VSS
   * - drc
     - 690 violations, spacing on Metal2 to TopMetal1, at the router's
       markers

No timing repair ran after the tree, so the setup and hold figures are
those of the tree's repair on placement parasitics, read on the
extracted wires. The sweep branch's gate climbed too far: its registers
now launch 0.80 ns before the mean, over the port skew limit, where
0.21 ns was needed.
