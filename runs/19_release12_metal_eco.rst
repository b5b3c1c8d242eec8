============================================
19 Release 1.2 as a metal-only ECO on run 18
============================================

Release 1.2 lets ``STATUS_CLEAR`` bit 2 clear ``BIST_DONE`` and reads
revision 3 in ``ID``. It is built from release 1.1's spare cells in the
metal layers of release 1.1's routed top, and is its own flow variant
(``rev3``). Run 19 developed the stage on a copy of run 18's build
folder, whose release 1.1 databases equal run 17's byte for byte, at
the flow's pinned 8 threads. The bank is release 1.1's.

The stage
=========

``make rev3_sources`` applies ``eco/rev2/`` and then ``eco/rev3/`` to a
copy of the frozen RTL, testbench, tests and model, and ``make
rev3_synth`` synthesizes the patched top with the flow's own script for
``equiv`` and ``rtl``. ``make rev3_top_eco`` extracts release 1.1's top
in a session of its own and runs ``flow/lib/rev3_eco.tcl`` on it, which
sources ``flow/jpm_top/rev3_edit.tcl``. The edit script finds every net
it needs by structure from the registers' synthesized names:

- ``BIST_DONE``'s register, the O21AI of its next state (``_6027_``) and
  the pin that reads ``!bist_done`` through an inverter (A1);
- ``STATUS_CLEAR``'s write decode as ``VOID``'s clear reads it, a NAND3B
  with the inverted address and response term (``_0901_``) and the
  inverted address bits 1:0 (``_1030_``, behind the inverter on its C);
- ``ahb_hwdata[2]`` after the last buffer of its chain from the port
  (``net26659``), where it arrives latest;
- read data bit 0's port buffer (``output2056``), release 1.1's AND2
  ahead of it (``eco_rev2_12``) and release 1.0's bit 0 on the AND2
  input that bit 1's gate does not share (``net19012``).

It then takes the free group nearest the decode and the register that
has a NOR2 and both NAND2s free (``spare_g07``, 47.5 um away), moves
their inputs off the ties and connects their outputs, and stops if a
spare input shares a net with another input of the same cell or a
tapped net would drive more than 8 inputs. ``rev3_eco.tcl`` stops if any
cell changed master, place or orientation, times every connected input
before routing, destroys the wires of the nets whose pins changed,
routes them (incremental global route, then detailed route), stops on
any antenna violation, writes the database and times it again on its
own extraction. The flow's final report and GDS follow.

.. code-block:: text

   [INFO FLW-1039] release 1.2 wiring: spare_g07_nor2_0, spare_g07_nand2_0 and spare_g07_nand2_1 of g07, 47.5 um from the decode; _6027_/A1 now from eco_rev3_done_kept_n; output2056 reads net19012
   [INFO FLW-1044] 13 nets touched, 3 new, 1 removed
   [INFO FLW-1046] 0 router markers, 0 antenna violations after the reroute
   [INFO FLW-1040] after  slow setup wns   0.372 tns    0.000  hold wns   0.069 tns    0.000
   [INFO FLW-1040] after  fast setup wns   2.471 tns    0.000  hold wns   0.068 tns    0.000

After sign-off, a procedure of the edit script was moved among the
others and the stage was run again. It gave the same final DEF and
netlist byte for byte, and a GDS whose records equal those of run 20's
one by one except for the dates in the library and structure headers.

The first build tapped ``ahb_hwdata[2]`` at the port buffer's own output
at the south edge, since the walk along its buffer chain counted the
driver among the loads. It now counts loads alone and taps the net after
the chain's last buffer.

Spares used
===========

The spares used and the nets that the ECO routed are given below, with
the routed length of each (``scripts/rev3_nets.py`` on the final DEF).

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Now
     - Inputs
     - Output net, routed length
   * - ``spare_g07_nor2_0``
     - ``spare_g07``
     - ``STATUS_CLEAR`` write decode
     - ``_0901_``, ``_1030_``
     - ``eco_rev3_status_clear``, 2.3 um
   * - ``spare_g07_nand2_0``
     - ``spare_g07``
     - clear of ``BIST_DONE``, inverted
     - ``eco_rev3_status_clear``, ``net26659`` (``ahb_hwdata[2]``)
     - ``eco_rev3_done_clear_n``, 5.8 um
   * - ``spare_g07_nand2_1``
     - ``spare_g07``
     - ``BIST_DONE`` kept, inverted, into ``_6027_/A1``
     - ``u_regs.bist_done``, ``eco_rev3_done_clear_n``
     - ``eco_rev3_done_kept_n``, 104.8 um

.. code-block:: text

   net                        pins  length um  layers
   _0901_                        5       53.2  Metal2 12.7, Metal3 25.0, Metal4 15.5
   _1030_                        4       47.8  Metal2 21.9, Metal3 25.9
   _1115_                        2       68.2  Metal2 4.3, Metal3 38.4, Metal4 2.9, Metal5 22.6
   eco_rev3_done_clear_n         2        5.8  Metal2 2.9, Metal3 2.9
   eco_rev3_done_kept_n          2      104.8  Metal2 5.9, Metal3 3.4, Metal4 47.0, Metal5 48.5
   eco_rev3_status_clear         2        2.3  Metal2 2.3
   net19012                      3      105.3  Metal2 72.7, Metal3 32.6
   net26659                      3      759.7  Metal2 4.6, Metal4 20.2, Metal5 110.3, TopMetal1 624.5
   spare_g07_low_0               6       32.1  Metal2 17.2, Metal3 14.9
   spare_g07_low_1               5       18.6  Metal2 12.8, Metal3 5.8
   spare_g07_low_3               6       28.0  Metal2 20.3, Metal3 7.6
   spare_g07_low_4               6       28.7  Metal2 19.1, Metal3 9.6
   u_regs.bist_done              4      136.0  Metal2 64.7, Metal3 71.2

