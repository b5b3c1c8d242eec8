#!/usr/bin/env bash
# ----------------------------------------------------------------------
# handoff.sh    GDS, netlists, SPEF and SDC of one level
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=handoff
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

LEVEL=${HANDOFF_LEVEL:?HANDOFF_LEVEL not set}
RESULTS=${HANDOFF_RESULTS:?HANDOFF_RESULTS not set}
OUT=${HANDOFF_OUT:?HANDOFF_OUT not set}
LOGS=${HANDOFF_LOGS:?HANDOFF_LOGS not set}
CORNERS=${HANDOFF_CORNERS:?HANDOFF_CORNERS not set}
MODES=${HANDOFF_MODES:?HANDOFF_MODES not set}
BANK_GDS=${HANDOFF_BANK_GDS:-}
SDC_DIR=${HANDOFF_SDC_DIR:-constraints/$LEVEL}
SOURCES=${HANDOFF_SOURCES:-rtl constraints flow scripts}

need_tool openroad
need_file "$RESULTS/6_final.odb" "$RESULTS/6_final.gds" "$RESULTS/6_final.v"
for corner in $CORNERS; do
  need_file "$RESULTS/6_final_$corner.spef"
done
mkdir -p "$OUT" "$LOGS"

# ======================================================================
# GDS
# ======================================================================

# The top's cell jpm_bank must hold the bank's own layout
if [ "$LEVEL" = jpm_top ]; then
  [ -n "${PYTHON_EXE:-}" ] || check_fail "PYTHON_EXE, the Python with KLayout's module, is not set"
  need_tool "$PYTHON_EXE"
  need_file "$BANK_GDS"
  run_logged "$LOGS/gds.log" "$PYTHON_EXE" scripts/handoff_gds.py \
    "$RESULTS/6_final.gds" "$BANK_GDS" jpm_bank "$OUT/$LEVEL.gds"
  cat "$LOGS/gds.log"
else
  cp "$RESULTS/6_final.gds" "$OUT/$LEVEL.gds"
fi

# ======================================================================
# Netlists
# ======================================================================

cp "$RESULTS/6_final.v" "$OUT/$LEVEL.v"

export HANDOFF_DB=$RESULTS/6_final.odb
export HANDOFF_NETLIST=$OUT/$LEVEL.pg.v
run_logged "$LOGS/netlist.log" openroad -no_init -no_splash -exit scripts/handoff_netlist.tcl
need_file "$OUT/$LEVEL.pg.v"

# ======================================================================
# Parasitics
# ======================================================================

for corner in $CORNERS; do
  cp "$RESULTS/6_final_$corner.spef" "$OUT/${LEVEL}_$corner.spef"
done

# ======================================================================
# Constraints
# ======================================================================

# Every project file that a mode sources is put in its place, so that
# the mode reads from any folder. The sign-off command's helper for the
# mean clock arrival is left out: each port clock's reference pin, as
# that helper chose it on the final database, is written in its place.
inline_sdc() {
  local file=$1
  local line
  need_file "$file"
  echo "# ---- $file"
  while IFS= read -r line || [ -n "$line" ]; do
    if [[ $line =~ ^source\ +(constraints/[^ ]+\.sdc)\ *$ ]]; then
      inline_sdc "${BASH_REMATCH[1]}"
    elif [[ $line =~ ^source\ +/opt/signoff/sdc\.tcl\ *$ ]]; then
      echo "# Routed clock trees"
      echo "set_propagated_clock [all_clocks]"
      echo ""
      echo "# Register clock pins nearest the mean clock arrival at slow and fast"
      echo "set reference_pins {"
      while IFS= read -r reference; do
        echo "  $reference"
      done <"$references"
      echo "}"
    elif [[ $line =~ ^(.*)\[at_mean_arrival\ +(\$[A-Za-z_]+)\](.*)$ ]]; then
      printf '%s[list -clock %s -reference_pin [get_pins [dict get $reference_pins %s]]]%s\n' \
        "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}"
    else
      printf '%s\n' "$line"
    fi
  done <"$file"
}

for mode in $MODES; do
  references=$LOGS/references_$mode.txt
  need_file "$references"
  inline_sdc "$SDC_DIR/$mode.sdc" >"$OUT/${LEVEL}_$mode.sdc"
  if grep -q -e 'at_mean_arrival' -e '/opt/signoff' "$OUT/${LEVEL}_$mode.sdc"; then
    check_fail "${LEVEL}_$mode.sdc still calls the sign-off command's helper"
  fi
done

# ======================================================================
# Record
# ======================================================================

for corner in $CORNERS; do
  need_file "$OUT/${LEVEL}_$corner.lib"
done
need_file "$OUT/$LEVEL.lef"

{
  echo "level     $LEVEL"
  # shellcheck disable=SC2086
  echo "commit    $(git rev-parse HEAD)$(git diff --quiet HEAD -- $SOURCES || echo ' with local changes')"
  echo "database  $RESULTS/6_final.odb"
  echo "sha256    $(sha256sum "$RESULTS/6_final.odb" | cut -d' ' -f1)"
} >"$OUT/sources.txt"
cat "$OUT/sources.txt"
ls -l "$OUT"
echo "$CHECK_NAME: $LEVEL written to $OUT"
