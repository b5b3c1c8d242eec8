#!/usr/bin/env bash
# ----------------------------------------------------------------------
# liberty_compare.sh    flat timing with two standard-cell Liberty revisions
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=liberty_compare
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# Netlists, SPEF files and jobs are flat timing's own settings
OUT=${LIBERTY_OUT:-build/flat/liberty}
read -r -a library_dirs <<<"${LIBERTY_DIRS:?LIBERTY_DIRS not set}"
MODES=${LIBERTY_MODES:-func shift mbist}
CORNERS=${LIBERTY_CORNERS:-slow fast}
SDC_DIR=${FLAT_SDC_DIR:-constraints/jpm_top}

[ "${#library_dirs[@]}" -eq 2 ] || check_fail "LIBERTY_DIRS names ${#library_dirs[@]} folders, not 2"

modes=()
for mode in $MODES; do
  if [ -f "$SDC_DIR/$mode.sdc" ]; then
    modes+=("$mode")
  else
    echo "$CHECK_NAME: mode $mode left out, $SDC_DIR/$mode.sdc does not exist"
  fi
done
[ "${#modes[@]}" -gt 0 ] || check_fail "no mode has an SDC in $SDC_DIR"

# ======================================================================
# Flat timing
# ======================================================================

# Its verdict is no verdict here, since the design is not closed against
# the later revision. Only a figure missing from a session fails.
start=$(date +%s)
rm -rf "$OUT"
for index in 0 1; do
  mkdir -p "$OUT/library$index"
  FLAT_OUT=$OUT/library$index FLAT_CELL_LIBRARY_DIR=${library_dirs[$index]} \
    FLAT_MODES="${modes[*]}" FLAT_CORNERS="$CORNERS" \
    scripts/flat_timing.sh >"$OUT/library$index/flat_timing.log" 2>&1 || true
  echo "$CHECK_NAME: ${library_dirs[$index]}: $(tail -n 1 "$OUT/library$index/flat_timing.log")"
done
elapsed=$(( $(date +%s) - start ))

# ======================================================================
# Table
# ======================================================================

# One figure of one session, or a failure if the session lacks it
figure() {
  local log=$OUT/library$1/sessions/$2_$3.log
  local value
  [ -f "$log" ] || check_fail "no session log $log"
  grep -q "^FLAT DONE $2 $3 " "$log" || check_fail "session $2 $3 did not finish (log $log)"
  value=$(sed -n "s/^FIGURE flat_$4_$2_$3 \(-\{0,1\}[0-9][0-9.]*\)$/\1/p" "$log")
  [ -n "$value" ] || check_fail "no figure $4 in $log"
  echo "$value"
}

revision_of() {
  local revisions
  revisions=$(cat "$OUT/library$1"/sessions/*.log 2>/dev/null | sed -n 's/^FLAT cell library revision //p' | sort -u)
  [ -n "$revisions" ] || check_fail "no library revision in the sessions of ${library_dirs[$1]}"
  [ "$(echo "$revisions" | wc -l)" -eq 1 ] || check_fail "${library_dirs[$1]} mixes revisions $(echo $revisions)"
  [ "$revisions" != unknown ] || check_fail "${library_dirs[$1]} gives no revision"
  echo "$revisions"
}

first=$(revision_of 0)
second=$(revision_of 1)
report=$OUT/liberty_compare.rpt
{
  echo "Worst slack of flat timing (ns), standard cells of revision $first and $second"
  echo
  printf "%-6s %-6s %9s %9s %9s   %9s %9s %9s\n" mode corner "setup" "setup" "change" "hold" "hold" "change"
  printf "%-6s %-6s %9s %9s %9s   %9s %9s %9s\n" "" "" "$first" "$second" "" "$first" "$second" ""
  for corner in $CORNERS; do
    for mode in "${modes[@]}"; do
      setup0=$(figure 0 "$mode" "$corner" setup_wns_ns)
      setup1=$(figure 1 "$mode" "$corner" setup_wns_ns)
      hold0=$(figure 0 "$mode" "$corner" hold_wns_ns)
      hold1=$(figure 1 "$mode" "$corner" hold_wns_ns)
      printf "%-6s %-6s %9.3f %9.3f %+9.3f   %9.3f %9.3f %+9.3f\n" "$mode" "$corner" \
        "$setup0" "$setup1" "$(echo "$setup1 - $setup0" | bc -l)" \
        "$hold0" "$hold1" "$(echo "$hold1 - $hold0" | bc -l)"
    done
  done
  echo
  echo "Both runs took $elapsed s."
} >"$report.new"
mv "$report.new" "$report"

cat "$report"
echo "$CHECK_NAME: complete, every mode and corner timed with revisions $first and $second (report $report)"
