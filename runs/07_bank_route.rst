=====================================
07 Bank clock tree, routing and GDS
=====================================

The bank of run 03b was taken from its placement to GDS. Each stage's
database is kept in the flow's results, and each change below restarted
the run from the stage that it touched.

Clock tree
==========

The first tree was built of ``sg13g2_buf_16`` alone, since the tree
builder characterizes only the largest buffer when it is given no list.
With the smaller buffers listed (``CTS_BUF_LIST``), the tree took 2.5
points less of the core and the SRAM hold misses went away, but setup
at the scoreboard request pins got worse:

.. code-block:: text

   -0.307   2  u_ctrl.sb_req$_DFFE_PN0P_/Q  ->  sb_req
      2.134 ^ u_ctrl.u_sweep_gate.u_cell/GCLK (sg13g2_slgcp_1)
      2.323 ^ clkbuf_0_u_ctrl.sweep_clk/X (sg13g2_buf_8)
      2.340 ^ u_ctrl.sb_req$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   -7.835    2.851   output external delay (reference pin at 1.991 + 8.695)

The request registers sit on the small ``sweep_clk`` branch, which the
tree builder delays by a chain of twelve buffers ahead of its clock gate
to match the predictor's nine levels. Their budget is 0.6 ns from the
mean arrival to the pin, so a late register fails it whatever is done
to the two cells of the data path. ``post_cts.tcl`` now moves the clock
pins of the registers behind ``sb_req``, ``sb_addr`` and ``wb_done`` up
to the output of the first buffer below their gate. Moving them onto
the gate's output instead made them later (-0.319 ns), since
``sg13g2_slgcp_1`` is a weak driver.

The figures below are at the slow corner, func mode, after the tree and
its repair, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Utilization
   * - buf_16 only
     - -0.153
     - -1.001
     - -0.106 / -0.024
     - 59.8%
   * - buf_2, buf_4, buf_8
     - -0.307
     - -2.523
     - 0.044 / 0.031
     - 57.3%
   * - same, registers moved to the gate
     - -0.319
     - -2.792
     - 0.040 / 0.031
     - 57.4%
   * - same, registers moved to the first buffer (kept)
     - -0.123
     - -0.641
     - 0.043 / 0.031
     - 57.3%

Global route
============

The first global route, with the platform copy's adjustments (Metal3
0.50, Metal5 0.15), did not converge. Three rounds of 30 extra
iterations left 376 to 837 gcells over capacity, and the run was stopped
after 14 minutes. The overflow sat at the east ends of the two SRAM
channels, where every SRAM pin's wire turns into the logic column:

.. code-block:: text

   violation type: Horizontal congestion
        comment: capacity:19 usage:21 overflow:2
        bbox = (763.2000, 259.2000) - (770.4000, 266.4000) on Layer -

The adjustments are stored in the database at the floorplan, so a new
value in the platform copy did not reach the router until
``pre_grt.tcl`` read them again (GRT-0053 still showed Metal3 reduced by
51.9%). At Metal3 0.30 the overflow came down to 71 to 370 gcells and
still did not converge. At Metal3 0.15 and Metal5 0.05 the route
converged after four rounds, in 11 minutes, with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          172508         85687           49.67%             0 /  0 /  0
   Metal5          236743         28556           12.06%             0 /  0 /  0
   Total           624179        193585           31.01%             0 /  0 /  0

A placement with the channel mouths limited to 35% density
(``create_blockage -max_density``) was tried alongside. It took the
mouths from 50 to 75% down to 6 to 23%, but its tree missed hold at the
SRAM enables by 0.536 ns, and the run above converged first, so it was
not kept. ``jpm_bank_grt_usage.png`` is the usage map of the converged
route (horizontal layers left, vertical right; white under 50%, blue to
80%, yellow to 95%, orange to 100%, red over). The channel mouths are
the only places near full.

The stage's own repair read -0.132 ns of setup, all of it at ``sb_req``
and ``sb_addr`` (10 endpoints), and -0.023 ns of hold at
``u_sram0/u_macro/A_MEN``. Antenna repair with a ratio margin of 30
went from 157 violations to none in five passes.

Detailed route
==============

The first detailed route did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12648.
   [INFO DRT-0199]   Number of violations = 8086.
   [INFO DRT-0199]   Number of violations = 7716.
   [INFO DRT-0199]   Number of violations = 5049.
   [INFO DRT-0199]   Number of violations = 4641.
   [INFO DRT-0199]   Number of violations = 4514.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Short                0      0   2313      0    769      2     40

Of the 4,514 markers of the fifth pass, 4,486 lay inside the SRAMs'
outlines: the router had taken the gaps between the SRAMs' Metal4
stripes, which their abstracts leave open, and could not clear the
shorts there. It was stopped. ``pre_grt.tcl`` now blocks Metal2 to
Metal4 over every SRAM except a 2 um strip along its pin edge, and the
run restarted from global route.

