#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clock_skew.sh    skew and insertion of the top's core registers
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK_NAME=check_clock_skew
source scripts/check_common.sh

# ======================================================================
# Inputs
# ======================================================================

# Reports of top_clock_report, named PREFIX_MODE_CORNER.txt
PREFIX=${CLOCK_SKEW_PREFIX:?CLOCK_SKEW_PREFIX not set}
MODES=${CLOCK_SKEW_MODES:-func mbist}
CORNERS=${CLOCK_SKEW_CORNERS:-slow typ fast}
LIMIT_CORNER=${CLOCK_SKEW_LIMIT_CORNER:-slow}
LIMIT_NS=${CLOCK_SKEW_LIMIT_NS:?CLOCK_SKEW_LIMIT_NS not set}
REFERENCE_NS=${CLOCK_SKEW_REFERENCE_NS:?CLOCK_SKEW_REFERENCE_NS not set}

[[ " $CORNERS " == *" $LIMIT_CORNER "* ]] || check_fail "the limit's corner $LIMIT_CORNER is not among $CORNERS"

# ======================================================================
# Reports
# ======================================================================

status=0
for mode in $MODES; do
  for corner in $CORNERS; do
    report=${PREFIX}_${mode}_$corner.txt
    need_file "$report"
    grep -qE "^level jpm_top mode $mode stage [^ ]+ corner $corner$" "$report" \
      || check_fail "$report is not the top's report of mode $mode at $corner"

    # Core registers of the top, without clock gates, SRAMs and banks
    rows=$(awk '$1 == "core_clk" && $2 == "register"' "$report")
    [ "$(echo "$rows" | grep -c .)" -eq 1 ] || check_fail "$report has no single row of the core registers"
    read -r _ _ sinks earliest mean latest skew _ <<<"$rows"
    echo "FIGURE clock_core_skew_${mode}_$corner $skew"
    echo "FIGURE clock_core_insertion_${mode}_$corner $mean"
    # Release 1.2's insertion is known at the limit's corner alone
    against=""
    if [ "$corner" = "$LIMIT_CORNER" ]; then
      against=" ($(awk -v mean="$mean" -v reference="$REFERENCE_NS" 'BEGIN { printf "%+.3f", mean - reference }') ns against release 1.2's $REFERENCE_NS ns)"
    fi
    echo "$mode $corner: $sinks core registers, $earliest to $latest ns, skew $skew ns, insertion $mean ns$against"

    # Launch to capture of each group that crosses the bank boundary
    groups=$(awk '$1 == "group" && $2 == "paths" { table = 1; next } table && NF' "$report")
    [ -n "$groups" ] || check_fail "$report has no cross-level groups"
    while read -r group paths low high widest; do
      if [ "$paths" = no ]; then
        echo "  $group: no path"
      else
        echo "  $group: $paths paths, capture less launch $low to $high ns, widest $widest"
      fi
    done <<<"$groups"

    if [ "$corner" = "$LIMIT_CORNER" ] && awk -v skew="$skew" -v limit="$LIMIT_NS" 'BEGIN { exit !(skew > limit) }'; then
      echo "$CHECK_NAME: $mode $corner: skew $skew ns above $LIMIT_NS ns"
      status=1
    fi
  done
done

[ "$status" -eq 0 ] || check_fail "see above"
echo "$CHECK_NAME: PASS: core register skew at most $LIMIT_NS ns at $LIMIT_CORNER in $MODES"