``net26659`` ran 927 um on Metal3 to Metal5 in release 1.1 and was laid
again whole, 760 um with the run up the die on TopMetal1. The four tie
nets lost the inputs that the spares took, and ``_1115_`` (the inverter
of ``bist_done``) lost ``_6027_/A1``. The AND2 ``eco_rev2_12`` keeps its
inputs and has no output net, since the ECO removes no cell. ``make
spare_table SPARE_VARIANT_top=rev3`` writes ``spare_cells.rst`` with
the three used cells and 321 free ones at the top, and ``make
rev3_spare_check`` requires exactly those three to be used. ``make
spare_nearest`` no longer offers them: at ``spare_g07``'s place
(1670, 652) it gives ``spare_g07_nor2_1`` and ``spare_g06``'s NAND2s.

Timing of the new logic
=======================

The worst path through each connected input, before routing (new nets
without wires, tapped nets with their old extraction) and after (the
ECO's own extraction), is given below in ns.

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at slow, before
     - Setup at slow, after
     - Hold at fast, before
     - Hold at fast, after
   * - ``spare_g07_nand2_0/B`` (from ``ahb_hwdata[2]``)
     - +7.704
     - +7.614
     - +0.335
     - +0.371
   * - ``spare_g07_nor2_0/A``
     - +15.949
     - +15.726
     - +0.477
     - +0.554
   * - ``spare_g07_nand2_1/A`` (``BIST_DONE`` to itself)
     - +18.461
     - +18.020
     - +0.245
     - +0.339
   * - ``output2056/A`` (to ``ahb_hrdata[0]``)
     - +5.043
     - +4.976
     - +0.471
     - +0.495

The hold path from ``ahb_hwdata[2]`` starts with its minimum input delay
of 0 at the clock pin that the port budget refers to
(``u_ingest.write_data[26]``, 0.783 ns at fast). It reaches
``BIST_DONE``'s D at 1.080 ns against a required 0.710 ns, so it needed
no delay. The whole top's worst figures are unchanged by the ECO: setup
+0.372 ns at slow and hold +0.068 ns at fast in func.

Sign-off
========

``signoff/jpm_top_rev3.toml`` passes with ``--record`` and then with
``--release``. Its ``[frozen]`` start is release 1.1's final top.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  rtl          6 of 6 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 504 s
   SIGNOFF PASS jpm_top-rev3: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS jpm_top-rev3: 32 passed; not applicable: rebuilt, faults       (--release)

The frozen items and figures are given below.

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Result
   * - ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``,
       ``ports``, ``outline``
     - 0 changes each
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
   * - nets_rerouted
     - 64

The ECO routed 13 nets. Sign-off counts 64 rerouted, since it counts
every net whose wires differ from the start, and the router moved 51
neighbours aside. The main figures against release 1.1 (run 18's
``jpm_top-rev2``) are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, func, slow
     - +0.372 ns
     - +0.372 ns
   * - hold, func, fast
     - +0.068 ns
     - +0.068 ns
   * - hold, shift, fast
     - +0.050 ns
     - +0.050 ns
   * - fabric port skew, slow
     - 0.426 ns
     - 0.426 ns
   * - clock slew, typical
     - 88.3 ps
     - 88.3 ps
   * - cell area
     - 463,998 um2
     - 463,998 um2
   * - wire length
     - 3,351,035 um
     - 3,351,110 um
   * - power (sign-off's workload)
     - 136.65 mW
     - 136.65 mW
   * - IR drop, VDD
     - 0.93%
     - 0.93% (11.18 mV)
   * - synthesized cells (``files.synth``)
     - 20,128
     - 20,091

Sign-off's draw of mutants on release 1.2's RTL leaves the three
survivors of release 1.0 and 1.1, none in the new logic.

Project checks
==============

The project's checks ran on release 1.2's final top netlist and
database with release 1.1's bank, the release 1.2 testbench
(``CHECK_DESIGN``) and ID 0x4A504D03.

.. code-block:: text

   PASS top_floorplan 12 s floorplan check passed: jpm_top 6_final
   PASS latency 208 s check_latency: PASS: buffer to bank 4 of 6 cycles, read to lane 12 of 16 cycles
   PASS fourstate 46 s check_fourstate: PASS: no unknown control value after reset, 48 clock gates watched
   PASS scan 77 s check_scan: PASS: jpm_bank jpm_top
   PASS bist 236 s check_bist: PASS: BIST passed on all 18 macros
   PASS bist_fault 0 s check_bist_fault: PASS: check_bist fails on u_bank2.u_sram1 and on no other macro
   PASS spares 4 s spare_table: PASS: 3 used cells, as expected
   PASS power 486 s check_power: PASS: idle 6.3017 mW is 4.97% of peak 126.7370 mW, limit 15%
   PASS flat_timing 295 s check_flat_timing: PASS: modes func shift mbist, corners slow fast typ
   PASS bist_clear 420 s check_bist_clear: PASS: rtl netlist

Every scan chain keeps its length: 1,550, 1,549, 1,488, 1,486, 1,518,
1,518, 1,524 and 1,523 at the top, with 54 spare scan registers apart,
as in release 1.1. Test patterns made from release 1.1's netlist must be
generated again from release 1.2's. The power check counts 1,109
drivers without parasitics besides 1,377 open spare outputs: the three
spares used now drive nets, and the AND2 ``eco_rev2_12`` has an open
output (``make power_unannotated``).
