# ----------------------------------------------------------------------
# signoff.mk    rebuild and sign-off of every release
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

SIGNOFF_LOGS    = build/signoff/make
SIGNOFF_SUMMARY = $(SIGNOFF_LOGS)/summary.txt

# The project's checks, the hand-off views and the analyses take the
# final release, 1.2: release 1.1's bank and release 1.2's top. Releases
# 1.0 and 1.1 are rebuilt as its starts and signed off.
BANK_FINAL      = build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/rev2
TOP_FINAL       = build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev3
REV2_VIEWS      = $(CURDIR)/build/flow/jpm_bank/views/rev2
FINAL_CHECK_ENV = FINAL_BANK_DIR=$(BANK_FINAL) FINAL_TOP_DIR=$(TOP_FINAL) \
                  FLAT_BANK_RESULTS=$(BANK_FINAL) FLAT_TOP_RESULTS=$(TOP_FINAL) EXPECTED_ID=4A504D03 \
                  CHECK_DESIGN=designs/jpm_top_rev3.json

# Both levels' final netlists, for the simulations of the whole chip
CHIP_NETLIST = $(TOP_FINAL)/6_final.v $(BANK_FINAL)/6_final.v

# Each step runs whatever the earlier ones gave, and its verdict goes to
# the summary, so that one failure does not hide the others. The last
# line of a step's log is kept beside its verdict.
define signoff_step
	@echo "== $(1)"
	@start=$$(date +%s); \
	  if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-4s  %-18s %6d s  %s\n" $$verdict $(1) $$(($$(date +%s) - start)) \
	    "$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log | cut -c1-120)" | tee -a $(SIGNOFF_SUMMARY)
endef

# ======================================================================
# Targets
# ======================================================================

# Steps run side by side where neither reads the other's results: the
# top's layout beside the bank's ECO, the bank's sign-off beside the
# top's ECO, the checks and the release run beside the top's sign-off.
# Each runs at the flow's pinned thread count.
SIGNOFF_JOBS ?= 4

# Each step's own make runs serially: the flow's stage rules and the
# checks' shared intermediates assume it.
STEP_MAKE = $(MAKE) --no-print-directory -j1

.PHONY: signoff
signoff: ## both levels from RTL to GDS, sign-off, hand-off views and the project's checks (hours)
	mkdir -p $(SIGNOFF_LOGS)
	: > $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff_steps
	@echo "== summary"
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

.PHONY: signoff_steps signoff_bank_layout signoff_bank_views signoff_top_layout signoff_bank_eco \
        signoff_top_eco signoff_bank_run signoff_top_run signoff_bank_release signoff_top_release \
        signoff_checks signoff_handoff
signoff_steps: signoff_checks signoff_handoff signoff_bank_release signoff_top_release \
               signoff_rev2_bank_release signoff_rev2_top_release signoff_rev3_top_release \
               signoff_grade125_checks signoff_grade125_bank_release signoff_grade125_top_release

# Bank to GDS, each corner extracted, and its views for the top
signoff_bank_layout:
	$(call signoff_step,bank_layout,$(STEP_MAKE) bank_finish)

signoff_bank_views: signoff_bank_layout
	$(call signoff_step,bank_extract,$(STEP_MAKE) bank_extract)
	$(call signoff_step,bank_views,$(STEP_MAKE) bank_views FLOW_STAGE=6_final)

# The top on the bank's views, and beside it the bank's ECO and the
# views of its result
signoff_top_layout: signoff_bank_views
	$(call signoff_step,top_layout,$(STEP_MAKE) top_finish)

signoff_bank_eco: signoff_bank_views
	$(call signoff_step,bank_eco,$(STEP_MAKE) bank_eco)
	$(call signoff_step,bank_eco_extract,$(STEP_MAKE) bank_extract FLOW_VARIANT=eco)
	$(call signoff_step,bank_eco_views,$(STEP_MAKE) bank_views FLOW_VARIANT=eco FLOW_STAGE=6_final)

