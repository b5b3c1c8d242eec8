#!/usr/bin/env bash
# ----------------------------------------------------------------------
# expect_failure.sh    a check run on a bad input must fail
# ----------------------------------------------------------------------
set -uo pipefail

# Arguments: name of the bad input, log, reason (an extended regular
# expression that the log must match), then the check's command
name=$1
log=$2
reason=$3
shift 3
mkdir -p "$(dirname "$log")"

if "$@" >"$log" 2>&1; then
  echo "$name: passed, but must fail (log $log)"
  exit 1
fi

if ! grep -qE -- "$reason" "$log"; then
  echo "$name: failed without '$reason' (log $log)"
  exit 1
fi

echo "$name: fails as it must: $(grep -m1 -E -- "$reason" "$log")"
