#!/bin/bash
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

run_step() {
  local step=$1
  local log="build/ci/${step}.log"
  local start
  start=$(date +%s)
  local status=FAIL
  if make --no-print-directory "$step" >"$log" 2>&1; then
    status=PASS
  fi
  echo "$status" >"build/ci/${step}.result"
  echo "$status $step ($(( $(date +%s) - start )) s)"
}

# LANES
# Each argument holds steps that run one after another, and the lanes run
# side by side. Two lanes must never build the same files.
for lane in "$@"; do
  (
    for step in $lane; do
      run_step "$step"
    done
  ) &
done
wait

# COUNT
# A step that left no result has failed.
passed=0
failed=0
for lane in "$@"; do
  for step in $lane; do
    if [ "$(cat "build/ci/${step}.result" 2>/dev/null)" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "--- ${step}: the end of build/ci/${step}.log"
      tail -n 30 "build/ci/${step}.log" 2>/dev/null
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