With the SRAMs blocked, global route converged in 6 minutes with no
overflow, its repair read -0.067 ns of setup (5 endpoints, ``sb_req``
first) and -0.114 ns of hold at ``u_sram0/u_macro/A_MEN``, and antenna
repair went from 162 violations to none. Detailed route dropped the
Metal4 shorts but stalled on TopMetal1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10455.
   [INFO DRT-0199]   Number of violations = 4596.
   [INFO DRT-0199]   Number of violations = 5034.
   [INFO DRT-0199]   Number of violations = 2469.
   [INFO DRT-0199]   Number of violations = 2330.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing       22      1     12      0     47      0   1104
   Short                0      2    332      5    246      4    548

TopMetal1 is drawn 1.64 um wide at 1.64 um spacing on tracks 2.28 um
apart, so only every other track can carry a wire beside another, and
with Metal2 to Metal4 blocked it is the only vertical layer across the
SRAMs. Global route had counted it at 85% of its tracks. The run was
stopped and global route was run again with TopMetal1 at 0.55, which
did not converge. It moved the vertical wires onto Metal4 and Metal5
detours (wire length 2.11 m against 1.83 m) and stopped with an
overflow of 204:

.. code-block:: text

   Metal4          123970         46180           37.25%             0 /  2 / 88
   Metal5          236743         41542           17.55%             2 /  0 / 100
   TopMetal1        24120          2454           10.17%             0 /  1 / 11
   Total           608613        224471           36.88%             3 /  3 / 204

The adjustment went back to 0.15, and the converged global route with
the SRAMs blocked was kept.

GDS and sign-off
================

There was no time left for a detailed route that converged, so the
converged global route with the SRAMs blocked and TopMetal1 at 0.15 was
routed once more with the router held to five passes
(``DETAILED_ROUTE_END_ITERATION=4``) and without the antenna repair
after it (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), both on the command line
and not in the flow, and taken through fill, the final report and GDS.
The database therefore carries 2,330 router markers, every TopMetal1
one over the SRAMs:

.. code-block:: text

   Layer       over the SRAMs   elsewhere
   TopMetal1             1652           0
   Metal4                 341           3
   Metal5                 277          16
   other                   16          25

The bank's views for the top were written from this database, one
corner a session (``make bank_views FLOW_STAGE=6_final``), with its GDS
and netlist. The fast view's clock-to-output is 1.12 ns at ``fa_data[0]``
against 2.59 ns in the slow one. Sign-off was run on it
(``signoff run signoff/jpm_bank.toml``). Its figures, with the flow's own
report on the extracted database where sign-off gave none, follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - func and mbist setup WNS (ns)
     - -1.722, 20 endpoints
     - met
     - 0.343 (flow's report)
   * - func and mbist output setup WNS (ns)
     - -0.154, ``wb_done`` first, 5 endpoints
     - met
     - met
   * - func hold WNS (ns)
     - -0.356, 25 endpoints
     - -0.220, 29 endpoints
     - -0.160, 39 endpoints
   * - mbist hold WNS (ns)
     - -0.356, 28 endpoints
     - -0.220, 32 endpoints
     - -0.160, 41 endpoints
   * - shift setup and hold WNS (ns)
     - 30.438 and 0.127 (flow's report)
     - met
     - hold -0.002, 1 endpoint
   * - router markers
     - 2,330
     - 
     - 
   * - antenna nets
     - 25
     - 
     - 

The hold misses are ``sb_hold`` into the SRAM enables and the
``sram_din`` registers into the SRAM data pins, whose hold time is 0.85
to 1.0 ns at the slow corner.

The worst setup path is BIST compare logic whose two gates drive 0.24
and 0.30 pF of detoured wire (slews of 1.5 and 2.8 ns). The same nets
fail the electrical check (81 slew and 19 capacitance pins at the slow
corner), and 31 clock pins have more than 150 ps of slew at typical.

Two faults of the early clock were found by sign-off. The register of
``wb_done`` is on no gated branch, so it was moved to the root buffer's
output and clocked 1.9 ns before the mean (``port_skew`` and
``output_setup`` fail on it). The ten request registers were moved onto
a buffer that then drove 14 pins, over Liberty's fanout limit of 8.
``post_cts.tcl`` now moves only registers behind a clock gate, and only
onto a buffer that stays within the limit. That change came after this
run and has not been run.

Sign-off's other results at the time of this record: routing fails on
the router's markers (1,070 TopMetal1 spacing, 549 TopMetal1 and 387
Metal4 shorts among them), LVS finds 5 shorts that follow from them
(one of them VDD to VSS at ``place6872``), and antenna fails on 25 nets.
Static IR drop passes at 0.34 mV on VDD and 0.32 mV on VSS (0.03%)
against the 0.5%
limit. Grid, placement, macros, equivalence, crossings, constraints,
exceptions, the SDC and mutants pass. Gate simulation fails in every
run from random starts on an assertion of the top's drain
(``a_read_owned``), and the RTL check on the design description's
synchronous ``rst_n``. Neither comes from the layout.

Not run or not finished by the time of this record: a detailed route to
zero markers, the antenna repair after it, post-route timing repair,
DRC and power (sign-off was still running), and the top with these
views. The figures in this record rest on the kit's SRAM
Liberty at each corner and on the extraction rules of the flow.
