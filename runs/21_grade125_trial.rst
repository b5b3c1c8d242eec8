=====================================
21 Release 1.2's RTL placed at 8.0 ns
=====================================

Release 2.0 runs the core clock at 8.0 ns. Run 21 took release 1.2's
RTL, unchanged, through synthesis and placement of both levels with the
speed grade's constraints and an ABC period of 8,000 ps, and timed the
placed databases at the slow corner in func and mbist. Each database
was timed with the platform's standard-cell Liberty (revision 0.1.3,
which the flow and sign-off read) and again with the PDK's revision
0.1.4. The same RTL was also placed with release 1.2's own constraints
at 8.695 ns, so that what the period costs can be told apart from what
timing at placement shows at either period.

The two periods gave the same synthesized netlists, byte for byte. With
``ABC_AREA = 1`` ABC runs ``abc_area.script`` (``strash``, ``dch``,
``map -B 0.9``, then buffering and sizing), which ignores the period, so
the grade's ABC period of 8,000 ps changes nothing. Every difference
below comes from timing-driven placement and the repair after it. Scan
flip-flops, clock gates, the 5% derates and the clock uncertainty are
in every figure.

The runs
========

``make trial125`` and ``make trial115`` (``mk/grade125.mk``) ran one
after the other at commit 421ae60 with ``NUM_CORES=4``, after the flow
variants ``trial125`` and ``trial115`` had been removed from the build
folder. Each takes release 1.2's RTL from ``make rev3_sources``
(``build/eco/rev3/rtl``), places the bank, writes the bank's views from
its placed database, places the top on those views, and then runs
``make bank_timing``, ``top_timing``, ``bank_groups`` and
``top_groups`` once for each Liberty revision. ``trial125`` reads
``constraints/jpm_bank_125`` and ``constraints/jpm_top_125``, and
``trial115`` reads release 1's constraint folders. ``make trial125``
took 5 minutes 35 seconds and ``make trial115`` 6 minutes 21 seconds.
Both layouts equal those of a first build with the same commands before
that commit (the same database checksums in the flow's logs, and the
same reports).

``rtl_125/`` was not read. Since commit 834ec42 it holds the first
changes of the speed grade (the bank's local reset release and the
BIST capture registers), while the copy from ``rev3_sources`` equals
``rtl_125/`` as commit 52507e3 created it.

``flow/lib/report_groups.tcl`` takes the worst setup path of each group
from the group's own path queries, and counts an endpoint as failing
when any path of the group to it has negative slack. With
``JPM_CELL_LIBRARY_DIR`` set, it and ``flow/lib/report_place.tcl`` read
that folder's ``sg13g2_stdcell`` files in place of the platform's. The
SRAM Liberty and the bank's views stay as the flow reads them, so at the
top revision 0.1.4 changes only the top's own cells.

Paths by group
==============

Clocks are ideal at placement, and parasitics are estimated from the
placement. Every group gave the same worst path in mbist as in func, at
both levels and with both revisions. The macros' BIST clock pins add
only paths with more slack, and the SRAM Liberty gives read data an arc
from the functional clock pins alone.

The worst path of each group in run 21 (``trial125``, func, slow) is
given below. Arrival is the data arrival at the endpoint in ns after
the launching edge, and on a path through a level's port it includes
that port's budget. Failing gives the number of failing endpoints.

