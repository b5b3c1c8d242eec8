# ----------------------------------------------------------------------
# checks_gatesim.mk    top netlist simulation from random starts
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# Release 2.0's synthesized top, or the netlist or database that NETLIST
# names, with the bank's RTL and the locked testbench. This stands in
# for sign-off's gatesim of the top, which gives its power-on event to
# the netlist's cells but not to the bank's RTL.
GATESIM_TOP_NETLIST ?= $(or $(NETLIST),build/flow/jpm_top/results/ihp-sg13g2/jpm_top/grade125/1_2_yosys.v)
GATESIM_BANK_DESIGN ?= designs/jpm_bank_125.json
GATESIM_STARTS      ?= 2 3
GATESIM_TESTS       ?=
GATESIM_OUT         ?= build/checks/gatesim_top

check_gatesim_top check_gatesim_top_fault: CHECK_DESIGN = designs/jpm_top_125.json

GATESIM_ENV = $(CHECK_ENV) GATESIM_BANK_DESIGN=$(GATESIM_BANK_DESIGN) GATESIM_STARTS="$(GATESIM_STARTS)"

# ======================================================================
# Targets
# ======================================================================

.PHONY: check_gatesim_top check_gatesim_top_fault

check_gatesim_top: ## release 2.0's top netlist with the bank's RTL, every bench run from random starts 2 and 3
	$(GATESIM_ENV) GATESIM_TOP_NETLIST=$(GATESIM_TOP_NETLIST) GATESIM_TESTS="$(GATESIM_TESTS)" \
	  GATESIM_OUT=$(GATESIM_OUT) scripts/gatesim_top.sh

# Bad input, which must fail the check: a copy of the synthesized top
# whose BIST_RESULT register has lost its reset. The bist run reads
# BIST_RESULT right after reset and expects 0.
GATESIM_FAULT          = build/checks/gatesim_top_fault
GATESIM_FAULT_NETLIST ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/grade125/1_2_yosys.v
GATESIM_FAULT_REGISTER = u_regs.bist_result

check_gatesim_top_fault: ## check_gatesim_top must fail on a top netlist whose BIST_RESULT register has no reset
	rm -rf $(GATESIM_FAULT)
	mkdir -p $(GATESIM_FAULT)
	awk -v register='$(GATESIM_FAULT_REGISTER)[' \
	  '/\.Q\(/ && index($$0, register) { held = 1 } \
	   held && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1\047b1)"); held = 0 } \
	   { print }' $(GATESIM_FAULT_NETLIST) > $(GATESIM_FAULT)/netlist.v
	[ $$(grep -c "RESET_B(1'b1)" $(GATESIM_FAULT)/netlist.v) -gt $$(grep -c "RESET_B(1'b1)" $(GATESIM_FAULT_NETLIST)) ]
	@scripts/expect_failure.sh "check_gatesim_top_fault: $(GATESIM_FAULT_REGISTER) without reset" $(GATESIM_FAULT)/check.log \
	  "check_gatesim_top: FAIL: [0-9]+ of [0-9]+ runs failed" \
	  env $(GATESIM_ENV) GATESIM_TOP_NETLIST=$(GATESIM_FAULT)/netlist.v GATESIM_TESTS=bist GATESIM_OUT=$(GATESIM_FAULT) \
	  scripts/gatesim_top.sh || { echo "check_gatesim_top_fault: FAIL"; exit 1; }
	@echo "check_gatesim_top_fault: PASS"