# The top's ECO is timed against the views of the bank's
signoff_top_eco: signoff_top_layout signoff_bank_eco
	$(call signoff_step,top_eco,$(STEP_MAKE) top_eco ECO_BANK_VIEWS=$(CURDIR)/build/flow/jpm_bank/views/eco)
	$(call signoff_step,top_eco_extract,$(STEP_MAKE) top_extract FLOW_VARIANT=eco)

# Sign-off of each level, the bank first, since the top's check levels
# reads the bank's report
signoff_bank_run: signoff_bank_eco
	$(call signoff_step,signoff_jpm_bank,$(SIGNOFF) run signoff/jpm_bank.toml --record)

signoff_top_run: signoff_top_eco signoff_bank_run
	$(call signoff_step,signoff_jpm_top,$(SIGNOFF) run signoff/jpm_top.toml --record)

# Release bars on the same databases. The release run compares its
# figures with runs/signoff.csv as it stands when the run starts, so it
# follows the level's own record run.
signoff_bank_release: signoff_bank_run
	$(call signoff_step,release_jpm_bank,$(SIGNOFF) run signoff/jpm_bank.toml --release --out build/signoff/jpm_bank.release)

signoff_top_release: signoff_top_run
	$(call signoff_step,release_jpm_top,$(SIGNOFF) run signoff/jpm_top.toml --release --out build/signoff/jpm_top.release)

# ======================================================================
# Release 1.1
# ======================================================================

.PHONY: signoff_rev2_sources signoff_rev2_bank_eco signoff_rev2_top_eco signoff_rev2_bank_run \
        signoff_rev2_top_run signoff_rev2_bank_release signoff_rev2_top_release

signoff_rev2_sources:
	$(call signoff_step,rev2_sources,$(STEP_MAKE) rev2_sources)

# Spare cells on the bank's final database, beside the top's layout
signoff_rev2_bank_eco: signoff_bank_eco
	$(call signoff_step,rev2_bank_eco,$(STEP_MAKE) rev2_bank_eco)
	$(call signoff_step,rev2_bank_extract,$(STEP_MAKE) bank_extract FLOW_VARIANT=rev2)
	$(call signoff_step,rev2_bank_views,$(STEP_MAKE) bank_views FLOW_VARIANT=rev2 FLOW_STAGE=6_final)

# The functional change and spare cells on the top's final database,
# timed against the views of the bank's release 1.1
signoff_rev2_top_eco: signoff_top_eco signoff_rev2_bank_eco signoff_rev2_sources
	$(call signoff_step,rev2_top_eco,$(STEP_MAKE) rev2_top_eco REV2_BANK_VIEWS=$(REV2_VIEWS))
	$(call signoff_step,rev2_top_extract,$(STEP_MAKE) top_extract FLOW_VARIANT=rev2)

# Each record run follows the other level's and release's, since every
# one of them rewrites runs/signoff.csv at its end
signoff_rev2_bank_run: signoff_rev2_bank_eco signoff_rev2_sources signoff_bank_run
	$(call signoff_step,signoff_jpm_bank-rev2,$(SIGNOFF) run signoff/jpm_bank_rev2.toml --record)

signoff_rev2_top_run: signoff_rev2_top_eco signoff_rev2_bank_run signoff_top_run
	$(call signoff_step,signoff_jpm_top-rev2,$(SIGNOFF) run signoff/jpm_top_rev2.toml --record)

signoff_rev2_bank_release: signoff_rev2_bank_run
	$(call signoff_step,release_jpm_bank-rev2,$(SIGNOFF) run signoff/jpm_bank_rev2.toml --release --out build/signoff/jpm_bank-rev2.release)

signoff_rev2_top_release: signoff_rev2_top_run
	$(call signoff_step,release_jpm_top-rev2,$(SIGNOFF) run signoff/jpm_top_rev2.toml --release --out build/signoff/jpm_top-rev2.release)

# ======================================================================
# Release 1.2
# ======================================================================

.PHONY: signoff_rev3_sources signoff_rev3_top_eco signoff_rev3_top_run signoff_rev3_top_release

