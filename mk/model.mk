# ----------------------------------------------------------------------
# model.mk    Murphi protocol models, run outside CI
# ----------------------------------------------------------------------

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      := gcc -O2 -mcx16
RUMUR         := rumur

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# Each run is NAME:MODEL:CONSTANTS:EXPECTED. CONSTANTS override the
# model's own values. EXPECTED is "pass", or a fragment of the error that
# a seeded fault must produce, with underscores for spaces.

MODEL_SLOT_RUNS := \
  slots_d2:jpm_slots.m:PRED_STAGES=2:pass \
  slots_d3:jpm_slots.m:PRED_STAGES=3:pass \
  slots_d4:jpm_slots.m:PRED_STAGES=4:pass \
  slots_fill_d2:jpm_slots.m:ADDRESSES=5,WATCH_RHYTHM=false,PRED_STAGES=2:pass \
  slots_fill_d3:jpm_slots.m:ADDRESSES=5,WATCH_RHYTHM=false,PRED_STAGES=3:pass \
  slots_fill_d4:jpm_slots.m:ADDRESSES=5,WATCH_RHYTHM=false,PRED_STAGES=4:pass

MODEL_MESSAGE_RUNS := \
  messages_traffic:jpm_messages.m:PARTICLES=2,RESETS=0:pass \
  messages_resets:jpm_messages.m:PARTICLES=1,RESETS=1,FIFO_DEPTH=2:pass

# The flush runs with CORE_FASTER=false let the core clock run at any
# ratio to the fabric clock.
MODEL_FLUSH_RUNS := \
  flush_fabric:jpm_flush.m:FABRIC_RESETS=1,CORE_RESETS=0,CORE_FASTER=true:pass \
  flush_core:jpm_flush.m:FABRIC_RESETS=0,CORE_RESETS=1,CORE_FASTER=true:pass \
  flush_fabric_twice:jpm_flush.m:FABRIC_RESETS=2,CORE_RESETS=0,CORE_FASTER=true:pass \
  flush_core_twice:jpm_flush.m:FABRIC_RESETS=0,CORE_RESETS=2,CORE_FASTER=true:pass \
  flush_both:jpm_flush.m:FABRIC_RESETS=1,CORE_RESETS=1,CORE_FASTER=true:pass \
  flush_fabric_any_ratio:jpm_flush.m:FABRIC_RESETS=1,CORE_RESETS=0,CORE_FASTER=false:pass \
  flush_core_any_ratio:jpm_flush.m:FABRIC_RESETS=0,CORE_RESETS=1,CORE_FASTER=false:pass \
  flush_fabric_twice_any_ratio:jpm_flush.m:FABRIC_RESETS=2,CORE_RESETS=0,CORE_FASTER=false:pass \
  flush_core_twice_any_ratio:jpm_flush.m:FABRIC_RESETS=0,CORE_RESETS=2,CORE_FASTER=false:pass \
  flush_both_any_ratio:jpm_flush.m:FABRIC_RESETS=1,CORE_RESETS=1,CORE_FASTER=false:pass

