#!/usr/bin/env bash
# Runs the landing checks in order, keeps going past a failure, and ends with a pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
  fi
}

# MODEL
step model python3 -m pytest -q model

# FUNCTION AND FLOW SIDE BY SIDE
# The function checks run in the background while the flow places the design, and their log is printed after.
mkdir -p build/signoff
signoff run signoff/hollyhock_kf.toml --only lock,design,bench,coverage,mutants -j "$threads" \
  --out build/signoff/ci-function > build/signoff/ci-function.log 2>&1 &
function_job=$!

step place make place NUM_CORES=4
step early signoff run signoff/hollyhock_kf.toml --early build/flow/place.odb --out build/signoff/ci-early
step floorplan make check

step function wait "$function_job"
cat build/signoff/ci-function.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
