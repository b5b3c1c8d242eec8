======================
Dalkeith-JPM flow runs
======================

The runs of the physical flow that decided something are listed below,
failed ones too. Each is read at the slow corner with scan flip-flops,
clock gates, 5% derates and the setup uncertainty in, in the func mode
unless the row says otherwise. Hold is not read before the clock tree,
since the clocks are ideal. After it the slow corner's hold is given,
with the fast corner's where it was read. Global route figures are the
stage's own repair report over both corners, and DRC counts are the
detailed router's markers. Cell area excludes macros, fill and
decap.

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
   * - 06
     - top
     - second RTL
     - placement, grid fixed
     - 0.011 (implement -0.228)
     - 0.000 (implement -0.228)
     - not read
     - not routed
     - not routed
     - 346,344
     - ``06_top_vss_ring.rst``
   * - 07a
     - bank
     - second RTL
     - clock tree, repair
     - -0.123
     - -0.641
     - 0.043 (fast 0.031)
     - not routed
     - not routed
     - 369,274
     - ``07_bank_route.rst``
   * - 07b
     - bank
     - second RTL
     - global route, Metal3 0.50
     - 
     - 
     - 
     - 376 to 837 gcells, stopped
     - 
     - 
     - ``07_bank_route.rst``
   * - 07c
     - bank
     - second RTL
     - global route, Metal3 0.15, Metal5 0.05
     - -0.132
     - -0.7
     - -0.023
     - 0
     - 
     - 
     - ``07_bank_route.rst``
   * - 07d
     - bank
     - second RTL
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - 4,514 markers, 5 passes
     - 
     - ``07_bank_route.rst``
   * - 07e
     - bank
     - second RTL
     - SRAMs blocked, detailed route stopped
     - -0.067
     - -0.1
     - -0.114
     - 0
     - 2,330 markers, 5 passes
     - 
     - ``07_bank_route.rst``
   * - 07f
     - bank
     - second RTL
     - global route, TopMetal1 0.55
     - 
     - 
     - 
     - 204
     - 
     - 
     - ``07_bank_route.rst``
   * - 07g
     - bank
     - second RTL
     - GDS, router held to 5 passes
     - -1.722 (sign-off)
     - -8.508 (sign-off)
     - -0.356 (fast -0.160)
     - 0
     - 2,330 markers
     - 372,221
     - ``07_bank_route.rst``
   * - 08a
     - bank
     - second RTL
     - global route, logic column region, pins in thirds
     - 
     - 
     - 
     - 136
     - 
     - 
     - ``08_bank_channels.rst``
   * - 08b
     - bank
     - second RTL
     - clock tree, pin band, SRAM gates early
     - 0.005
     - 0.000
     - -0.062 (``sb_addr`` output)
     - not routed
     - not routed
     - 
     - ``08_bank_channels.rst``
   * - 08c
     - bank
     - second RTL
     - global route, pin band
     - 
     - 
     - 
     - 722
     - 
     - 
     - ``08_bank_channels.rst``
   * - 08d
     - bank
     - second RTL
     - detailed route, held to six passes
     - 
     - 
     - 
     - 722
     - 5,942 markers after pass 4
     - 
     - ``08_bank_channels.rst``
   * - 09a
     - top
     - second RTL
     - global route, first floorplan
     - -0.943 (before the scan enable fix)
     - -311.9
     - 0.052
     - 15,101
     - not routed
     - 
     - ``09_top_route.rst``
   * - 09b
     - top
     - second RTL
     - global route, buffers turned, bank pin band
     - 0.002
     - 0.000
     - 0.050
     - 0
     - 0 markers (trial route)
     - 
     - ``09_top_route.rst``
   * - 09c
     - top
     - second RTL
     - GDS, sign-off without decks, power and ir
     - -1.813 (sign-off)
     - -38.46 (sign-off)
     - 0.056 (shift -2.479)
     - 0
     - 0 markers
     - 381,173
     - ``09_top_route.rst``
   * - 10a
     - bank
     - third RTL
     - global placement, logic and channel regions
     - 
     - 
     - 
     - 
     - 
     - 
     - ``10_bank_channels.rst``
   * - 10b
     - bank
     - third RTL
     - global route, channel regions, 53% core
     - 0.023
     - 0.000
     - 0.139 (fast 0.092)
     - 0
     - 
     - 
     - ``10_bank_channels.rst``
   * - 10c
     - bank
     - third RTL
     - GDS, ECO in two rounds, sign-off
     - 0.001 (sign-off)
     - 0.000 (sign-off)
     - 0.116 (fast 0.019)
     - 0
     - 0 markers, 0 DRC
     - 371,625
     - ``10_bank_channels.rst``
   * - 11a
     - top
     - third RTL
     - GDS on run 10's routed bank
     - -0.634
     - -3.356
     - -0.051 (shift -0.521)
     - 0
     - 0 markers
     - 
     - ``11_top_routed_banks.rst``
   * - 11b
     - top
     - third RTL
     - ECO first round, sign-off
     - -0.621 (sign-off)
     - -4.506 (sign-off)
     - met (shift -0.525)
     - 0
     - 0 markers
     - 
     - ``11_top_routed_banks.rst``
   * - 11c
     - top
     - third RTL
     - ECO second round in shift, partial sign-off
     - -0.623 (sign-off)
     - -4.551 (sign-off)
     - 0.052 (shift met)
     - 0
     - 0 markers
     - 
     - ``11_top_routed_banks.rst``
   * - 12a
     - bank
     - third RTL
     - GDS and ECO again from an empty build folder, sign-off
     - 0.001 (sign-off)
     - 0.000 (sign-off)
     - 0.116 (fast 0.019)
     - 0
     - 0 markers, 0 DRC
     - 371,625
     - ``12_rebuild_top_supply.rst``
   * - 12b
     - top
     - third RTL
     - GDS on run 12a's routed bank, taps over the column
     - -0.266
     - -7.346
     - -0.578 (fast -0.226)
     - 0
     - 0 markers
     - 445,096
     - ``12_rebuild_top_supply.rst``
   * - 12c
     - top
     - third RTL
     - ECO in three rounds, sign-off
     - -0.011 (sign-off)
     - -0.028 (sign-off)
     - met (sign-off)
     - 0
     - 0 markers, 0 DRC (32 before the pins were put on grid)
     - 462,608
     - ``12_rebuild_top_supply.rst``
   * - 13a
     - top
     - third RTL
     - GDS on run 12a's routed bank, clock trees set at CTS
     - -0.824 (sign-off timing)
     - -6.4 (sign-off timing)
     - shift -0.643, output hold -0.057 at fast
     - 0
     - 0 markers
     - 444,367
     - ``13_top_clock_tree.rst``
   * - 13b
     - top
     - third RTL
     - ECO in four rounds, sign-off
     - +0.049 (sign-off)
     - 0.000 (sign-off)
     - +0.133 (fast +0.069)
     - 0
     - 0 markers, 0 DRC
     - 462,893
     - ``13_top_clock_tree.rst``
   * - 14a
     - bank
     - third RTL
     - GDS from RTL in an empty build folder, ECO in two rounds, sign-off
     - +0.011 (sign-off)
     - 0.000 (sign-off)
     - +0.102 (fast +0.021); clock slew 162.27 ps at typical on one pin
     - 0
     - 0 markers
     - 371,856
     - ``14_clean_rebuild.rst``
   * - 14b
     - bank
     - third RTL
     - ECO with stronger drivers on register clock nets with a far leaf, sign-off
     - +0.007 (sign-off)
     - 0.000 (sign-off)
     - +0.096 (fast +0.019)
     - 0
     - 0 markers, 0 DRC
     - 371,965
     - ``14_clean_rebuild.rst``
   * - 14c
     - top
     - third RTL
     - GDS on run 14a's bank, ECO in four rounds on run 14b's views
     - +0.037 (ECO session)
     - 0.000 (ECO session)
     - +0.189 (fast +0.048); sign-off failed crossings and fabric port skew
     - 0
     - 0 markers
     - not read
     - ``14_clean_rebuild.rst``
   * - 14d
     - top
     - third RTL
     - fifth ECO round, sign-off
     - +0.182 (sign-off)
     - 0.000 (sign-off)
     - +0.190 (fast +0.069)
     - 0
     - 0 markers, 0 DRC
     - 463,806
     - ``14_clean_rebuild.rst``
   * - 15a
     - bank
     - third RTL
     - one ``make signoff`` call from an empty folder, sign-off
     - +0.007 (sign-off)
     - 0.000 (sign-off)
     - +0.096 (fast +0.019)
     - 0
     - 0 markers, 0 DRC
     - 371,965
     - ``15_single_call.rst``
   * - 15b
     - top
     - third RTL
     - the same call, five ECO rounds, sign-off
     - +0.182 (sign-off)
     - 0.000 (sign-off)
     - +0.190 (fast +0.069)
     - 0
     - 0 markers, 0 DRC
     - 463,806
     - ``15_single_call.rst``
   * - 16a
     - bank
     - third RTL
     - one ``make signoff`` call from an empty folder, sign-off
     - +0.007 (sign-off)
     - 0.000 (sign-off)
     - +0.096 (fast +0.019)
     - 0
     - 0 markers, 0 DRC
     - 371,965
     - ``16_reset_handshake.rst``
   * - 16b
     - top
     - fourth RTL (acknowledged reset handshake)
     - the same call, five ECO rounds, sign-off
     - +0.372 (sign-off)
     - 0.000 (sign-off)
     - +0.069 (fast +0.067)
     - 0
     - 0 markers, 0 DRC
     - 456,496
     - ``16_reset_handshake.rst``
   * - 17a
     - bank
     - release 1.0's RTL, release 1.1's bench
     - ECO on run 16's final database: spare cells, sign-off
     - +0.008 (sign-off)
     - 0.000 (sign-off)
     - +0.099 (fast +0.020)
     - 0
     - 0 markers, 0 DRC
     - 377,473
     - ``17_release11_eco.rst``
   * - 17b
     - top
     - release 1.1 (``CREDIT_STALL``, ID revision 2)
     - ECO on run 16's final database: patch, spare cells, sign-off
     - +0.372 (sign-off)
     - 0.000 (sign-off)
     - +0.069 (fast +0.068)
     - 0
     - 0 markers, 0 DRC
     - 463,998
     - ``17_release11_eco.rst``
   * - 19
     - top
     - release 1.2 (``BIST_DONE`` clear, ID revision 3)
     - metal-only ECO on run 18's release 1.1 top: three spare cells
       wired, 13 nets routed, sign-off
     - +0.372 (sign-off)
     - 0.000 (sign-off)
     - +0.069 (fast +0.068)
     - 0
     - 0 markers, 0 DRC
     - 463,998
     - ``19_release12_metal_eco.rst``
   * - 21a
     - bank
     - release 1.2's RTL at 8.0 ns
     - placement, setup repair
     - -0.252
     - -0.775
     - not read
     - not routed
     - not routed
     - 339,442
     - ``21_grade125_trial.rst``
   * - 21b
     - top
     - release 1.2's RTL at 8.0 ns, on run 21a's views
     - placement, setup repair
     - -1.939
     - -106.653
     - not read
     - not routed
     - not routed
     - 411,056
     - ``21_grade125_trial.rst``
   * - 21c
     - bank
     - release 1.2's RTL at 8.695 ns
     - placement, setup repair
     - -0.017
     - -0.031
     - not read
     - not routed
     - not routed
     - 337,052
     - ``21_grade125_trial.rst``
   * - 21d
     - top
     - release 1.2's RTL at 8.695 ns, on run 21c's views
     - placement, setup repair
     - +0.410
     - 0.000
     - not read
     - not routed
     - not routed
     - 413,687
     - ``21_grade125_trial.rst``
   * - 22
     - both
     - releases 1.0, 1.1 and 1.2 after the bench moved to ``tb_release10/``
     - one ``make signoff`` call from an empty folder, every release
       signed off with ``--record`` and ``--release``
     - as runs 16, 17 and 19
     - as runs 16, 17 and 19
     - as runs 16, 17 and 19
     - 0
     - 0 markers, 0 DRC
     - as runs 16, 17 and 19
     - ``22_single_call.rst``
   * - 23a
     - top
     - run 21b's placed top, ``GRADE=125`` clock settings before the fix
     - clock tree, core register skew 1.115 ns (estimate)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 463,245
     - ``23_grade125_clock.rst``
   * - 23b
     - top
     - the same, with far sinks to leaves and branches balanced to the
       banks
     - clock tree, core register skew 0.175 ns (estimate)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 458,388
     - ``23_grade125_clock.rst``
   * - 24b
     - bank
     - release 2.0 (``rtl_125``)
     - routed, four ECO rounds with 51 spare groups, sign-off without
       ``--record``
     - +0.002 (sign-off)
     - 0.000
     - +0.196 (fast +0.101)
     - 0
     - 0 markers, DRC and LVS passed
     - 373,413
     - ``24_grade125_first_build.rst``
   * - 24d
     - top
     - release 2.0, on run 24b's views
     - routed, five ECO rounds with 77 spare groups
     - -0.140 (last round)
     - -0.140
     - +0.057 (fast +0.047)
     - 0
     - 0 markers
     - not read
     - ``24_grade125_first_build.rst``
   * - 25a
     - bank
     - release 2.0, far clock sinks moved at the tree
     - routed, three ECO rounds with 57 spare groups, SIGNOFF PASS with
       ``--record`` and ``--release``
     - +0.002 (sign-off)
     - 0.000
     - +0.251 (fast +0.085)
     - 0
     - 0 markers, DRC and LVS passed
     - 378,720
     - ``25_grade125_rebuild.rst``
   * - 25b
     - bank
     - release 2.0, spare room at six places
     - routed, three ECO rounds, not taken
     - -0.075 (last round)
     - -0.075
     - +0.177 (fast +0.100)
     - 0
     - 1 antenna violation before the ECO
     - not read
     - ``25_grade125_rebuild.rst``
   * - 25c
     - top
     - release 2.0, on run 25a's views
     - routed, five ECO rounds with 44 spare groups for coverage, SIGNOFF
       PASS with ``--record`` and ``--release``
     - +0.052 (sign-off)
     - 0.000
     - +0.056 (sign-off)
     - 0
     - 0 markers, DRC and LVS passed
     - 470,610
     - ``25_grade125_rebuild.rst``
   * - 26a
     - bank
     - release 2.0, eight spare boxes, one on the pins' column
     - global route, stopped
     - 
     - 
     - 
     - 63
     - 
     - not read
     - ``26_grade125_spares_r014.rst``
   * - 26b
     - bank
     - release 2.0, spare box one width in, chains ending at their pins
     - routed, three ECO rounds against Liberty 0.1.3 and 0.1.4 with 52
       spare groups, SIGNOFF PASS with ``--record`` and ``--release``
     - +0.007 (sign-off)
     - 0.000
     - +0.110 (sign-off)
     - 0
     - 0 markers after the route check, DRC and LVS passed
     - 373,380
     - ``26_grade125_spares_r014.rst``
   * - 26c
     - top
     - release 2.0, on run 26b's views
     - routed, five ECO rounds against Liberty 0.1.3 and 0.1.4 with 38
       spare groups for coverage, SIGNOFF FAIL on clocks (fabric port
       skew 0.690 ns)
     - +0.109 (sign-off)
     - 0.000
     - +0.070 (sign-off)
     - 0
     - 0 markers, DRC and LVS passed
     - 469,115
     - ``26_grade125_spares_r014.rst``
   * - 27
     - both
     - releases 1.0, 1.1 and 1.2, crossings bounded at 6 ns in func and
       mbist
     - rebuilt from an empty folder, the three tops signed off again with
       ``--record`` and ``--release``
     - as runs 16, 17 and 19
     - as runs 16, 17 and 19
     - as runs 16, 17 and 19
     - 0
     - 0 markers, 0 DRC
     - as runs 16, 17 and 19
     - ``27_crossing_bound.rst``