MODEL_FAULT_RUNS := \
  slots_fault1:jpm_slots.m:ADDRESSES=5,WATCH_RHYTHM=false,FAULT=1:output_register_overwritten \
  slots_fault2:jpm_slots.m:FAULT=2:sweep_ended_with_a_particle_not_sent \
  slots_fault3:jpm_slots.m:FAULT=3:every_address_of_a_running_sweep \
  slots_fault4:jpm_slots.m:FAULT=4:read_and_write_in_one_cycle \
  messages_fault1:jpm_messages.m:RESETS=0,FAULT=1:ingest_writes_a_buffer \
  messages_fault2:jpm_messages.m:RESETS=0,FAULT=2:without_a_free_record_slot \
  messages_fault3:jpm_messages.m:PARTICLES=1,RESETS=1,FAULT=3:record_started_in_the_middle_of_a_packet \
  messages_fault4:jpm_messages.m:RESETS=0,FAULT=4:stale_read \
  messages_fault5:jpm_messages.m:PARTICLES=1,RESETS=1,FAULT=5:sweep_pending_only_for_a_sweep \
  messages_fault6:jpm_messages.m:RESETS=0,FAULT=6:BIST_start_with_the_write-back_path_in_use \
  messages_fault7:jpm_messages.m:PARTICLES=1,RESETS=1,FAULT=7:core_leaves_its_flush_before_the_fabric \
  messages_fault8:jpm_messages.m:PARTICLES=1,RESETS=1,FAULT=8:bank_write_is_still_in_flight \
  flush_fault1:jpm_flush.m:FABRIC_RESETS=1,CORE_FASTER=true,FAULT=1:core_side_leaves_its_flush_before \
  flush_fault2:jpm_flush.m:FABRIC_RESETS=1,COMMANDS=0,CORE_FASTER=true,FAULT=2:core_side_leaves_its_flush_before \
  flush_fault3:jpm_flush.m:FABRIC_RESETS=1,CORE_FASTER=true,FAULT=3:sweep_start_lost \
  flush_fault4:jpm_flush.m:FABRIC_RESETS=1,COMMANDS=1,CORE_FASTER=true,FAULT=4:holds_no_new_command \
  flush_fault5:jpm_flush.m:FABRIC_RESETS=1,CORE_FASTER=false,FAULT=5:fabric_side_leaves_its_flush_before \
  flush_fault6:jpm_flush.m:FABRIC_RESETS=0,CORE_RESETS=1,CORE_FASTER=false,FAULT=6:stopped_by_a_core_reset_recorded \
  flush_fault7:jpm_flush.m:FABRIC_RESETS=1,CORE_FASTER=false,FAULT=7:sweep_start_lost

# ----------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------

# One run: set the constants, generate and compile the verifier, run it
# under the time limit, and compare the outcome with the expected one. A
# timeout or a build failure counts as a failure.
define model_runner
run_one() {
  IFS=':' read -r name model constants expected <<< "$$1"
  expected=$${expected//_/ }
  out=$(MODEL_OUT)/$$name
  cp $(MODEL_SRC)/$$model $$out.m
  for setting in $${constants//,/ }; do
    key=$${setting%%=*}
    value=$${setting#*=}
    sed -i "s/^\(  $$key *: *\)[^;]*;/\1$$value;/" $$out.m
    if ! grep -q "^  $$key *: *$$value;" $$out.m; then
      echo "FAIL  $$name  constant $$key not found"
      return 1
    fi
  done
  if ! $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
       --output $$out.c $$out.m > $$out.build.log 2>&1 ||
     ! $(MODEL_CC) -o $$out $$out.c -lpthread >> $$out.build.log 2>&1; then
    echo "FAIL  $$name  verifier did not build, see $$out.build.log"
    return 1
  fi
  start=$$(date +%s)
  timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1
  status=$$?
  seconds=$$(( $$(date +%s) - start ))
  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$out.log | tail -1 | cut -d' ' -f1)
  if [ $$status -eq 124 ]; then
    echo "FAIL  $$name  past $(MODEL_LIMIT) s"
    return 1
  fi
  if [ "$$expected" = pass ]; then
    if [ $$status -eq 0 ] && grep -q 'No error found' $$out.log; then
      echo "PASS  $$name  $$states states  $$seconds s"
      return 0
    fi
    echo "FAIL  $$name  see $$out.log"
    return 1
  fi
  if [ $$status -ne 0 ] && grep -q "$$expected" $$out.log; then
    echo "PASS  $$name  fault caught ($$expected)  $$seconds s"
    return 0
  fi
  echo "FAIL  $$name  fault not caught, see $$out.log"
  return 1
}
endef
export model_runner

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: model model-slots model-messages model-flush model-faults

model: model-slots model-messages model-flush model-faults  ## Murphi models and their seeded faults

model-slots model-messages model-flush model-faults: model-%:
	@mkdir -p $(MODEL_OUT)
	@eval "$$model_runner"; \
	failed=0; \
	for run in $(MODEL_RUNS_$*); do \
	  run_one "$$run" || failed=1; \
	done; \
	exit $$failed

MODEL_RUNS_slots    = $(MODEL_SLOT_RUNS)
MODEL_RUNS_messages = $(MODEL_MESSAGE_RUNS)
MODEL_RUNS_flush    = $(MODEL_FLUSH_RUNS)
MODEL_RUNS_faults   = $(MODEL_FAULT_RUNS)
