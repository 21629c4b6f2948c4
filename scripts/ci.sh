#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
source scripts/steps.sh

# MODEL
step model python3 -m pytest -q model

# FUNCTION AND FLOW SIDE BY SIDE
# The function checks run in the background while the flow places the design, and their log is printed after.
mkdir -p build/signoff
signoff run signoff/hollyhock_kf.toml --only lock,design,bench,coverage,mutants -j "$threads" \
  --out build/signoff/ci-function > build/signoff/ci-function.log 2>&1 &
function_job=$!

step place make place
step idle_registers make idle_registers
step early signoff run signoff/hollyhock_kf.toml --early build/flow/place.odb --out build/signoff/ci-early
step floorplan make check
step fanout make fanout FANOUT_DB=build/flow/place.odb
step reset make reset_sim

step function wait "$function_job"
cat build/signoff/ci-function.log

summary
