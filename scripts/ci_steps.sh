#!/bin/bash
# Runs each continuous-integration step, prints one line per step and a count.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

for step in "$@"; do
  log="build/ci/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    tail -n 30 "$log"
  fi
  echo "$status $step ($(( $(date +%s) - start )) s)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
