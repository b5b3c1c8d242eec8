# ----------------------------------------------------------------------
# checks_current.mk    supply current density at 1.25 times peak power
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# ir folders that full sign-off runs of the two levels write
CURRENT_BANK_IR   ?= build/signoff/jpm_bank/ir
CURRENT_TOP_IR    ?= build/signoff/jpm_top/ir
CURRENT_TECH_LEF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_OUT       ?= build/checks/current

# Share of the LEF's DCCURRENTDENSITY that the specification allows
CURRENT_LIMIT_PCT := 70

# Layers with no LEF limit that may carry supply current, as
# LAYER=reason entries separated by semicolons
CURRENT_EXEMPT    ?=

CURRENT_ENV = CURRENT_BANK_IR=$(CURRENT_BANK_IR) CURRENT_TOP_IR=$(CURRENT_TOP_IR) \
  CURRENT_TECH_LEF=$(CURRENT_TECH_LEF) CURRENT_OUT=$(CURRENT_OUT) \
  CURRENT_LIMIT_PCT=$(CURRENT_LIMIT_PCT) CURRENT_EXEMPT="$(CURRENT_EXEMPT)"

# ======================================================================
# Targets
# ======================================================================

.PHONY: check_current_density check_current_density_fault

check_current_density: ## supply current density of bank and top against the LEF limits
	$(CURRENT_ENV) scripts/current_density.sh check

check_current_density_fault: ## the current density check fails on spoiled copies of the bank's run
	$(CURRENT_ENV) scripts/current_density.sh fault
