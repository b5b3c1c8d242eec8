#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scoreboard_proof.sh    proof of the scoreboard check with SymbiYosys
# ----------------------------------------------------------------------
set -uo pipefail

# Arguments: the scoreboard source, the work folder and the task (prove,
# or trace for a search from reset). Only a finished proof, or a trace
# with no failure, passes. A counterexample, an undecided induction, an
# error or a time-out fails.
source=$1
work=$2
task=${3:-prove}

CHECK_NAME=${CHECK_NAME:-check_scoreboard}
CHECK_TIMEOUT=${CHECK_TIMEOUT:-900}
SB_DEPTH=${SB_DEPTH:-96}

fail() {
  echo "$CHECK_NAME: FAIL: $*"
  exit 1
}

command -v sby >/dev/null 2>&1 || fail "tool sby not found"
command -v yosys >/dev/null 2>&1 || fail "tool yosys not found"
command -v yices-smt2 >/dev/null 2>&1 || fail "tool yices-smt2 not found"
[ -f "$source" ] || fail "file $source not found"

# Proof file with the source and depth given
rm -rf "$work"
mkdir -p "$work"
sed -e "s|^rtl_125/jpm_scoreboard.sv$|$source|" \
    -e "s|read_slang |read_slang -G SB_DEPTH=$SB_DEPTH |" \
    tests/formal/jpm_scoreboard.sby > "$work/proof.sby"
grep -qx "$source" "$work/proof.sby" || fail "no scoreboard source in $work/proof.sby"

status=0
timeout "$CHECK_TIMEOUT" sby -f -d "$work/run" "$work/proof.sby" "$task" > "$work/proof.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "timed out after $CHECK_TIMEOUT s (log $work/proof.log)"

grep -E 'failed assertion|Status returned|Elapsed clock' "$work/proof.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
verdict=$(grep -oE 'DONE \([A-Z]+' "$work/proof.log" | tail -1 | sed 's/^DONE (//')
[ "$status" -eq 0 ] && [ "$verdict" = PASS ] || fail "sby $task ended with ${verdict:-no verdict}, exit status $status (log $work/proof.log)"
echo "$CHECK_NAME: PASS: SB_DEPTH $SB_DEPTH, $task passed ($source)"
