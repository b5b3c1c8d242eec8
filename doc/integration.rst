================================
Dalkeith-JPM integration notes
================================

1. Design
=========

Dalkeith-JPM is the j-particle memory and predictor of an N-body force
chip in IHP SG13G2. It holds 2,048 particles as 256-bit records and
streams them, predicted to the current block time, into four lanes of
the force array at 115 MHz. Corrected records from the host arrive on a
32-bit AXI4-Stream on the fabric clock, wait in two 512x32 two-port
buffer SRAMs and are written back into the banks between predictor
reads. An AHB-Lite slave on the fabric clock sets the block time and
step and runs memory BIST over all 18 macros.

The block is delivered as the hard block ``jpm_top``, here in release
1.2 (revision 3). It contains four placed copies of the hard partition
``jpm_bank`` (``u_bank0`` to ``u_bank3``, each with four 512x64 SRAMs),
the two buffers and the top logic. The die is 3,550.56 x 2,022.30 um
with its long side north (run 16, unchanged in runs 17 and 19). The force-array
lanes leave on the north edge. The host stream, AHB-Lite, clocks and
resets are on the south edge, and test access is on the west edge.
Ports, registers and behaviour are specified in the Dalkeith-JPM
interface specification. The floorplan, clocking and budgets are derived
in the Dalkeith-JPM design plan.

Release 1.1 is built as an ECO on the final databases of release 1.0,
and release 1.2 as a metal-only ECO on release 1.1's top. Release 1.0 is
run 16, one ``make signoff`` call from an empty build folder at commit
67bf6b2, in which both levels gave SIGNOFF PASS. Its top database is
that of run 16 after five ECO rounds, and its bank database that of run
16 after two. Run 17 applied release 1.1's ECO to copies of those
databases, and run 18 rebuilt releases 1.0 and 1.1 in one ``make
signoff`` call. Run 19 applied release 1.2's ECO to a copy of run 18's
release 1.1 top. Release 1.2's top gives SIGNOFF PASS with its own
sign-off configuration, in the record run and in the release run, and
every project check of the final databases passes. Run 20 rebuilt all
three releases in one ``make signoff`` call from an empty build folder
at commit c3e2299, with every step passing, the same recorded figures
and release 1.2's netlist and DEF byte for byte those of run 19. Every
measured figure in these notes comes from the final databases of release 1.2
(release 1.1's bank and release 1.2's top) and is marked with its run.
The views of each level are written from each corner's own extraction.

1.1 Release 1.1
---------------

Release 1.1 adds the sticky status bit ``CREDIT_STALL``, which shows
that the host stream has waited for a scoreboard credit, and reads its
revision in ``ID``. The ports and every other register are as in
release 1.0. The changes are given below, and are specified in the
Dalkeith-JPM interface specification, sections 7.2, 7.3 and 9.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register and bits
     - Release 1.0
     - Release 1.1
   * - 0x000
     - ``ID``
     - 0x4A504D01
     - 0x4A504D02
   * - 0x008
     - ``STATUS`` bit 8, ``CREDIT_STALL``
     - reads 0
     - set in a fabric cycle in which the ingest is between records,
       ``s_axis_tvalid`` is 1 and the fabric side's own credit count
       has no free credit. A fabric reset clears it, and a core reset
       keeps it.
   * - 0x00C
     - ``STATUS_CLEAR`` bit 8
     - no effect
     - a 1 clears ``CREDIT_STALL``, and a set in the same cycle wins

The flow variant ``rev2`` builds release 1.1. The RTL, testbench and
flow scripts of release 1.0 are left as they are, so that ``make``
still rebuilds its databases, and the ECO works on copies of its final
databases. At the top the patch logic is mapped from the patched RTL
and built into the routed netlist. The ``CREDIT_STALL`` register
(``u_regs.credit_stall_sticky``) is a scan flip-flop
(``sg13g2_sdfrbpq_1``) placed beside ``VOID``'s register on the same
clock leaf, reset and scan enable, and it joins that register's chain
(section 7.3). The 56 cells of the patch logic are legalized with every
start cell locked. Design repair then adds 15 buffers on the patch's
own nets, and only the nets that the edits make or change are routed
again. The bank gains no logic.

Both levels also receive groups of spare cells beside the logic that a
fix is likely to touch, so that a later fix can be made in the metal
layers alone. The top has 459 spare cells in 27 groups and the bank 374
in 22 groups. Every input of a spare is tied low, the flip-flops' clock
and reset too, and no spare is on a scan chain. The bank's groups stay
off the 36 rows that hold paths within 50 ps of zero slack (rows 65, 67
to 72, 74, 96, 123, 129, 139, 196 to 200, 202, 203, 205 to 208, 214 to
218, 220, 224 to 226, 229, 233, 243 and 245), because a frozen
placement leaves no legal repair there. The groups and their places
are given in the run records under Spare cells, sections 1 and 2.

Sign-off compares each level's final database with its start. Its
figures for run 17 are given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - ``jpm_bank``
     - 374
     - 0
     - 0
     - 0
     - 204
   * - ``jpm_top``
     - 531
     - 0
     - 0
     - 0
     - 443

The top's 531 cells are the ``CREDIT_STALL`` register, the 56 patch
cells, the 15 repair buffers and the 459 spares.

The testbench's sustained workload run (``+test=workload``) reads
``CREDIT_STALL`` as 0 at its end in run 17. The full-rate stream never
waited for a scoreboard credit while all four banks swept, so the
scoreboard depth of 96 does not hold back the full-rate stream in that
run. The bit is set only by the testbench's credit bursts, which slow
the core clock to 60 ns (Dalkeith-JPM test plan, section 3.6).

1.2 Release 1.2
---------------

Release 1.2 lets the host acknowledge a BIST result, so that a status
poll can tell a fresh result from a stale one, and reads revision 3 in
``ID``. The ports and every other register are as in release 1.1. The
changes are given below, and are specified in the Dalkeith-JPM
interface specification, sections 7.2 to 7.4 and 9.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register and bits
     - Release 1.1
     - Release 1.2
   * - 0x000
     - ``ID``
     - 0x4A504D02
     - 0x4A504D03
   * - 0x00C
     - ``STATUS_CLEAR`` bit 2
     - no effect
     - a 1 clears ``BIST_DONE``, so ``BIST_FAIL`` reads 0 with it, and
       ``BIST_RESULT`` keeps its flags. The end of a BIST run in the
       same cycle wins.