# The patched RTL and its synthesis, which equiv and rtl read, once
# release 1.1's top is built
signoff_rev3_sources: signoff_rev2_top_eco
	$(call signoff_step,rev3_sources,$(STEP_MAKE) rev3_sources)
	$(call signoff_step,rev3_synth,$(STEP_MAKE) rev3_synth REV2_SYNTH_VIEWS=$(CURDIR)/build/flow/jpm_bank/views/eco)

# Spare cells wired in the metal layers of release 1.1's final top, and
# the bank's rev3 variant linked to release 1.1's bank
signoff_rev3_top_eco: signoff_rev2_top_eco signoff_rev3_sources
	$(call signoff_step,rev3_bank,$(STEP_MAKE) rev3_bank)
	$(call signoff_step,rev3_top_eco,$(STEP_MAKE) rev3_top_eco REV2_BANK_VIEWS=$(REV2_VIEWS))
	$(call signoff_step,rev3_top_extract,$(STEP_MAKE) top_extract FLOW_VARIANT=rev3 BANK_VIEWS=$(REV2_VIEWS))

signoff_rev3_top_run: signoff_rev3_top_eco signoff_rev2_bank_run signoff_rev2_top_run
	$(call signoff_step,signoff_jpm_top-rev3,$(SIGNOFF) run signoff/jpm_top_rev3.toml --record)

signoff_rev3_top_release: signoff_rev3_top_run
	$(call signoff_step,release_jpm_top-rev3,$(SIGNOFF) run signoff/jpm_top_rev3.toml --release --out build/signoff/jpm_top-rev3.release)

# ======================================================================
# Project checks, hand-off views and analyses of release 1.2
# ======================================================================

# The project's checks on the final databases and netlists
signoff_checks: signoff_rev3_top_eco signoff_rev2_bank_eco
	$(call signoff_step,bank_floorplan,$(STEP_MAKE) bank_check_floorplan FLOW_VARIANT=rev2 FLOW_STAGE=6_final)
	$(call signoff_step,top_floorplan,$(STEP_MAKE) top_check_floorplan FLOW_VARIANT=rev3 FLOW_STAGE=6_final \
	  BANK_VIEWS=$(REV2_VIEWS))
	$(call signoff_step,clock_report,$(STEP_MAKE) top_clock_report FLOW_VARIANT=rev3 FLOW_STAGE=6_final \
	  BANK_VIEWS=$(REV2_VIEWS))
	$(call signoff_step,latency,$(STEP_MAKE) check_latency NETLIST="$(CHIP_NETLIST)" $(FINAL_CHECK_ENV))
	$(call signoff_step,fourstate,$(STEP_MAKE) check_fourstate NETLIST="$(CHIP_NETLIST)" $(FINAL_CHECK_ENV))
	$(call signoff_step,scan,$(STEP_MAKE) check_scan SCAN_BANK_NETLIST=$(BANK_FINAL)/6_final.v SCAN_TOP_NETLIST=$(TOP_FINAL)/6_final.v)
	$(call signoff_step,bist,$(STEP_MAKE) check_bist $(FINAL_CHECK_ENV))
	$(call signoff_step,bist_fault,$(STEP_MAKE) check_bist_fault $(FINAL_CHECK_ENV))
	$(call signoff_step,bist_clear,$(STEP_MAKE) check_bist_clear $(FINAL_CHECK_ENV))
	$(call signoff_step,bist_clear_fault,$(STEP_MAKE) check_bist_clear_fault $(FINAL_CHECK_ENV))
	$(call signoff_step,spares,$(STEP_MAKE) rev3_spare_check)
	$(call signoff_step,power,$(STEP_MAKE) check_power $(FINAL_CHECK_ENV))
	$(call signoff_step,flat_timing,$(STEP_MAKE) check_flat_timing $(FINAL_CHECK_ENV))
	$(call signoff_step,liberty_compare,$(STEP_MAKE) liberty_compare $(FINAL_CHECK_ENV))

