#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bank_control.sh    bank reset, busy and clock gates on RTL
# ----------------------------------------------------------------------
set -euo pipefail
shopt -s inherit_errexit
cd "$(dirname "$0")/.."

CHECK_NAME=check_bank_control
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

OUT=${BANK_CONTROL_OUT:-build/checks/bank_control}
bench="tests/bank_control/jpm_bank_gate_watch.sv tests/bank_control/jpm_bank_control_tb.sv"
files=$(design_files)

need_tool verilator
# shellcheck disable=SC2086
need_file tests/models/sg13g2_slgcp_1.v $(sram_models) $files $bench
echo "$CHECK_NAME: RTL of $CHECK_DESIGN"

# The bench watches each gate by name, so a gate added to the bank must
# be added to the bench as well
# shellcheck disable=SC2086
gates=$(cat $files | grep -c '^ *jpm_clock_gate ' || true)

# ======================================================================
# Build and run
# ======================================================================

# shellcheck disable=SC2086
stamp="$files $(stat -c %Y "$0" $files $bench | tr '\n' ' ')"
if [ ! -x "$OUT/obj/sim" ] || [ "$(cat "$OUT/build.stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$OUT/obj" "$OUT/build.stamp"
  # shellcheck disable=SC2086
  verilator_build "$OUT" jpm_bank_control_tb --assert -GCORE_PERIOD="$CHECK_CORE_PERIOD" \
    tests/models/sg13g2_slgcp_1.v $(sram_models) $files $bench
  echo "$stamp" > "$OUT/build.stamp"
fi

log=$OUT/run.log
run_logged "$log" "$OUT/obj/sim"
grep -E '^(BANK|FIGURE) ' "$log" || true

# ======================================================================
# Verdict
# ======================================================================

figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$log"
}

errors=$(grep -c '^BANK ERROR ' "$log" || true)
if [ "$errors" -ne 0 ]; then
  check_fail "bench errors $errors, the first: $(grep -m1 '^BANK ERROR ' "$log" | cut -d' ' -f3-)"
fi
grep -q '^BANK PASS$' "$log" || check_fail "no verdict in $log"

watched=$(figure bank_gates_watched)
used=$(figure bank_gates_used)
[ "$watched" = "$gates" ] || check_fail "the bench watches ${watched:-no} clock gates, the RTL has $gates"
[ "$used" = "$gates" ] || check_fail "${used:-no} of $gates clock gates gave an edge in the run"

echo "$CHECK_NAME: PASS: $gates clock gates, $(figure bank_particles) particles," \
  "$(figure bank_held_alone_cycles) cycles with a particle held at the lane alone"