A host driver must write a 1 only in the ``STATUS_CLEAR`` bits that it
means to clear. A driver that clears ``VOID`` by writing 0xFFFF_FFDF
clears ``BIST_DONE`` as well in release 1.2, so the BIST procedure of
section 6 waits for ``BIST_BUSY`` to fall and not for ``BIST_DONE``.

Release 1.2 is a metal-only change to release 1.1's top (flow variant
``rev3``). Every cell keeps its master, place and orientation, fillers,
decaps, diodes and spares included. The new logic is built from three
free spare cells of group ``spare_g07``, whose inputs leave their tie
cells for design nets, and two existing pins are moved to new nets. The
bank is release 1.1's, unchanged. The spares used are given below, with
the routed length of each net that the ECO made.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output net, routed length
   * - ``spare_g07_nor2_0``
     - ``STATUS_CLEAR`` write decode
     - ``_0901_`` (address and response term, inverted) and ``_1030_``
       (address bits 1:0, inverted), both from ``VOID``'s clear
     - ``eco_rev3_status_clear``, 2.3 um
   * - ``spare_g07_nand2_0``
     - clear of ``BIST_DONE``, inverted
     - ``eco_rev3_status_clear`` and ``ahb_hwdata[2]`` after its port
       buffers (``net26659``)
     - ``eco_rev3_done_clear_n``, 5.8 um
   * - ``spare_g07_nand2_1``
     - ``BIST_DONE`` kept, inverted
     - ``u_regs.bist_done`` and ``eco_rev3_done_clear_n``
     - ``eco_rev3_done_kept_n`` to ``_6027_/A1``, 104.8 um

The gate of ``BIST_DONE``'s next state (``_6027_``, an O21AI) read
``!bist_done`` on its pin A1, and now reads ``!bist_done | clear``, so a
clear takes effect only where the end of a run does not set the bit.
Read data bit 0 had been forced to 0 during an ``ID`` read by release
1.1's AND2 ``eco_rev2_12``. The port buffer ``output2056`` now takes
release 1.0's bit 0 (``net19012``) again, which reads 1 for ``ID`` and
is unchanged for every other register, and the AND2 keeps its inputs
with its output left open. No register is added, so every scan chain
keeps its length, and test patterns made from release 1.1's netlist
must be generated again from release 1.2's.

The ECO routed only the 13 nets whose pins changed: the three new nets,
the four tapped design nets (``_0901_`` 53.2 um, ``_1030_`` 47.8 um,
``net26659`` 759.7 um of which 624.5 um on TopMetal1, and
``u_regs.bist_done`` 136.0 um), ``net19012`` (105.3 um), ``_1115_``,
which lost a load, and four tie nets of ``spare_g07``. The router left no
marker and no antenna violation, so no diode, buffer or delay cell was
needed. The tapped nets drive at most 4 inputs, against the fanout limit
of 8, and no two inputs of a spare share a net. ``make rev3_top_eco``
prints the lengths (``scripts/rev3_nets.py``).

The new logic is in the fabric domain. ``ahb_hwdata[2]`` arrives 10 ns
into the 20 ns cycle, and its minimum input delay of 0 counts from a
clock arrival of 0.783 ns at the fast corner. The worst paths through
the new pins, from the ECO's own extraction, are given below against
the whole top's (run 19).

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - ``ahb_hwdata[2]`` to ``BIST_DONE``
     - +7.614
     - +0.371
   * - ``BIST_DONE`` to itself through ``spare_g07_nand2_1``
     - +18.020
     - +0.339
   * - read data bit 0 to ``ahb_hrdata[0]``
     - +4.976
     - +0.495
   * - whole top
     - +0.372
     - +0.068

Before routing, with the new nets unrouted and the tapped nets' old
extraction, the path from ``ahb_hwdata[2]`` had +0.335 ns of hold at
fast, which is pessimistic since wires only add delay there.

1.3 Release 2.0, the 125 MHz grade
----------------------------------

Release 2.0 is release 1.2 with its core clock at up to 125 MHz (8.0 ns
at the slow corner). It has release 1.2's function, registers, ports,
die outline and pin positions, so it replaces release 1.2 in the chip
without other change, and a driver written for release 1.2 runs on it
unchanged. Both grades read 0x4A504D03 in ``ID``, so software cannot
tell them apart through this block. The grade is a property of the hard
block that the chip instantiates: the chip must record which one it
holds in its own identification, and a board must run ``core_clk`` at
no more than 115 MHz unless the chip says that it holds release 2.0.
Release 2.0 also runs at 115 MHz.

The latencies in core cycles are those of release 1.2: 12 cycles from
read to lane and 4 from buffer to bank. A sweep of 2,048 particles
takes 1,560 cycles, one more than release 1.2, because each bank
registers the sweep start, which is 12.5 us at 125 MHz. On the
grade's final netlists at 8.0 ns the standard cells draw 136.6 mW in the
workload's peak window and 6.96 mW idle (5.09%), and sign-off's own
power analysis gives 147.2 mW for the block with its macros, against
136.65 mW for release 1.2 (run 26). Release 2.0's bank gives SIGNOFF
PASS, and its top is open on two clock skews, so the release is not yet
complete (README, status).

1.4 Delivered views
-------------------

``make handoff`` writes the views of each level from its final database
into ``build/handoff/jpm_bank/`` and ``build/handoff/jpm_top/``. The
files are listed below, with LEVEL standing for the level's name.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - full layout. The top's cell ``jpm_bank`` is checked, as the file
       is written, to hold exactly the bank's own layout.
   * - Abstract
     - ``LEVEL.lef``
     - outline, signal pins, supply pins ``VDD`` and ``VSS``, and
       obstructions on every layer that the level uses
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one per corner (1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and
       -40 C), each written in a session with that corner alone loaded.
       Clocks are propagated, and no driving cell, derate or port budget
       is applied. The top's model carries ``core_clk`` and
       ``fabric_clk``.
   * - Netlist
     - ``LEVEL.v``
     - final netlist with the scan chains
   * - Supply netlist
     - ``LEVEL.pg.v``
     - final netlist with ``VDD`` and ``VSS`` connections, without fill
       cells and with antenna diodes, for chip LVS
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - one per corner, each from that corner's own extraction (maximum
       RC at slow, nominal at typical, minimum RC at fast)
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - one per mode, with every project file that the mode sources
       written in place
   * - Record
     - ``sources.txt``
     - commit, database and the database's SHA-256

