# ----------------------------------------------------------------------
# rev3.mk    release 1.2 sources and its metal-only ECO
# ----------------------------------------------------------------------

# ======================================================================
# Patched sources
# ======================================================================

# Release 1.2 is release 1.1's sources with the patches of eco/rev3
# applied after those of eco/rev2, in name order. Release 1.0's and
# release 1.1's files stay as they are. As for release 1.1, a file of
# the copy is replaced only when its contents change.
REV3_SOURCE  := build/eco/rev3
REV3_PATCHES := $(sort $(wildcard eco/rev2/*.patch)) $(sort $(wildcard eco/rev3/*.patch))

.PHONY: rev3_sources
rev3_sources: ## release 1.2 sources: the frozen RTL, testbench and model with eco/rev2 and eco/rev3 applied
	rm -rf $(REV3_SOURCE).new
	mkdir -p $(REV3_SOURCE).new $(REV3_SOURCE)
	cp -r $(REV2_TREES) $(REV3_SOURCE).new/
	cp -r $(REV2_BENCH) $(REV3_SOURCE).new/tb
	for patch in $(REV3_PATCHES); do \
	  patch -p1 -s -N -d $(REV3_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(REV3_SOURCE).new/ $(REV3_SOURCE)/
	rm -rf $(REV3_SOURCE).new

# ======================================================================
# Resynthesis
# ======================================================================

rev3_results = $(JPM_BUILD)/jpm_$(1)/results/ihp-sg13g2/jpm_$(1)/rev3
rev3_logs    = $(JPM_BUILD)/jpm_$(1)/logs/ihp-sg13g2/jpm_$(1)/rev3
rev3_reports = $(JPM_BUILD)/jpm_$(1)/reports/ihp-sg13g2/jpm_$(1)/rev3

# The patched RTL synthesized by the flow's own script, which equiv and
# rtl take as release 1.2's netlist
.PHONY: rev3_synth
rev3_synth: rev3_sources ## release 1.2's top RTL synthesized (rev3/1_2_yosys.v)
	$(MAKE) --no-print-directory top_synth FLOW_VARIANT=rev3 BANK_VIEWS=$(REV2_SYNTH_VIEWS) \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(REV3_SOURCE)/rtl/*.sv))"

# ======================================================================
# Metal-only ECO on release 1.1's final top
# ======================================================================

REV3_EDIT_TCL = $(JPM_ROOT)/flow/jpm_top/rev3_edit.tcl

# The start's extraction, the wiring of spare cells and the reroute of
# the nets that it touches, then the flow's final report and GDS of the
# variant. The bank is release 1.1's.
.PHONY: rev3_top_eco
rev3_top_eco: ECO_BANK_VIEWS = $(REV2_BANK_VIEWS)
rev3_top_eco: ## release 1.2's top: spare cells wired on release 1.1's final database (variant rev3)
	test -f $(call rev2_results,top)/6_final.odb
	$(call eco_orfs,top,run,rev3) RUN_SCRIPT=$(JPM_ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=rev3_extract \
	  ECO_STEP=extract ECO_SOURCE=$(call rev2_results,top)
	$(call eco_orfs,top,run,rev3) RUN_SCRIPT=$(JPM_ROOT)/flow/lib/rev3_eco.tcl RUN_LOG_NAME_STEM=rev3_eco \
	  ECO_SOURCE=$(call rev2_results,top) REV3_EDIT_TCL="$(REV3_EDIT_TCL)"
	$(call eco_orfs,top,do-6_report,rev3)
	cp $(call rev3_results,top)/6_1_fill.sdc $(call rev3_results,top)/6_final.sdc
	$(call eco_orfs,top,do-gds,rev3)
	python3 scripts/rev3_nets.py $(call rev3_results,top)/6_final.def $(call rev3_reports,top)/rev3_touched.txt \
	  | tee $(call rev3_reports,top)/rev3_nets.txt
	grep -E 'FLW-10[34][0-9]' $(call rev3_logs,top)/rev3_eco.log

# ======================================================================
# Bank of release 1.2
# ======================================================================

# Release 1.2 keeps release 1.1's bank, so the bank's rev3 variant is a
# link to its rev2 results and views. Targets that take both levels of
# one variant (hand-off views, timing reports, pictures) then read the
# same bank as the top's sign-off.
REV3_BANK_DIRS = results logs objects reports

.PHONY: rev3_bank
rev3_bank: ## release 1.2's bank: links to release 1.1's bank results and views
	for dir in $(REV3_BANK_DIRS); do \
	  test -d $(JPM_BUILD)/jpm_bank/$$dir/ihp-sg13g2/jpm_bank/rev2 || { echo "rev3_bank: no release 1.1 bank $$dir"; exit 1; }; \
	  ln -sfn rev2 $(JPM_BUILD)/jpm_bank/$$dir/ihp-sg13g2/jpm_bank/rev3; \
	done
	test -d $(JPM_BUILD)/jpm_bank/views/rev2
	ln -sfn rev2 $(JPM_BUILD)/jpm_bank/views/rev3

# ======================================================================
# Spare cells used
# ======================================================================

# The spares that rev3_edit.tcl wires, which must be the only used ones
REV3_SPARES_USED = jpm_top/spare_g07_nor2_0 jpm_top/spare_g07_nand2_0 jpm_top/spare_g07_nand2_1

.PHONY: rev3_spare_check
rev3_spare_check: ## release 1.2's used spares are exactly those of its ECO
	$(MAKE) --no-print-directory spare_check SPARE_VARIANT_top=rev3 SPARE_EXPECT_USED="$(REV3_SPARES_USED)"
