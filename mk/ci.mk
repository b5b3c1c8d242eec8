# ----------------------------------------------------------------------
# ci.mk    continuous integration and sign-off runs
# ----------------------------------------------------------------------

CI_OUT       := build/ci
SIGNOFF      ?= signoff
BANK_SYNTH   := build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/1_2_yosys.v
TOP_SYNTH    := build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/1_2_yosys.v

# Function checks of each level: lock, design description, bench, coverage
# and, at the top, mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The flow runs through placement on release 2.0's bank alone. The tops
# of every release are synthesized against the views of that placed
# bank, which they read only for the bank's interface, the same pins in
# both grades.
CI_BANK_VIEWS = $(CURDIR)/build/flow/jpm_bank/views/grade125

.PHONY: ci ci_function ci_flow ci_early

ci: refmodel-test ci_function ci_flow ci_early ci_rev2 ci_rev3 ci_grade125 ## everything CI runs on a landing

ci_function: ## signoff function checks of both levels
	$(SIGNOFF) run signoff/jpm_top.toml  --only $(FUNCTION_CHECKS) --out $(CI_OUT)/jpm_top.function
	$(SIGNOFF) run signoff/jpm_bank.toml --only lock,design,bench,coverage --out $(CI_OUT)/jpm_bank.function

ci_flow: ## release 2.0's bank through placement with the flow's own checks, and its views
	$(MAKE) --no-print-directory flow_ci GRADE=125 FLOW_VARIANT=grade125
	$(MAKE) --no-print-directory bank_views GRADE=125 FLOW_VARIANT=grade125

# Release 1.0 is not placed in CI, so its early runs read the
# synthesized netlists
ci_early: ci_flow ## signoff early runs of release 1.0: bank and top on their netlists
	$(MAKE) --no-print-directory bank_synth
	$(SIGNOFF) run signoff/jpm_bank.toml --early $(BANK_SYNTH)
	$(MAKE) --no-print-directory top_synth BANK_VIEWS=$(CI_BANK_VIEWS)
	$(SIGNOFF) run signoff/jpm_top.toml --early $(TOP_SYNTH)

# Release 1.1: the reference model's tests, the function checks and the
# early run of the top on the patched sources. The copy holds no
# scripts, so the vector generator that the model's tests import is
# taken from the checkout. Its bank runs the same
# RTL as release 1.0's, with release 1.1's bench.
REV2_TOP_SYNTH := build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev2/1_2_yosys.v

.PHONY: ci_rev2
ci_rev2: rev2_sources ci_flow ## release 1.1's model tests, function checks and early run
	cd $(REV2_SOURCE) && PYTHONPATH=$(CURDIR)/scripts $(REFMODEL_ENV) $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(SIGNOFF) run signoff/jpm_top_rev2.toml  --only $(FUNCTION_CHECKS) --out $(CI_OUT)/jpm_top-rev2.function
	$(SIGNOFF) run signoff/jpm_bank_rev2.toml --only lock,design,bench,coverage --out $(CI_OUT)/jpm_bank-rev2.function
	$(MAKE) --no-print-directory rev2_synth REV2_SYNTH_VIEWS=$(CI_BANK_VIEWS)
	$(SIGNOFF) run signoff/jpm_top_rev2.toml --early $(REV2_TOP_SYNTH)

# Release 1.2, the same on its patched sources. Its bank is release
# 1.1's, signed off by ci_rev2's bank run.
REV3_TOP_SYNTH := build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev3/1_2_yosys.v

.PHONY: ci_rev3
ci_rev3: rev3_sources ci_flow ## release 1.2's model tests, function checks and early run
	cd $(REV3_SOURCE) && PYTHONPATH=$(CURDIR)/scripts $(REFMODEL_ENV) $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(SIGNOFF) run signoff/jpm_top_rev3.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/jpm_top-rev3.function
	$(MAKE) --no-print-directory rev3_synth REV2_SYNTH_VIEWS=$(CI_BANK_VIEWS)
	$(SIGNOFF) run signoff/jpm_top_rev3.toml --early $(REV3_TOP_SYNTH)

# Release 2.0: the function checks of both levels on rtl_125 with the
# locked bench, the scoreboard check's proof and its bad input, the
# bank's control check, and the
# early runs of the placed bank and the synthesized top. The design
# files take release 1.2's reference model from its patched copy.
GRADE125_BANK_PLACED := build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125/3_place.odb
GRADE125_TOP_SYNTH   := build/flow/jpm_top/results/ihp-sg13g2/jpm_top/grade125/1_2_yosys.v
GRADE125_BANK_SYNTH  := build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125/1_2_yosys.v

.PHONY: ci_grade125
ci_grade125: rev3_sources ci_flow ## release 2.0's function checks, scoreboard proof and early runs
	$(SIGNOFF) run signoff/jpm_top_125.toml  --only $(FUNCTION_CHECKS) --out $(CI_OUT)/jpm_top_125.function \
	  -D bank_model=$(GRADE125_BANK_SYNTH)
	$(SIGNOFF) run signoff/jpm_bank_125.toml --only design,bench,coverage,mutants --out $(CI_OUT)/jpm_bank_125.function
	$(MAKE) --no-print-directory check_scoreboard check_scoreboard_fault
	$(MAKE) --no-print-directory check_bank_control
	$(SIGNOFF) run signoff/jpm_bank_125.toml --early $(GRADE125_BANK_PLACED)
	$(MAKE) --no-print-directory top_synth GRADE=125 FLOW_VARIANT=grade125 BANK_VIEWS=$(CI_BANK_VIEWS)
	$(SIGNOFF) run signoff/jpm_top_125.toml --early $(GRADE125_TOP_SYNTH)
