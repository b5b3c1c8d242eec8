#!/usr/bin/env bash
# ----------------------------------------------------------------------
# current_density.sh    supply current density of both levels
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_current_density
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

MODE=${1:-check}
OUT=${CURRENT_OUT:-build/checks/current}
BANK_IR=${CURRENT_BANK_IR:-build/signoff/jpm_bank/ir}
TOP_IR=${CURRENT_TOP_IR:-build/signoff/jpm_top/ir}
TECH_LEF=${CURRENT_TECH_LEF:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef}
LIMIT_PCT=${CURRENT_LIMIT_PCT:?limit CURRENT_LIMIT_PCT not set}

# Layers without a limit, as LAYER=reason entries separated by semicolons
exempt=()
IFS=';' read -r -a entries <<<"${CURRENT_EXEMPT:-}"
for entry in "${entries[@]}"; do
  if [ -n "${entry// /}" ]; then
    exempt+=(--exempt "$entry")
  fi
done

need_tool python3 openroad
need_file "$TECH_LEF"

density() {
  local level=$1
  local ir=$2
  local lef=$3
  python3 scripts/current_density.py --level "$level" --ir "$ir" --lef "$lef" \
    --work "$OUT/work/$level" --limit-pct "$LIMIT_PCT" "${exempt[@]}"
}

# ======================================================================
# Both levels
# ======================================================================

if [ "$MODE" = check ]; then
  mkdir -p "$OUT"
  status=0
  density jpm_bank "$BANK_IR" "$TECH_LEF" 2>&1 | tee "$OUT/jpm_bank.log" || status=1
  density jpm_top "$TOP_IR" "$TECH_LEF" 2>&1 | tee "$OUT/jpm_top.log" || status=1
  [ "$status" -eq 0 ] || check_fail "see $OUT/jpm_bank.log and $OUT/jpm_top.log"
  echo "$CHECK_NAME: PASS"
  exit 0
fi
[ "$MODE" = fault ] || check_fail "unknown mode $MODE (check or fault)"

# ======================================================================
# Bad inputs
# ======================================================================

# Each case copies the bank's run, spoils one input, and must fail with
# its own message. The untouched copy must not show any of the messages.
RUN=$(dirname "$BANK_IR")
need_file "$RUN/report.json" "$RUN/activity/run.log" "$RUN/activity/run.log.cmd" "$BANK_IR/VDD.current.csv"
FAULTS=$OUT/fault

copy_run() {
  local case=$1
  rm -rf "${FAULTS:?}/$case"
  mkdir -p "$FAULTS/$case/ir" "$FAULTS/$case/activity"
  cp "$RUN/report.json" "$FAULTS/$case/"
  cp "$RUN/activity/run.log" "$RUN/activity/run.log.cmd" "$FAULTS/$case/activity/"
  cp "$BANK_IR"/*.current.csv "$BANK_IR"/*.log "$FAULTS/$case/ir/"
}

expect() {
  local case=$1
  local message=$2
  local lef=${3:-$TECH_LEF}
  local log=$FAULTS/$case.log
  if density "fault_$case" "$FAULTS/$case/ir" "$lef" >"$log" 2>&1; then
    check_fail "case $case passed (log $log)"
  fi
  grep -qE -- "$message" "$log" || check_fail "case $case failed without '$message' (log $log)"
  echo "$CHECK_NAME: case $case failed as expected: $(grep -m1 -E -- "$message" "$log")"
}

messages=("above $LIMIT_PCT%" "cannot read" "Via2 has no DCCURRENTDENSITY" "no current file")

copy_run untouched
log=$FAULTS/untouched.log
density fault_untouched "$FAULTS/untouched/ir" "$TECH_LEF" >"$log" 2>&1 || true
grep -q '^FIGURE current_density_pct_max' "$log" || check_fail "the untouched copy gave no figure (log $log)"
for message in "${messages[@]}"; do
  if grep -qE -- "$message" "$log"; then
    check_fail "the untouched copy already shows '$message' (log $log)"
  fi
done

# Via row with the largest current, ten thousand times over
copy_run via_current
file=$FAULTS/via_current/ir/VDD.current.csv
line=$(awk -F, 'NR > 1 && $1 != $4 && $7 + 0 > most { most = $7 + 0; found = NR } END { print found + 0 }' "$file")
[ "$line" -gt 0 ] || check_fail "no via row in $file"
awk -F, -v OFS=, -v line="$line" 'NR == line { $7 = sprintf("%.3e", $7 * 1e4) } { print }' "$file" >"$file.new"
mv "$file.new" "$file"
expect via_current "${messages[0]}"

# Current that is not a number
copy_run unreadable
file=$FAULTS/unreadable/ir/VSS.current.csv
awk -F, -v OFS=, 'NR == 10 { $7 = "2.1e-0S" } { print }' "$file" >"$file.new"
mv "$file.new" "$file"
expect unreadable "${messages[1]}"

# Technology LEF without the Via2 limit
copy_run no_limit
awk '/^LAYER Via2/ { inside = 1 } inside && /DCCURRENTDENSITY/ { next } /^END Via2/ { inside = 0 } { print }' \
  "$TECH_LEF" >"$FAULTS/no_limit/tech.lef"
expect no_limit "${messages[2]}" "$FAULTS/no_limit/tech.lef"

# One net's file missing
copy_run missing_file
rm "$FAULTS/missing_file/ir/VSS.current.csv"
expect missing_file "${messages[3]}"

echo "$CHECK_NAME: PASS: every bad input failed"
