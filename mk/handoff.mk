# ----------------------------------------------------------------------
# handoff.mk    hand-off views and the specification's analyses
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# Final databases after ECO. HANDOFF_VARIANT=base takes them as routed.
HANDOFF_VARIANT ?= eco
HANDOFF         ?= build/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift mbist

handoff_results = $(JPM_BUILD)/jpm_$(1)/results/ihp-sg13g2/jpm_$(1)/$(HANDOFF_VARIANT)

# Clocks added to the core clock in the timing models
HANDOFF_CLOCKS_bank =
HANDOFF_CLOCKS_top  = $(JPM_ROOT)/constraints/jpm_top/clock_fabric.sdc

# Constraints by mode of each level, inlined into the hand-off SDC, and
# the source folders whose local changes the record notes
HANDOFF_SDC_DIR_bank ?= constraints/jpm_bank
HANDOFF_SDC_DIR_top  ?= constraints/jpm_top
export HANDOFF_SOURCES ?= rtl constraints flow scripts

# Sign-off runs and the project's check logs that the reports read
ANALYSES_BANK_RUN ?= build/signoff/jpm_bank
ANALYSES_TOP_RUN  ?= build/signoff/jpm_top
ANALYSES_POWER    ?= build/checks/power
ANALYSES_BIST_LOG ?= build/signoff/make/bist.log
ANALYSES_SCAN_LOG ?= build/signoff/make/scan.log

# Specification's static drop limit of both levels together, at 1.25
# times peak-workload power
ANALYSES_IR_LIMIT_PCT := 2.0
ANALYSES_POWER_MARGIN := 1.25

# ======================================================================
# Hand-off views
# ======================================================================

.PHONY: handoff handoff_bank handoff_top

handoff: ## hand-off views of bank and top: GDS, LEF, Liberty, netlists, SPEF and SDC
	$(MAKE) --no-print-directory handoff_bank
	$(MAKE) --no-print-directory handoff_top

# The port budgets' reference pins are chosen in a session of each
# mode, with the slow and fast extractions, and written into that mode's
# SDC. Each corner's timing model reads that corner's extraction, which the
# level's extract target writes beside the final database. One corner a
# session, as for the bank views of the flow. The top's sessions read
# the bank views of the same variant.
handoff_inputs = 6_final.odb 6_final.gds 6_final.v $(foreach corner,$(HANDOFF_CORNERS),6_final_$(corner).spef)

handoff_bank: export HANDOFF_SDC_DIR = $(HANDOFF_SDC_DIR_bank)
handoff_top:  export HANDOFF_SDC_DIR = $(HANDOFF_SDC_DIR_top)

