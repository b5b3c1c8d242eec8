# ----------------------------------------------------------------------
# checks_grade125.mk    project checks on release 2.0's final databases
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# Final databases of both levels after their ECO rounds, and the bank's
# views that the top's ECO and extraction read
GRADE125_BANK_FINAL = build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125_eco
GRADE125_TOP_FINAL  = build/flow/jpm_top/results/ihp-sg13g2/jpm_top/grade125_eco
GRADE125_BANK_VIEWS = $(CURDIR)/build/flow/jpm_bank/views/grade125_eco
GRADE125_NETLISTS   = $(GRADE125_TOP_FINAL)/6_final.v $(GRADE125_BANK_FINAL)/6_final.v

# Sign-off runs of the grade, whose ir results and power the analyses read
GRADE125_BANK_RUN ?= build/signoff/jpm_bank_125
GRADE125_TOP_RUN  ?= build/signoff/jpm_top_125

# Every output lies under one folder, so that release 1.2's stay as they are
GRADE125_OUT     ?= build/grade125
GRADE125_CHECKS   = $(GRADE125_OUT)/checks
GRADE125_LOGS     = $(GRADE125_OUT)/logs
GRADE125_HANDOFF  = $(GRADE125_OUT)/handoff
GRADE125_REPORTS  = $(CURDIR)/$(GRADE125_OUT)/reports

# The grade's design, period and constraints, given to every step
GRADE125_ENV = GRADE=125 CHECK_DESIGN=designs/jpm_top_125.json CHECK_CORE_PERIOD=8.0 EXPECTED_ID=4A504D03 \
               FINAL_BANK_DIR=$(GRADE125_BANK_FINAL) FINAL_TOP_DIR=$(GRADE125_TOP_FINAL) \
               FLAT_BANK_RESULTS=$(GRADE125_BANK_FINAL) FLAT_TOP_RESULTS=$(GRADE125_TOP_FINAL) \
               FLAT_SDC_DIR=constraints/jpm_top_125 FLAT_CHECK_CYCLES=2 \
               POWER_CLOCK_SDC="constraints/jpm_top_125/clock_core.sdc constraints/jpm_top/clock_fabric.sdc"

# Layout sessions of one level on its final database
GRADE125_LAYOUT = $(GRADE125_ENV) FLOW_VARIANT=grade125_eco FLOW_STAGE=6_final BANK_VIEWS=$(GRADE125_BANK_VIEWS) \
                  REPORTS=$(GRADE125_REPORTS)

# Hand-off views and the analyses that read the grade's sign-off runs
GRADE125_ANALYSES = $(GRADE125_ENV) HANDOFF_VARIANT=grade125_eco HANDOFF=$(GRADE125_HANDOFF) \
                    HANDOFF_SDC_DIR_bank=constraints/jpm_bank_125 HANDOFF_SDC_DIR_top=constraints/jpm_top_125 \
                    HANDOFF_SOURCES="rtl_125 constraints flow scripts" \
                    ANALYSES_BANK_RUN=$(GRADE125_BANK_RUN) ANALYSES_TOP_RUN=$(GRADE125_TOP_RUN) \
                    ANALYSES_POWER=$(GRADE125_CHECKS)/power \
                    ANALYSES_BIST_LOG=$(GRADE125_LOGS)/bist.log ANALYSES_SCAN_LOG=$(GRADE125_LOGS)/scan.log \
                    CURRENT_BANK_IR=$(GRADE125_BANK_RUN)/ir CURRENT_TOP_IR=$(GRADE125_TOP_RUN)/ir \
                    CURRENT_OUT=$(GRADE125_CHECKS)/current

# Skew among the top's core registers and their mean insertion at slow
# in release 1.2, design plan, section 13.5
GRADE125_SKEW_LIMIT_NS     = 0.5
GRADE125_SKEW_REFERENCE_NS = 4.73
GRADE125_SKEW_PREFIX       = $(GRADE125_REPORTS)/jpm_top_6_final_clock

GRADE125_SKEW_ENV = CLOCK_SKEW_LIMIT_NS=$(GRADE125_SKEW_LIMIT_NS) CLOCK_SKEW_REFERENCE_NS=$(GRADE125_SKEW_REFERENCE_NS) \
                    CLOCK_SKEW_MODES="func mbist" CLOCK_SKEW_CORNERS="$(CLOCK_CORNERS)"

# ======================================================================
# Clock skew
# ======================================================================

.PHONY: grade125_clock_skew grade125_clock_skew_fault

grade125_clock_skew: ## skew and insertion of release 2.0's core registers and its cross-level groups, from top_clock_report
	$(GRADE125_SKEW_ENV) CLOCK_SKEW_PREFIX=$(GRADE125_SKEW_PREFIX) scripts/clock_skew.sh

# A copy of the func report at slow whose core registers spread 0.1 ns
# more than the limit, and a corner whose report is missing
GRADE125_SKEW_FAULT = $(GRADE125_OUT)/clock_skew_fault

