#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bank_control_faults.sh    bank control check on its bad inputs
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_bank_control_fault
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# Each case is a file of tests/cases/bank_control: a header, an
# "Expect: TEXT" line that the check's failure must hold, and a patch on
# the bank's RTL for the copy
OUT=${BANK_CONTROL_FAULT_OUT:-build/checks/bank_control_fault}
CASES=${BANK_CONTROL_CASES:-$(ls tests/cases/bank_control/*.patch)}
DESIGN=$CHECK_DESIGN

need_tool patch
need_file "$DESIGN" scripts/bank_control.sh
rtl_dir=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["files"][0]))' "$DESIGN") \
  || check_fail "$DESIGN cannot be read"

# ======================================================================
# Cases
# ======================================================================

failed=0
for case_file in $CASES; do
  need_file "$case_file"
  name=$(basename "$case_file" .patch)
  copy=$OUT/$name
  expect=$(sed -n 's/^Expect: //p' "$case_file")
  [ -n "$expect" ] || check_fail "$case_file has no Expect line"

  # Copy of the RTL with the fault, and a design file that names it
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl_dir" "$copy/"
  patch -p1 -s --batch -d "$copy" < "$case_file" || check_fail "$case_file does not apply"
  sed "s|\"$rtl_dir/|\"$copy/$rtl_dir/|g" "$DESIGN" > "$copy/design.json"
  grep -q "$copy/$rtl_dir/" "$copy/design.json" || check_fail "no file of $copy named in $copy/design.json"

  scripts/expect_failure.sh "$name" "$copy/check.log" "$expect" \
    env CHECK_DESIGN="$copy/design.json" BANK_CONTROL_OUT="$copy/run" scripts/bank_control.sh || failed=1
done

[ "$failed" -eq 0 ] || check_fail "some bad inputs were not caught as expected"
echo "$CHECK_NAME: PASS: every bad input failed with its message"
