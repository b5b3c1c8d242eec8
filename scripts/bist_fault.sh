#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bist_fault.sh    BIST check must fail on a stuck-at macro output
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_bist_fault
source scripts/check_common.sh

FAULT=${BIST_FAULT:?BIST_FAULT not set}
OUT=${BIST_OUT:-build/checks/bist}
mkdir -p "$OUT"
log=$OUT/check_fault.log

# The BIST check itself, which must fail and name the faulty macro alone
if scripts/bist_netlist.sh >"$log" 2>&1; then
  cat "$log"
  check_fail "check_bist passed with A_DOUT[${BIST_FAULT_BIT:-0}] of $FAULT stuck"
fi
cat "$log"

grep -q "^BIST FAULT " "$log" || check_fail "the fault was never applied"
grep -q "^BIST MACRO $FAULT FAIL " "$log" || check_fail "$FAULT is not reported as failing"
others=$(grep '^BIST MACRO ' "$log" | grep -v "^BIST MACRO $FAULT " | grep -c ' FAIL ' || true)
[ "$others" -eq 0 ] || check_fail "$others macros without the fault also fail"
grep -q "^check_bist: FAIL: macros failed: $FAULT$" "$log" || check_fail "check_bist failed for another reason"

echo "$CHECK_NAME: PASS: check_bist fails on $FAULT and on no other macro"