The chip is timed with the Liberty views of ``jpm_top`` and applies its
own derates, since the models contain none. For a flat run the top's
netlist is linked with the bank's netlist for its four bank instances,
and the bank's SPEF of the same corner is read on each instance.

Each port budget counts from the clock pin of the register nearest the
mean clock arrival. The hand-off SDC of each mode names that pin for
each port clock, as chosen on the final database with the slow and fast
extractions read, and propagates the clocks, so it reads in any STA
session with the level's netlist. On the bank's routed database its
port slacks at slow agreed with the sign-off SDC's within 0.01 ns.

``make check_handoff`` compares the views of each level with each
other. The LEF, both netlists and the Liberty view of every corner must
have the same signal pins, and the LEF must have supply pins and
obstructions. The SPEF of every corner must hold every net with two or
more pins, and the SDC of every mode must create a clock and source no
project file. Both levels pass on the views of run 19, with 835 signal
pins at the top and 482 at the bank as in runs 16 and 17.

2. Clocks
=========

2.1 Clocks and resets
---------------------

The chip must provide the clocks and resets in the table below.

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
     - Notes
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - the block allows 0.26 ns of setup and 0.05 ns of hold
       uncertainty
   * - ``fabric_clk``
     - 50 MHz (20 ns), asynchronous to ``core_clk``
     - the block allows 0.60 ns of setup and 0.05 ns of hold
       uncertainty
   * - ``test_clk``
     - 25 MHz (40 ns)
     - used only while ``test_mode`` is 1
   * - ``core_rst_n``
     - active low, asynchronous
     - synchronized inside the block, so a pulse of any width is seen
   * - ``fabric_rst_n``
     - active low, released synchronously to ``fabric_clk``
     - the AHB bus reset, which the host's stream master must share

2.2 Modes
---------

The block has the three modes below, one SDC each. The memory BIST
enables of the macros are set by the BIST controller, not by a pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock at both roots
     - Use
   * - func
     - 0
     - 0
     - ``core_clk`` and ``fabric_clk``
     - normal operation
   * - shift
     - 1
     - 1
     - ``test_clk``
     - scan shift (section 7)
   * - mbist
     - 0
     - 0
     - ``core_clk`` and ``fabric_clk``
     - memory BIST, started over AHB (section 6)

In func and mbist every path between ``core_clk`` and ``fabric_clk`` is
bounded at 6 ns, clock latency left out, except buffer port A's read in
BIST and the scan chain ends at ``scan_out``, which are bounded at 8 ns.
The hand-off SDC of each mode carries these bounds, and a timing run of
the chip keeps them, since the Gray counts that cross stay coherent only
within them (Dalkeith-JPM timing constraints, section 6.1).

2.3 Insertion delay and skew
----------------------------

The clock arrivals at the sinks of the top are given below in ns for
run 19, with each corner's own extraction. They are late rising
arrivals from the clock port with the 5% derate. Each entry gives the
minimum, mean and maximum, and in parentheses the skew of the group.
The mbist mode gives the same figures as func. The top's sinks include
its four lockup latches (section 7.4) and the ``CREDIT_STALL`` register
on the fabric clock. The spare flip-flops have their clock pins tied
low and are not sinks.

