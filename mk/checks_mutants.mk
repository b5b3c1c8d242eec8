# ----------------------------------------------------------------------
# checks_mutants.mk    bank control checks beside sign-off's bench
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# The speed grade's bank RTL at its own clock
BANK_CONTROL_DESIGN    ?= designs/jpm_bank_125.json
BANK_CONTROL_PERIOD    ?= 8.0
BANK_CONTROL_OUT       ?= build/checks/bank_control
BANK_CONTROL_FAULT_OUT ?= build/checks/bank_control_fault

BANK_CONTROL_ENV = CHECK_THREADS=$(CHECK_THREADS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) CHECK_DESIGN=$(BANK_CONTROL_DESIGN) \
                   CHECK_CORE_PERIOD=$(BANK_CONTROL_PERIOD)

# ======================================================================
# Targets
# ======================================================================

.PHONY: check_bank_control check_bank_control_fault

check_bank_control: ## bank reset, busy and clock gates on the speed grade's bank RTL
	$(BANK_CONTROL_ENV) BANK_CONTROL_OUT=$(BANK_CONTROL_OUT) scripts/bank_control.sh

# Each file of tests/cases/bank_control is a copy of the bank RTL with
# one fault, and the check must fail on it with the message it names
check_bank_control_fault: ## check_bank_control must fail on each bad input of tests/cases/bank_control
	$(BANK_CONTROL_ENV) BANK_CONTROL_FAULT_OUT=$(BANK_CONTROL_FAULT_OUT) scripts/bank_control_faults.sh