.. list-table::
   :header-rows: 1

   * - Group
     - Start, end
     - Slack 0.1.3
     - Slack 0.1.4
     - Arrival 0.1.3
     - Arrival 0.1.4
     - Failing 0.1.3
     - Failing 0.1.4
   * - scoreboard check, top (bank views)
     - ``u_bank3/sb_addr[7]``, ``u_bank3/sb_hold``
     - +0.002
     - -0.090
     - 5.823
     - 5.915
     - 0
     - 4
   * - check, bank address register to pin
     - ``u_ctrl.sb_addr[7]``, ``sb_addr[7]``
     - -0.112
     - -0.116
     - 0.712
     - 0.716
     - 7
     - 7
   * - check, bank ``sb_hold`` to ``A_MEN``
     - ``sb_hold``, ``u_sram3/u_macro/A_MEN``
     - -0.252
     - -0.267
     - 7.590
     - 7.604
     - 4
     - 4
   * - SRAM read, bank
     - ``u_sram3/u_macro/A_DOUT[61]``, ``u_sram3/read_data[61]``
     - +0.627
     - +0.626
     - 6.777
     - 6.778
     - 0
     - 0
   * - buffer port B read, top
     - ``u_buffer0/u_macro/B_DOUT[18]``, ``u_drain.word_data[18]``
     - -0.341
     - -0.351
     - 7.715
     - 7.724
     - 34
     - 34
   * - buffer 1 port A into ``u_mbist.buffer1_word``
     - ``u_buffer1/u_macro/A_DOUT[16]``, ``u_mbist.buffer1_word[16]``
     - -1.631
     - -1.638
     - 7.252
     - 7.258
     - 32
     - 32
   * - port A of both buffers
     - ``u_buffer0/u_macro/A_DOUT[17]``, ``u_mbist.buffer0_word[17]``
     - -1.939
     - -1.946
     - 7.467
     - 7.473
     - 64
     - 64
   * - predictor stages
     - ``u_datapath/s2_j_dt[1]``, ``u_datapath/s3_j_cube_high[25]``
     - +0.217
     - -0.048
     - 7.166
     - 7.431
     - 0
     - 2
   * - core reset, top (bank views)
     - ``u_clock_ctrl.u_core_reset.stage3``, ``u_bank0/rst_n``
     - +2.975
     - +2.964
     - 2.431
     - 2.442
     - 0
     - 0
   * - core reset, bank
     - ``rst_n``, ``u_ctrl.next_address[6]`` (``RESET_B``)
     - +2.284
     - +2.275
     - 5.105
     - 5.113
     - 0
     - 0
   * - core and fabric crossings (6 ns), less buffer port A
     - ``u_regs.bist_result[12]``, ``scan_out[6]``
     - -0.108
     - -0.114
     - 1.108
     - 1.114
     - 4
     - 4
   * - BIST capture, top
     - ``u_buffer0/u_macro/B_DOUT[17]``, ``u_mbist.buffer0_word[17]``
     - -0.319
     - -0.327
     - 7.587
     - 7.594
     - 2
     - 2
   * - lane, bank
     - ``u_lane.fa_data[152]``, ``fa_data[152]``
     - +0.139
     - +0.135
     - 0.861
     - 0.865
     - 0
     - 0
   * - write port, bank
     - ``wb_data[20]``, ``u_ctrl.sram_din[20]``
     - +0.100
     - +0.098
     - 6.980
     - 6.981
     - 0
     - 0
   * - BIST, bank
     - ``u_bist.bist_fail[2]``, ``bist_fail[2]``
     - +0.351
     - +0.340
     - 0.649
     - 0.660
     - 0
     - 0

Predictor names lie under ``u_predictor``. The two BIST capture
endpoints are also among the 34 of the port B read. At the top the
lanes (+0.750 ns), the write port (+3.453 ns) and the bank's control
and BIST pins (+2.886 ns) keep their margin, and at the bank so do the
control outputs (+0.459 ns) and the scan ports (+0.466 ns). No failing
endpoint lies outside the groups. The whole level's worst slack and
total are -0.252 and -0.775 ns in the bank and -1.939 and -106.653 ns
at the top with revision 0.1.3, and -0.267, -0.934, -1.946 and
-107.670 ns with revision 0.1.4.

The worst slack of each group in run 21 at 8.0 ns is compared below
with the same RTL placed at 8.695 ns (``trial115``), in ns.

