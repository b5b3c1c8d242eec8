# ----------------------------------------------------------------------
# ci.mk    continuous integration and sign-off runs
# ----------------------------------------------------------------------

CI_OUT       := build/ci
SIGNOFF      ?= signoff
BANK_PLACED  := build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/3_place.odb
TOP_SYNTH    := build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/1_2_yosys.v

# Function checks of each level: lock, design description, bench, coverage
# and, at the top, mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci_function ci_flow ci_early

ci: refmodel-test ci_function ci_flow ci_early ## everything CI runs on a landing

ci_function: ## signoff function checks of both levels
	$(SIGNOFF) run signoff/jpm_top.toml  --only $(FUNCTION_CHECKS) --out $(CI_OUT)/jpm_top.function
	$(SIGNOFF) run signoff/jpm_bank.toml --only lock,design,bench,coverage --out $(CI_OUT)/jpm_bank.function

ci_flow: flow_ci ## bank through placement with the flow's own checks

# The top is not placed in CI, so its early run reads the synthesized netlist
ci_early: ## signoff early runs: bank on its placed database, top on its netlist
	$(SIGNOFF) run signoff/jpm_bank.toml --early $(BANK_PLACED)
	$(MAKE) --no-print-directory bank_views
	$(MAKE) --no-print-directory top_synth
	$(SIGNOFF) run signoff/jpm_top.toml --early $(TOP_SYNTH)
