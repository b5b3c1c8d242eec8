# ----------------------------------------------------------------------
# checks_gates.mk    BIST and power checks on the final netlists
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# Final netlists and parasitics of both levels. A netlist may also be
# given as a database, which the check writes out.
FINAL_BANK_DIR     ?= build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/eco
FINAL_TOP_DIR      ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/eco
BIST_BANK_NETLIST  ?= $(FINAL_BANK_DIR)/6_final.v
BIST_TOP_NETLIST   ?= $(FINAL_TOP_DIR)/6_final.v
POWER_BANK_NETLIST ?= $(BIST_BANK_NETLIST)
POWER_TOP_NETLIST  ?= $(BIST_TOP_NETLIST)
POWER_BANK_SPEF    ?= $(FINAL_BANK_DIR)/6_final.spef
POWER_TOP_SPEF     ?= $(FINAL_TOP_DIR)/6_final.spef

# Clocks of the power runs, the core clock at the grade's period
export POWER_CLOCK_SDC ?= constraints/jpm_top/clock_core.sdc constraints/jpm_top/clock_fabric.sdc

# Stuck-at fault that check_bist_fault must see caught
BIST_FAULT_MACRO   ?= u_bank2.u_sram1
BIST_FAULT_BIT     ?= 17
BIST_FAULT_VALUE   ?= 1

# Idle limit of the specification, in percent of peak, and the share of
# pins that the activity file must annotate
POWER_IDLE_LIMIT_PCT := 15
POWER_ANNOTATED_MIN  := 0.99

# Builds of the whole chip's netlists take longer than the default
GATES_TIMEOUT ?= 3600

BIST_ENV  = $(CHECK_ENV) CHECK_TIMEOUT=$(GATES_TIMEOUT) BIST_TOP_NETLIST=$(BIST_TOP_NETLIST) BIST_BANK_NETLIST=$(BIST_BANK_NETLIST) \
            EXPECTED_ID=$(EXPECTED_ID)
POWER_ENV = $(CHECK_ENV) SPARE_PATTERN="$(SPARE_PATTERN)" CHECK_TIMEOUT=$(GATES_TIMEOUT) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_BANK_NETLIST=$(POWER_BANK_NETLIST) \
            POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_BANK_SPEF=$(POWER_BANK_SPEF) \
            POWER_IDLE_LIMIT_PCT=$(POWER_IDLE_LIMIT_PCT) POWER_ANNOTATED_MIN=$(POWER_ANNOTATED_MIN)

# ======================================================================
# Targets
# ======================================================================

.PHONY: check_bist check_bist_fault check_power power_unannotated

check_bist: ## memory BIST of all 18 macros on the final netlists
	$(BIST_ENV) scripts/bist_netlist.sh

check_bist_fault: ## check_bist must fail on a stuck-at macro output
	$(BIST_ENV) BIST_FAULT=$(BIST_FAULT_MACRO) BIST_FAULT_BIT=$(BIST_FAULT_BIT) BIST_FAULT_VALUE=$(BIST_FAULT_VALUE) \
	  scripts/bist_fault.sh

check_power: ## idle and peak standard-cell power on the final netlists
	$(POWER_ENV) scripts/power.sh

# Drivers of the power check's netlists that carry no parasitics, sorted
# by kind, with the cells that drive only open outputs
UNANNOTATED_OUT ?= build/checks/power_unannotated

power_unannotated: ## drivers without parasitics in the power check's netlists and SPEF, by kind
	mkdir -p $(UNANNOTATED_OUT)
	JPM_POWER_TOP=$(POWER_TOP_NETLIST) JPM_POWER_BANK=$(POWER_BANK_NETLIST) \
	  JPM_POWER_TOP_SPEF=$(POWER_TOP_SPEF) JPM_POWER_BANK_SPEF=$(POWER_BANK_SPEF) SPARE_PATTERN="$(SPARE_PATTERN)" \
	  UNANNOTATED_LIST=$(UNANNOTATED_OUT)/drivers.txt \
	  sta -no_init -exit scripts/power_unannotated.tcl > $(UNANNOTATED_OUT)/power_unannotated.log 2>&1 || \
	  { tail -5 $(UNANNOTATED_OUT)/power_unannotated.log; exit 1; }
	@grep -q '^power_unannotated: [0-9]* drivers partially' $(UNANNOTATED_OUT)/power_unannotated.log || \
	  { grep -v '^Warning' $(UNANNOTATED_OUT)/power_unannotated.log | tail -5; exit 1; }
	@sed -n '/^kind /,$$p' $(UNANNOTATED_OUT)/power_unannotated.log | grep -v '^UNANNOTATED '

# ======================================================================
# BIST_DONE clear of release 1.2
# ======================================================================

# Only this bench can make a macro fail, so the clear after a failing
# run is checked here and not in sign-off's testbench. The bench is
# release 1.2's, from the patched copy. The defaults are release 1.2's
# RTL, its final top netlist and release 1.1's bank netlist.
BIST_CLEAR_RUNS ?= rtl netlist
BIST_CLEAR_OUT  ?= build/checks/bist_clear