``jpm_bank_route.png`` shows run 16a's bank (the same as runs 14b and
15a), and ``jpm_top_route.png`` run 19's top. ``make bank_timing FLOW_STAGE=...
TIMING_CORNERS="slow fast"`` reads a stage of the bank, ``make
bank_congestion FLOW_STAGE=5_1_grt`` draws its global route usage
(``jpm_bank_grt_usage.png``), ``make bank_views FLOW_STAGE=6_final``
writes the views from the routed bank, and ``make bank_eco`` and
``make top_eco`` run the ECO stage on a routed level. Runs 17a and 17b
are release 1.1, release 1.0's layouts with the ECO of flow variant
``rev2`` (``make rev2_bank_eco``, ``make rev2_top_eco``), whose spare
cells ``spare_cells.rst`` lists. Run 18 (``18_single_call.rst``) is one
``make signoff`` call that rebuilt both releases from an empty folder,
with every step passing and every recorded figure equal to runs 16 and
17. Run 19 is release 1.2, release 1.1's top with the metal-only ECO of
flow variant ``rev3`` (``make rev3_top_eco``). Run 20
(``20_single_call.rst``) is one ``make signoff`` call that rebuilt all
three releases from an empty folder at commit c3e2299, with every step
passing and every recorded figure equal to runs 16, 17 and 19. Run 21
(``21_grade125_trial.rst``) is release 1.2's RTL placed with the 8.0 ns
grade's constraints (``make trial125``, variant ``trial125``) and with
its own at 8.695 ns (``make trial115``), timed with the standard-cell
Liberty of revisions 0.1.3 and 0.1.4. The table gives its figures with
revision 0.1.3. Run 22 (``22_single_call.rst``) is one ``make signoff`` call at commit
52507e3, after release 1.0's bench moved to ``tb_release10/``, with
every step passing and every release's netlist and DEF equal to run
20's. Run 23 (``23_grade125_clock.rst``) built the top's
clock tree on run 21b's placement with the bank views' clock pin taken
from release 1.2's routed bank. Its timing repair read views without
the bank's tree, so no slack is given, and its cell area holds the hold
buffers of that repair. Run 24 (``24_grade125_first_build.rst``) is
the first build of release 2.0 (``make grade125``), whose bank gave
SIGNOFF FAIL on its clocks and mutants and whose top was not signed
off. ``jpm_bank_125_route.png`` and ``jpm_top_125_route.png`` show its
routed bank and top. Run 25 (``25_grade125_rebuild.rst``) rebuilt release 2.0
from an empty build folder, with far clock sinks moved at the bank's
tree, the top's Gray entry and port A bound corrected, and the bank's
final netlist as its model in the top's gate simulation. Both levels
gave SIGNOFF PASS with ``--record`` and ``--release`` (25a, 25c).
Run 25b, a bank with more spare room, missed setup at a scan output and
was not taken. Run 26 (``26_grade125_spares_r014.rst``) rebuilt release
2.0 with room for spare groups at eight places in the bank, chains that
end beside their pins, and ECO rounds that repair against the standard-cell
Liberty of revisions 0.1.3 and 0.1.4 and check the whole level's routing.
Its first bank (26a) overflowed at global route and was placed again
(26b), and the pictures now show run 26's bank and top.
Run 27 (``27_crossing_bound.rst``) rebuilt releases 1.0 to 1.2 on their
unchanged flow inputs and signed off their tops again with the core and
fabric crossings bounded at 6 ns in func and mbist; no path needed a
repair.
