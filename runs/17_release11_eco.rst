========================================
17 Release 1.1 as an ECO on run 16
========================================

Release 1.1 adds ``STATUS.CREDIT_STALL`` and the ID's revision 2. It is
built as an ECO on release 1.0's final databases, with spare cells at
both levels, and is its own flow variant (``rev2``). Run 17 developed
the stage on copies of run 16's final databases, which equal those that
the flow rebuilds (runs 15 and 16 reproduced run 14 to the last recorded
digit), at the flow's pinned 8 threads.

The stage
=========

``make rev2_sources`` applies ``eco/rev2/01_rtl.patch`` and
``02_bench.patch`` to a copy of the frozen RTL, testbench, tests and
model. ``make rev2_synth`` synthesizes the patched top with the flow's
own script, and that netlist is release 1.1's ``files.synth``. The
logic that the top gains is written as a small module
(``flow/jpm_top/rev2_patch.v``) whose inputs are register outputs and
input ports of release 1.0, mapped by Yosys on the flow's slow library
and built into the routed database by ``flow/lib/netlist_patch.tcl``.
``flow/jpm_top/rev2_edit.tcl`` adds the register, joins it to its
neighbours and puts the patch ahead of the read data port buffers of
bits 0, 1 and 8. ``flow/lib/rev2_eco.tcl`` then adds the spare cells,
legalizes the new cells with every start cell locked, repairs the slew
of the patch's own nets, and routes only the nets that changed.

Faults found on the way
=======================

Five faults were found on the way, each on run 16's databases, and
each fix is in the committed stage.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - ``equiv`` and ``rtl``: 1 of 2,396 registers' next states differ,
       ``u_regs.credit_stall_sticky``
     - The data response's one-hot bit resets to 1, and synthesis keeps
       its inverse in a flop that resets to 0 (``$_DFF_PN1_`` mapped on
       ``sg13g2_dfrbpq_1``). The patch took the flop's output as the
       bit itself.
     - The patch takes the inverse (``response_data_n``).
   * - ``parasitics`` at the bank: 3 of 25,902 nets partially extracted,
       ``spare_g01_low_2`` and two more
     - Both inputs of a spare NAND2 were on one tie net, and the router
       joined one to the other through the cell's own pin shape, which
       the extraction does not count as a conductor.
     - No two inputs of one cell share a tie. Each group takes five ties,
       one per input of its widest cell, dealt out in turn.
   * - ``electrical`` at the top: 7 pins over the slew limit at slow,
       worst 4.665 ns at ``eco_rev2_15/A1`` against 2.507
     - The patch joins registers up to 580 um apart, and a NAND4 of the
       ``STATUS_CLEAR`` decode at the bus registers drove 520 um to the
       flag's logic.
     - Design repair of the patch's own cells and the nets that they
       drive, with every start cell, spare and other net dont_touch.
       It resized 3 patch cells and put 15 buffers on 3 nets.
   * - ``check_power``: the workload run fails on release 1.1's netlists
     - The check ran release 1.0's testbench, which expects ID
       0x4A504D01.
     - ``CHECK_DESIGN`` names the design file whose testbench the checks
       run, and ``make signoff`` gives release 1.1's.
   * - ``check_current_density``, ``tap_currents`` and ``analyses``:
       the run ``names 2 databases among its inputs``
     - An ECO's sign-off run also names its frozen start, and these
       scripts took the run's only database as its layout.
     - They take the input whose contents equal the run's own copy of
       the layout (``scripts/run_database.py``).


Sign-off
========

Both release 1.1 configurations pass with ``--record``. Their
``[frozen]`` start is release 1.0's final database of the level. The
top keeps placement, pins, pin order, ports and outline, and the bank
keeps its logic and clock tree as well, with the spares excepted.

.. code-block:: text

   SIGNOFF PASS jpm_bank-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS jpm_top-rev2: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       5 of 5 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 26 s
   PASS  rtl          6 of 6 items passed, 603 s

The frozen figures of each level are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - jpm_bank
     - jpm_top
   * - cells_added
     - 374 (spares)
     - 531 (459 spares, 56 patch cells, the flag's register, 15
       repair buffers)
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 204
     - 443

The router laid 110 nets at the bank and 245 at the top, the new and
changed ones. Sign-off counts as rerouted every net whose wires differ
from the start, the neighbours that the router moved aside included.
The router left 0 markers at both levels.

The table below compares the main figures with release 1.0's (run 16).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - bank setup, func, slow
     - +0.007 ns
     - +0.008 ns
   * - bank hold, func, fast
     - +0.019 ns
     - +0.020 ns
   * - bank clock slew, typical
     - 97.9 ps
     - 98.7 ps
   * - bank cell area
     - 371,965 um2
     - 377,473 um2
   * - top setup, func, slow
     - +0.372 ns
     - +0.372 ns
   * - top hold, func, fast
     - +0.067 ns
     - +0.068 ns
   * - top hold, shift, fast
     - +0.050 ns
     - +0.050 ns
   * - top clock slew, typical
     - 88.7 ps
     - 88.3 ps
   * - fabric port skew, slow
     - 0.426 ns
     - 0.426 ns
   * - top cell area
     - 456,496 um2
     - 463,998 um2
   * - top IR drop, VDD
     - 0.93%
     - 0.93% (11.18 mV)
   * - chain 2 (``scan_out[2]``)
     - 1,487 registers
     - 1,488 registers

The structure check needed no entry for the spares. Their inputs are
driven by tie cells and their open outputs are not among the items it
judges, so it passes at both levels with the lists of release 1.0
(top: 4 latches, 9 constant outputs and 26 unread inputs, each with its
reason in ``signoff/jpm_top.common.toml``).

Sign-off's draw of mutants on the patched RTL leaves the three
survivors of release 1.0 (the read pointer synchronizer's bit 2 without
reset, ``u_fabric_core_status.stage2`` without reset and the scoreboard
clock enable's ``tail != head`` term). None lies in the new logic.

Project checks
==============

The project's checks ran on release 1.1's final netlists and databases
with the release 1.1 testbench (``CHECK_DESIGN``) and ID 0x4A504D02.

.. code-block:: text

   PASS  bank_floorplan          6 s  floorplan check passed: jpm_bank 6_final
   PASS  top_floorplan          12 s  floorplan check passed: jpm_top 6_final
   PASS  latency               251 s  check_latency: PASS: buffer to bank 4 of 6 cycles, read to lane 12 of 16 cycles
   PASS  fourstate              55 s  check_fourstate: PASS: no unknown control value after reset, 48 clock gates watched
   PASS  scan                   96 s  check_scan: PASS: jpm_bank jpm_top
   PASS  bist                  267 s  check_bist: PASS: BIST passed on all 18 macros
   PASS  flat_timing           332 s  check_flat_timing: PASS: modes func shift mbist, corners slow fast typ
   check_power: PASS: idle 6.3021 mW is 4.97% of peak 126.7374 mW, limit 15%

The scan check reads chain lengths of 1,221 and 1,221 at the bank and
1,550, 1,549, 1,488, 1,486, 1,518, 1,518, 1,524 and 1,523 at the top,
and counts 44 spare scan registers in each bank and 54 in the top apart.
The power check counts the 1,380 open outputs of the spares apart from
the 1,108 drivers without parasitics that release 1.0 also has. With a
spare pattern that matches nothing it fails on 2,488 of 135,520 nets.