BIST_CLEAR_ENV = $(CHECK_ENV) CHECK_TIMEOUT=$(GATES_TIMEOUT) BIST_TOP_NETLIST=$(BIST_TOP_NETLIST) BIST_BANK_NETLIST=$(BIST_BANK_NETLIST) \
                 EXPECTED_ID=$(EXPECTED_ID) BIST_FAULT=$(BIST_FAULT_MACRO) BIST_FAULT_BIT=$(BIST_FAULT_BIT) \
                 BIST_FAULT_VALUE=$(BIST_FAULT_VALUE) BIST_CLEAR_RUNS="$(BIST_CLEAR_RUNS)" BIST_CLEAR_BENCH=$(REV3_SOURCE) \
                 BIST_CLEAR_OUT=$(BIST_CLEAR_OUT)

check_bist_clear: CHECK_DESIGN   = designs/jpm_top_rev3.json
check_bist_clear: EXPECTED_ID    = 4A504D03
check_bist_clear: FINAL_BANK_DIR = build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/rev2
check_bist_clear: FINAL_TOP_DIR  = build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev3

.PHONY: check_bist_clear check_bist_clear_fault

check_bist_clear: rev3_sources ## STATUS_CLEAR of BIST_DONE after a failing BIST run, RTL and final netlists
	$(BIST_CLEAR_ENV) scripts/bist_clear.sh

# Bad inputs, each of which must fail the check with its own message: a
# copy of release 1.2's RTL whose clear also clears BIST_RESULT, and
# release 1.1's RTL and final netlists, whose clear does nothing. The
# last is run only when BIST_CLEAR_RUNS holds netlist.
BIST_CLEAR_FAULT ?= build/checks/bist_clear_fault

# Register file that the first bad input copies, and the design file
# that names it
BIST_CLEAR_FAULT_REGS   ?= $(REV3_SOURCE)/rtl/jpm_ahb_regs.sv
BIST_CLEAR_FAULT_DESIGN ?= designs/jpm_top_rev3.json

# Release 1.1's final netlists, named apart from FINAL_TOP_DIR and
# FINAL_BANK_DIR, which make signoff sets to release 1.2's
BIST_CLEAR_REV2_TOP  ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev2/6_final.v
BIST_CLEAR_REV2_BANK ?= build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/rev2/6_final.v

check_bist_clear_fault: rev2_sources rev3_sources ## check_bist_clear must fail on a clear of BIST_RESULT and on release 1.1
	rm -rf $(BIST_CLEAR_FAULT)/rtl
	mkdir -p $(BIST_CLEAR_FAULT)/rtl
	awk '{ print } \
	     /^ *bist_result <= bist_fail;$$/ { getline; \
	       print "      end else if (status_clear & ahb_hwdata[2]) begin"; \
	       print "        bist_result <= \0470;"; \
	       print }' \
	  $(BIST_CLEAR_FAULT_REGS) > $(BIST_CLEAR_FAULT)/rtl/jpm_ahb_regs.sv
	grep -q "bist_result <= '0;" $(BIST_CLEAR_FAULT)/rtl/jpm_ahb_regs.sv
	sed 's|$(BIST_CLEAR_FAULT_REGS)|$(BIST_CLEAR_FAULT)/rtl/jpm_ahb_regs.sv|' $(BIST_CLEAR_FAULT_DESIGN) \
	  > $(BIST_CLEAR_FAULT)/design.json
	grep -q '$(BIST_CLEAR_FAULT)/rtl/jpm_ahb_regs.sv' $(BIST_CLEAR_FAULT)/design.json
	@status=0; \
	scripts/expect_failure.sh "check_bist_clear_fault: clear of BIST_RESULT" $(BIST_CLEAR_FAULT)/result.log \
	  "bench errors 1, the first: after the clear: BIST_RESULT [0-9a-f]+, not" \
	  env $(BIST_CLEAR_ENV) BIST_CLEAR_RUNS=rtl CHECK_DESIGN=$(BIST_CLEAR_FAULT)/design.json EXPECTED_ID=4A504D03 \
	  BIST_CLEAR_OUT=$(BIST_CLEAR_FAULT)/result scripts/bist_clear.sh || status=1; \
	scripts/expect_failure.sh "check_bist_clear_fault: release 1.1 RTL" $(BIST_CLEAR_FAULT)/rev2_rtl.log \
	  "bench errors 2, the first: after the clear: STATUS [0-9a-f]+ with BIST_DONE" \
	  env $(BIST_CLEAR_ENV) BIST_CLEAR_RUNS=rtl CHECK_DESIGN=designs/jpm_top_rev2.json EXPECTED_ID=4A504D02 \
	  BIST_CLEAR_OUT=$(BIST_CLEAR_FAULT)/rev2 scripts/bist_clear.sh || status=1; \
	if [ -n "$(filter netlist,$(BIST_CLEAR_RUNS))" ]; then \
	  scripts/expect_failure.sh "check_bist_clear_fault: release 1.1 netlists" $(BIST_CLEAR_FAULT)/rev2_netlist.log \
	    "bench errors 2, the first: after the clear: STATUS [0-9a-f]+ with BIST_DONE" \
	    env $(BIST_CLEAR_ENV) BIST_CLEAR_RUNS=netlist EXPECTED_ID=4A504D02 \
	    BIST_TOP_NETLIST=$(BIST_CLEAR_REV2_TOP) BIST_BANK_NETLIST=$(BIST_CLEAR_REV2_BANK) \
	    BIST_CLEAR_OUT=$(BIST_CLEAR_FAULT)/rev2 scripts/bist_clear.sh || status=1; \
	fi; \
	[ $$status -eq 0 ] || { echo "check_bist_clear_fault: FAIL"; exit 1; }; \
	echo "check_bist_clear_fault: PASS"