.. list-table::
   :header-rows: 1

   * - Group
     - 8.695 ns, 0.1.3
     - 8.695 ns, 0.1.4
     - 8.0 ns, 0.1.3
     - 8.0 ns, 0.1.4
   * - scoreboard check, top
     - +0.624
     - +0.536
     - +0.002
     - -0.090
   * - check, bank address register to pin
     - +0.009
     - +0.004
     - -0.112
     - -0.116
   * - check, bank ``sb_hold`` to ``A_MEN``
     - -0.017
     - -0.033
     - -0.252
     - -0.267
   * - SRAM read, bank
     - +1.321
     - +1.320
     - +0.627
     - +0.626
   * - buffer port B read, top
     - +0.531
     - +0.522
     - -0.341
     - -0.351
   * - buffer 1 port A into ``u_mbist.buffer1_word``
     - +0.452
     - +0.445
     - -1.631
     - -1.638
   * - predictor stages
     - +0.383
     - +0.197
     - +0.217
     - -0.048
   * - core reset, top
     - +3.710
     - +3.699
     - +2.975
     - +2.964
   * - crossings, less buffer port A
     - +1.595
     - +1.590
     - -0.108
     - -0.114
   * - write port, bank
     - +0.300
     - +0.297
     - +0.100
     - +0.098

The lines below are from the top's group report with revision 0.1.3
(``build/flow/reports/trial125/platform/jpm_top_3_place_groups_func_slow.txt``).

.. code-block:: text

   group           slack_ns  arrival required failing  start -> end
   check              0.002    5.823    5.825       0  u_bank3/sb_addr[7] -> u_bank3/sb_hold
   buffer1_word      -1.631    7.252    5.622      32  u_buffer1/u_macro/A_DOUT[16] -> u_mbist.buffer1_word[16]$_DFFE_PP_/D
   buffer_port_a     -1.939    7.467    5.528      64  u_buffer0/u_macro/A_DOUT[17] -> u_mbist.buffer0_word[17]$_DFFE_PP_/D
   buffer_port_b     -0.341    7.715    7.374      34  u_buffer0/u_macro/B_DOUT[18] -> u_drain.word_data[18]$_DFFE_PP_/D
   reset              2.975    2.431    5.406       0  u_clock_ctrl.u_core_reset.stage3$_DFF_P_/Q -> u_bank0/rst_n
   crossings         -0.108    1.108    1.000       4  u_regs.bist_result[12]$_DFFE_PN0P_/Q -> scan_out[6]

The bank's group report with revision 0.1.4
(``build/flow/reports/trial125/pdk/jpm_bank_3_place_groups_func_slow.txt``)
begins as below.

.. code-block:: text

   group           slack_ns  arrival required failing  start -> end
   check_address     -0.116    0.716    0.600       7  u_ctrl.sb_addr[7]$_DFFE_PN0P_/Q -> sb_addr[7]
   check_hold        -0.267    7.604    7.337       4  sb_hold -> u_sram3/u_macro/A_MEN
   sram_read          0.626    6.778    7.404       0  u_sram3/u_macro/A_DOUT[61] -> u_sram3/read_data[61]$_DFF_P_/D
   predictor         -0.048    7.431    7.383       2  u_predictor.u_datapath/s2_j_dt[1]$_DFF_P_/Q -> u_predictor.u_datapath/s3_j_cube_high[25]$_DFF_P_/D
   reset              2.275    5.113    7.389       0  rst_n -> u_ctrl.next_address[6]$_DFFE_PN0P_/RESET_B
   lane               0.135    0.865    1.000       0  u_lane.fa_data[152]$_DFFE_PP_/Q -> fa_data[152]

What the groups need
====================

Scoreboard check. At the top the check reaches the bank's ``sb_hold``
with +0.002 ns, and with -0.090 ns once the top's cells are of revision
0.1.4. It is 7.738 ns long to the SRAM enables: 0.83 ns from the bank's
clock to ``sb_addr``, 4.99 ns through the scoreboard compare and back,
and the view's setup of 1.915 ns at ``sb_hold``, which holds the bank's
path to ``A_MEN`` and the enable's own setup. At 8.695 ns the same path
had +0.624 ns at placement, and release 1.2's routed layout +0.237 ns
in flat timing (Dalkeith-JPM design plan, section 11), so the clock tree
and routing cost it about 0.39 ns. At 8.0 ns that leaves about -0.39 ns
with revision 0.1.3 and -0.48 ns with 0.1.4 after routing (estimates),
near the plan's -0.46 ns. The bank's own cells of revision 0.1.4 add
about 0.02 ns more, as the bank's check paths show. The check
therefore needs the plan's 0.4 ns out of its own logic and about
0.12 ns more for revision 0.1.4. At the
bank, both halves miss the bank's own budgets of ``check.sdc`` (0.60 ns
from the address register to the pin, 1.77 ns from ``sb_hold``), which
keep release 1's split of the cycle. The split must be derived again
with the new check, before the bank is built. The worst bank path, to
``u_sram3``'s ``A_MEN``, passes two sg13g2_buf_1 cells that the
placement repair inserted (``u_sram3/rebuffer8013`` and
``rebuffer8012``, 0.88 ns together), while the paths to the other three
SRAMs miss by 0.095 ns at most. Such a chain should be removed before
the path is judged.

