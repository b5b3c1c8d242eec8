# ----------------------------------------------------------------------
# spares.mk    spare cell table, pictures, nearest spares and coverage
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# SPARE_VARIANT picks the top's release. Release 1.2 changes the top's
# metal alone, so the bank stays at release 1.1 (rev2) unless told.
SPARE_VARIANT      ?= rev3
SPARE_VARIANT_bank ?= rev2
SPARE_VARIANT_top  ?= $(SPARE_VARIANT)
SPARE_DB_bank      ?= build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/$(SPARE_VARIANT_bank)/6_final.odb
SPARE_DB_top       ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/$(SPARE_VARIANT_top)/6_final.odb
SPARE_BUILD        ?= build/spares
SPARE_RUNS         ?= runs
PYTHON_EXE         ?= python3

# Cells that a release's fixes use, as LEVEL/INSTANCE (none in release 1.1)
SPARE_EXPECT_USED ?=

# The place to search from, as x and y in um (make spare_nearest
# SPARE_LEVEL=top SPARE_AT="1700 680")
SPARE_LEVEL ?= bank
SPARE_AT    ?=
SPARE_COUNT ?= 3

# Coverage: the level's databases of SPARE_COVER_VARIANT, and the
# distance that every standard cell must be within
SPARE_COVER_UM      ?= 150
SPARE_COVER_VARIANT ?= grade125_eco
SPARE_COVER_DB_bank ?= build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/$(SPARE_COVER_VARIANT)/6_final.odb
SPARE_COVER_DB_top  ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/$(SPARE_COVER_VARIANT)/6_final.odb
SPARE_COVER_BUILD   ?= $(SPARE_BUILD)/cover/$(SPARE_COVER_VARIANT)

# ======================================================================
# Targets
# ======================================================================

.PHONY: spare_layout_bank spare_layout_top spare_table spare_check spare_nearest spare_nearest_fault spare_used_fault \
        spare_coverage spare_coverage_bank spare_coverage_top spare_coverage_fault

# Spare cells and outline of a level's final database
spare_layout_bank spare_layout_top: spare_layout_%:
	@test -f $(SPARE_DB_$*) || { echo "spare_layout_$*: $(SPARE_DB_$*) not found"; exit 1; }
	mkdir -p $(SPARE_BUILD)
	SPARE_DB=$(SPARE_DB_$*) SPARE_OUTLINE=$(SPARE_BUILD)/jpm_$*_outline.json SPARE_CELLS=$(SPARE_BUILD)/jpm_$*_cells.csv \
	  SPARE_LOGIC=$(SPARE_BUILD)/jpm_$*_logic.csv \
	  openroad -no_init -no_splash -threads 1 -exit scripts/spare_layout.tcl > $(SPARE_BUILD)/jpm_$*_layout.log 2>&1 || \
	  { tail -5 $(SPARE_BUILD)/jpm_$*_layout.log; exit 1; }
	@grep '^spare_layout:' $(SPARE_BUILD)/jpm_$*_layout.log

spare_table: spare_layout_bank spare_layout_top ## table and pictures of both levels' spare groups under runs/, from their final databases
	$(PYTHON_EXE) scripts/spare_table.py --out $(SPARE_RUNS) \
	  --source "$(SPARE_DB_bank) and $(SPARE_DB_top)" $(SPARE_BUILD)/jpm_bank $(SPARE_BUILD)/jpm_top

spare_check: spare_layout_bank spare_layout_top ## the used spares of both levels must be exactly SPARE_EXPECT_USED
	$(PYTHON_EXE) scripts/spare_table.py --expect-used "$(SPARE_EXPECT_USED)" $(SPARE_BUILD)/jpm_bank $(SPARE_BUILD)/jpm_top

spare_nearest: spare_layout_$(SPARE_LEVEL) ## free spares of each type nearest SPARE_AT (x y in um) in SPARE_LEVEL
	@test -n "$(SPARE_AT)" || { echo "spare_nearest: give the place as SPARE_AT=\"x y\" in um"; exit 1; }
	python3 scripts/spare_nearest.py --count $(SPARE_COUNT) $(SPARE_BUILD)/jpm_$(SPARE_LEVEL) $(SPARE_AT)

# The search must fail on a place outside the die, for that reason
SPARE_OUTSIDE = -20 -20