handoff_bank handoff_top: handoff_%:
	rm -rf $(HANDOFF)/jpm_$* $(HANDOFF_LOGS)/jpm_$*
	mkdir -p $(HANDOFF)/jpm_$* $(HANDOFF_LOGS)/jpm_$*
	@for file in $(handoff_inputs); do \
	  test -f $(call handoff_results,$*)/$$file || { echo "handoff: FAIL: $(call handoff_results,$*)/$$file not found"; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/jpm_$*/views_$$corner.log; \
	  JPM_CORNER=$$corner JPM_STAGE=6_final JPM_VIEWS=$(abspath $(HANDOFF)/jpm_$*) HANDOFF_CLOCKS="$(HANDOFF_CLOCKS_$*)" \
	    $(MAKE) --no-print-directory $*_run FLOW_VARIANT=$(HANDOFF_VARIANT) RUN_LOG_NAME_STEM=handoff_$$corner \
	    RUN_SCRIPT=$(JPM_ROOT)/scripts/handoff_views.tcl > $$log 2>&1 || { tail -5 $$log; echo "handoff: FAIL: see $$log"; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOGS)/jpm_$*/references_$$mode.log; \
	  HANDOFF_MODE=$$mode HANDOFF_REFERENCES=$(abspath $(HANDOFF_LOGS)/jpm_$*/references_$$mode.txt) \
	    $(MAKE) --no-print-directory $*_run FLOW_VARIANT=$(HANDOFF_VARIANT) RUN_LOG_NAME_STEM=handoff_references_$$mode \
	    RUN_SCRIPT=$(JPM_ROOT)/scripts/handoff_references.tcl > $$log 2>&1 || { tail -5 $$log; echo "handoff: FAIL: see $$log"; exit 1; }; \
	done
	HANDOFF_LEVEL=jpm_$* HANDOFF_RESULTS=$(call handoff_results,$*) \
	  HANDOFF_OUT=$(HANDOFF)/jpm_$* HANDOFF_LOGS=$(HANDOFF_LOGS)/jpm_$* HANDOFF_BANK_GDS=$(call handoff_results,bank)/6_final.gds \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" scripts/handoff.sh

# ======================================================================
# Hand-off checks
# ======================================================================

.PHONY: check_handoff check_handoff_fault

check_handoff: ## each level's LEF, netlists, Liberty, SPEF and SDC against each other
	@status=0; \
	for level in jpm_bank jpm_top; do \
	  python3 scripts/check_handoff.py --level $$level --views $(HANDOFF)/$$level || status=1; \
	done; \
	exit $$status

# Each spoiled copy of the bank's views must fail for its own reason,
# and the untouched copy must pass. Unchanged files are hard links, so
# a spoiled file is always written anew.
HANDOFF_FAULT = $(HANDOFF)/fault

check_handoff_fault: ## check_handoff must fail on a LEF pin, a corner's Liberty and a SPEF net removed, and an SDC that sources a helper
	rm -rf $(HANDOFF_FAULT)
	@set -u; failed=0; \
	for fault in "untouched||PASS" \
	             "LEF pin|lef|LEF lacks 1 of the netlist's pins" \
	             "Liberty corner|liberty|corner fast: no Liberty" \
	             "SPEF net|spef|corner slow: SPEF jpm_bank_slow.spef lacks 1 of the netlist's nets" \
	             "SDC helper|sdc|still sources a file or calls the mean arrival helper"; do \
	  IFS='|' read -r name spoil reason <<<"$$fault"; \
	  views=$(HANDOFF_FAULT)/$${name// /_}/jpm_bank; \
	  log=$(HANDOFF_FAULT)/$${name// /_}.log; \
	  mkdir -p $$(dirname $$views); \
	  cp -al $(HANDOFF)/jpm_bank $$views || exit 1; \
	  case $$spoil in \
	    lef)     awk '!done && /^  PIN / && $$2 != "VDD" && $$2 != "VSS" { skip = $$2 } \
	                  skip == "" { print } skip != "" && $$1 == "END" && $$2 == skip { skip = ""; done = 1 }' \
	               $(HANDOFF)/jpm_bank/jpm_bank.lef > $$views/jpm_bank.lef.new && mv $$views/jpm_bank.lef.new $$views/jpm_bank.lef ;; \
	    liberty) rm $$views/jpm_bank_fast.lib ;; \
	    sdc)     sed 's|^set reference_pins {|source /opt/signoff/sdc.tcl\n&|' $(HANDOFF)/jpm_bank/jpm_bank_func.sdc \
	               > $$views/jpm_bank_func.sdc.new && mv $$views/jpm_bank_func.sdc.new $$views/jpm_bank_func.sdc ;; \
	    spef)    awk '/^\*D_NET / && !done { block = $$0 "\n"; inside = 1; pins = 0; next } \
	                  inside { block = block $$0 "\n"; if ($$1 == "*P" || $$1 == "*I") pins++; \
	                           if ($$1 == "*END") { inside = 0; if (pins >= 2) done = 1; else printf "%s", block } next } \
	                  { print }' \
	               $(HANDOFF)/jpm_bank/jpm_bank_slow.spef > $$views/jpm_bank_slow.spef.new && mv $$views/jpm_bank_slow.spef.new $$views/jpm_bank_slow.spef ;; \
	  esac; \
	  if python3 scripts/check_handoff.py --level jpm_bank --views $$views > $$log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  if [ "$$name" = untouched ]; then \
	    [ $$verdict = PASS ] && echo "check_handoff_fault: untouched: passes as it must" || { echo "check_handoff_fault: untouched: fails (log $$log)"; failed=1; }; \
	  elif [ $$verdict = PASS ]; then \
	    echo "check_handoff_fault: $$name: passed, but must fail"; failed=1; \
	  elif ! grep -qF -- "$$reason" $$log; then \
	    echo "check_handoff_fault: $$name: failed without '$$reason' (log $$log)"; failed=1; \
	  else \
	    echo "check_handoff_fault: $$name: fails as it must: $$(grep -m1 -F -- "$$reason" $$log)"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "check_handoff_fault: FAIL"; exit 1; }; \
	echo "check_handoff_fault: PASS"

