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

# Placed databases with scan chains. SCAN_BANK_NETLIST and
# SCAN_TOP_NETLIST take netlists instead.
SCAN_BANK_DB      ?= build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/3_place.odb
SCAN_TOP_DB       ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/3_place.odb
SCAN_BANK_NETLIST ?=
SCAN_TOP_NETLIST  ?=
SCAN_LEVELS       ?= jpm_bank jpm_top

CHECK_ENV = CHECK_THREADS=$(CHECK_THREADS) CHECK_TIMEOUT=$(CHECK_TIMEOUT)

# ======================================================================
# Targets
# ======================================================================

.PHONY: checks check_latency check_fourstate check_scan

checks: check_latency check_fourstate check_scan ## the project's own checks

check_latency: ## buffer-to-bank and read-to-lane latency (NETLIST= for a netlist)
	$(CHECK_ENV) NETLIST="$(NETLIST)" CELL_MODELS="$(CELL_MODELS)" \
	  LATENCY_BUFFER_TO_BANK=$(LATENCY_BUFFER_TO_BANK) LATENCY_READ_TO_LANE=$(LATENCY_READ_TO_LANE) \
	  scripts/latency.sh

check_fourstate: ## Icarus run, no unknown control value after reset (NETLIST= for a netlist)
	$(CHECK_ENV) NETLIST="$(NETLIST)" CELL_MODELS="$(CELL_MODELS)" \
	  scripts/fourstate.sh

check_scan: ## scan shift through every chain of the placed bank and top
	$(CHECK_ENV) SCAN_BANK_DB=$(SCAN_BANK_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) \
	  SCAN_BANK_NETLIST="$(SCAN_BANK_NETLIST)" SCAN_TOP_NETLIST="$(SCAN_TOP_NETLIST)" \
	  SCAN_LEVELS="$(SCAN_LEVELS)" scripts/scan_shift.sh
