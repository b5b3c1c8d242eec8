# ----------------------------------------------------------------------
# grade125.mk    release 1.2's RTL placed at the 8.0 ns core clock
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# Release 1.2's RTL as rev3_sources writes it, with the constraints and
# ABC period of one grade: trial125 at 8.0 ns, and trial115 at release
# 1.2's own 8.695 ns for comparison. Both levels are placed, the top on
# the bank's views at placement.
TRIAL_FILES   = $(sort $(wildcard $(CURDIR)/$(REV3_SOURCE)/rtl/*.sv))
TRIAL_MODES   = func mbist
TRIAL_STAGE   = 3_place
TRIAL_REPORTS = $(JPM_BUILD)/reports/trial$*

# The PDK's standard-cell Liberty, revision 0.1.4, read in place of the
# platform's revision 0.1.3, which the flow and sign-off read
TRIAL_PDK_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

trial_make = $(MAKE) --no-print-directory GRADE=$* FLOW_VARIANT=trial$* VERILOG_FILES="$(TRIAL_FILES)"

# ======================================================================
# Layout
# ======================================================================

.PHONY: trial125 trial115
trial125: ## release 1.2's RTL at 8.0 ns through placement of both levels, timed with both Liberty revisions
trial115: ## the same at release 1.2's 8.695 ns
trial125 trial115: trial%:
	$(MAKE) --no-print-directory trial$*_layout
	$(MAKE) --no-print-directory trial$*_reports

trial%_layout: rev3_sources
	$(trial_make) bank_place
	$(trial_make) bank_views FLOW_STAGE=$(TRIAL_STAGE)
	$(trial_make) top_place

# ======================================================================
# Reports
# ======================================================================

# The flow's own timing report and the worst path of each path group,
# at the slow corner, once with each revision
trial%_reports:
	$(trial_make) bank_timing top_timing bank_groups top_groups MODES="$(TRIAL_MODES)" \
	  FLOW_STAGE=$(TRIAL_STAGE) REPORTS=$(TRIAL_REPORTS)/platform
	$(trial_make) bank_timing top_timing bank_groups top_groups MODES="$(TRIAL_MODES)" \
	  FLOW_STAGE=$(TRIAL_STAGE) REPORTS=$(TRIAL_REPORTS)/pdk JPM_CELL_LIBRARY_DIR=$(TRIAL_PDK_LIBRARY)

.PHONY: bank_groups top_groups
bank_groups: ## worst setup path and failing endpoints of each path group of the bank at FLOW_STAGE, slow corner
top_groups:  ## the same for the top, on the bank's views
bank_groups top_groups: %_groups:
	mkdir -p $(REPORTS)
	for mode in $(MODES); do \
	  report=$(REPORTS)/jpm_$*_$(FLOW_STAGE)_groups_$${mode}_slow; \
	  JPM_LEVEL=jpm_$* JPM_MODE=$$mode JPM_STAGE=$(FLOW_STAGE) JPM_REPORT=$$report.txt \
	    $(MAKE) --no-print-directory $*_run RUN_SCRIPT=$(JPM_ROOT)/flow/lib/report_groups.tcl > $$report.log 2>&1 || exit 1; \
	  cat $$report.txt; \
	done

# ======================================================================
# Release 2.0 build
# ======================================================================

# The speed grade from rtl_125 to GDS in flow variant grade125, and the
# ECO rounds into grade125_eco, at each level as release 1.0's flow
# builds it. The top is laid out on the views of the bank's grade125
# database and repaired against those of its ECO.
GRADE125_MAKE       = $(MAKE) --no-print-directory GRADE=125
GRADE125_VIEWS      = $(JPM_BUILD)/jpm_bank/views/grade125
GRADE125_ECO_VIEWS  = $(JPM_BUILD)/jpm_bank/views/grade125_eco
GRADE125_ECO_TOP    = ECO_FROM=grade125 ECO_VARIANT=grade125_eco ECO_BANK_VIEWS=$(GRADE125_ECO_VIEWS) \
                      ECO_FOURTH_SDC_top=constraints/jpm_top_125/eco_func.sdc \
                      $(GRADE125_SPARES_top) $(GRADE125_REVISION) $(GRADE125_ROUTE_CHECK)

# Every ECO round of both levels also repairs against the PDK's
# standard-cell Liberty of revision 0.1.4, beside the platform's 0.1.3
# that the flow and sign-off read (eco.tcl): release 2.0's flat timing
# must pass with both. Repaired against 0.1.3 alone, run 25's levels
# read setup -0.162 ns (func and mbist, slow; bank outputs into the
# scoreboard check and the SRAM read data) and hold -0.007 ns (shift,
# fast; AHB-Lite inputs) with 0.1.4. The bank's ECO views get models
# with 0.1.4 too, for the top's rounds.
GRADE125_REVISION       = ECO_REVISION_LIBRARY_DIR=$(TRIAL_PDK_LIBRARY) ECO_REVISION_NAME=r014
GRADE125_VIEW_REVISION  = BANK_VIEW_REVISION_DIR=$(TRIAL_PDK_LIBRARY) BANK_VIEW_REVISION_NAME=r014

# Every ECO round of both levels reads the whole level with the router's
# checker after its reroute and routes the nets of any marker again
# (eco.tcl). Run 26's bank left three TopMetal1 spacing markers that
# the reroute's own report did not hold, and sign-off's routing check
# failed on them.
GRADE125_ROUTE_CHECK    = ECO_ROUTE_CHECK=1

# The bank takes a third round without edits. After the second, whose
# repair timed the spares' and the repair's own nets on estimates, five
# endpoints missed hold at fast by up to 0.109 ns (run 24b).
#
# The last ECO round of each level with edits, the bank's second and the top's
# fifth, adds the spare groups after its own edits, with as many more as
# bring every standard cell within 150 um of one
GRADE125_SPARE_COVER_UM = 150
GRADE125_SPARES_bank    = ECO_SECOND_EDIT_TCL_bank="$(ECO_SECOND_EDIT_TCL_bank) $(JPM_ROOT)/flow/lib/spare_cells.tcl" \
                          SPARE_COVER_UM=$(GRADE125_SPARE_COVER_UM)
GRADE125_SPARES_top     = ECO_FIFTH_EDIT_TCL_top="$(ECO_FIFTH_EDIT_TCL_top) $(JPM_ROOT)/flow/lib/spare_cells.tcl" \
                          SPARE_COVER_UM=$(GRADE125_SPARE_COVER_UM)

.PHONY: grade125_bank grade125_bank_eco grade125_top grade125_top_eco grade125
grade125: grade125_top_eco ## release 2.0: both levels to GDS with their ECO rounds

grade125_bank: ## release 2.0's bank to GDS, extracted, with its views
	$(MAKE) --no-print-directory grade125_bank_steps

grade125_bank_eco: grade125_bank ## release 2.0's bank ECO rounds (grade125_eco), extracted, with its views
	$(MAKE) --no-print-directory grade125_bank_eco_steps

grade125_top: grade125_bank ## release 2.0's top to GDS on the bank's grade125 views
	$(MAKE) --no-print-directory grade125_top_steps

grade125_top_eco: grade125_top grade125_bank_eco ## release 2.0's top ECO rounds (grade125_eco), extracted
	$(MAKE) --no-print-directory grade125_top_eco_steps

# Each level's steps alone, for callers that order them themselves, such
# as make signoff, which runs the top's layout beside the bank's ECO
.PHONY: grade125_bank_steps grade125_bank_eco_steps grade125_top_steps grade125_top_eco_steps
grade125_bank_steps:
	$(GRADE125_MAKE) bank_finish FLOW_VARIANT=grade125
	$(GRADE125_MAKE) bank_extract FLOW_VARIANT=grade125
	$(GRADE125_MAKE) bank_views FLOW_VARIANT=grade125 FLOW_STAGE=6_final

grade125_bank_eco_steps:
	$(GRADE125_MAKE) bank_eco ECO_FROM=grade125 ECO_VARIANT=grade125_eco2 $(GRADE125_SPARES_bank) $(GRADE125_REVISION) \
	  $(GRADE125_ROUTE_CHECK)
	$(GRADE125_MAKE) bank_eco_round ECO_ROUND_FROM=grade125_eco2 ECO_ROUND_TO=grade125_eco ECO_EDIT_TCL= \
	  $(GRADE125_REVISION) $(GRADE125_ROUTE_CHECK)
	$(GRADE125_MAKE) bank_extract FLOW_VARIANT=grade125_eco
	$(GRADE125_MAKE) bank_views FLOW_VARIANT=grade125_eco FLOW_STAGE=6_final $(GRADE125_VIEW_REVISION)

grade125_top_steps:
	$(GRADE125_MAKE) top_finish FLOW_VARIANT=grade125 BANK_VIEWS=$(GRADE125_VIEWS)

grade125_top_eco_steps:
	$(GRADE125_MAKE) top_eco $(GRADE125_ECO_TOP)
	$(GRADE125_MAKE) top_extract FLOW_VARIANT=grade125_eco BANK_VIEWS=$(GRADE125_ECO_VIEWS)
