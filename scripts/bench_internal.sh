#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bench_internal.sh    testbench on the RTL with internal checks
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=bench_internal
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

OUT=${BENCH_INTERNAL_OUT:-build/checks/bench_internal}
RUNS=${BENCH_INTERNAL_RUNS:?runs BENCH_INTERNAL_RUNS not set}
PERIOD=8.695

# The design file names the release: its RTL and bench, and beside the
# bench the internal checks
design=$(design_files)
bench=$(bench_files)
bench_dir=$(dirname "${bench%% *}")
bench="$bench $bench_dir/jpm_tb_internal.sv"
models="tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v"

# shellcheck disable=SC2086
need_file $design $bench $models $(sram_models)

# ======================================================================
# Build and run
# ======================================================================

rm -rf "$OUT"
# shellcheck disable=SC2086
verilator_build "$OUT" jpm_tb -DJPM_TB_INTERNAL $models $(sram_models) $design $bench

failed=0
for run in $RUNS; do
  log=$OUT/$run.log
  timeout "$CHECK_TIMEOUT" "$OUT/obj/sim" "+test=$run" "+period_ns=$PERIOD" >"$log" 2>&1 || true
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" -eq 1 ] && ! grep -q '%Error' "$log"; then
    echo "PASS  $run"
  else
    echo "FAIL  $run  see $log"
    failed=1
  fi
done

[ "$failed" -eq 0 ] || check_fail "some runs failed"
echo "$CHECK_NAME: PASS: $RUNS"
