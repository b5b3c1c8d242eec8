#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bist_netlist.sh    memory BIST of all 18 macros on final netlists
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_bist
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# Each netlist may also be given as a database, which is written out
OUT=${BIST_OUT:-build/checks/bist}
TOP_GIVEN=${BIST_TOP_NETLIST:?BIST_TOP_NETLIST not set}
BANK_GIVEN=${BIST_BANK_NETLIST:?BIST_BANK_NETLIST not set}
FAULT=${BIST_FAULT:-}
FAULT_BIT=${BIST_FAULT_BIT:-0}
FAULT_VALUE=${BIST_FAULT_VALUE:-1}
ID=${EXPECTED_ID:?EXPECTED_ID not set}
MACROS=18

need_tool verilator yosys
mkdir -p "$OUT"
top=$(level_netlist "$TOP_GIVEN" "$OUT" jpm_top)
bank=$(level_netlist "$BANK_GIVEN" "$OUT" jpm_bank)
check_chip_netlists "$top" "$bank"
models=$(netlist_cell_models "$OUT/cells")
bench="tests/common/jpm_host_if.sv tests/bist/jpm_bist_pkg.sv tests/bist/jpm_bist_probe_1p.sv tests/bist/jpm_bist_probe_2p.sv tests/bist/jpm_bist_tb.sv"

# shellcheck disable=SC2086
need_file $models $(sram_models) $bench
echo "$CHECK_NAME: top $top"
echo "$CHECK_NAME: bank $bank"

# ======================================================================
# Build and run
# ======================================================================

# The build is kept between runs with and without a fault, since only
# plusargs differ.
stamp="$top $bank $(stat -c %Y "$0" "$top" "$bank" $bench | tr '\n' ' ')"
if [ ! -x "$OUT/obj/sim" ] || [ "$(cat "$OUT/build.stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$OUT/obj" "$OUT/build.stamp"
  # shellcheck disable=SC2086
  verilator_build "$OUT" jpm_bist_tb -GCORE_PERIOD="$CHECK_CORE_PERIOD" $models $(sram_models) $bank $top $bench
  echo "$stamp" > "$OUT/build.stamp"
fi

plusargs=("+expected_id=$ID")
if [ -n "$FAULT" ]; then
  plusargs+=("+bist_fault=$FAULT" "+bist_fault_bit=$FAULT_BIT" "+bist_fault_value=$FAULT_VALUE")
  echo "$CHECK_NAME: A_DOUT[$FAULT_BIT] of $FAULT stuck at $FAULT_VALUE"
fi
log=$OUT/run${FAULT:+_fault}.log
run_logged "$log" "$OUT/obj/sim" "${plusargs[@]}"

# ======================================================================
# Verdict
# ======================================================================

grep -E '^(BIST|FIGURE) ' "$log" || true

if [ -n "$FAULT" ] && ! grep -q '^BIST FAULT ' "$log"; then
  check_fail "the fault on $FAULT was not applied"
fi
passed=$(sed -n 's/^FIGURE bist_macros_passed \([0-9][0-9]*\)$/\1/p' "$log")
[ -n "$passed" ] || check_fail "no figure bist_macros_passed in $log"
lines=$(grep -c '^BIST MACRO ' "$log" || true)
[ "$lines" -eq "$MACROS" ] || check_fail "$lines macro verdicts in $log, not $MACROS"

failed=$(sed -n 's/^BIST MACRO \([^ ]*\) FAIL .*/\1/p' "$log" | tr '\n' ' ')
[ -z "$failed" ] || check_fail "macros failed: ${failed% }"
grep -q '^BIST ERROR' "$log" && check_fail "the bench reports errors"
grep -q '^BIST PASS$' "$log" || check_fail "no verdict in $log"
[ "$passed" -eq "$MACROS" ] || check_fail "$passed of $MACROS macros passed"

echo "$CHECK_NAME: PASS: BIST passed on all $passed macros"
