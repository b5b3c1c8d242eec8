#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gatesim_top.sh    top netlist and bank RTL from random starts
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_gatesim_top
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# The top's netlist may also be given as a database, which is written
# out. The bank is its RTL, as listed in the bank's design file.
OUT=${GATESIM_OUT:-build/checks/gatesim_top}
TOP_GIVEN=${GATESIM_TOP_NETLIST:?GATESIM_TOP_NETLIST not set}
BANK_DESIGN=${GATESIM_BANK_DESIGN:?GATESIM_BANK_DESIGN not set}
STARTS=${GATESIM_STARTS:-2 3}
TESTS=${GATESIM_TESTS:-}

need_tool verilator yosys python3
need_file "$CHECK_DESIGN" "$BANK_DESIGN"
mkdir -p "$OUT"
top=$(level_netlist "$TOP_GIVEN" "$OUT" jpm_top)
bank=$(CHECK_DESIGN=$BANK_DESIGN design_files)

# Synthesis writes "module jpm_top(" and the flow "module jpm_top (",
# so check_chip_netlists cannot be used on both
grep -qE '^module jpm_top[ (]' "$top" || check_fail "$top holds no module jpm_top"
! grep -qE '^module jpm_bank[ (]' "$top" || check_fail "$top defines jpm_bank itself, so the bank's RTL would not be used"
instances=$(grep -cE '^ *jpm_bank ' "$top" || true)
[ "$instances" -eq 4 ] || check_fail "$top has $instances bank instances, not 4"
models=$(netlist_cell_models "$OUT/cells")
bench=$(bench_files)
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$CHECK_DESIGN")

# Runs of the design file, or those of them that GATESIM_TESTS names,
# with the first clock's period last, as sign-off adds it
mapfile -t runs < <(python3 - "$CHECK_DESIGN" "$TESTS" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
wanted = sys.argv[2].split()
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    name = plusargs.split()[0].lstrip("+").split("=")[-1]
    if not wanted or name in wanted:
        print(f"{name} {plusargs} +period_ns={period}")
EOF
)
[ "${#runs[@]}" -gt 0 ] || check_fail "no run of $CHECK_DESIGN matches '$TESTS'"

# shellcheck disable=SC2086
need_file $models $(sram_models) $bank $bench
echo "$CHECK_NAME: top $top"
echo "$CHECK_NAME: bank RTL of $BANK_DESIGN"

# ======================================================================
# Build
# ======================================================================

# Every variable starts at a random value that the run's seed selects,
# and that first value counts as an edge, as an X going to 0 or 1 does
# in an event-driven simulator. A reset that is low from time zero then
# clears every register, in the bank's RTL as in the netlist's cells.
rm -rf "$OUT/obj"
# shellcheck disable=SC2086
verilator_build "$OUT" "$bench_top" --x-initial unique --x-assign unique --x-initial-edge \
  $models $(sram_models) $top $bank $bench

# ======================================================================
# Runs
# ======================================================================

failed=()
count=0
for start in $STARTS; do
  for run in "${runs[@]}"; do
    read -r name plusargs <<< "$run"
    log=$OUT/run.$name.start$start.log
    status=0
    # shellcheck disable=SC2086
    timeout "$CHECK_TIMEOUT" "$OUT/obj/sim" $plusargs +verilator+rand+reset+2 +verilator+seed+"$start" \
      > "$log" 2>&1 || status=$?
    count=$((count + 1))

    # A run passes when the last line that is not Verilator's own is
    # BENCH PASS, with no failure, error or assertion before it
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
       ! grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log"; then
      echo "$CHECK_NAME: $name from start $start: PASS"
    else
      reason=$(grep -m1 -E '^BENCH FAIL|^%Error|Assertion failed' "$log" || echo "exit status $status, last line: $last")
      echo "$CHECK_NAME: $name from start $start: FAIL: $reason (log $log)"
      failed+=("$name/$start")
    fi
  done
done

# ======================================================================
# Verdict
# ======================================================================

[ "${#failed[@]}" -eq 0 ] || check_fail "${#failed[@]} of $count runs failed: ${failed[*]}"
echo "$CHECK_NAME: PASS: $count runs from starts $STARTS"