SRAM read. In the bank the read data reach the capture register beside
each macro at 6.777 ns, nearly all of it the macro's clock to output
with the derate, and keep +0.627 ns at ideal clocks. This is the whole
margin that a later SRAM clock can give to the check, so the two stay
in one budget table. At the top, port B's read data miss the drain's
word register by 0.341 ns at ideal clocks (32 drain endpoints and two
BIST capture endpoints), against +0.531 ns at 8.695 ns. Release 1
clocks both buffers' read gates from twelve tree buffers up, about 1 ns
ahead of the drain (``EARLY_CLOCK_GATES`` of the top), and the speed
grade needs at least 0.35 ns of that offset plus the skew at the drain.

Buffer port A. The buffers' Liberty gives ``A_DOUT`` a clock to output
arc from ``A_CLK`` alone, and ``A_CLK`` is the fabric write clock. The
timer therefore launches the BIST read of port A from ``fabric_clk``
and captures it at a core register, as a crossing under the grade's
6 ns bound (``constraints/jpm_top_125/crossings.sdc``), in func and in
mbist. The arc alone takes 6.915 ns with the derate. Release 1.2's
+0.372 ns for this path (design plan, section 11) is this crossing under
release 1's 8 ns bound, not a core clock path, and at placement it had
+0.452 ns there. No register placement meets a bound shorter than the
macro's clock to output, so these 64 endpoints need a constraint
decision first: a written exception for port A's read data into the
BIST capture registers, which load only in BIST, or a bound that the
macro can meet. The register at the macro that the plan asks for then
sets the margin against the core clock. Sign-off reads the same
Liberty and will time the same path.

Predictor. The worst stage is the high half of the jerk term's
multiply (``s2_j_dt`` into ``s3_j_cube_high``), 34 cells deep. Revision
0.1.4 makes it 0.265 ns slower, to -0.048 ns. At 8.695 ns the worst
predictor path of the same netlist had +0.383 ns, so the group lost
only 0.166 ns of the 0.695 ns, since the placement repair sized the
paths that failed at 8.0 ns. Release 1.2's routed predictor (+0.085 ns,
design plan, section 11) lies 0.30 ns below that placement figure, so
about -0.08 ns with revision 0.1.3 and -0.35 ns with 0.1.4 are to be
expected after routing at 8.0 ns (estimates), less than the plan's
-0.9 ns. Moving the s2 to s3 boundary by about 0.4 ns of logic should
close the stage with revision 0.1.4 and leave margin for routing,
without a further stage.

Core reset. The reset reaches the banks' ``rst_n`` with +2.975 ns at
the top and the bank's registers with +2.284 ns against the bank's
input budget of 3.0 ns. Release 1.2's flat +0.019 ns comes from its
clock trees (the top's core clock inserted 4.73 ns with 1.41 ns of
skew), which placement does not have, so this trial cannot judge the
group. Only flat timing after the tree can.

Crossings. Apart from buffer port A, the only crossing over the 6 ns
bound is at the ends of four scan chains, where a fabric register of
the register file drives ``scan_out``. The port's output budget of
5.0 ns counts from ``core_clk``, so in func the bound leaves 1.0 ns for
a path of 1.108 ns. It is a shift path, and needs the bound written for
the functional crossings, or the port timed in shift alone, with the
reason beside it.

