#!/usr/bin/env bash
# Copies this case into build/repro, synthesizes it with the project's script plus a Booth pass, writes a
# database without and one with register copies, and runs the rtl and equiv checks on them.
set -euo pipefail
source_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$source_dir/../../.." && pwd)
work=$root/build/repro/rtl_random_copies
rm -rf "$work"
mkdir -p "$work/logs"
cp -r "$source_dir"/. "$work"
cd "$work"

# SYNTHESIS
# Booth encoding ahead of alumacc gives the products another structure than the RTL's, so the rtl check leaves
# some points to its random runs. Without any undecided point the random runs do not take place.
sed 's/^  alumacc$/  booth\n  alumacc/' "$root/flow/synth.tcl" > synth_booth.tcl
grep -q '^  booth$' synth_booth.tcl
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$work/flow/config.mk" WORK_HOME="$work/orfs" \
  WORK="$work" NUM_CORES=2 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" synth > logs/synth.log 2>&1

# DATABASES
mkdir -p build/plain build/copies
cp orfs/results/asap7/copy_probe/base/1_2_yosys.v build/plain/1_synth.v
cp build/plain/1_synth.v build/copies/1_synth.v
NETLIST=build/plain/1_synth.v ODB=build/plain/final.odb openroad -no_init -exit flow/plain_db.tcl > logs/plain_db.log 2>&1
PLAIN_ODB=build/plain/final.odb COPIES_ODB=build/copies/final.odb openroad -no_init -exit flow/add_copies.tcl \
  > logs/add_copies.log 2>&1
grep -E "copies:|same CLK and D 0" logs/add_copies.log || true

# CHECKS
# Expected: rtl passes without copies, rtl fails its random item with them, equiv passes between the two.
signoff run copy_probe.toml -v --only rtl --out runs/rtl_plain | tee logs/rtl_plain.log || true
signoff run copy_probe.toml -v -D flow=build/copies --only rtl --out runs/rtl_copies | tee logs/rtl_copies.log || true
signoff run copy_equiv.toml -v --only equiv --out runs/equiv_copies | tee logs/equiv_copies.log || true
