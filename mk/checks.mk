# ----------------------------------------------------------------------
# checks.mk    the project's own checks beside sign-off
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# Netlist to simulate in place of the RTL (top and bank files), and the
# cell models it needs. Left empty, the RTL of design.json is run.
NETLIST       ?=
CELL_MODELS   ?=
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 900

# Latency limits in core cycles, interface specification 5.4 and 6.4
LATENCY_BUFFER_TO_BANK := 6
LATENCY_READ_TO_LANE   := 16

# ID register value that the latency and BIST benches expect, in hex.
# Release 1.0 reads 4A504D01, release 1.1 reads 4A504D02.
EXPECTED_ID ?= 4A504D01

# Placed databases with scan chains. SCAN_BANK_NETLIST and
# SCAN_TOP_NETLIST take netlists instead.
SCAN_BANK_DB      ?= build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/3_place.odb
SCAN_TOP_DB       ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/3_place.odb
SCAN_BANK_NETLIST ?=
SCAN_TOP_NETLIST  ?=
SCAN_LEVELS       ?= jpm_bank jpm_top

# Instance names of the ECO's spare cells, a glob on the whole name
# within its level. Spare scan registers are on no chain, so the scan
# and floorplan checks count them apart.
SPARE_PATTERN ?= spare_*

# Core clock period of the benches: 8.0 ns for release 2.0
CHECK_CORE_PERIOD ?= 8.695

# Design file of the RTL and testbench that the checks run: release
# 1.1's is designs/jpm_top_rev2.json, on the patched copy
CHECK_DESIGN ?= design.json

CHECK_ENV = CHECK_THREADS=$(CHECK_THREADS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) CHECK_DESIGN=$(CHECK_DESIGN) \
            CHECK_CORE_PERIOD=$(CHECK_CORE_PERIOD)
SCAN_ENV  = $(CHECK_ENV) SCAN_BANK_DB=$(SCAN_BANK_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) \
            SCAN_BANK_NETLIST="$(SCAN_BANK_NETLIST)" SCAN_TOP_NETLIST="$(SCAN_TOP_NETLIST)" \
            SCAN_LEVELS="$(SCAN_LEVELS)" SCAN_SPARE_PATTERN="$(SPARE_PATTERN)"

# ======================================================================
# Targets
# ======================================================================

.PHONY: checks check_latency check_fourstate check_scan check_scan_fault

checks: check_latency check_fourstate check_scan ## the project's own checks

check_latency: ## buffer-to-bank and read-to-lane latency (NETLIST= for a netlist)
	$(CHECK_ENV) NETLIST="$(NETLIST)" CELL_MODELS="$(CELL_MODELS)" \
	  LATENCY_BUFFER_TO_BANK=$(LATENCY_BUFFER_TO_BANK) LATENCY_READ_TO_LANE=$(LATENCY_READ_TO_LANE) \
	  EXPECTED_ID=$(EXPECTED_ID) scripts/latency.sh

check_fourstate: ## Icarus run, no unknown control value after reset (NETLIST= for a netlist)
	$(CHECK_ENV) NETLIST="$(NETLIST)" CELL_MODELS="$(CELL_MODELS)" \
	  scripts/fourstate.sh

check_scan: ## scan shift through every chain of the placed bank and top
	$(SCAN_ENV) scripts/scan_shift.sh

# Bad inputs of the scan check, run on the bank alone, each of which
# must fail it: a scan register that is on no chain and not named as a
# spare, planted in a copy of the bank's final netlist, and a spare
# pattern that takes in the BIST engine's registers, which are on the
# chains
SCAN_FAULT         ?= build/checks/scan_fault
SCAN_FAULT_NETLIST ?= $(FINAL_BANK_DIR)/6_final.v
SCAN_FAULT_REGISTER = loose_scan_register
SCAN_FAULT_PATTERN  = u_*bist*

check_scan_fault: ## check_scan must fail on a scan register off every chain and a spare pattern that takes in chain registers
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	awk '/^module jpm_bank / { inside = 1 } \
	     inside && /^endmodule/ { print " sg13g2_sdfrbpq_1 $(SCAN_FAULT_REGISTER) (.CLK(clk), .RESET_B(rst_n), .Q());"; inside = 0 } \
	     { print }' $(SCAN_FAULT_NETLIST) > $(SCAN_FAULT)/register.v
	grep -q '^ sg13g2_sdfrbpq_1 $(SCAN_FAULT_REGISTER) ' $(SCAN_FAULT)/register.v
	@status=0; \
	scripts/expect_failure.sh "check_scan_fault: $(SCAN_FAULT_REGISTER)" $(SCAN_FAULT)/register.log "registers on chains, but" \
	  env $(SCAN_ENV) SCAN_LEVELS=jpm_bank SCAN_BANK_NETLIST=$(SCAN_FAULT)/register.v SCAN_OUT=$(SCAN_FAULT)/register \
	  scripts/scan_shift.sh || status=1; \
	scripts/expect_failure.sh "check_scan_fault: spare pattern $(SCAN_FAULT_PATTERN)" $(SCAN_FAULT)/pattern.log "registers on chains, but" \
	  env $(SCAN_ENV) SCAN_LEVELS=jpm_bank SCAN_BANK_NETLIST=$(SCAN_FAULT_NETLIST) SCAN_SPARE_PATTERN='$(SCAN_FAULT_PATTERN)' \
	  SCAN_OUT=$(SCAN_FAULT)/pattern scripts/scan_shift.sh || status=1; \
	[ $$status -eq 0 ] || { echo "check_scan_fault: FAIL"; exit 1; }; \
	echo "check_scan_fault: PASS"
