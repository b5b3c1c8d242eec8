# ----------------------------------------------------------------------
# eco.mk    timing repair on a routed level
# ----------------------------------------------------------------------

# The routed variant that is read and the variant that is written. The
# top is timed against the bank views it was routed with.
ECO_FROM       ?= base
ECO_VARIANT    ?= eco
ECO_BANK_VIEWS ?= $(JPM_BUILD)/jpm_bank/views/$(ECO_FROM)

# Buffers on the ports that the scan stitching left without one, and in
# the bank repeaters on clock nets that the tree builder laid across the
# SRAMs and stronger drivers for register clock nets with a far leaf.
# The top's long clock nets are its trunks between the banks, whose
# balance the repeaters would upset, and its far sinks are settled when
# the tree is built.
ECO_EDIT_TCL_bank = $(JPM_ROOT)/flow/lib/port_buffers.tcl $(JPM_ROOT)/flow/lib/clock_repeaters.tcl \
                    $(JPM_ROOT)/flow/lib/clock_far_leaves.tcl
ECO_EDIT_TCL_top  = $(JPM_ROOT)/flow/lib/port_buffers.tcl

# The top's rounds need no netlist edits beyond the port buffers: its
# SRAM clock gates, far clock sinks and clock fanout are settled when the
# tree is built (post_cts.tcl)
ECO_SECOND_EDIT_TCL_bank = $(ECO_EDIT_TCL_bank)
ECO_SECOND_EDIT_TCL_top  = $(ECO_EDIT_TCL_top)
ECO_THIRD_EDIT_TCL_top   = $(ECO_EDIT_TCL_top)

eco_results = $(JPM_BUILD)/jpm_$(1)/results/ihp-sg13g2/jpm_$(1)/$(2)
eco_orfs    = $(MAKE) --no-print-directory $(1)_$(2) FLOW_VARIANT=$(3) BANK_VIEWS=$(ECO_BANK_VIEWS)

