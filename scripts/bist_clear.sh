#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bist_clear.sh    BIST_DONE clear after a failing BIST run
# ----------------------------------------------------------------------
set -euo pipefail
shopt -s inherit_errexit
cd "$(dirname "$0")/.."

CHECK_NAME=check_bist_clear
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

OUT=${BIST_CLEAR_OUT:-build/checks/bist_clear}
RUNS=${BIST_CLEAR_RUNS:?BIST_CLEAR_RUNS not set}
SOURCE=${BIST_CLEAR_BENCH:?BIST_CLEAR_BENCH not set}
FAULT=${BIST_FAULT:?BIST_FAULT not set}
FAULT_BIT=${BIST_FAULT_BIT:?BIST_FAULT_BIT not set}
FAULT_VALUE=${BIST_FAULT_VALUE:?BIST_FAULT_VALUE not set}
ID=${EXPECTED_ID:?EXPECTED_ID not set}
MACROS=18

# Release 1.2's BIST bench, from the patched copy
bench="$SOURCE/tests/common/jpm_host_if.sv $SOURCE/tests/bist/jpm_bist_pkg.sv $SOURCE/tests/bist/jpm_bist_probe_1p.sv"
bench="$bench $SOURCE/tests/bist/jpm_bist_probe_2p.sv $SOURCE/tests/bist/jpm_bist_tb.sv"

need_tool verilator
# shellcheck disable=SC2086
need_file $bench $(sram_models)
grep -q 'STATUS_CLEAR' "$SOURCE/tests/bist/jpm_bist_tb.sv" || check_fail "the bench in $SOURCE has no STATUS_CLEAR case"

# ======================================================================
# One run
# ======================================================================

# Design of a run: the RTL of CHECK_DESIGN, or the final netlists
design_sources() {
  local run=$1
  local top
  local bank
  local files
  local models
  case $run in
    rtl)
      files=$(design_files)
      echo "tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v $files"
      ;;
    netlist)
      top=$(level_netlist "${BIST_TOP_NETLIST:?BIST_TOP_NETLIST not set}" "$OUT/netlist" jpm_top)
      bank=$(level_netlist "${BIST_BANK_NETLIST:?BIST_BANK_NETLIST not set}" "$OUT/netlist" jpm_bank)
      check_chip_netlists "$top" "$bank"
      models=$(netlist_cell_models "$OUT/cells")
      echo "$models $bank $top"
      ;;
    *)
      check_fail "unknown run $run, not rtl or netlist"
      ;;
  esac
}

clear_run() {
  local run=$1
  local dir=$OUT/$run
  local sources
  local stamp
  local log=$dir/run.log
  local failed
  local errors

  sources=$(design_sources "$run")
  # shellcheck disable=SC2086
  need_file $sources
  case $run in
    rtl)     echo "$CHECK_NAME: rtl: RTL of $CHECK_DESIGN, ID $ID" ;;
    netlist) echo "$CHECK_NAME: netlist: top $BIST_TOP_NETLIST, bank $BIST_BANK_NETLIST, ID $ID" ;;
  esac

  # shellcheck disable=SC2086
  stamp="$sources $(stat -c %Y "$0" $sources $bench | tr '\n' ' ')"
  if [ ! -x "$dir/obj/sim" ] || [ "$(cat "$dir/build.stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$dir/obj" "$dir/build.stamp"
    # shellcheck disable=SC2086
    verilator_build "$dir" jpm_bist_tb -GCORE_PERIOD="$CHECK_CORE_PERIOD" $(sram_models) $sources $bench
    echo "$stamp" > "$dir/build.stamp"
  fi

  run_logged "$log" "$dir/obj/sim" "+expected_id=$ID" \
    "+bist_fault=$FAULT" "+bist_fault_bit=$FAULT_BIT" "+bist_fault_value=$FAULT_VALUE"
  grep -E '^(BIST (FAULT|ERROR)|FIGURE) ' "$log" | sed "s/^/$run: /" || true

  # The failing run itself
  grep -q '^BIST FAULT ' "$log" || check_fail "$run: the fault on $FAULT was not applied"
  [ "$(grep -c '^BIST MACRO ' "$log" || true)" -eq "$MACROS" ] || check_fail "$run: no verdict for each of $MACROS macros"
  grep -q "^BIST MACRO $FAULT FAIL " "$log" || check_fail "$run: $FAULT is not reported as failing"
  failed=$(grep '^BIST MACRO ' "$log" | grep -v "^BIST MACRO $FAULT " | grep ' FAIL ' | cut -d' ' -f3 | tr '\n' ' ' || true)
  [ -z "$failed" ] || check_fail "$run: macros without the fault also fail: ${failed% }"

  # The clear and the reads after it
  grep -q '^FIGURE bist_clear_status ' "$log" || check_fail "$run: the bench did not reach the clear"
  errors=$(grep -c '^BIST ERROR ' "$log" || true)
  if [ "$errors" -ne 0 ]; then
    check_fail "$run: bench errors $errors, the first: $(grep -m1 '^BIST ERROR ' "$log" | cut -d' ' -f3-)"
  fi

  echo "$CHECK_NAME: $run: pass, $(sed -n 's/^FIGURE bist_status /STATUS /p' "$log") before and" \
    "$(sed -n 's/^FIGURE bist_clear_status //p' "$log") after the clear," \
    "BIST_RESULT $(sed -n 's/^FIGURE bist_clear_result //p' "$log") kept"
}

# ======================================================================
# Runs and verdict
# ======================================================================

# shellcheck disable=SC2086
[ "$(echo $RUNS | wc -w)" -gt 0 ] || check_fail "no run in BIST_CLEAR_RUNS"
mkdir -p "$OUT"
missed=""
for run in $RUNS; do
  # Each run in a subshell of its own, so that a failed run stops only
  # itself. The subshell is not tested by || or if, since either would
  # switch off errexit inside it.
  set +e
  ( set -e; clear_run "$run" )
  status=$?
  set -e
  [ "$status" -eq 0 ] || missed="$missed $run"
done

[ -z "$missed" ] || check_fail "failed on${missed}"
echo "$CHECK_NAME: PASS: $RUNS"
