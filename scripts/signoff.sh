#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

flow=build/flow
out=build/signoff/hollyhock_kf

# BUILD
# The checks below would otherwise judge the database from before a failed ECO.
step build make eco
if [ "$failed" -ne 0 ] || [ ! -f "$flow/6_final.odb" ]; then
  echo "=== build failed, nothing further can run"
  summary
  exit 1
fi

# OWN CHECKS
step idle_registers make idle_registers
step floorplan make check CHECK_DB=$flow/place.odb
step fanout make fanout FANOUT_DB=$flow/6_final.odb
step vt_share make vt_share VT_DB=$flow/6_final.odb
step clock_tree make clock_report CLOCK_DB=$flow/6_final.odb
step scan_shift make scan_sim SCAN_DB=$flow/6_final.odb
step reset make reset_sim
step rtl_synth make rtl_synth

# HAND-OFF VIEWS
step views make views

# SIGN-OFF COMMAND
# The run's main figures are written to runs/signoff.csv, which later runs are compared with.
step signoff signoff run signoff/hollyhock_kf.toml --out "$out" --record

summary