# One round: extraction, then repair and reroute, then the flow's final
# report and GDS. Arguments: level, variant read, variant written.
define eco_round
	test -f $(call eco_results,$(1),$(2))/6_final.odb
	for step in extract repair; do \
	  $(call eco_orfs,$(1),run,$(3)) RUN_SCRIPT=$(JPM_ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco_$$step \
	    ECO_STEP=$$step ECO_SOURCE=$(call eco_results,$(1),$(2)) || exit 1; \
	done
	$(call eco_orfs,$(1),do-6_report,$(3))
	cp $(call eco_results,$(1),$(3))/6_1_fill.sdc $(call eco_results,$(1),$(3))/6_final.sdc
	$(call eco_orfs,$(1),do-gds,$(3))
	grep -E 'FLW-095[0-4]' $(JPM_BUILD)/jpm_$(1)/logs/ihp-sg13g2/jpm_$(1)/$(3)/eco_repair.log
endef

# The bank takes two rounds. The first one's repair times the nets that
# it changes on estimates, and on the bank its hold repair left the scan
# paths into the SRAM output registers 0.21 ns short behind the new
# clock repeaters (run 10). The second round repairs them on the
# extraction of the first; its edits find nothing left to do. The top
# takes five: func, shift, func, func with margins, and func with
# margins after the edits of clock_port_sinks.tcl and scan_ends.tcl.
.PHONY: bank_eco top_eco
bank_eco: ## repair the bank's routed database (ECO_FROM) in two rounds, ECO_VARIANT1 then ECO_VARIANT
top_eco:  ## repair the top's routed database (ECO_FROM) in five rounds, ECO_VARIANT1 to ECO_VARIANT4, then ECO_VARIANT
bank_eco:
	$(MAKE) --no-print-directory bank_eco_round ECO_ROUND_FROM=$(ECO_FROM) ECO_ROUND_TO=$(ECO_VARIANT)1 \
	  ECO_EDIT_TCL="$(ECO_EDIT_TCL_bank)"
	$(MAKE) --no-print-directory bank_eco_round ECO_ROUND_FROM=$(ECO_VARIANT)1 ECO_ROUND_TO=$(ECO_VARIANT) \
	  ECO_EDIT_TCL="$(ECO_SECOND_EDIT_TCL_bank)"

top_eco:
	$(MAKE) --no-print-directory top_eco_round ECO_ROUND_FROM=$(ECO_FROM) ECO_ROUND_TO=$(ECO_VARIANT)1 \
	  ECO_EDIT_TCL="$(ECO_EDIT_TCL_top)"
	$(MAKE) --no-print-directory top_eco_round ECO_ROUND_FROM=$(ECO_VARIANT)1 ECO_ROUND_TO=$(ECO_VARIANT)2 \
	  ECO_EDIT_TCL="$(ECO_SECOND_EDIT_TCL_top)" ECO_SDC=$(ECO_SECOND_SDC_top)
	$(MAKE) --no-print-directory top_eco_round ECO_ROUND_FROM=$(ECO_VARIANT)2 ECO_ROUND_TO=$(ECO_VARIANT)3 \
	  ECO_EDIT_TCL="$(ECO_THIRD_EDIT_TCL_top)"
	$(MAKE) --no-print-directory top_eco_round ECO_ROUND_FROM=$(ECO_VARIANT)3 ECO_ROUND_TO=$(ECO_VARIANT)4 \
	  ECO_EDIT_TCL="$(ECO_THIRD_EDIT_TCL_top)" ECO_SDC=$(ECO_FOURTH_SDC_top) SETUP_SLACK_MARGIN=$(ECO_FOURTH_SETUP_MARGIN_top)
	$(MAKE) --no-print-directory top_eco_round ECO_ROUND_FROM=$(ECO_VARIANT)4 ECO_ROUND_TO=$(ECO_VARIANT) \
	  ECO_EDIT_TCL="$(ECO_FIFTH_EDIT_TCL_top)" ECO_SDC=$(ECO_FOURTH_SDC_top) SETUP_SLACK_MARGIN=$(ECO_FOURTH_SETUP_MARGIN_top)

# The top's second round is timed in shift. There test_clk drives both
# the fabric and the core trees, and the fabric side's data into the
# core side's synchronizers missed hold by 0.52 ns at slow (run 11),
# paths that the flow's own mode leaves to the crossings' bound.
ECO_SDC_DIR_top    ?= constraints/jpm_top
ECO_SECOND_SDC_bank =
ECO_SECOND_SDC_top  = $(ECO_SDC_DIR_top)/shift.sdc

# The fourth round is timed in func again. After the third, sign-off
# read setup -0.026 ns on the scoreboard check (u_bank0 sb_addr to
# sb_hold), where the round's repair on estimates had reached +0.057, and
# output hold -0.023 ns at fast on the lanes, which the round's two-corner
# session read as met (run 13). It repairs setup with the 0.08 ns that
# the estimates lost as a margin, and the lanes' hold with one of its
# own (eco_func.sdc).
ECO_FOURTH_SDC_top          = $(ECO_SDC_DIR_top)/eco_func.sdc
ECO_FOURTH_SETUP_MARGIN_top = 0.1

# The fifth round mends two faults that sign-off found after the fourth
# in run 14: a port register on a far-sink chain, 0.64 ns after the
# fabric registers' mean against a port skew limit of 0.6 ns, and scan
# chain 3 ending on a crossing's source register. It is timed as the
# fourth, with its margins, so that the nets it changes keep them.
ECO_FIFTH_EDIT_TCL_top = $(ECO_EDIT_TCL_top) $(JPM_ROOT)/flow/lib/clock_port_sinks.tcl $(JPM_ROOT)/flow/lib/scan_ends.tcl

# One round on its own, from ECO_ROUND_FROM to ECO_ROUND_TO
.PHONY: bank_eco_round top_eco_round
bank_eco_round top_eco_round: %_eco_round:
	$(call eco_round,$*,$(ECO_ROUND_FROM),$(ECO_ROUND_TO))
