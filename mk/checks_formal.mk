# ----------------------------------------------------------------------
# checks_formal.mk    proofs of the scoreboard check
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

FORMAL_DIR        = build/checks/formal
SCOREBOARD_SOURCE = rtl_125/jpm_scoreboard.sv
SCOREBOARD_DEPTH ?= 24

# Bad input of the proof: a copy of the scoreboard whose entries compare
# their current address, not alloc_index, at their allocation
SCOREBOARD_FAULT  = $(FORMAL_DIR)/fault_source/jpm_scoreboard.sv

FORMAL_ENV = CHECK_TIMEOUT=$(CHECK_TIMEOUT) SB_DEPTH=$(SCOREBOARD_DEPTH)

# ======================================================================
# Targets
# ======================================================================

.PHONY: check_scoreboard check_scoreboard_fault

check_scoreboard: ## proof that the scoreboard hold equals a compare with every live entry
	$(FORMAL_ENV) scripts/scoreboard_proof.sh $(SCOREBOARD_SOURCE) $(FORMAL_DIR)/proof

check_scoreboard_fault: ## check_scoreboard must fail on a scoreboard whose new entries keep a stale match
	mkdir -p $(dir $(SCOREBOARD_FAULT))
	sed 's/entry_addr_next\[entry\]  = allocate ? alloc_index\[8:0\] : entry_addr\[entry\];/entry_addr_next[entry]  = entry_addr[entry];/' \
	  $(SCOREBOARD_SOURCE) > $(SCOREBOARD_FAULT)
	! cmp -s $(SCOREBOARD_SOURCE) $(SCOREBOARD_FAULT)
	@status=0; \
	scripts/expect_failure.sh "check_scoreboard_fault: proof of a stale match" $(FORMAL_DIR)/fault_prove.log \
	  "failed assertion .*hold_equals_direct" \
	  env $(FORMAL_ENV) CHECK_NAME=check_scoreboard_fault scripts/scoreboard_proof.sh $(SCOREBOARD_FAULT) \
	  $(FORMAL_DIR)/fault_prove prove || status=1; \
	scripts/expect_failure.sh "check_scoreboard_fault: trace of a stale match" $(FORMAL_DIR)/fault_trace.log \
	  "trace ended with FAIL" \
	  env $(FORMAL_ENV) CHECK_NAME=check_scoreboard_fault scripts/scoreboard_proof.sh $(SCOREBOARD_FAULT) \
	  $(FORMAL_DIR)/fault_trace trace || status=1; \
	grep -q 'failed assertion .*hold_equals_direct' $(FORMAL_DIR)/fault_trace/proof.log || status=1; \
	[ $$status -eq 0 ] || { echo "check_scoreboard_fault: FAIL"; exit 1; }; \
	echo "check_scoreboard_fault: PASS"
