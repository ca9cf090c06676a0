#!/usr/bin/env bash
# runs each named make target, logs it under build/ci/, and prints the count
set -u
mkdir -p build/ci
passed=0
failed=0
failures=()
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$target")
  fi
  echo "$status $target ($(( $(date +%s) - start )) s)"
  if [ "$status" = FAIL ]; then
    tail -n 30 "build/ci/$target.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
