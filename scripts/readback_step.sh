#!/usr/bin/env bash
# runs one read-back session under a time-out, keeps its log and prints its verdict lines
set -u
log=$1
shift
timeout "${READBACK_TIMEOUT:-1800}" "$@" >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|note:|  )' "$log"
if [ "$status" -eq 124 ]; then
  echo "FAIL time-out after ${READBACK_TIMEOUT:-1800} s: $*"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  grep -q '^FAIL' "$log" || { echo "FAIL exit status $status and no verdict in $log"; tail -n 5 "$log"; }
  exit 1
fi
if ! grep -v '^Warning' "$log" | tail -n 1 | grep -q '^PASS'; then
  echo "FAIL $log does not end in a PASS line"
  exit 1
fi
