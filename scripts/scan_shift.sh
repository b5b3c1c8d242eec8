#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh    pattern shift through every chain of a scan netlist
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_scan
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# Each level's netlist is written from its placed database, unless
# SCAN_BANK_NETLIST or SCAN_TOP_NETLIST names one. The top's run takes
# the bank's netlist for its four bank instances.
OUT=${SCAN_OUT:-build/checks/scan}
LEVELS=${SCAN_LEVELS:-jpm_bank jpm_top}
BANK_DB=${SCAN_BANK_DB:?SCAN_BANK_DB not set}
TOP_DB=${SCAN_TOP_DB:?SCAN_TOP_DB not set}
BANK_NETLIST=${SCAN_BANK_NETLIST:-}
TOP_NETLIST=${SCAN_TOP_NETLIST:-}
SPARE_PATTERN=${SCAN_SPARE_PATTERN:?SCAN_SPARE_PATTERN not set}

need_tool verilator yosys
need_file tests/scan/jpm_scan_driver.sv tests/scan/jpm_scan_bank_tb.sv tests/scan/jpm_scan_top_tb.sv
mkdir -p "$OUT"

netlist_of() {
  local level=$1
  local db=$2
  local given=$3
  if [ -n "$given" ]; then
    need_file "$given"
    echo "$given"
    return
  fi
  need_tool openroad
  need_file "$db"
  export JPM_DB=$db
  export JPM_NETLIST=$OUT/$level.v
  run_logged "$OUT/$level.netlist.log" openroad -no_init -exit scripts/write_netlist.tcl
  need_file "$OUT/$level.v"
  echo "$OUT/$level.v"
}

# Instances of cells whose names match a pattern, in one netlist
count_cells() {
  grep -cE "^ *($2) " "$1" || true
}

# Scan registers whose instance names match the spare pattern (a glob on
# the whole name within its own netlist)
count_spares() {
  local name
  local count=0
  while read -r name; do
    if [[ $name == $SPARE_PATTERN ]]; then
      count=$((count + 1))
    fi
  done < <(sed -nE "s/^ *($scan_pattern) +\\\\?([^ ]+) .*/\2/p" "$1")
  echo "$count"
}

bank=$(netlist_of jpm_bank "$BANK_DB" "$BANK_NETLIST")
grep -q '^module jpm_bank ' "$bank" || check_fail "$bank holds no module jpm_bank"
liberty_models "$OUT/cells/sg13g2_cells.v"
models="$OUT/cells/sg13g2_cells.v tests/models/sg13g2_slgcp_1.v"

# ======================================================================
# Registers
# ======================================================================

# Hold buffers (sg13g2_dlygate*) share the latches' prefix and are left out
scan_pattern='sg13g2_sdf[a-z0-9]*_[0-9]+'
plain_pattern='sg13g2_df[a-z0-9]*_[0-9]+|sg13g2_dl[hl][a-z0-9]*_[0-9]+'

# Spare scan registers are on no chain, and they are counted apart
bank_spares=$(count_spares "$bank")
bank_scan=$(( $(count_cells "$bank" "$scan_pattern") - bank_spares ))
bank_plain=$(count_cells "$bank" "$plain_pattern")
[ "$bank_scan" -gt 0 ] || check_fail "no scan register in $bank"

# ======================================================================
# Levels
# ======================================================================

status=0
for level in $LEVELS; do
  case $level in
    jpm_bank)
      sources="$bank"
      registers=$bank_scan
      spares=$bank_spares
      spare_note="$bank_spares spare scan registers"
      others=$bank_plain
      chains=2
      ;;
    jpm_top)
      top=$(netlist_of jpm_top "$TOP_DB" "$TOP_NETLIST")
      instances=$(grep -cE '^ *jpm_bank ' "$top" || true)
      [ "$instances" -eq 4 ] || check_fail "$top has $instances bank instances, not 4"
      sources="$bank $top"
      top_spares=$(count_spares "$top")
      registers=$(( $(count_cells "$top" "$scan_pattern") - top_spares + 4 * bank_scan ))
      spares=$(( top_spares + 4 * bank_spares ))
      spare_note="$spares spare scan registers ($top_spares in the top, $bank_spares in each bank)"
      others=$(( $(count_cells "$top" "$plain_pattern") + 4 * bank_plain ))
      chains=8
      ;;
    *)
      check_fail "unknown level $level"
      ;;
  esac

  # Every register and latch counted, so no chain can be longer
  bound=$(( registers + spares + others ))
  dir=$OUT/$level
  rm -rf "$dir"
  # shellcheck disable=SC2086
  verilator_build "$dir" "${level/jpm_/jpm_scan_}_tb" $models $(sram_models) $sources \
    tests/scan/jpm_scan_driver.sv "tests/scan/${level/jpm_/jpm_scan_}_tb.sv"
  run_logged "$dir/run.log" "$dir/obj/sim" "+bound=$bound"

  # Verdict of the level
  total=0
  lengths=()
  for chain in $(seq 0 $((chains - 1))); do
    length=$(sed -n "s/^FIGURE scan_chain${chain}_length \(-\{0,1\}[0-9][0-9]*\)$/\1/p" "$dir/run.log")
    [ -n "$length" ] || check_fail "$level: no length of chain $chain in $dir/run.log"
    lengths+=("$length")
    total=$(( total + length ))
  done
  echo "$level: chain lengths ${lengths[*]}, $total registers on chains, $registers scan registers besides $spare_note, $others registers and latches without scan"
  grep '^SCAN ERROR' "$dir/run.log" || true

  if ! grep -q '^SCAN PASS$' "$dir/run.log"; then
    echo "$CHECK_NAME: $level: the pattern did not pass every chain"
    status=1
  elif [ "$total" -ne "$registers" ]; then
    echo "$CHECK_NAME: $level: $total registers on chains, but the netlist has $registers scan registers that are not spares ($SPARE_PATTERN)"
    status=1
  fi
done

[ "$status" -eq 0 ] || check_fail "see the levels above"
echo "$CHECK_NAME: PASS: $LEVELS"
