# ----------------------------------------------------------------------
# flow.mk    physical flow targets of the bank and the top
# ----------------------------------------------------------------------

export JPM_ROOT  := $(CURDIR)
export JPM_BUILD := $(CURDIR)/build/flow

FLOW_VARIANT ?= base
PLATFORM_COPY = $(JPM_BUILD)/platform/ihp-sg13g2/config.mk

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=$(FLOW_VARIANT)
orfs_bank = $(orfs) DESIGN_CONFIG=$(JPM_ROOT)/flow/jpm_bank/config.mk WORK_HOME=$(JPM_BUILD)/jpm_bank
orfs_top  = $(orfs) DESIGN_CONFIG=$(JPM_ROOT)/flow/jpm_top/config.mk  WORK_HOME=$(JPM_BUILD)/jpm_top

# ======================================================================
# Platform copy
# ======================================================================

$(PLATFORM_COPY): flow/lib/make_platform.sh $(wildcard flow/lib/platform/*)
	flow/lib/make_platform.sh $(dir $@)

.PHONY: flow_platform
flow_platform: $(PLATFORM_COPY) ## run-time copy of the ORFS platform with the kit fixes

# ======================================================================
# Stages
# ======================================================================

# Any ORFS target of a level: make bank_synth, bank_place, top_clean_floorplan.
# The top reads the bank's views, so the order is bank_place, bank_views,
# then top_place.
.PHONY: bank_% top_%
bank_%: $(PLATFORM_COPY)
	$(orfs_bank) $*

top_%: $(PLATFORM_COPY)
	$(orfs_top) $*

# ======================================================================
# Reports and checks on a placed level
# ======================================================================

FLOW_STAGE     ?= 3_place
TIMING_CORNERS ?= slow
MODES           = func mbist shift implement
REPORTS         = $(JPM_BUILD)/reports/$(FLOW_VARIANT)

# Timing per mode and corner, worst paths and the check path
.PHONY: bank_timing top_timing
bank_timing top_timing: %_timing:
	mkdir -p $(REPORTS)
	for corner in $(TIMING_CORNERS); do \
	  for mode in $(MODES); do \
	    report=$(REPORTS)/jpm_$*_$(FLOW_STAGE)_$${mode}_$$corner; \
	    JPM_LEVEL=jpm_$* JPM_MODE=$$mode JPM_STAGE=$(FLOW_STAGE) JPM_CORNER=$$corner JPM_REPORT=$$report.txt \
	      $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/report_place.tcl > $$report.log 2>&1 || exit 1; \
	    grep -E "^(mode|corner|wns_ns|tns_ns|hold_wns_ns|hold_tns_ns|check_ns|utilization_pct)" $$report.txt; \
	  done; \
	done

# Clock insertion delay and skew by sink group, every mode and corner
CLOCK_MODES   ?= func shift mbist
CLOCK_CORNERS ?= slow typ fast

.PHONY: bank_clock_report top_clock_report
bank_clock_report top_clock_report: %_clock_report:
	mkdir -p $(REPORTS)
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    report=$(REPORTS)/jpm_$*_$(FLOW_STAGE)_clock_$${mode}_$$corner; \
	    JPM_LEVEL=jpm_$* JPM_MODE=$$mode JPM_STAGE=$(FLOW_STAGE) JPM_CORNER=$$corner JPM_REPORT=$$report.txt \
	      $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/clock_report.tcl > $$report.log 2>&1 || exit 1; \
	    cat $$report.txt; \
	  done; \
	done

# Strict constraints, check_setup, macros and supplies, every mode
.PHONY: bank_checks top_checks
bank_checks top_checks: %_checks:
	for mode in $(MODES); do \
	  JPM_LEVEL=jpm_$* JPM_MODE=$$mode JPM_STAGE=$(FLOW_STAGE) \
	    $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/check_stage.tcl 2>&1 | grep -E "^(PASS|FAIL)|ERROR"; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Floorplan, pins, keep-outs and scan chains against the plan
.PHONY: bank_check_floorplan top_check_floorplan
bank_check_floorplan top_check_floorplan: %_check_floorplan:
	JPM_LEVEL=jpm_$* JPM_STAGE=$(FLOW_STAGE) JPM_SPARE_PATTERN="$(SPARE_PATTERN)" \
	  $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL) |check passed|ERROR"; \
	test $${PIPESTATUS[0]} -eq 0

# Bad inputs of the floorplan check, each of which must fail it: a copy
# of the level's database with a scan register that is on no chain and
# not named as a spare, and the database itself with a spare pattern
# that takes in the BIST engines' registers, which are on the chains
FLOORPLAN_FAULT_VARIANT  = floorplan_fault
FLOORPLAN_FAULT_REGISTER = loose_scan_register
FLOORPLAN_FAULT_PATTERN  = u_*bist*
FLOORPLAN_FAULT_LOGS     = $(REPORTS)/floorplan_fault

.PHONY: bank_check_floorplan_fault top_check_floorplan_fault
bank_check_floorplan_fault: ## bank_check_floorplan must fail on a scan register off every chain and a spare pattern that takes in chain registers
top_check_floorplan_fault:  ## top_check_floorplan must fail on the same two bad inputs
bank_check_floorplan_fault top_check_floorplan_fault: %_check_floorplan_fault:
	rm -rf $(JPM_BUILD)/jpm_$*/results/ihp-sg13g2/jpm_$*/$(FLOORPLAN_FAULT_VARIANT) $(FLOORPLAN_FAULT_LOGS)/jpm_$*
	mkdir -p $(JPM_BUILD)/jpm_$*/results/ihp-sg13g2/jpm_$*/$(FLOORPLAN_FAULT_VARIANT) $(FLOORPLAN_FAULT_LOGS)/jpm_$*
	JPM_STAGE=$(FLOW_STAGE) JPM_FAULT_REGISTER=$(FLOORPLAN_FAULT_REGISTER) \
	  JPM_FAULT_DB=$(JPM_BUILD)/jpm_$*/results/ihp-sg13g2/jpm_$*/$(FLOORPLAN_FAULT_VARIANT)/$(FLOW_STAGE).odb \
	  $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/scripts/plant_scan_register.tcl \
	  > $(FLOORPLAN_FAULT_LOGS)/jpm_$*/plant.log 2>&1
	if [ -f $(JPM_BUILD)/jpm_$*/results/ihp-sg13g2/jpm_$*/$(FLOW_VARIANT)/$(FLOW_STAGE).def ]; then \
	  ln -s $$(readlink -f $(JPM_BUILD)/jpm_$*/results/ihp-sg13g2/jpm_$*/$(FLOW_VARIANT)/$(FLOW_STAGE).def) \
	    $(JPM_BUILD)/jpm_$*/results/ihp-sg13g2/jpm_$*/$(FLOORPLAN_FAULT_VARIANT)/; \
	fi
	@status=0; \
	scripts/expect_failure.sh "$*_check_floorplan_fault: $(FLOORPLAN_FAULT_REGISTER)" $(FLOORPLAN_FAULT_LOGS)/jpm_$*/register.log \
	  "^FAIL +every register chained" \
	  $(MAKE) --no-print-directory $*_check_floorplan FLOW_VARIANT=$(FLOORPLAN_FAULT_VARIANT) BANK_VIEWS=$(BANK_VIEWS) || status=1; \
	scripts/expect_failure.sh "$*_check_floorplan_fault: spare pattern $(FLOORPLAN_FAULT_PATTERN)" $(FLOORPLAN_FAULT_LOGS)/jpm_$*/pattern.log \
	  "^FAIL +spares off the chains" \
	  $(MAKE) --no-print-directory $*_check_floorplan SPARE_PATTERN='$(FLOORPLAN_FAULT_PATTERN)' || status=1; \
	[ $$status -eq 0 ] || { echo "$*_check_floorplan_fault: FAIL"; exit 1; }; \
	echo "$*_check_floorplan_fault: PASS"

# Global route usage per gcell, as a table and a map (FLOW_STAGE=5_1_grt)
.PHONY: bank_congestion top_congestion
bank_congestion top_congestion: %_congestion:
	mkdir -p $(REPORTS)
	JPM_STAGE=$(FLOW_STAGE) JPM_MAP=$(REPORTS)/jpm_$*_$(FLOW_STAGE)_usage.txt \
	  $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/congestion_map.tcl > $(REPORTS)/jpm_$*_$(FLOW_STAGE)_usage.log 2>&1
	python3 flow/lib/congestion_map.py $(REPORTS)/jpm_$*_$(FLOW_STAGE)_usage.txt $(REPORTS)/jpm_$*_$(FLOW_STAGE)_usage.png

# ======================================================================
# Bank views for the top
# ======================================================================

# One corner a session. FLOW_STAGE names the bank's database: 3_place
# or 4_cts before the bank is routed (the top can then place and build
# its tree), 6_final after, when its GDS and netlist are taken along for
# the top.
BANK_VIEWS   = $(JPM_BUILD)/jpm_bank/views/$(FLOW_VARIANT)
BANK_RESULTS = $(JPM_BUILD)/jpm_bank/results/ihp-sg13g2/jpm_bank/$(FLOW_VARIANT)

# BANK_VIEW_REVISION_DIR, with BANK_VIEW_REVISION_NAME, adds slow and
# fast models timed with another revision of the standard-cell Liberty,
# for ECO rounds that repair the top against both revisions (eco.tcl)
BANK_VIEW_REVISION_DIR  ?=
BANK_VIEW_REVISION_NAME ?=

.PHONY: bank_views
# The views are written beside the old ones, and a file replaces its old
# copy only where their contents differ. The top's flow stages read the
# views, so views written again with the same contents leave the top's
# layout up to date.
bank_views: ## abstract LEF, slow, typical and fast timing models, GDS and netlist of the bank
	rm -rf $(BANK_VIEWS).new
	mkdir -p $(BANK_VIEWS) $(BANK_VIEWS).new
	for corner in slow typ fast; do \
	  JPM_CORNER=$$corner JPM_STAGE=$(FLOW_STAGE) JPM_VIEWS=$(BANK_VIEWS).new \
	    $(MAKE) --no-print-directory bank_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/write_views.tcl > $(BANK_VIEWS)-$$corner.log 2>&1 || exit 1; \
	done
	for corner in $(if $(BANK_VIEW_REVISION_DIR),slow fast); do \
	  JPM_CORNER=$$corner JPM_STAGE=$(FLOW_STAGE) JPM_VIEWS=$(BANK_VIEWS).new \
	  JPM_CELL_LIBRARY_DIR=$(BANK_VIEW_REVISION_DIR) JPM_VIEW_SUFFIX=_$(BANK_VIEW_REVISION_NAME) \
	    $(MAKE) --no-print-directory bank_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/write_views.tcl \
	    > $(BANK_VIEWS)-$${corner}_$(BANK_VIEW_REVISION_NAME).log 2>&1 || exit 1; \
	done
	if [ $(FLOW_STAGE) = 6_final ]; then \
	  cp $(BANK_RESULTS)/6_final.gds $(BANK_VIEWS).new/jpm_bank.gds && \
	  cp $(BANK_RESULTS)/6_final.v $(BANK_VIEWS).new/jpm_bank.v; \
	else \
	  rm -f $(BANK_VIEWS)/jpm_bank.gds $(BANK_VIEWS)/jpm_bank.v; \
	fi
	for file in $(BANK_VIEWS).new/*; do \
	  cmp -s $$file $(BANK_VIEWS)/$${file##*/} && echo "unchanged $${file##*/}" || mv $$file $(BANK_VIEWS)/; \
	done
	rm -rf $(BANK_VIEWS).new
	ls $(BANK_VIEWS)

