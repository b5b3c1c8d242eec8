#!/usr/bin/env bash
# ----------------------------------------------------------------------
# spare_used_fault.sh    planted used spares must be seen as used
# ----------------------------------------------------------------------
set -uo pipefail

# Arguments: the bank's and the top's files from spare_layout.tcl, then
# the folder that holds the planted copy's files and its list
# (plant_used_spare.tcl)
bank=$1
top=$2
fault=$3
python=${PYTHON_EXE:-python3}
name=spare_used_fault

fail() {
  echo "$name: $1"
  exit 1
}

[ -f "$fault/planted" ] || fail "$fault/planted not found"
[ -f "${top}_cells.csv" ] || fail "${top}_cells.csv not found"
read -r x y < "$fault/planted"
spares=$(sed -n 2p "$fault/planted")
tie=$(sed -n 3p "$fault/planted")
[ -n "$spares" ] && [ -n "$tie" ] || fail "$fault/planted lists no spare or no tie"

# Cells that a release's own fixes use stay used in the copy. The
# fields ahead of the state hold no comma.
before=$(awk -F, 'NR > 1 && $11 == "used" { print $3 }' "${top}_cells.csv")
for cell in $spares $tie; do
  ! grep -qx "$cell" <<< "$before" || fail "$cell is used already, so choose another SPARE_FAULT_GROUP or SPARE_FAULT_OTHER"
done
expected=$(for cell in $before $spares $tie; do printf 'jpm_top/%s ' "$cell"; done)

# ======================================================================
# Nearest
# ======================================================================

# Every free cell of the level is listed, so a taken one would show
"$python" scripts/spare_nearest.py --count 1000 "$fault/jpm_top" "$x" "$y" > "$fault/nearest.log" 2>&1 ||
  fail "spare_nearest failed (log $fault/nearest.log)"
for cell in $spares; do
  ! grep -qw "$cell" "$fault/nearest.log" || fail "spare_nearest offers $cell, which is used"
done
# The group's other cells are still free and must be offered
group=$(echo "$spares" | cut -d_ -f1,2)
offered=$(grep -c " ${group}_" "$fault/nearest.log")
[ "$offered" -gt 0 ] || fail "spare_nearest offers no free cell of $group (log $fault/nearest.log)"
echo "$name: spare_nearest offers $offered free cells of $group and none of $spares"

# ======================================================================
# Table and check
# ======================================================================

"$python" scripts/spare_table.py --out "$fault/runs" --source "$fault/jpm_top.odb" "$bank" "$fault/jpm_top" \
  > "$fault/table.log" 2>&1 || fail "spare_table failed (log $fault/table.log)"
used=$(sed -n 's/^spare_table: jpm_top: .*cells, \([0-9]*\) used.*/\1/p' "$fault/table.log")
wanted=$(wc -w <<< "$expected")
[ "$used" = "$wanted" ] || fail "spare_table counts ${used:-no} used cells at the top, not $wanted"
for cell in $spares $tie; do
  grep -q "\`\`$cell\`\`" "$fault/runs/spare_cells.rst" || fail "$fault/runs/spare_cells.rst does not list $cell as used"
done
echo "$name: spare_table counts $used used cells at the top, $(wc -w <<< "$before") of them before, and lists each"

scripts/expect_failure.sh "$name: spare_check with none expected" "$fault/check_none.log" "is used, but not expected" \
  "$python" scripts/spare_table.py --expect-used "" "$bank" "$fault/jpm_top" || exit 1
for cell in $spares $tie; do
  grep -q "jpm_top/$cell is used, but not expected" "$fault/check_none.log" ||
    fail "spare_check with none expected does not name $cell (log $fault/check_none.log)"
done

"$python" scripts/spare_table.py --expect-used "$expected" "$bank" "$fault/jpm_top" > "$fault/check_planted.log" 2>&1 ||
  fail "spare_check fails with the planted cells expected (log $fault/check_planted.log)"
echo "$name: spare_check passes with the planted cells expected"
echo "$name: PASS"
