#!/usr/bin/env bash
# Usage: check_utilization.sh DATABASE CEILING [TARGET WINDOW]   (percent)
set -uo pipefail

if [[ $# -ne 2 && $# -ne 4 ]]; then
  echo "FAIL  usage: $0 DATABASE CEILING [TARGET WINDOW]"
  exit 1
fi

log=$(mktemp)
CHECK_DB=$1 CEILING=$2 TARGET=${3:-} WINDOW=${4:-} timeout 600 \
  openroad -no_init -no_splash -threads 1 -exit "$(dirname "$0")/check_utilization.tcl" > "$log" 2>&1
status=$?
grep -E '^(cells|core|PASS|FAIL)|Error' "$log"

# A crash, a time-out or a missing verdict is a failure too.
if ! grep -qE '^(PASS|FAIL)  utilization' "$log"; then
  echo "FAIL  utilization of $1: no result (openroad exited $status)"
  tail -5 "$log"
  status=1
fi
rm -f "$log"
exit $status
