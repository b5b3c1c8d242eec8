#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing.sh    flat timing of the top with four routed banks
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_flat_timing
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

OUT=${FLAT_OUT:-build/flat}
MODES=${FLAT_MODES:-func shift mbist}
CORNERS=${FLAT_CORNERS:-slow fast typ}
JOBS=${FLAT_JOBS:-2}
SDC_DIR=${FLAT_SDC_DIR:-constraints/jpm_top}
UNANNOTATED_MAX=${FLAT_UNANNOTATED_MAX:-0}
TOP_NETLIST=${FLAT_TOP_NETLIST:?FLAT_TOP_NETLIST not set}
BANK_NETLIST=${FLAT_BANK_NETLIST:?FLAT_BANK_NETLIST not set}
DEV_TOP_DB=${FLAT_DEV_TOP_DB:-}
CELL_LIBRARY_DIR=${FLAT_CELL_LIBRARY_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib}

need_tool sta timeout
SESSIONS=$OUT/sessions
rm -rf "$SESSIONS" "$OUT/flat_timing.rpt"
mkdir -p "$SESSIONS"

# SPEF of one level at one corner, FLAT_<LEVEL>_SPEF_<CORNER>
spef_of() {
  local level=$1
  local corner=$2
  local name="FLAT_${level}_SPEF_${corner^^}"
  echo "${!name:-}"
}

# ======================================================================
# Development run
# ======================================================================

# FLAT_DEV_TOP_DB takes the top's netlist from a placed or routed
# database and estimates its parasitics from placement. This is for
# trying the script before the top is routed, and such a run never
# passes.
if [ -n "$DEV_TOP_DB" ]; then
  need_tool openroad
  [ -n "${FLOW_HOME:-}" ] || check_fail "FLOW_HOME is not set"
  need_file "$DEV_TOP_DB" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  dev=$OUT/dev_estimate
  mkdir -p "$dev"
  cat >"$dev/estimate.tcl" <<EOF
read_db $DEV_TOP_DB
read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $dev/jpm_top.spef
write_verilog $dev/jpm_top.v
EOF
  run_logged "$dev/estimate.log" openroad -no_init -no_splash -threads 1 -exit "$dev/estimate.tcl"
  TOP_NETLIST=$dev/jpm_top.v
  export FLAT_TOP_SPEF_SLOW=$dev/jpm_top.spef
  export FLAT_TOP_SPEF_FAST=$dev/jpm_top.spef
  export FLAT_TOP_SPEF_TYP=$dev/jpm_top.spef
  echo "$CHECK_NAME: development run, top netlist and estimated parasitics from $DEV_TOP_DB"
fi

# ======================================================================
# Input checks
# ======================================================================

need_file "$TOP_NETLIST" "$BANK_NETLIST"
grep -q '^module jpm_top ' "$TOP_NETLIST" || check_fail "$TOP_NETLIST holds no module jpm_top"
grep -q '^module jpm_bank ' "$BANK_NETLIST" || check_fail "$BANK_NETLIST holds no module jpm_bank"
if grep -q '^module jpm_bank ' "$TOP_NETLIST"; then
  check_fail "$TOP_NETLIST defines jpm_bank itself, which would stand in for the bank's netlist"
fi

for corner in $CORNERS; do
  case $corner in
    slow|fast|typ) ;;
    *) check_fail "unknown corner $corner" ;;
  esac
  for level in TOP BANK; do
    spef=$(spef_of $level "$corner")
    [ -n "$spef" ] || check_fail "no ${level,,} SPEF for the $corner corner (FLAT_${level}_SPEF_${corner^^})"
    need_file "$spef"
  done
done

for level in TOP BANK; do
  used=$(for corner in $CORNERS; do spef_of $level "$corner"; done | sort -u)
  if [ "$(echo "$used" | wc -l)" -eq 1 ] && [ "$(echo "$CORNERS" | wc -w)" -gt 1 ]; then
    echo "$CHECK_NAME: note: one extraction of the ${level,,} ($used) is used for every corner"
  fi
done

for mode in $MODES; do
  need_file "$SDC_DIR/$mode.sdc"
done

if ! ls "$CELL_LIBRARY_DIR"/sg13g2_stdcell_*.lib >/dev/null 2>&1; then
  check_fail "no standard-cell Liberty in $CELL_LIBRARY_DIR"
fi

# ======================================================================
# Sessions
# ======================================================================

# One session for each mode and corner, since a session holds one
# corner and one set of constraints
run_session() {
  local mode=$1
  local corner=$2
  local log=$SESSIONS/${mode}_${corner}.log
  local status=0
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC_DIR=$SDC_DIR FLAT_CELL_LIBRARY_DIR=$CELL_LIBRARY_DIR \
    FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_BANK_NETLIST=$BANK_NETLIST \
    FLAT_TOP_SPEF=$(spef_of TOP "$corner") FLAT_BANK_SPEF=$(spef_of BANK "$corner") \
    FLAT_UNANNOTATED_MAX=$UNANNOTATED_MAX FLAT_REPORT=$SESSIONS/${mode}_${corner}.rpt \
    timeout "$CHECK_TIMEOUT" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    >"$log" 2>&1 || status=$?
  echo "$status" >"$log.status"
}

sessions=()
for corner in $CORNERS; do
  for mode in $MODES; do
    sessions+=("$mode $corner")
  done
done

running=0
for session in "${sessions[@]}"; do
  # shellcheck disable=SC2086
  run_session $session &
  running=$((running + 1))
  if [ "$running" -ge "$JOBS" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# ======================================================================
# Verdict
# ======================================================================

# Every warning of the timer fails the run: an SDC query that matches
# nothing, a SPEF name missing from the netlist, a module not found.
status=0
for session in "${sessions[@]}"; do
  set -- $session
  log=$SESSIONS/$1_$2.log
  failed=0
  grep '^FIGURE ' "$log" || true
  code=$(cat "$log.status")
  if [ "$code" -eq 124 ]; then
    echo "$CHECK_NAME: $1 $2: timed out after $CHECK_TIMEOUT s"
    failed=1
  elif [ "$code" -ne 0 ]; then
    echo "$CHECK_NAME: $1 $2: sta exit status $code"
    failed=1
  fi
  if grep -E '^(Error|Warning)' "$log" | head -5 | grep .; then
    echo "$CHECK_NAME: $1 $2: $(grep -cE '^(Error|Warning)' "$log") errors and warnings of the timer"
    failed=1
  fi
  if grep '^FLAT FAIL' "$log"; then
    failed=1
  fi
  if ! grep -q "^FLAT DONE $1 $2 " "$log"; then
    echo "$CHECK_NAME: $1 $2: the session did not finish (log $log)"
    failed=1
  fi
  if [ "$failed" -ne 0 ]; then
    echo "$CHECK_NAME: $1 $2: FAIL (log $log)"
    status=1
  fi
  cat "$SESSIONS/$1_$2.rpt" >>"$OUT/flat_timing.rpt" 2>/dev/null || true
done

echo "$CHECK_NAME: worst paths in $OUT/flat_timing.rpt"
[ "$status" -eq 0 ] || check_fail "see the sessions above"
if [ -n "$DEV_TOP_DB" ]; then
  check_fail "development run with estimated top parasitics, timing met but no verdict"
fi
echo "$CHECK_NAME: PASS: modes $MODES, corners $CORNERS"