# ======================================================================
# Supply taps
# ======================================================================

.PHONY: tap_currents

tap_currents: ## current of each supply tap of the top at peak power, from sign-off's static analysis
	mkdir -p $(HANDOFF_REPORTS)
	set -o pipefail; python3 scripts/tap_currents.py --run $(ANALYSES_TOP_RUN) --work $(HANDOFF_LOGS)/taps \
	  --margin $(ANALYSES_POWER_MARGIN) 2>&1 | tee $(HANDOFF_REPORTS)/tap_currents.txt

# ======================================================================
# Analyses
# ======================================================================

.PHONY: analyses analysis_ir analysis_current_density analysis_power

analysis_ir: ## static drop of bank and top per rail at 1.25 times peak power, from sign-off
	mkdir -p $(HANDOFF_REPORTS)
	set -o pipefail; python3 scripts/ir_drop_report.py --bank $(ANALYSES_BANK_RUN) --top $(ANALYSES_TOP_RUN) \
	  --margin $(ANALYSES_POWER_MARGIN) --limit-pct $(ANALYSES_IR_LIMIT_PCT) 2>&1 | tee $(HANDOFF_REPORTS)/ir_drop.txt

analysis_current_density: ## worst current density of each layer and via layer, both levels
	mkdir -p $(HANDOFF_REPORTS)
	set -o pipefail; $(MAKE) --no-print-directory check_current_density CURRENT_BANK_IR=$(ANALYSES_BANK_RUN)/ir \
	  CURRENT_TOP_IR=$(ANALYSES_TOP_RUN)/ir 2>&1 | tee $(HANDOFF_REPORTS)/current_density.txt

analysis_power: ## idle and peak power of each level and the block, cells and macros apart
	mkdir -p $(HANDOFF_REPORTS)
	set -o pipefail; python3 scripts/power_report.py --power $(ANALYSES_POWER) --bank $(ANALYSES_BANK_RUN) \
	  --top $(ANALYSES_TOP_RUN) --idle-limit-pct $(POWER_IDLE_LIMIT_PCT) 2>&1 | tee $(HANDOFF_REPORTS)/power.txt

# Each analysis runs even when another fails. BIST and scan are read
# from the logs of their checks on the final netlists.
analyses: ## IR drop, current density and power reports, with the BIST and scan results
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_REPORTS)/ir_drop.txt $(HANDOFF_REPORTS)/current_density.txt $(HANDOFF_REPORTS)/power.txt
	@status=0; \
	for analysis in analysis_ir analysis_current_density analysis_power; do \
	  $(MAKE) --no-print-directory $$analysis > $(HANDOFF_LOGS)/$$analysis.log 2>&1 || status=1; \
	done; \
	summary=$(HANDOFF_REPORTS)/analyses.txt; \
	{ \
	  grep -hE '^(ir_drop|check_current_density|power): (PASS|FAIL)' \
	    $(HANDOFF_REPORTS)/ir_drop.txt $(HANDOFF_REPORTS)/current_density.txt $(HANDOFF_REPORTS)/power.txt 2>/dev/null; \
	  for log in $(ANALYSES_BIST_LOG) $(ANALYSES_SCAN_LOG); do \
	    if [ ! -f $$log ]; then \
	      echo "analyses: FAIL: $$log not found"; \
	    elif ! grep -qE '^check_(bist|scan): (PASS|FAIL)' $$log; then \
	      echo "analyses: FAIL: $$log gives no verdict"; \
	    else \
	      grep -hE '^check_(bist|scan): (PASS|FAIL)|^BIST (PASS|FAIL)|^FIGURE bist_macros_passed|chain lengths' $$log; \
	    fi; \
	  done; \
	} > $$summary; \
	for report in ir_drop current_density power; do \
	  grep -qE ': (PASS|FAIL)' $(HANDOFF_REPORTS)/$$report.txt 2>/dev/null || echo "analyses: FAIL: $(HANDOFF_REPORTS)/$$report.txt gives no verdict" >> $$summary; \
	done; \
	cat $$summary; \
	! grep -q 'FAIL' $$summary && [ $$status -eq 0 ]