# Hand-off views, and the analyses that read the sign-off runs and the
# checks' logs
FINAL_ANALYSES = HANDOFF_VARIANT=rev3 ANALYSES_BANK_RUN=build/signoff/jpm_bank-rev2 ANALYSES_TOP_RUN=build/signoff/jpm_top-rev3 \
                 CURRENT_BANK_IR=build/signoff/jpm_bank-rev2/ir CURRENT_TOP_IR=build/signoff/jpm_top-rev3/ir

signoff_handoff: signoff_rev3_top_run signoff_checks
	$(call signoff_step,current_density,$(STEP_MAKE) check_current_density $(FINAL_ANALYSES))
	$(call signoff_step,handoff,$(STEP_MAKE) handoff $(FINAL_ANALYSES))
	$(call signoff_step,check_handoff,$(STEP_MAKE) check_handoff $(FINAL_ANALYSES))
	$(call signoff_step,tap_currents,$(STEP_MAKE) tap_currents $(FINAL_ANALYSES))
	$(call signoff_step,analyses,$(STEP_MAKE) analyses $(FINAL_ANALYSES))

# ======================================================================
# Release 2.0
# ======================================================================

# The speed grade shares no database with releases 1.0 to 1.2, so its
# chain runs beside theirs. Record runs of either chain may overlap,
# since each reads runs/signoff.csv again when it writes its rows.
.PHONY: signoff_grade125_sources signoff_grade125_bank signoff_grade125_bank_eco signoff_grade125_top signoff_grade125_top_eco \
        signoff_grade125_bank_run signoff_grade125_top_run signoff_grade125_bank_release \
        signoff_grade125_top_release signoff_grade125_checks

signoff_grade125_bank:
	$(call signoff_step,grade125_bank,$(STEP_MAKE) grade125_bank_steps)

# The top's layout beside the bank's ECO rounds
signoff_grade125_top: signoff_grade125_bank
	$(call signoff_step,grade125_top,$(STEP_MAKE) grade125_top_steps)

signoff_grade125_bank_eco: signoff_grade125_bank
	$(call signoff_step,grade125_bank_eco,$(STEP_MAKE) grade125_bank_eco_steps)

signoff_grade125_top_eco: signoff_grade125_top signoff_grade125_bank_eco
	$(call signoff_step,grade125_top_eco,$(STEP_MAKE) grade125_top_eco_steps)

# Release 1.2's model, which both design files of the grade name. The
# copy is written again by release 1.2's chain much later, with the
# same content, which rsync leaves in place.
signoff_grade125_sources:
	$(call signoff_step,grade125_sources,$(STEP_MAKE) rev3_sources)

signoff_grade125_bank_run: signoff_grade125_bank_eco signoff_grade125_sources
	$(call signoff_step,signoff_jpm_bank_125,$(SIGNOFF) run signoff/jpm_bank_125.toml --record)

signoff_grade125_top_run: signoff_grade125_top_eco signoff_grade125_bank_run
	$(call signoff_step,signoff_jpm_top_125,$(SIGNOFF) run signoff/jpm_top_125.toml --record)

signoff_grade125_bank_release: signoff_grade125_bank_run
	$(call signoff_step,release_jpm_bank_125,$(SIGNOFF) run signoff/jpm_bank_125.toml --release --out build/signoff/jpm_bank_125.release)

signoff_grade125_top_release: signoff_grade125_top_run
	$(call signoff_step,release_jpm_top_125,$(SIGNOFF) run signoff/jpm_top_125.toml --release --out build/signoff/jpm_top_125.release)

# The project's checks on release 2.0's final databases and netlists.
# The BIST_DONE clear check's bad inputs include release 1.1's netlists,
# and the aggregate writes the patched sources again, so it follows
# release 1.2's source step.
signoff_grade125_checks: signoff_grade125_top_eco signoff_grade125_top_run signoff_rev2_top_eco signoff_rev3_sources
	$(call signoff_step,grade125_checks,$(STEP_MAKE) grade125_checks)