The bank rows add the bank view's maximum insertion delay to the
arrival at each bank's ``clk`` pin, so their skew is that between the
four bank pins alone. That insertion is 2.124 ns at slow, 1.372 ns at
typical and 0.943 ns at fast, and the view's minimum is 1.439 ns,
0.898 ns and 0.597 ns (release 1.1's bank, runs 17 to 19). The clock pins of the SRAMs inside the
banks are not in this report.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Mode
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, top registers (1,980)
     - func
     - 4.471 / 4.732 / 5.905 (1.434)
     - 2.787 / 2.910 / 3.752 (0.965)
     - 1.816 / 1.914 / 2.561 (0.745)
   * - ``core_clk``, buffer 0 ``B_CLK``
     - func
     - 3.459
     - 2.152
     - 1.444
   * - ``core_clk``, buffer 1 ``B_CLK``
     - func
     - 3.457
     - 2.148
     - 1.439
   * - ``core_clk``, bank ``clk`` pins (4)
     - func
     - 2.152 / 2.273 / 2.469 (0.317)
     - 1.308 / 1.396 / 1.509 (0.201)
     - 0.839 / 0.908 / 0.979 (0.140)
   * - ``core_clk``, bank registers (4 banks)
     - func
     - 4.275 / 4.396 / 4.593 (0.317)
     - 2.680 / 2.769 / 2.881 (0.201)
     - 1.782 / 1.851 / 1.922 (0.140)
   * - ``fabric_clk``, top registers (412)
     - func
     - 1.700 / 2.147 / 2.485 (0.784)
     - 1.051 / 1.341 / 1.580 (0.528)
     - 0.686 / 0.886 / 1.063 (0.377)
   * - ``fabric_clk``, buffer 0 ``A_CLK``
     - func
     - 1.872
     - 1.182
     - 0.790
   * - ``fabric_clk``, buffer 1 ``A_CLK``
     - func
     - 1.755
     - 1.067
     - 0.687
   * - ``test_clk``, top registers (2,392)
     - shift
     - 4.474 / 5.403 / 6.676 (2.202)
     - 2.778 / 3.327 / 4.222 (1.444)
     - 1.850 / 2.187 / 2.863 (1.013)
   * - ``test_clk``, buffer 0 ``A_CLK`` and ``B_CLK``
     - shift
     - 4.646 and 4.230
     - 2.908 and 2.623
     - 1.953 and 1.745
   * - ``test_clk``, buffer 1 ``A_CLK`` and ``B_CLK``
     - shift
     - 4.529 and 4.228
     - 2.793 and 2.619
     - 1.850 and 1.741
   * - ``test_clk``, bank ``clk`` pins (4)
     - shift
     - 2.923 / 3.044 / 3.240 (0.317)
     - 1.778 / 1.867 / 1.979 (0.201)
     - 1.141 / 1.210 / 1.281 (0.140)
   * - ``test_clk``, bank registers (4 banks)
     - shift
     - 5.046 / 5.167 / 5.364 (0.317)
     - 3.151 / 3.240 / 3.352 (0.201)
     - 2.084 / 2.153 / 2.224 (0.140)

3. Ports and budgets
====================

The pins are read from the top's abstract of run 19, and are those of
run 16, since both ECOs kept every pin in place. Each signal pin is
a shape 0.30 um wide and 1.00 um deep at the die edge, and the positions
below are pin centres. Budgets are delays outside the block, maximum and
minimum in ns, counted from the mean clock arrival at the top's
registers. In func and mbist they refer to the clock given, and in shift
every port refers to ``test_clk`` with the same figures. Every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF. The budgets
are derived in the Dalkeith-JPM timing constraints, section 4.

``faN_valid`` and ``faN_data`` are driven from the lane output register
of the bank, and ``faN_ready`` reaches only the skid logic of the lane.
``s_axis_tready`` does not depend on ``s_axis_tvalid``. The AHB slave
inserts no wait state except one on a write to ``COMMAND``.

3.1 North edge
--------------

The force-array lanes are on Metal2 at the north edge (y = 2,022.30 um),
west to east in the order ``fa0``, ``fa1``, ``fa3``, ``fa2``. In each
lane ``faN_valid``, ``faN_ready`` and bit 0 of ``faN_data`` lie at the
end nearer the middle of the edge, and bit 167 at the other end.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Layer
     - x (um)
     - Clock
     - Budget (ns)
   * - ``fa0_data[167:0]``
     - 168
     - Metal2
     - 1,385.76 to 1,577.28
     - ``core_clk``
     - output 3.5 / 0.0
   * - ``fa0_valid``
     - 1
     - Metal2
     - 1,578.72
     - ``core_clk``
     - output 3.5 / 0.0
   * - ``fa0_ready``
     - 1
     - Metal2
     - 1,579.68
     - ``core_clk``
     - input 3.5 / 0.0
   * - ``fa1_data[167:0]``
     - 168
     - Metal2
     - 1,580.64 to 1,772.64
     - ``core_clk``
     - output 3.5 / 0.0
   * - ``fa1_valid``
     - 1
     - Metal2
     - 1,773.60
     - ``core_clk``
     - output 3.5 / 0.0
   * - ``fa1_ready``
     - 1
     - Metal2
     - 1,774.56
     - ``core_clk``
     - input 3.5 / 0.0
   * - ``fa3_ready``
     - 1
     - Metal2
     - 1,776.00
     - ``core_clk``
     - input 3.5 / 0.0
   * - ``fa3_valid``
     - 1
     - Metal2
     - 1,776.96
     - ``core_clk``
     - output 3.5 / 0.0
   * - ``fa3_data[167:0]``
     - 168
     - Metal2
     - 1,777.92 to 1,969.92
     - ``core_clk``
     - output 3.5 / 0.0
   * - ``fa2_ready``
     - 1
     - Metal2
     - 1,970.88
     - ``core_clk``
     - input 3.5 / 0.0
   * - ``fa2_valid``
     - 1
     - Metal2
     - 1,971.84
     - ``core_clk``
     - output 3.5 / 0.0
   * - ``fa2_data[167:0]``
     - 168
     - Metal2
     - 1,973.28 to 2,164.80
     - ``core_clk``
     - output 3.5 / 0.0

3.2 South edge
--------------

The bus, clocks, resets and host stream are on Metal2 at the south edge
(y = 0), in the order of the table below from west to east. Within a
group the ports follow in the order listed, each bus from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Layer
     - x (um)
     - Clock
     - Budget (ns)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - 52
     - Metal2
     - 1,437.60 to 1,692.96
     - ``fabric_clk``
     - input 10.0 / 0.0
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 34
     - Metal2
     - 1,697.76 to 1,862.88
     - ``fabric_clk``
     - output 10.0 / 0.0
   * - ``fabric_rst_n``
     - 1
     - Metal2
     - 1,867.68
     - ``fabric_clk``
     - input 10.0 / 0.0, and at most 16.0 into the core clock's reset
       synchronizer
   * - ``fabric_clk``
     - 1
     - Metal2
     - 1,872.96
     - 
     - clock
   * - ``core_clk``
     - 1
     - Metal2
     - 1,877.76
     - 
     - clock
   * - ``core_rst_n``
     - 1
     - Metal2
     - 1,883.04
     - none
     - at most 5.0 to the reset synchronizers, no hold
   * - ``s_axis_tdata[31:0]``, ``s_axis_tdest[10:0]``,
       ``s_axis_tlast``, ``s_axis_tvalid``
     - 45
     - Metal2
     - 1,887.84 to 2,107.68
     - ``fabric_clk``
     - input 11.0 / 0.0
   * - ``s_axis_tready``
     - 1
     - Metal2
     - 2,112.96
     - ``fabric_clk``
     - output 11.0 / 0.0

3.3 West edge
-------------

The test ports are on Metal3 at the west edge (x = 0), in the channel
between ``u_bank0`` and ``u_bank1``, in the order of the table
below from south to north.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Layer
     - y (um)
     - Clock
     - Budget (ns)
   * - ``test_clk``
     - 1
     - Metal3
     - 1,000.44
     - 
     - clock
   * - ``test_mode``, ``scan_en``
     - 2
     - Metal3
     - 1,001.70 and 1,002.96
     - ``core_clk``, ``test_clk`` in shift
     - input 2.0 / 0.0
   * - ``scan_in[7:0]``
     - 8
     - Metal3
     - 1,004.22 to 1,012.20
     - ``core_clk``, ``test_clk`` in shift
     - input 2.0 / 0.0
   * - ``scan_out[7:0]``
     - 8
     - Metal3
     - 1,013.46 to 1,021.86
     - ``core_clk``, ``test_clk`` in shift
     - output 5.0 / 0.0

The abstract obstructs Metal1 to TopMetal2 over the full height and from
x = 0 to 3,547.54 um (run 19), so no chip wiring may cross the block.
The last 3.02 um at the east edge, up to x = 3,550.56 um, holds no
shapes of the block and is not obstructed.

4. Start-up and resets
======================

4.1 Start-up
------------

The block is started as follows.

1. Power up with both resets low, ``test_mode`` and ``scan_en`` low, and
   both functional clocks running. The reset synchronizers apply a reset
   on edges of the receiving clock, so the clocks must run while the
   resets are low.
2. Release ``fabric_rst_n`` synchronously to ``fabric_clk``, and
   ``core_rst_n`` at any time. The AHB access in the first fabric cycle
   after the release of ``fabric_rst_n`` is served.
3. Wait until ``STATUS.CORE_RESET`` reads 0. ``s_axis_tready`` rises
   once the fabric side has left its flush.
4. Run memory BIST if it is wanted (section 6), since it overwrites the
   banks. Then load all 2,048 records over the host stream, because the
   bank contents are not defined after power-up.
5. Write ``BLOCK_TIME`` and ``BLOCK_STEP``, then ``COMMAND.SWEEP_START``,
   and poll ``STATUS.SWEEP_BUSY`` for the end of the sweep.

A record whose first beat was accepted before the write that starts a
sweep is seen by that sweep, so the host need not wait for the
write-back path to empty before a start.

4.2 Reset of one domain
-----------------------

Either reset may be applied alone while the other domain runs. What the
host must do after each is given below. The full behaviour, and the
state of the ports during a reset, is given in the Dalkeith-JPM
interface specification, sections 2.1 and 2.2.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Host action after the release
   * - ``core_rst_n`` alone
     - A running sweep stops and the lanes drop ``faN_valid``. A running
       BIST stops without a valid result. The write-back path is flushed
       and pending commands are cleared. The register file is kept.
     - Wait for ``STATUS.CORE_RESET`` to read 0. Resend every record sent
       since the last ``STATUS`` read before the reset that showed
       ``WB_EMPTY`` 1, in the original order.
       Start the interrupted sweep again and discard its partial results
       in the force array.
   * - ``fabric_rst_n`` alone
     - The register file and pending commands are cleared. A running
       sweep or BIST continues, and its result is recorded if it ends
       after the release. The write-back path is flushed.
     - Wait for ``STATUS.CORE_RESET`` to read 0, since commands are
       refused until then. Write ``BLOCK_TIME`` and ``BLOCK_STEP`` again.
       Resend every record sent since the last ``STATUS`` read before
       the reset that showed ``WB_EMPTY`` 1, in the original order.

A record whose bank write had not started is lost, and resending a
written record is harmless. The fabric side leaves its flush only once
the core side has acknowledged it, so the handshake holds at any ratio
of the two clocks. It is simulated with the core clock at 1 us as well
as at the specified clocks (Dalkeith-JPM test plan, section 4).

4.3 Host stream
---------------

The host and its stream master must follow the rules below.

- Each record is sent as eight beats, with the particle index on
  ``s_axis_tdest`` of the first beat and ``s_axis_tlast`` on the eighth.
- All records are loaded again after memory BIST, which overwrites them,
  and after scan test, which leaves them undefined.
- The sticky bits ``STATUS.VOID``, ``STATUS.OVERDUE`` and
  ``STATUS.CREDIT_STALL`` are cleared through ``STATUS_CLEAR`` after
  they have been handled.

5. Supply and power
===================

5.1 Supply taps
---------------

The block has one supply, ``VDD`` and ``VSS``. Each rail connects to the
core ring of the chip at five taps, which are its supply pins in the
abstract. Every tap is a TopMetal2 shape of 20 x 8 um (run 19) on the
block's ring, over the top column, at 2/5, 1/2 and 3/5 of the width on the south
edge and at 3/7 and 4/7 on the north edge. The table below gives each
tap and the current that it feeds at the peak workload of run 19, from
the static analysis of the sign-off. That analysis ran at 136.65 mW,
which the rail draws as 113.87 mA at 1.2 V, and the taps of each rail
add up to that current. The chip's connection at each tap must carry
the figure at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Fraction of the width
     - x (um)
     - y (um)
     - Peak (mA)
     - 1.25 x peak (mA)
   * - ``VDD``
     - south
     - 2/5
     - 1,420.22
     - 2.18 to 10.18
     - 13.75
     - 17.18
   * - ``VDD``
     - south
     - 1/2
     - 1,775.28
     - 2.18 to 10.18
     - 7.17
     - 8.96
   * - ``VDD``
     - south
     - 3/5
     - 2,130.33
     - 2.18 to 10.18
     - 20.77
     - 25.96
   * - ``VDD``
     - north
     - 3/7
     - 1,521.66
     - 2,012.12 to 2,020.12
     - 35.19
     - 43.99
   * - ``VDD``
     - north
     - 4/7
     - 2,028.89
     - 2,012.12 to 2,020.12
     - 37.00
     - 46.25
   * - ``VDD``
     - all
     - 
     - 
     - 
     - 113.88
     - 142.34
   * - ``VSS``
     - south
     - 2/5
     - 1,420.22
     - 12.18 to 20.18
     - 20.02
     - 25.03
   * - ``VSS``
     - south
     - 1/2
     - 1,775.28
     - 12.18 to 20.18
     - 10.05
     - 12.56
   * - ``VSS``
     - south
     - 3/5
     - 2,130.33
     - 12.18 to 20.18
     - 15.42
     - 19.28
   * - ``VSS``
     - north
     - 3/7
     - 1,521.66
     - 2,002.12 to 2,010.12
     - 34.76
     - 43.45
   * - ``VSS``
     - north
     - 4/7
     - 2,028.89
     - 2,002.12 to 2,010.12
     - 33.62
     - 42.02
   * - ``VSS``
     - all
     - 
     - 
     - 
     - 113.88
     - 142.35

The x positions are the tap centres, each 10 um either side. The block
uses every metal layer up to TopMetal2.

5.2 Power
---------

Power is computed on the final netlists of run 19 with the activity of
the testbench's sustained run, at the typical corner. The peak window
has all four banks sweeping while one buffer drains and the other fills
at full rate. The idle window has the clocks running with no sweep,
write-back or bus traffic. The figures are given below in mW. The macro
figures, and the totals that contain them, rest on the kit's SRAM
Liberty views and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Peak, cells
     - Peak, macros
     - Peak
     - Idle, cells
     - Idle, macros
     - Idle
   * - top logic and buffers
     - 23.407
     - 0.756
     - 24.163
     - 3.800
     - 0.001
     - 3.801
   * - ``u_bank0``
     - 25.782
     - 2.543
     - 28.325
     - 0.626
     - 0.002
     - 0.628
   * - ``u_bank1``
     - 25.832
     - 2.525
     - 28.358
     - 0.624
     - 0.002
     - 0.626
   * - ``u_bank2``
     - 25.898
     - 2.528
     - 28.426
     - 0.626
     - 0.002
     - 0.627
   * - ``u_bank3``
     - 25.817
     - 2.526
     - 28.343
     - 0.625
     - 0.002
     - 0.627
   * - block
     - 126.737
     - 10.878
     - 137.616
     - 6.302
     - 0.007
     - 6.309

The idle standard-cell power of the block is 6.302 mW, 4.97% of the
peak standard-cell power (run 19), against a limit of 15%. The
sign-off's own power analysis of the same windows gives 28.13 mW for
the bank (release 1.1's bank, run 17) and 136.65 mW for the block (run
19, as in run 17), against 28.13 mW and 136.62 mW in run 16. The supply
analyses of sections 5.1, 5.3 and 5.4 use these two figures.

The power check finds 1,109 drivers without parasitics in release 1.2
(run 19), besides the 1,377 open outputs of the free spare cells. None
of them drives a load, so the extraction has no wire to write and the power
figures lose nothing. They are the outputs of the 1,066 dummy loads that
clock tree synthesis adds to balance the tree (306 in the top and 190 in
each bank), 26 top input ports that reach no logic (``ahb_haddr[1:0]``,
``ahb_hsize[2:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:12]``), and
the open ends of 16 buffer chains in the top, and the open output of
release 1.1's AND2 ``eco_rev2_12``, which release 1.2 no longer uses
(section 1.2). Releases 1.0 and 1.1 have the other 1,108. The chains are 59
buffers that timing-driven placement put on the nets between the banks'
scan pins and the top's scan ports before the chains were stitched,
which then moved those pins and ports onto the chains and left the
buffers driving nothing. With two fanout buffers of release 1.0's ECO
rounds that drive only antenna diodes, 61 top buffers serve no
function. They draw 0.04 mW in the peak window and nothing measurable
at idle. A rebuild could remove them, and a metal-only release cannot.
``make power_unannotated`` lists the drivers by kind.

5.3 IR drop
-----------

The static drop is measured from the taps, with each level drawing its
peak-workload power, and scaled to 1.25 times peak. The drop of the bank
adds to that of the top, so the limit of 2% at 1.25 times peak is shared
as 0.5% for the bank and 1.1% for the top at peak, 1.6% in all. The
figures of run 19 (release 1.2's top with release 1.1's bank) are given
below as a share of 1.2 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bank at peak
     - Top at peak
     - Both at peak
     - Both at 1.25 x peak
     - Limit at 1.25 x peak
   * - ``VDD``
     - 0.0347% (0.416 mV)
     - 0.9313% (11.2 mV)
     - 0.9660% (11.6 mV)
     - 1.2075%
     - 2%
   * - ``VSS``
     - 0.0312% (0.375 mV)
     - 0.8154% (9.79 mV)
     - 0.8467% (10.16 mV)
     - 1.0583%
     - 2%

Run 17 gave the same figures, and run 16 1.2073% and 1.0582% at 1.25
times peak. The drop in the
ring and pads of the chip comes on top of these figures.

5.4 Current density
-------------------

The DC current density of every strap and via at 1.25 times peak is held
to 70% of the limit in the kit's technology LEF. The worst elements of
run 19, the same as run 17's, are given below as a share of that limit, for each level and for
the top's layers that carry the tap currents.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Worst share of the LEF limit
   * - bank
     - Metal1 (worst of the bank)
     - 10.28%
   * - top
     - Metal1 (worst of the top)
     - 28.30%
   * - top
     - TopMetal2
     - 17.39%
   * - top
     - TopMetal1
     - 14.84%
   * - top
     - TopVia2
     - 10.70%

6. Memory BIST
==============

Memory BIST runs a March C- test over all 18 macros through their BIST
ports. The four banks test their SRAMs in parallel, and the top's
controller tests the two buffers. The registers used are given below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits used
   * - 0x004
     - ``COMMAND``
     - bit 1 ``BIST_START``
   * - 0x008
     - ``STATUS``
     - bit 0 ``SWEEP_BUSY``, bit 1 ``BIST_BUSY``, bit 2 ``BIST_DONE``,
       bit 3 ``BIST_FAIL``, bit 6 ``CORE_RESET``, bit 7 ``WB_EMPTY``
   * - 0x00C
     - ``STATUS_CLEAR``
     - revision 3 (release 1.2): bit 2 clears ``BIST_DONE``
   * - 0x01C
     - ``BIST_RESULT``
     - bits 17:0, bit 4b+k for SRAM k of bank b, bits 16 and 17 for
       buffers 0 and 1

BIST is run as follows.

1. Stop the host stream at a record boundary and poll ``STATUS`` until
   ``WB_EMPTY`` is 1 and ``SWEEP_BUSY``, ``BIST_BUSY`` and
   ``CORE_RESET`` are 0.
2. Write ``COMMAND`` with bit 1 set. An ERROR response means that the
   start was refused and nothing changed.
3. ``s_axis_tready`` falls in the cycle of the write. Poll ``STATUS``
   until ``BIST_BUSY`` is 0.
4. Read ``STATUS`` once more and take ``BIST_DONE`` and ``BIST_FAIL``
   from that read, then read ``BIST_RESULT``. ``BIST_DONE`` 0 there means
   that the run did not complete (a core reset stopped it) or that a
   ``STATUS_CLEAR`` write with bit 2 set came after the run; in either
   case the result is not taken.
5. From release 1.2, write ``STATUS_CLEAR`` with only bit 2 set to
   acknowledge the result, so that a later poll does not take it for a
   fresh one. ``BIST_RESULT`` keeps the flags until the next run.
6. Reload all records before the next sweep.

The procedure waits for ``BIST_BUSY`` and not for ``BIST_DONE``, since
from release 1.2 a ``STATUS_CLEAR`` write with bit 2 set clears
``BIST_DONE``: a host that clears another sticky bit by writing ones to
every bit but the one it keeps (0xFFFF_FFDF) would clear it after the run
ends, and a poll that waits for ``BIST_DONE`` 1 would never end. A
``STATUS_CLEAR`` write carries a 1 only in the bits to be cleared.

A run is planned at about 11 x 512 core cycles, about 49 us (estimate).
On the final netlists of run 19 it took 5,676 core cycles (49.4 us at
115 MHz), as in runs 16 and 17, from the write to the ``STATUS`` read that
showed ``BIST_BUSY`` low, with ``STATUS`` polled every 16 fabric
cycles. All
18 macros passed. A core reset during BIST stops it with no valid
result. A fabric reset lets it finish, and the result is recorded if it
ends after the release.

7. Scan test
============

7.1 Ports
---------

Scan uses muxed scan flip-flops in eight chains on the west edge
(section 3.3). Their ports are given below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``test_clk``
     - in
     - shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1 selects ``test_clk`` at both clock roots and holds the
       synchronized resets inactive
   * - ``scan_en``
     - in
     - 1 shifts, and holds the clock gates open
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs

7.2 Sequence
------------

The clock roots are plain multiplexers (``sg13g2_mux2_2``), so
``test_mode`` must change only while ``core_clk``, ``fabric_clk`` and
``test_clk`` are all low. ``test_mode`` and ``scan_en`` are held by case
analysis in every sign-off mode, so their changes are not timed there.
Scan test is run as follows.

1. Hold ``core_rst_n`` and ``fabric_rst_n`` high for the whole test.
   ``test_mode`` does not block them at the reset synchronizers' capture
   stages, and ``fabric_rst_n`` reaches the AHB slave, the register file
   and the ingest directly.
2. Stop ``core_clk`` and ``fabric_clk`` low, with ``test_clk`` low, and
   set ``test_mode`` to 1.
3. Set ``scan_en`` to 1 with ``test_clk`` low, and wait at least one
   ``test_clk`` period before its next rising edge.
4. Shift at 25 MHz. The longest chain takes 1,550 cycles (run 19, the
   same as runs 16 and 17).
5. For a capture, set ``scan_en`` to 0 as in step 3 and pulse
   ``test_clk``. Capture paths within each domain are covered by the
   functional timing at 115 MHz. Paths between the core and fabric
   domains are bounded as crossings only, so patterns must not rely on
   captures across them.
6. To leave, set ``scan_en`` to 0, stop ``test_clk`` low and set
   ``test_mode`` to 0 with the functional clocks low. Then start the
   block as in section 4.1, since every register and the bank contents
   are undefined after scan test.

The SRAMs are not in the chains and are tested by memory BIST.

7.3 Chains
----------

Chain 2b+c runs from ``scan_in[2b+c]`` through chain c of bank b and
then through a segment of top registers to ``scan_out[2b+c]``. Each top
segment takes the core registers first and the fabric registers last.
The chains of run 19 are given below. The length is the number of
``test_clk`` cycles from ``scan_in`` to ``scan_out``, and a lockup latch
adds none. Release 1.1 lengthens chain 2 by one register and leaves the
others as in run 16, and release 1.2 adds no register and leaves every
chain as in release 1.1. Test patterns made from release 1.1's netlist
must still be generated again from release 1.2's, whose logic differs.

.. list-table::
   :header-rows: 1

   * - Chain
     - Bank chain
     - Bank registers
     - Top registers
     - Lockup latches
     - Length
   * - 0
     - ``u_bank0`` chain 0
     - 1,221
     - 329
     - 0
     - 1,550
   * - 1
     - ``u_bank0`` chain 1
     - 1,221
     - 328
     - 0
     - 1,549
   * - 2
     - ``u_bank1`` chain 0
     - 1,221
     - 267
     - 1
     - 1,488
   * - 3
     - ``u_bank1`` chain 1
     - 1,221
     - 265
     - 1
     - 1,486
   * - 4
     - ``u_bank2`` chain 0
     - 1,221
     - 297
     - 0
     - 1,518
   * - 5
     - ``u_bank2`` chain 1
     - 1,221
     - 297
     - 0
     - 1,518
   * - 6
     - ``u_bank3`` chain 0
     - 1,221
     - 303
     - 1
     - 1,524
   * - 7
     - ``u_bank3`` chain 1
     - 1,221
     - 302
     - 1
     - 1,523

The ``CREDIT_STALL`` register (``u_regs.credit_stall_sticky``) is
placed in chain 2 just ahead of ``VOID``'s register
(``u_regs.void_sticky``). It is the 24th of the chain's 80 fabric
registers after the lockup latch, and the 1,432nd register from
``scan_in[2]``, so 56 registers lie between it and ``scan_out[2]``.
Patterns made for release 1.0 must be made again for chain 2.

The chains hold all 12,156 scan registers of the block, and a shift
simulation of the final netlists passes on every chain (run 19). The
spare flip-flops (``spare_*``, 54 in the top and 44 in each bank) are on
no chain. Their scan inputs, clock and reset are tied low like every
other input of a spare.

7.4 Lockup latches
------------------

The fabric registers of the top lie in its south half, so only the
segments of the south banks change domain. Each such segment has one
lockup latch (``sg13g2_dllrq_1``) between its last core register and its
first fabric register. Its gate is on the clock tree of that core
register, so the latch is open while that clock is low and holds the
bit for half a cycle. The passage from a bank chain into the top segment
stays on one clock and has no latch. The four latches of run 19 are
given below, with the placed origin of each. Neither ECO moved any of
them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Chain
     - Position (um)
     - Clock of its gate
     - Fabric registers after it
   * - ``scan_lockup_3523``
     - 2
     - 1,463.04, 744.66
     - drain branch
     - 80
   * - ``scan_lockup_3552``
     - 3
     - 1,421.28, 763.56
     - drain branch
     - 47
   * - ``scan_lockup_3853``
     - 6
     - 1,803.36, 619.92
     - ungated core clock
     - 158
   * - ``scan_lockup_18697``
     - 7
     - 1,815.36, 1,009.26
     - scoreboard branch
     - 127

8. Known limitations and open items
===================================

The open items, the misses of the test plan and the other limits known
at run 19 are given below. In run 14 the top's fourth ECO round
exceeded the fabric port skew limit at slow and failed one crossing
check, and the fifth round closes both.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure or case
     - Status
   * - Standard-cell Liberty revision
     - The flow, sign-off and flat timing read the platform's copy of the
       standard-cell Liberty (revision 0.1.3). Flat timing of the top
       with the four banks passes on it in every mode and corner, with
       0.019 ns of setup slack at slow and 0.044 ns of hold slack at
       fast in shift (run 19, the same as runs 16 and 17). With the
       PDK's later revision 0.1.4 on the same netlists and SPEF of
       release 1.2, setup at slow in func and mbist is -0.224 ns, as on
       releases 1.0 and 1.1.
       The path is the same in the predictor of every bank
       (``u_predictor.record_valid`` to
       ``u_predictor.u_datapath/s1_overdue``). Hold stays met, down to
       0.001 ns in shift at fast.
     - Neither level of releases 1.0 to 1.2 is closed against
       revision 0.1.4 (Dalkeith-JPM project checks, section 5.7).
       Release 2.0's ECO rounds repair against both revisions, and its
       flat timing with 0.1.4 reads setup +0.027 ns and hold +0.060 ns
       (run 26).
   * - Mutation check
     - Sign-off's mutation check leaves three survivors on the RTL of
       release 1.2 (run 19), the same three as on releases 1.0 and 1.1:
       the
       crossing's fabric-side synchronizer of read pointer bit 2
       without reset (``u_cdc``), the second stage of
       ``u_fabric_core_status`` without reset, and the live-entry term
       of the scoreboard's clock enable stuck at 1. None is in the
       logic that releases 1.1 and 1.2 add. Two draws with other seeds
       on release 1.2 leave two more in the BIST result path, which only
       a failing macro shows (``bist_finished`` inverted as the enable
       of ``BIST_RESULT``, and ``buffer_fail`` inverted). No port shows them, and each is
       caught by one of the project's checks on internal nets, which
       sign-off's bench can't use.
     - listed in the Dalkeith-JPM test plan, section 4
   * - ``CREDIT_STALL`` cycle
     - The credit count that sets the bit is not seen at the ports, so
       the bench bounds it from the first beats taken. The exact cycle
       of the set is checked at the ports only in ``+test=buffers``,
       with the core clock stopped once the credits are spent, and on
       every ``STATUS`` read by the internal check of the ingest's own
       credit count.
     - Dalkeith-JPM test plan, section 3.6
   * - Spare flip-flops
     - Their clock pins are tied low, so OpenROAD's ``check_setup``
       lists the spare flip-flops (``spare_*``) as unclocked, with a
       constant 0 on the clock. The chip's own timing will list them in
       the same way.
     - expected, since a spare holds no state until a fix connects it
   * - ``scan_en`` and ``test_mode``
     - held by case analysis in every sign-off mode, so their switching
       is not signed off. The flow bounds ``scan_en`` to four core
       periods (34.78 ns).
     - change them as in section 7.2
   * - Scan
     - Only shift is simulated, without delays. Capture is not simulated,
       and captures between the core and fabric domains are not timed.
     - hold on the shift paths is left to static timing
   * - Memory BIST
     - simulated without delays on the kit's functional SRAM models, so
       it shows that each macro's March C- reaches its port, not that a
       defect in the array is found
     - BIST timing is signed off in the mbist mode
   * - Power
     - typical corner only, glitch power not counted. 1,109 drivers have
       no parasitics in release 1.2 (1,108 in releases 1.0 and 1.1),
       besides the open outputs of the spare cells (section 5.2). None of them drives a
       load. 57 drivers are read as partially annotated, 46 of them on
       nets with antenna diodes, since the power check reads the SPEF
       without putting the diodes back as flat timing does, and the
       check does not judge them.
     - estimate
   * - Bank spares and the predictor
     - The bank's spare groups lie near ``u_ctrl`` and ``u_lane`` only.
       The predictor, 17,000 of the bank's 25,448 logic cells east of
       the SRAMs, has none within 180 um of its densest place and none
       within 600 um of its south-east corner (table below), on paths of
       almost no slack, so a metal-only fix there would need long wires.
     - open for the next release that may add cells
   * - Dead cells of release 1.2
     - Release 1.1's AND2 ``eco_rev2_12``, which forced read data bit 0
       to 0 for ``ID``, keeps its inputs with its output open, since a
       metal-only change removes no cell.
     - expected in a metal-only release
   * - ``BIST_DONE`` set-wins cycle
     - The exact cycle at the ports is checked with the core clock locked
       at 10 ns and its phase fixed (Dalkeith-JPM test plan, section
       3.7). Elsewhere the bench accepts either value where a clear
       falls between the last busy read and the first idle one.
     - Dalkeith-JPM test plan, section 3.7

The distances from places in the bank's predictor to the nearest free
spares are given below (``make spare_nearest SPARE_LEVEL=bank``,
Manhattan, to each cell's middle, on release 1.1's bank). P1 is the mean
place of the predictor's cells, and P2 to P5 the mean places of the
cells in its four densest 50 um tiles that lie at least 200 um apart.

.. list-table::
   :header-rows: 1

   * - Place
     - x, y (um)
     - Cells in tile
     - Nearest group
     - Flip-flop (um)
     - Gates (um)
   * - P1, mean of the predictor
     - 1071, 375
     - n/a
     - ``spare_g06``
     - 447.5
     - 447.8 to 460.6
   * - P2, densest tile
     - 924, 674
     - 196
     - ``spare_g11``
     - 196.2
     - 179.5 to 190.8
   * - P3
     - 927, 176
     - 183
     - ``spare_g06``
     - 243.9
     - 230.6 to 243.7
   * - P4
     - 1273, 118
     - 168
     - ``spare_g20``
     - 615.4
     - 605.8 to 622.8
   * - P5
     - 1025, 528
     - 161
     - ``spare_g20``
     - 411.6
     - 413.1 to 425.0

9. Basis of the figures
=======================

Timing, power and IR drop figures rest on the Liberty and LEF views that
the IHP SG13G2 PDK provides for ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist``. The project does not characterise
the macros itself, so these figures are estimates to that extent. The
kit's fast SRAM views are characterised at -55 C and the cells at
-40 C, and the fast corner takes each as given.

Every measured figure in these notes comes from run 19, which built
release 1.2 as the flow variant ``rev3`` on a copy of run 18's release
1.1 top, unless it is marked as release 1.1's bank. Its final databases
are ``jpm_bank/rev2/6_final.odb`` and ``jpm_top/rev3/6_final.odb`` in
each level's results folder, and the top is timed with the bank's
release 1.1 views. Run 19 signs off the top with release 1.2's
configuration, which keeps the limits of release 1.0, holds the base
layers, clock tree, pins and outline of release 1.1's top and allows no
cell to be added, moved or removed. Run 17 built release 1.1 on run
16's final databases, run 18 rebuilt releases 1.0 and 1.1 in one ``make
signoff`` call, and run 16 rebuilt both levels from the RTL of commit
67bf6b2. The figures of the design plan are planned or estimated, and
the run records keep the measured history.