Other groups. The bank's write data (+0.100 ns) and lane outputs
(+0.139 ns) have the least margin among the remaining port budgets,
which are also release 1's and are derived again with the check's
split.

Size
====

The cells and utilization of each level at placement in run 21 are given
below. Synthesized cells leave out ABC's buffers and the macros (``make
flow_cells``). Cell area and utilization are ``report_place.tcl``'s,
without fill, decap and macros, over the core less the macros (the
banks count as macros at the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - Utilization
   * - bank
     - 8.0 ns
     - 18,503
     - 23,897
     - 339,442
     - 48.6%
   * - bank
     - 8.695 ns
     - 18,503
     - 23,640
     - 337,052
     - 48.3%
   * - top
     - 8.0 ns
     - 17,351
     - 28,424
     - 411,056
     - 30.4%
   * - top
     - 8.695 ns
     - 17,351
     - 28,771
     - 413,687
     - 30.6%

The synthesized netlists are the same at both periods, and the repair
at 8.0 ns adds 0.3 points to the bank at placement. Release 1.2's bank
is at 54.1% when routed, with the tree and the repairs (design plan,
section 11). ``runs/jpm_bank_trial125_place.png`` and
``runs/jpm_top_trial125_place.png`` show both placed levels of run 21
(``make bank_picture top_picture GRADE=125 FLOW_VARIANT=trial125``).

Settings tuned at 8.695 ns
==========================

The flow settings were left as they are. The ones below were tuned at
8.695 ns and set figures that the speed grade's budget must give again.

- The bank's ``EARLY_CLOCK_PORTS`` with one level (about 0.2 ns) was
  sized for the address output's budget at 8.695 ns. At 8.0 ns that
  output misses its budget by 0.112 ns at ideal clocks, so the level
  now covers the budget with no margin, and it moves hold at the top.
- The bank's ``EARLY_CLOCK_GATES`` with ``EARLY_GATE_LEVELS = 0`` sets
  the SRAM clock's offset, which trades the check against the read.
  That offset is one of the planned figures of the check's budget
  table and should be set from it.
- The top's read gate offset of twelve levels (``EARLY_CLOCK_GATES``)
  was sized for the 6.98 ns clock to output of run 12 against 8.695 ns. The
  write gates' three and six levels were sized for hold and are not
  touched by the period.
- ``ABC_CLOCK_PERIOD_IN_PS`` of the grade has no effect, since the
  ABC script of ``ABC_AREA = 1`` takes no delay target. Synthesis gives
  the speed grade no help, and the predictor's stages are as release
  1.2's RTL and the placement repair leave them.
- The bank's core area was derived from run 08's cell area at 53%, and
  the repair at 8.0 ns adds 2,390 um2 at placement.

Checks
======

The floorplan check passed on both placed levels of run 21 (``make
bank_check_floorplan top_check_floorplan``, bank utilization 48.6%
against 48.1 +- 3), and ``make bank_checks`` passed in all four modes.
``make top_checks`` failed in func, mbist and implement:

.. code-block:: text

   FAIL jpm_top 3_place func: check_setup (func): Warning: There are 2 input ports missing set_input_delay. core_rst_n test_clk

``check_stage.tcl`` exempts a clock source or a bounded asynchronous
input only where the level's own constraint folder creates the clock or
the bound. ``constraints/jpm_top_125`` reads ``resets.sdc`` from
release 1's folder and has no file that creates the test clock, so the
check finds neither. The constraints of these two ports are release 1's,
and the same check passes on ``trial115``. The check was left as it is,
and it will fail the speed grade's top until it reads the files that
the mode's SDC sources.

Unchecked
=========

No clock tree, routing, extraction, hold, removal or sign-off was run,
and no fast or typical corner and no shift mode was read. Every slack
above is at ideal clocks with estimated parasitics, and the figures
after routing are estimates. Flat timing was not run, since there are
no routed netlists. The bank's views were written with revision 0.1.3
only, so the top's figures with 0.1.4 keep the bank's share of every
path at 0.1.3. ``rtl_125/`` as of commit 834ec42 was not placed.