grade125_clock_skew_fault: ## grade125_clock_skew must fail on a skew above its limit and on a missing report
	rm -rf $(GRADE125_SKEW_FAULT)
	mkdir -p $(GRADE125_SKEW_FAULT)
	awk -v limit=$(GRADE125_SKEW_LIMIT_NS) -v OFS=' ' '$$1 == "core_clk" && $$2 == "register" { \
	       $$6 = sprintf("%.3f", $$4 + limit + 0.1); $$7 = sprintf("%.3f", limit + 0.1) } { print }' \
	  $(GRADE125_SKEW_PREFIX)_func_slow.txt > $(GRADE125_SKEW_FAULT)/wide_func_slow.txt
	@status=0; \
	scripts/expect_failure.sh "grade125_clock_skew_fault: wide skew" $(GRADE125_SKEW_FAULT)/wide.log \
	  "func slow: skew [0-9.]+ ns above $(GRADE125_SKEW_LIMIT_NS) ns" \
	  env $(GRADE125_SKEW_ENV) CLOCK_SKEW_MODES=func CLOCK_SKEW_CORNERS=slow \
	  CLOCK_SKEW_PREFIX=$(GRADE125_SKEW_FAULT)/wide scripts/clock_skew.sh || status=1; \
	scripts/expect_failure.sh "grade125_clock_skew_fault: missing report" $(GRADE125_SKEW_FAULT)/missing.log \
	  "file $(GRADE125_SKEW_FAULT)/wide_func_typ.txt not found" \
	  env $(GRADE125_SKEW_ENV) CLOCK_SKEW_MODES=func CLOCK_SKEW_CORNERS="slow typ" \
	  CLOCK_SKEW_PREFIX=$(GRADE125_SKEW_FAULT)/wide scripts/clock_skew.sh || status=1; \
	[ $$status -eq 0 ] || { echo "grade125_clock_skew_fault: FAIL"; exit 1; }; \
	echo "grade125_clock_skew_fault: PASS"

# ======================================================================
# Aggregate
# ======================================================================

# The steps of make signoff's checks and hand-off on release 1.2, here
# on release 2.0, with the bad inputs of each check. Every step runs
# whatever the earlier ones gave, and its verdict goes to the summary.
.PHONY: grade125_rtl_checks grade125_checks

grade125_rtl_checks grade125_checks: SIGNOFF_LOGS    = $(GRADE125_LOGS)
grade125_rtl_checks grade125_checks: SIGNOFF_SUMMARY = $(GRADE125_LOGS)/summary.txt

# The checks that read rtl_125 alone, which can run before the layout
grade125_rtl_checks: ## release 2.0's latency, four-state and BIST_DONE clear checks on rtl_125
	mkdir -p $(GRADE125_LOGS)
	: > $(GRADE125_LOGS)/summary.txt
	$(call signoff_step,latency_rtl,$(STEP_MAKE) check_latency $(GRADE125_ENV) LATENCY_OUT=$(GRADE125_CHECKS)/latency_rtl)
	$(call signoff_step,fourstate_rtl,$(STEP_MAKE) check_fourstate $(GRADE125_ENV) FOURSTATE_OUT=$(GRADE125_CHECKS)/fourstate_rtl)
	$(call signoff_step,bist_clear_rtl,$(STEP_MAKE) check_bist_clear $(GRADE125_ENV) BIST_CLEAR_RUNS=rtl \
	  BIST_CLEAR_OUT=$(GRADE125_CHECKS)/bist_clear)
	$(call signoff_step,bist_clear_fault_rtl,$(STEP_MAKE) check_bist_clear_fault $(GRADE125_ENV) BIST_CLEAR_RUNS=rtl \
	  BIST_CLEAR_FAULT=$(GRADE125_CHECKS)/bist_clear_fault BIST_CLEAR_FAULT_REGS=rtl_125/jpm_ahb_regs.sv \
	  BIST_CLEAR_FAULT_DESIGN=designs/jpm_top_125.json)
	@echo "== summary"
	@cat $(GRADE125_LOGS)/summary.txt
	@! grep -q '^FAIL' $(GRADE125_LOGS)/summary.txt

