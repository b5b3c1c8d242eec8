#!/usr/bin/env bash
# ----------------------------------------------------------------------
# fourstate.sh    Icarus run with no unknown control value after reset
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_fourstate
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# NETLIST, when set, replaces the RTL. scan_out then comes from a chain's
# last register, whose value in functional operation is not specified,
# so it is left out.
OUT=${FOURSTATE_OUT:-build/checks/fourstate}
NETLIST=${NETLIST:-}
CELL_MODELS=${CELL_MODELS:-}
KIT_CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

plusargs=()
if [ -z "$NETLIST" ]; then
  design=$(design_files)
  models=${CELL_MODELS:-tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v}
else
  design=$NETLIST
  models=${CELL_MODELS:-$KIT_CELLS/sg13g2_stdcell.v $KIT_CELLS/sg13g2_udp.v}
  plusargs+=(+no_scan_out)
fi
bench="tests/common/jpm_host_if.sv tests/fourstate/jpm_fourstate_tb.sv"

need_tool iverilog vvp python3
# shellcheck disable=SC2086
need_file $design $models $(sram_models) $bench
mkdir -p "$OUT"
rm -f "$OUT"/*.vvp "$OUT"/*.log "$OUT/scopes.vcd" "$OUT/clock_gates.vh"

# ======================================================================
# Clock gate cells of the elaborated design
# ======================================================================

# shellcheck disable=SC2086
sources=($models $(sram_models) $design $bench)
iverilog_flags=(-g2012 -gsupported-assertions -DFUNCTIONAL -s jpm_fourstate_tb -Pjpm_fourstate_tb.CORE_PERIOD="$CHECK_CORE_PERIOD")

run_logged "$OUT/scope_build.log" iverilog "${iverilog_flags[@]}" -o "$OUT/scope.vvp" "${sources[@]}"
run_logged "$OUT/scope_run.log" vvp -n "$OUT/scope.vvp" "+scope_dump=$OUT/scopes.vcd"
need_file "$OUT/scopes.vcd"
run_logged "$OUT/gates.log" python3 scripts/clock_gate_checks.py "$OUT/scopes.vcd" "$OUT/clock_gates.vh"
gates=$(sed -n 's/^\([0-9][0-9]*\) clock gates$/\1/p' "$OUT/gates.log")
[ -n "$gates" ] || check_fail "no clock gate list in $OUT/gates.log"

# ======================================================================
# Checked run
# ======================================================================

run_logged "$OUT/build.log" iverilog "${iverilog_flags[@]}" "-DJPM_CLOCK_GATES=\"$OUT/clock_gates.vh\"" \
  -o "$OUT/fourstate.vvp" "${sources[@]}"
run_logged "$OUT/run.log" vvp -n "$OUT/fourstate.vvp" "${plusargs[@]}"

# ======================================================================
# Verdict
# ======================================================================

grep -E '^FOURSTATE ' "$OUT/run.log" | head -30 || true

start=$(sed -n 's/^FOURSTATE checking from \([0-9][0-9]*\) ps$/\1/p' "$OUT/run.log")
watched=$(sed -n 's/^FOURSTATE [0-9]* pin checks, \([0-9][0-9]*\) clock gates watched$/\1/p' "$OUT/run.log")
[ -n "$start" ]   || check_fail "no start of checking in $OUT/run.log"
[ -n "$watched" ] || check_fail "no summary in $OUT/run.log"
[ "$watched" -eq "$gates" ] || check_fail "$watched of $gates clock gates watched"

# The design's own assertions, which Icarus reports with their time.
# Those before the resets are released see the resets' unknown start.
read -r early late < <(awk -v start="$start" '
  /^ERROR: / { pending = 1; next }
  pending && /Time:/ { pending = 0; if ($2 + 0 >= start) late++; else early++ }
  END { print early + 0, late + 0 }' "$OUT/run.log")
[ "$early" -eq 0 ] || echo "$CHECK_NAME: note: $early assertion reports before the resets were released"
[ "$late" -eq 0 ]  || check_fail "$late assertion reports after reset (log $OUT/run.log)"

grep -q '^FOURSTATE FAIL' "$OUT/run.log" && check_fail "unknown values after reset (log $OUT/run.log)"
grep -q '^FOURSTATE PASS$' "$OUT/run.log" || check_fail "no verdict in $OUT/run.log"

echo "$CHECK_NAME: PASS: no unknown control value after reset, $gates clock gates watched"
