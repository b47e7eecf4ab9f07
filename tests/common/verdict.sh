#!/usr/bin/env bash
# -----------------------------------------------------------------
# verdict.sh  Runs one check into a log and prints its verdict
# -----------------------------------------------------------------
# Usage: verdict.sh NAME LOG COMMAND...
# The check passes only when the command exits 0 and its log holds a
# line starting with PASS. A time-out (exit 124) or a crash fails.
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q '^PASS' "$log"; then
  grep '^PASS' "$log" | tail -1
  exit 0
fi
grep -E '^(ERROR|FAIL)|FATAL|error:' "$log" | head -20
if [ "$status" -eq 124 ]; then
  reason="timed out"
elif [ "$status" -eq 0 ]; then
  reason="no PASS line"
else
  reason="exit status $status"
fi
echo "FAIL $name: $reason (log $log)"
exit 1
