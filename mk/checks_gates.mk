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
