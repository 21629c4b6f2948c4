#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

database=${SCAN_DB:-}
if [ -z "$database" ]; then
  database=build/flow/place.odb
  [ -f build/flow/6_final.odb ] && database=build/flow/6_final.odb
fi
work=${SCAN_SIM_DIR:-build/simchecks/scan}
simulator=${SCAN_SIMULATOR:-verilator}
threads=${NUM_CORES:-4}

fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  exit 1
}

[ -f "$database" ] || fail "no database at $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/netlist.v "$work"/chains.txt "$work"/physical_cells.v "$work"/cell_models.v "$work"/scan_sim.log
echo "Database $database, simulator $simulator"

# NETLIST AND CHAIN TABLE
SCAN_DB=$(realpath "$database") SCAN_SIM_DIR=$work \
  openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 \
  || fail "netlist not written, see $work/netlist.log"
grep '^Chain\|^Scan flops\|renamed' "$work/netlist.log"

# CELL MODELS
# Models come from the kit's typical Liberty, one set per threshold voltage. The clock gate's state
# table is beyond read_liberty, so sim/ supplies that cell.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
      reads="$reads read_liberty -ignore_miss_func $lib;"
    done
  done
done
yosys -q -p "$reads write_verilog -noattr $work/cell_models.v" > "$work/cell_models.log" 2>&1 \
  || fail "cell models not written, see $work/cell_models.log"

sources=("$root/tb/scan_shift_tb.sv" "$work/netlist.v" "$work/cell_models.v" "$work/physical_cells.v"
         "$root/sim/ICGx1_ASAP7_75t_L.sv" "$root/sim/fakeregfile_128x64.sv")

# COMPILE AND RUN
case $simulator in
  icarus)
    iverilog -g2012 -s scan_shift_tb -o "$work/scan_sim.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 \
      || fail "compile error, see $work/compile.log"
    vvp -n "$work/scan_sim.vvp" +chains="$work/chains.txt" | tee "$work/scan_sim.log"
    status=${PIPESTATUS[0]}
    ;;
  verilator)
    # An unoptimised build of many small files takes 3 minutes against 9 for the default.
    rm -rf "$work/verilator"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module scan_shift_tb -Mdir "$work/verilator" -o scan_sim "${sources[@]}" > "$work/compile.log" 2>&1 \
      || fail "compile error, see $work/compile.log"
    "$work/verilator/scan_sim" +verilator+quiet +chains="$work/chains.txt" | tee "$work/scan_sim.log"
    status=${PIPESTATUS[0]}
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac

# A run that stopped early has no count line, so it fails too.
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/scan_sim.log" | tail -n 1)
if [ "$status" -ne 0 ] || [[ ! $count =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
  exit 1
fi
