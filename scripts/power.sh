#!/usr/bin/env bash
# ----------------------------------------------------------------------
# power.sh    idle and peak standard-cell power on final netlists
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_power
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

OUT=${POWER_OUT:-build/checks/power}
TOP_GIVEN=${POWER_TOP_NETLIST:?POWER_TOP_NETLIST not set}
BANK_GIVEN=${POWER_BANK_NETLIST:?POWER_BANK_NETLIST not set}
TOP_SPEF=${POWER_TOP_SPEF-}
BANK_SPEF=${POWER_BANK_SPEF:?POWER_BANK_SPEF not set}
LIMIT_PCT=${POWER_IDLE_LIMIT_PCT:?POWER_IDLE_LIMIT_PCT not set}
ANNOTATED_MIN=${POWER_ANNOTATED_MIN:?POWER_ANNOTATED_MIN not set}
SWAP=${POWER_SWAP_WINDOWS:-0}
CLOCK_SDC=${POWER_CLOCK_SDC:-constraints/jpm_top/clock_core.sdc constraints/jpm_top/clock_fabric.sdc}

# The dump starts this long before each window
DUMP_AHEAD_NS=200
CORE_PERIOD_NS=$CHECK_CORE_PERIOD
DUT=jpm_power_tb/bench/dut
SCOPE=${POWER_SAIF_SCOPE:-$DUT}

need_tool verilator yosys sta python3
# A SPEF that is named must exist
if [ -n "$TOP_SPEF" ] && [ ! -f "$TOP_SPEF" ]; then
  check_fail "top SPEF $TOP_SPEF not found (POWER_TOP_SPEF names it)"
fi
[ -f "$BANK_SPEF" ] || check_fail "bank SPEF $BANK_SPEF not found (POWER_BANK_SPEF names it)"
mkdir -p "$OUT"
top=$(level_netlist "$TOP_GIVEN" "$OUT" jpm_top)
bank=$(level_netlist "$BANK_GIVEN" "$OUT" jpm_bank)
check_chip_netlists "$top" "$bank"
models=$(netlist_cell_models "$OUT/cells")
bench="$(bench_files) tests/power/jpm_power_tb.sv"

# shellcheck disable=SC2086
need_file $models $(sram_models) $bench $CLOCK_SDC
echo "$CHECK_NAME: top $top, SPEF ${TOP_SPEF:-none}"
echo "$CHECK_NAME: bank $bank, SPEF $BANK_SPEF"

# ======================================================================
# Workload run
# ======================================================================

stamp="$top $bank $(stat -c %Y "$0" "$top" "$bank" $bench | tr '\n' ' ')"
if [ ! -x "$OUT/obj/sim" ] || [ "$(cat "$OUT/build.stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$OUT/obj" "$OUT/build.stamp"
  # Yosys names most cells _N_, which Verilator leaves out of a dump
  # unless told otherwise.
  # shellcheck disable=SC2086
  verilator_build "$OUT" jpm_power_tb --trace-saif --trace-underscore $models $(sram_models) $bank $top $bench
  echo "$stamp" > "$OUT/build.stamp"
fi

run_logged "$OUT/workload.log" "$OUT/obj/sim" +test=workload "+period_ns=$CORE_PERIOD_NS"
grep -E '^(BENCH|FIGURE) ' "$OUT/workload.log" || true
grep -q '^BENCH PASS$' "$OUT/workload.log" || check_fail "the workload run does not pass on these netlists"

figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.][0-9.]*\)$/\1/p" "$OUT/workload.log")
  [ -n "$value" ] || check_fail "no figure $1 in $OUT/workload.log"
  echo "$value"
}

peak_start=$(figure peak_start_ns)
peak_end=$(figure peak_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)

# POWER_SWAP_WINDOWS=1 gives each window the other's activity, a bad
# input that the check must refuse
if [ "$SWAP" = 1 ]; then
  echo "$CHECK_NAME: windows swapped on purpose"
  read -r peak_start peak_end idle_start idle_end <<< "$idle_start $idle_end $peak_start $peak_end"
fi

# ======================================================================
# Activity of each window
# ======================================================================

# Two dumps of the same run, ending at the window's start and end
window_saif() {
  local window=$1
  local start=$2
  local end=$3
  local from
  from=$(python3 -c "print(f'{max(0.0, $start - $DUMP_AHEAD_NS):.3f}')")
  rm -f "$OUT/$window.before.saif" "$OUT/$window.after.saif" "$OUT/$window.saif"
  run_logged "$OUT/$window.before.log" "$OUT/obj/sim" +test=workload "+period_ns=$CORE_PERIOD_NS" \
    "+saif=$OUT/$window.before.saif" "+dump_from_ns=$from" "+dump_to_ns=$start"
  run_logged "$OUT/$window.after.log" "$OUT/obj/sim" +test=workload "+period_ns=$CORE_PERIOD_NS" \
    "+saif=$OUT/$window.after.saif" "+dump_from_ns=$from" "+dump_to_ns=$end"
  need_file "$OUT/$window.before.saif" "$OUT/$window.after.saif"
  run_logged "$OUT/$window.window.log" python3 scripts/power_saif_window.py \
    "$OUT/$window.before.saif" "$OUT/$window.after.saif" "$start" "$end" "$OUT/$window.saif" \
    --scope "$DUT" --clock "$DUT/core_clk" "$CORE_PERIOD_NS"
  cat "$OUT/$window.window.log"
}