spare_nearest_fault: spare_layout_$(SPARE_LEVEL) ## spare_nearest must fail on a place outside the die
	@log=$(SPARE_BUILD)/spare_nearest_fault.log; \
	if python3 scripts/spare_nearest.py $(SPARE_BUILD)/jpm_$(SPARE_LEVEL) -- $(SPARE_OUTSIDE) >$$log 2>&1; then \
	  echo "spare_nearest_fault: ($(SPARE_OUTSIDE)) passed, but must fail"; exit 1; \
	elif ! grep -q 'lies outside the die' $$log; then \
	  echo "spare_nearest_fault: failed without 'lies outside the die' (log $$log)"; exit 1; \
	fi; \
	echo "spare_nearest_fault: fails as it must: $$(cat $$log)"; \
	echo "spare_nearest_fault: PASS"

# A copy of the top with four spares of one group taken, each in its
# own way, and the first tie of the next group lent to one of them. The
# group is one that release 1.2 leaves free.
SPARE_FAULT_GROUP ?= spare_g09
SPARE_FAULT_OTHER ?= spare_g10
SPARE_FAULT       := $(SPARE_BUILD)/used_fault

spare_used_fault: spare_layout_bank spare_layout_top ## spare_nearest, spare_table and spare_check must see planted used spares in a copy of the top
	mkdir -p $(SPARE_FAULT)
	SPARE_DB=$(SPARE_DB_top) SPARE_FAULT_DB=$(SPARE_FAULT)/jpm_top.odb SPARE_FAULT_LIST=$(SPARE_FAULT)/planted \
	  SPARE_FAULT_GROUP=$(SPARE_FAULT_GROUP) SPARE_FAULT_OTHER=$(SPARE_FAULT_OTHER) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/plant_used_spare.tcl > $(SPARE_FAULT)/plant.log 2>&1 || \
	  { tail -5 $(SPARE_FAULT)/plant.log; exit 1; }
	@grep '^planted:' $(SPARE_FAULT)/plant.log
	$(MAKE) --no-print-directory spare_layout_top SPARE_DB_top=$(SPARE_FAULT)/jpm_top.odb SPARE_BUILD=$(SPARE_FAULT)
	PYTHON_EXE=$(PYTHON_EXE) scripts/spare_used_fault.sh $(SPARE_BUILD)/jpm_bank $(SPARE_BUILD)/jpm_top $(SPARE_FAULT)

# ======================================================================
# Coverage
# ======================================================================

spare_coverage: ## every standard cell of both levels of SPARE_COVER_VARIANT within SPARE_COVER_UM of a serving spare group
	@status=0; \
	for level in bank top; do \
	  $(MAKE) --no-print-directory spare_coverage_$$level || status=1; \
	done; \
	exit $$status

spare_coverage_bank spare_coverage_top: spare_coverage_%:
	$(MAKE) --no-print-directory spare_layout_$* SPARE_DB_$*=$(SPARE_COVER_DB_$*) SPARE_BUILD=$(SPARE_COVER_BUILD)
	$(PYTHON_EXE) scripts/spare_coverage.py --limit $(SPARE_COVER_UM) $(SPARE_COVER_BUILD)/jpm_$*

# Release 1.2's bank keeps its groups beside the controller and the
# lanes, so that its far logic lies several hundred microns from one
SPARE_COVER_FAULT_DB ?= $(SPARE_DB_bank)
SPARE_COVER_FAULT    := $(SPARE_BUILD)/cover/fault

spare_coverage_fault: ## the coverage check must fail on release 1.2's bank
	$(MAKE) --no-print-directory spare_layout_bank SPARE_DB_bank=$(SPARE_COVER_FAULT_DB) SPARE_BUILD=$(SPARE_COVER_FAULT)
	scripts/expect_failure.sh spare_coverage_fault $(SPARE_COVER_FAULT)/check.log \
	  "worst [0-9.]+ um .*, [1-9][0-9]* tiles over $(SPARE_COVER_UM) um" \
	  $(PYTHON_EXE) scripts/spare_coverage.py --limit $(SPARE_COVER_UM) $(SPARE_COVER_FAULT)/jpm_bank
	@echo "spare_coverage_fault: PASS"
