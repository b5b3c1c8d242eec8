# ----------------------------------------------------------------------
# rev2.mk    release 1.1 sources, patched from the frozen design
# ----------------------------------------------------------------------

# ======================================================================
# Patched sources
# ======================================================================

# Release 1.0's RTL, testbench, tests and reference model stay as they
# are, so that make still rebuilds its databases. Release 1.1 is their
# copy with the patches of eco/rev2 applied in name order. A file of the
# copy is replaced only when its contents change, so that the stages
# that read it are not run again for a new date alone.
REV2_SOURCE  := build/eco/rev2
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_TREES   := rtl tests model

# Release 1.0's bench lies in tb_release10/, since tb/ holds the speed
# grade's locked bench. The copies take it as tb/, where the patches
# expect it.
REV2_BENCH   := tb_release10

.PHONY: rev2_sources
rev2_sources: ## release 1.1 sources: the frozen RTL, testbench and model with eco/rev2 applied
	rm -rf $(REV2_SOURCE).new
	mkdir -p $(REV2_SOURCE).new $(REV2_SOURCE)
	cp -r $(REV2_TREES) $(REV2_SOURCE).new/
	cp -r $(REV2_BENCH) $(REV2_SOURCE).new/tb
	for patch in $(REV2_PATCHES); do \
	  patch -p1 -s -N -d $(REV2_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(REV2_SOURCE).new/ $(REV2_SOURCE)/
	rm -rf $(REV2_SOURCE).new

# ======================================================================
# Resynthesis and the patch netlist
# ======================================================================

rev2_results = $(JPM_BUILD)/jpm_$(1)/results/ihp-sg13g2/jpm_$(1)/rev2
rev2_logs    = $(JPM_BUILD)/jpm_$(1)/logs/ihp-sg13g2/jpm_$(1)/rev2
REV2_LIB     = $(JPM_BUILD)/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The patched RTL synthesized by the flow's own script, which equiv and
# rtl take as release 1.1's netlist. The bank's RTL is unchanged.
# Synthesis reads the bank's views only for its interface, which both
# releases share.
REV2_SYNTH_VIEWS ?= $(JPM_BUILD)/jpm_bank/views/eco

.PHONY: rev2_synth
rev2_synth: rev2_sources ## release 1.1's top RTL synthesized (rev2/1_2_yosys.v)
	$(MAKE) --no-print-directory top_synth FLOW_VARIANT=rev2 BANK_VIEWS=$(REV2_SYNTH_VIEWS) \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(REV2_SOURCE)/rtl/*.sv))"

# The logic that the top's ECO adds, mapped on the flow's slow library
# and written out as Tcl data for rev2_edit.tcl
.PHONY: rev2_patch
rev2_patch: $(PLATFORM_COPY) ## release 1.1's patch logic mapped to cells (rev2/rev2_patch.tcl)
	mkdir -p $(call rev2_results,top)
	yosys -q -l $(call rev2_results,top)/rev2_patch.log \
	  -p "read_verilog flow/jpm_top/rev2_patch.v" \
	  -p "synth -top jpm_top_rev2_patch -flatten" \
	  -p "abc -liberty $(REV2_LIB)" \
	  -p "opt_clean -purge" \
	  -p "tee -o $(call rev2_results,top)/rev2_patch_stat.txt stat -liberty $(REV2_LIB)" \
	  -p "write_json $(call rev2_results,top)/rev2_patch.json"
	$(PYTHON) flow/lib/netlist_patch.py $(call rev2_results,top)/rev2_patch.json jpm_top_rev2_patch \
	  $(call rev2_results,top)/rev2_patch.tcl

# ======================================================================
# ECO on release 1.0's final databases
# ======================================================================

REV2_EDIT_TCL_bank = $(JPM_ROOT)/flow/lib/spare_cells.tcl
REV2_EDIT_TCL_top  = $(JPM_ROOT)/flow/jpm_top/rev2_edit.tcl $(JPM_ROOT)/flow/lib/spare_cells.tcl

# Bank views of each release, for the top's timing
REV2_BANK_VIEWS ?= $(JPM_BUILD)/jpm_bank/views/rev2

# One level: the start's extraction, the edits and the reroute, then the
# flow's final report and GDS of the variant
define rev2_eco
	test -f $(call eco_results,$(1),eco)/6_final.odb
	$(call eco_orfs,$(1),run,rev2) RUN_SCRIPT=$(JPM_ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=rev2_extract \
	  ECO_STEP=extract ECO_SOURCE=$(call eco_results,$(1),eco)
	$(call eco_orfs,$(1),run,rev2) RUN_SCRIPT=$(JPM_ROOT)/flow/lib/rev2_eco.tcl RUN_LOG_NAME_STEM=rev2_eco \
	  ECO_SOURCE=$(call eco_results,$(1),eco) REV2_EDIT_TCL="$(REV2_EDIT_TCL_$(1))" \
	  REV2_PATCH_DATA=$(call rev2_results,top)/rev2_patch.tcl REV2_SYNTH=$(call rev2_results,top)/1_2_yosys.v
	$(call eco_orfs,$(1),do-6_report,rev2)
	cp $(call rev2_results,$(1))/6_1_fill.sdc $(call rev2_results,$(1))/6_final.sdc
	$(call eco_orfs,$(1),do-gds,rev2)
	grep -E 'FLW-(098[0-9]|10[0-2][0-9])' $(call rev2_logs,$(1))/rev2_eco.log
endef

.PHONY: rev2_bank_eco rev2_top_eco
rev2_bank_eco: ## release 1.1's bank: spare cells on release 1.0's final database (variant rev2)
	$(call rev2_eco,bank)

rev2_top_eco: ECO_BANK_VIEWS = $(REV2_BANK_VIEWS)
rev2_top_eco: rev2_synth rev2_patch ## release 1.1's top: the functional ECO and spare cells on release 1.0's final database
	$(call rev2_eco,top)