# ======================================================================
# Layout pictures
# ======================================================================

SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

bank_picture: PICTURE_LEFS = $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
top_picture:  PICTURE_LEFS = $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(BANK_VIEWS)/jpm_bank.lef

.PHONY: bank_picture top_picture
bank_picture top_picture: %_picture:
	mkdir -p $(REPORTS)
	JPM_STAGE=$(FLOW_STAGE) JPM_DEF=$(REPORTS)/jpm_$*_$(FLOW_STAGE).def \
	  $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/export_def.tcl > /dev/null
	klayout -zz -r flow/lib/picture.py -rd def=$(REPORTS)/jpm_$*_$(FLOW_STAGE).def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=$(REPORTS)/jpm_$*_$(FLOW_STAGE).png

# ======================================================================
# Continuous integration
# ======================================================================

# The bank from RTL through placement, failing on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, or a miss of the floorplan and scan targets
.PHONY: flow_ci
flow_ci: ## bank from RTL through placement, with the flow's checks
	$(MAKE) --no-print-directory bank_place
	$(MAKE) --no-print-directory bank_checks
	$(MAKE) --no-print-directory bank_check_floorplan
	$(MAKE) --no-print-directory bank_timing

# ======================================================================
# Cell count
# ======================================================================

# Cells of each level as synthesized, less ABC's buffers (which the
# floorplan removes) and the macros, against the specification's limit
.PHONY: flow_cells
flow_cells: ## cells of each level at synthesis, without ABC buffers and macros
	@for level in jpm_bank jpm_top; do \
	  log=$(JPM_BUILD)/$$level/logs/ihp-sg13g2/$$level/$(FLOW_VARIANT)/2_1_floorplan.log; \
	  test -f $$log || { echo "$$level: no floorplan log"; exit 1; }; \
	  total=$$(sed -n 's/^number instances in verilog is //p' $$log); \
	  removed=$$(sed -n 's/.*Removed \([0-9]*\) buffers.*/\1/p' $$log); \
	  macros=$$(grep -c 'MPL-0062' $(JPM_BUILD)/$$level/logs/ihp-sg13g2/$$level/$(FLOW_VARIANT)/2_2_floorplan_macro.log); \
	  limit=$$(sed -n 's/^cells *= *//p' signoff/$$level.limits.toml); \
	  echo "$$level: $$((total - removed - macros)) cells ($$total synthesized, $$removed ABC buffers, $$macros macros; limit $$limit)"; \
	done
