#!/usr/bin/env bash
# ----------------------------------------------------------------------
# latency.sh    buffer-to-bank and read-to-lane latency at macro pins
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_latency
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# NETLIST, when set, replaces the RTL: the top's netlist and the bank's
OUT=${LATENCY_OUT:-build/checks/latency}
NETLIST=${NETLIST:-}
CELL_MODELS=${CELL_MODELS:-}
BUFFER_LIMIT=${LATENCY_BUFFER_TO_BANK:?limit LATENCY_BUFFER_TO_BANK not set}
LANE_LIMIT=${LATENCY_READ_TO_LANE:?limit LATENCY_READ_TO_LANE not set}
ID=${EXPECTED_ID:?EXPECTED_ID not set}

if [ -z "$NETLIST" ]; then
  design=$(design_files)
  models=${CELL_MODELS:-tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v}
else
  design=$NETLIST
  models=$CELL_MODELS
  if [ -z "$models" ]; then
    liberty_models "$OUT/cells/sg13g2_cells.v"
    models="$OUT/cells/sg13g2_cells.v tests/models/sg13g2_slgcp_1.v"
  fi
fi
bench="tests/common/jpm_host_if.sv tests/latency/jpm_latency_pkg.sv tests/latency/jpm_latency_probe_1p.sv tests/latency/jpm_latency_probe_2p.sv tests/latency/jpm_latency_tb.sv"

# shellcheck disable=SC2086
need_file $design $models $(sram_models) $bench

# ======================================================================
# Build and run
# ======================================================================

rm -rf "$OUT/obj" "$OUT/run.log"
# shellcheck disable=SC2086
verilator_build "$OUT" jpm_latency_tb -GCORE_PERIOD="$CHECK_CORE_PERIOD" $models $(sram_models) $design $bench
run_logged "$OUT/run.log" "$OUT/obj/sim" "+buffer_limit=$BUFFER_LIMIT" "+lane_limit=$LANE_LIMIT" "+expected_id=$ID"

# ======================================================================
# Verdict
# ======================================================================

grep -E '^(LATENCY|FIGURE) ' "$OUT/run.log" || true

buffer=$(sed -n 's/^FIGURE latency_buffer_to_bank \([0-9][0-9]*\)$/\1/p' "$OUT/run.log")
lane=$(sed -n 's/^FIGURE latency_read_to_lane \([0-9][0-9]*\)$/\1/p' "$OUT/run.log")

[ -n "$buffer" ] || check_fail "no figure latency_buffer_to_bank in $OUT/run.log"
[ -n "$lane" ]   || check_fail "no figure latency_read_to_lane in $OUT/run.log"
grep -q '^LATENCY FAIL' "$OUT/run.log" && check_fail "the bench reports failures"
grep -q '^LATENCY PASS$' "$OUT/run.log" || check_fail "no verdict in $OUT/run.log"
[ "$buffer" -le "$BUFFER_LIMIT" ] || check_fail "buffer to bank $buffer cycles, limit $BUFFER_LIMIT"
[ "$lane" -le "$LANE_LIMIT" ]     || check_fail "read to lane $lane cycles, limit $LANE_LIMIT"

echo "$CHECK_NAME: PASS: buffer to bank $buffer of $BUFFER_LIMIT cycles, read to lane $lane of $LANE_LIMIT cycles"
