# ----------------------------------------------------------------------
# checks_flat.mk    flat timing of the top with its four banks
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

FLAT_TOP_RESULTS  ?= build/flow/jpm_top/results/ihp-sg13g2/jpm_top/eco
FLAT_BANK_RESULTS ?= build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/eco

# Final netlists and each corner's extraction, as bank_extract and
# top_extract write them
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_TOP_RESULTS)/6_final_slow.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_TOP_RESULTS)/6_final_fast.spef
FLAT_TOP_SPEF_TYP  ?= $(FLAT_TOP_RESULTS)/6_final_typ.spef

FLAT_BANK_NETLIST   ?= $(FLAT_BANK_RESULTS)/6_final.v
FLAT_BANK_SPEF_SLOW ?= $(FLAT_BANK_RESULTS)/6_final_slow.spef
FLAT_BANK_SPEF_FAST ?= $(FLAT_BANK_RESULTS)/6_final_fast.spef
FLAT_BANK_SPEF_TYP  ?= $(FLAT_BANK_RESULTS)/6_final_typ.spef

# The top's constraints by mode, and the cycles that the scoreboard
# check takes, constraints/jpm_top_125 and 2 for release 2.0
export FLAT_SDC_DIR      ?= constraints/jpm_top
export FLAT_CHECK_CYCLES ?= 1

FLAT_MODES           ?= func shift mbist
FLAT_CORNERS         ?= slow fast typ
FLAT_JOBS            ?= 2
FLAT_UNANNOTATED_MAX ?= 0

# FLAT_DEV_TOP_DB is emptied, so that no run from make estimates the
# top's parasitics
FLAT_ENV = CHECK_TIMEOUT=$(CHECK_TIMEOUT) FLAT_DEV_TOP_DB= \
  FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_JOBS=$(FLAT_JOBS) \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
  FLAT_TOP_SPEF_TYP=$(FLAT_TOP_SPEF_TYP) FLAT_BANK_SPEF_SLOW=$(FLAT_BANK_SPEF_SLOW) \
  FLAT_BANK_SPEF_FAST=$(FLAT_BANK_SPEF_FAST) FLAT_BANK_SPEF_TYP=$(FLAT_BANK_SPEF_TYP)

# ======================================================================
# Targets
# ======================================================================

.PHONY: check_flat_timing check_flat_timing_fault

check_flat_timing: ## flat timing of the routed top and banks, every mode and corner
	$(FLAT_ENV) scripts/flat_timing.sh

# Each bad input must fail the check for its own reason. The bank's
# clock tree buffers swapped for delay cells put about a nanosecond
# between top and bank registers, which hold at the fast corner can't
# absorb. The crossings bounded at 8 ns, as releases 1.0 to 1.2 first
# had them, leave too little of the core period for the skew between a
# Gray count's bits at slow.
FLAT_FAULT ?= build/flat/fault

check_flat_timing_fault: ## flat timing must fail on a missing or unset SPEF, an unknown cell, a slowed bank clock, an unmatched SDC name and an 8 ns crossing bound
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)/sdc
	sed -E 's/^ sg13g2_buf_[0-9]+ (clkbuf_)/ sg13g2_dlygate4sd3_1 \1/' $(FLAT_BANK_NETLIST) >$(FLAT_FAULT)/slow_clock.v
	sed -E '0,/^ sg13g2_buf_1 /s// sg13g2_buf_99 /' $(FLAT_BANK_NETLIST) >$(FLAT_FAULT)/unknown_cell.v
	cp $(FLAT_SDC_DIR)/*.sdc $(FLAT_FAULT)/sdc/
	echo 'set_case_analysis 0 [get_pins u_scoreboard/no_such_pin]' >>$(FLAT_FAULT)/sdc/func.sdc
	mkdir -p $(FLAT_FAULT)/sdc_8ns
	cp $(FLAT_SDC_DIR)/*.sdc $(FLAT_FAULT)/sdc_8ns/
	printf '%s\n' 'set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]' \
	  'set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]' \
	  >>$(FLAT_FAULT)/sdc_8ns/func.sdc
	@set -u; failed=0; \
	for fault in "missing top SPEF|FLAT_TOP_SPEF_FAST=$(FLAT_FAULT)/none.spef|file $(FLAT_FAULT)/none.spef not found" \
	             "unset bank SPEF|FLAT_BANK_SPEF_FAST=|no bank SPEF for the fast corner" \
	             "unknown cell|FLAT_BANK_NETLIST=$(FLAT_FAULT)/unknown_cell.v|sg13g2_buf_99" \
	             "slowed bank clock|FLAT_BANK_NETLIST=$(FLAT_FAULT)/slow_clock.v|FLAT FAIL: (setup|hold) slack" \
	             "unmatched SDC name|FLAT_SDC_DIR=$(FLAT_FAULT)/sdc|no_such_pin" \
	             "crossing bound of 8 ns|FLAT_SDC_DIR=$(FLAT_FAULT)/sdc_8ns FLAT_CORNERS=slow|two bits can be in flight under the 8.000 ns bound"; do \
	  IFS='|' read -r name setting reason <<<"$$fault"; \
	  log=$(FLAT_FAULT)/$${name// /_}.log; \
	  if env $(FLAT_ENV) FLAT_MODES=func FLAT_CORNERS=fast FLAT_OUT=$(FLAT_FAULT)/$${name// /_} $$setting \
	     scripts/flat_timing.sh >$$log 2>&1; then \
	    echo "check_flat_timing_fault: $$name: passed, but must fail"; failed=1; \
	  elif ! grep -qE "$$reason" $$log; then \
	    echo "check_flat_timing_fault: $$name: failed without '$$reason' (log $$log)"; failed=1; \
	  else \
	    echo "check_flat_timing_fault: $$name: fails as it must"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "check_flat_timing_fault: FAIL"; exit 1; }; \
	echo "check_flat_timing_fault: PASS"

# ======================================================================
# Liberty revisions
# ======================================================================

# The flow platform's standard-cell Liberty, which the flow and sign-off
# read, against the PDK's own later revision, on the same netlists and
# SPEF. Analysis only: the design is not closed against the later one.
LIBERTY_FLOW_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBERTY_PDK_DIR  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
LIBERTY_MODES    ?= func shift mbist
LIBERTY_CORNERS  ?= slow fast
LIBERTY_JOBS     ?= 4

.PHONY: liberty_compare
liberty_compare: ## worst setup and hold of flat timing with the platform's and the PDK's standard-cell Liberty, side by side
	$(FLAT_ENV) FLAT_JOBS=$(LIBERTY_JOBS) LIBERTY_DIRS="$(LIBERTY_FLOW_DIR) $(LIBERTY_PDK_DIR)" \
	  LIBERTY_MODES="$(LIBERTY_MODES)" LIBERTY_CORNERS="$(LIBERTY_CORNERS)" scripts/liberty_compare.sh