window_saif peak "$peak_start" "$peak_end"
window_saif idle "$idle_start" "$idle_end"

# ======================================================================
# Power
# ======================================================================

export JPM_POWER_TOP=$top
export JPM_POWER_BANK=$bank
export JPM_POWER_TOP_SPEF=$TOP_SPEF
export JPM_POWER_BANK_SPEF=$BANK_SPEF
export JPM_POWER_SCOPE=$SCOPE
export JPM_POWER_CLOCK_SDC=$CLOCK_SDC

# Both windows at once, each in its own session
pids=()
for window in peak idle; do
  (
    export JPM_POWER_SAIF=$OUT/$window.saif
    run_logged "$OUT/$window.power.log" sta -no_init -exit scripts/power.tcl
  ) &
  pids+=("$!")
done
for pid in "${pids[@]}"; do
  wait "$pid" || check_fail "a power run failed"
done

# ======================================================================
# Verdict
# ======================================================================

status=0
for window in peak idle; do
  log=$OUT/$window.power.log
  grep -E '^POWER ' "$log" | sed "s/^/$window: /"
  saif=$(sed -n 's/^POWER annotation saif \([0-9]*\) unannotated \([0-9]*\)$/\1/p' "$log")
  missing=$(sed -n 's/^POWER annotation saif \([0-9]*\) unannotated \([0-9]*\)$/\2/p' "$log")
  [ -n "$saif" ] && [ -n "$missing" ] || check_fail "no annotation count in $log"
  fraction=$(python3 -c "print(f'{$saif / max(1, $saif + $missing):.4f}')")
  echo "FIGURE power_${window}_annotated $fraction"
  if ! python3 -c "import sys; sys.exit(0 if $fraction >= $ANNOTATED_MIN else 1)"; then
    echo "$CHECK_NAME: $window: $fraction of the pins annotated from the activity file, at least $ANNOTATED_MIN needed"
    status=1
  fi
done

value_of() {
  sed -n "s/^POWER $2 \([0-9.-][0-9.e-]*\)$/\1/p" "$OUT/$1.power.log"
}

peak=$(value_of peak cells)
idle=$(value_of idle cells)
[ -n "$peak" ] && [ -n "$idle" ] || check_fail "no power figure in $OUT/peak.power.log or $OUT/idle.power.log"

echo "standard-cell power by level, mW"
printf '  %-10s %10s %10s\n' level peak idle
for level in top u_bank0 u_bank1 u_bank2 u_bank3 banks; do
  printf '  %-10s %10s %10s\n' "$level" "$(value_of peak "level $level")" "$(value_of idle "level $level")"
done
printf '  %-10s %10s %10s\n' all "$peak" "$idle"
printf '  %-10s %10s %10s\n' "(macros)" "$(value_of peak sram_macros)" "$(value_of idle sram_macros)"

percent=$(python3 -c "print(f'{100.0 * $idle / $peak:.2f}')")
echo "FIGURE power_peak_mw $(python3 -c "print(f'{$peak:.3f}')")"
echo "FIGURE power_idle_mw $(python3 -c "print(f'{$idle:.3f}')")"
echo "FIGURE power_idle_pct $percent"

if ! python3 -c "import sys; sys.exit(0 if $percent <= $LIMIT_PCT else 1)"; then
  echo "$CHECK_NAME: idle is $percent% of peak, limit $LIMIT_PCT%"
  status=1
fi
if [ -z "$TOP_SPEF" ]; then
  echo "$CHECK_NAME: no SPEF given for the top, so its nets carry no parasitics"
  status=1
fi

# A SPEF of another netlist leaves most nets without parasitics
for window in peak idle; do
  read -r bare spares nets <<< "$(sed -n 's/^POWER parasitics unannotated \([0-9]*\) spare \([0-9]*\) nets \([0-9]*\)$/\1 \2 \3/p' "$OUT/$window.power.log")"
  [ -n "${nets:-}" ] || check_fail "no parasitic annotation count in $OUT/$window.power.log"
  echo "$window: $bare of $nets nets driven without parasitics, besides $spares open spare outputs"
  if [ -n "$TOP_SPEF" ] && [ $(( 100 * bare )) -gt "$nets" ]; then
    echo "$CHECK_NAME: $window: $bare of $nets nets have no parasitics, more than 1%"
    status=1
  fi
done

[ "$status" -eq 0 ] || check_fail "see above"
echo "$CHECK_NAME: PASS: idle $idle mW is $percent% of peak $peak mW, limit $LIMIT_PCT%"