grade125_checks: ## the project's checks, hand-off views and analyses on release 2.0's final databases (hours)
	mkdir -p $(GRADE125_LOGS)
	: > $(GRADE125_LOGS)/summary.txt
	$(call signoff_step,bank_floorplan,$(STEP_MAKE) bank_check_floorplan $(GRADE125_LAYOUT))
	$(call signoff_step,top_floorplan,$(STEP_MAKE) top_check_floorplan $(GRADE125_LAYOUT))
	$(call signoff_step,clock_report,$(STEP_MAKE) top_clock_report $(GRADE125_LAYOUT))
	$(call signoff_step,clock_skew,$(STEP_MAKE) grade125_clock_skew)
	$(call signoff_step,clock_skew_fault,$(STEP_MAKE) grade125_clock_skew_fault)
	$(call signoff_step,latency_rtl,$(STEP_MAKE) check_latency $(GRADE125_ENV) LATENCY_OUT=$(GRADE125_CHECKS)/latency_rtl)
	$(call signoff_step,latency,$(STEP_MAKE) check_latency NETLIST="$(GRADE125_NETLISTS)" $(GRADE125_ENV) \
	  LATENCY_OUT=$(GRADE125_CHECKS)/latency)
	$(call signoff_step,fourstate_rtl,$(STEP_MAKE) check_fourstate $(GRADE125_ENV) FOURSTATE_OUT=$(GRADE125_CHECKS)/fourstate_rtl)
	$(call signoff_step,fourstate,$(STEP_MAKE) check_fourstate NETLIST="$(GRADE125_NETLISTS)" $(GRADE125_ENV) \
	  FOURSTATE_OUT=$(GRADE125_CHECKS)/fourstate)
	$(call signoff_step,gatesim_top,$(STEP_MAKE) check_gatesim_top GATESIM_OUT=$(GRADE125_CHECKS)/gatesim_top)
	$(call signoff_step,gatesim_top_final,$(STEP_MAKE) check_gatesim_top NETLIST=$(GRADE125_TOP_FINAL)/6_final.v \
	  GATESIM_OUT=$(GRADE125_CHECKS)/gatesim_top_final)
	$(call signoff_step,gatesim_top_fault,$(STEP_MAKE) check_gatesim_top_fault)
	$(call signoff_step,scan,$(STEP_MAKE) check_scan SCAN_BANK_NETLIST=$(GRADE125_BANK_FINAL)/6_final.v \
	  SCAN_TOP_NETLIST=$(GRADE125_TOP_FINAL)/6_final.v SCAN_OUT=$(GRADE125_CHECKS)/scan)
	$(call signoff_step,scan_fault,$(STEP_MAKE) check_scan_fault $(GRADE125_ENV) SCAN_FAULT=$(GRADE125_CHECKS)/scan_fault)
	$(call signoff_step,bist,$(STEP_MAKE) check_bist $(GRADE125_ENV) BIST_OUT=$(GRADE125_CHECKS)/bist)
	$(call signoff_step,bist_fault,$(STEP_MAKE) check_bist_fault $(GRADE125_ENV) BIST_OUT=$(GRADE125_CHECKS)/bist)
	$(call signoff_step,bist_clear,$(STEP_MAKE) check_bist_clear $(GRADE125_ENV) BIST_CLEAR_OUT=$(GRADE125_CHECKS)/bist_clear)
	$(call signoff_step,bist_clear_fault,$(STEP_MAKE) check_bist_clear_fault $(GRADE125_ENV) \
	  BIST_CLEAR_FAULT=$(GRADE125_CHECKS)/bist_clear_fault BIST_CLEAR_FAULT_REGS=rtl_125/jpm_ahb_regs.sv \
	  BIST_CLEAR_FAULT_DESIGN=designs/jpm_top_125.json)
	$(call signoff_step,spares,$(STEP_MAKE) spare_check SPARE_VARIANT_bank=grade125_eco SPARE_VARIANT_top=grade125_eco \
	  SPARE_EXPECT_USED= SPARE_BUILD=$(GRADE125_OUT)/spares)
	$(call signoff_step,spare_coverage,$(STEP_MAKE) spare_coverage SPARE_COVER_VARIANT=grade125_eco \
	  SPARE_COVER_BUILD=$(GRADE125_OUT)/spares/cover)
	$(call signoff_step,power,$(STEP_MAKE) check_power $(GRADE125_ENV) POWER_OUT=$(GRADE125_CHECKS)/power)
	$(call signoff_step,flat_timing,$(STEP_MAKE) check_flat_timing $(GRADE125_ENV) FLAT_OUT=$(GRADE125_OUT)/flat)
	$(call signoff_step,flat_timing_fault,$(STEP_MAKE) check_flat_timing_fault $(GRADE125_ENV) \
	  FLAT_FAULT=$(GRADE125_OUT)/flat/fault)
	$(call signoff_step,liberty_compare,$(STEP_MAKE) liberty_compare $(GRADE125_ENV) LIBERTY_OUT=$(GRADE125_OUT)/flat/liberty)
	$(call signoff_step,current_density,$(STEP_MAKE) check_current_density $(GRADE125_ANALYSES))
	$(call signoff_step,current_density_fault,$(STEP_MAKE) check_current_density_fault $(GRADE125_ANALYSES))
	$(call signoff_step,handoff,$(STEP_MAKE) handoff $(GRADE125_ANALYSES))
	$(call signoff_step,check_handoff,$(STEP_MAKE) check_handoff $(GRADE125_ANALYSES))
	$(call signoff_step,check_handoff_fault,$(STEP_MAKE) check_handoff_fault $(GRADE125_ANALYSES))
	$(call signoff_step,tap_currents,$(STEP_MAKE) tap_currents $(GRADE125_ANALYSES))
	$(call signoff_step,analyses,$(STEP_MAKE) analyses $(GRADE125_ANALYSES))
	@echo "== summary"
	@cat $(GRADE125_LOGS)/summary.txt
	@! grep -q '^FAIL' $(GRADE125_LOGS)/summary.txt
