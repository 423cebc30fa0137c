#!/bin/bash
set -e
cd "$(dirname "$0")/.."

# BENCH on the RTL under SOURCE/rtl, with its files and log in WORK. SIMULATOR compiles and runs
# WORK/files.f, and the run passes only with the line VERDICT in its log.
bench=$1
source=$(realpath "$2")
work=$3
verdict=$4
simulator=$5
kit=$PDK_ROOT/sky130A/libs.ref
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"

# FILE LIST
# The kit's SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $sram > "$work/sram.v"
if cmp -s "$work/sram.v" $sram; then
  echo "top_bench.sh: the SRAM model has no VERBOSE parameter to clear"
  exit 1
fi

{
  echo $kit/sky130_fd_sc_hd/verilog/primitives.v
  echo $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
  echo "$work/sram.v"
  python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    design.json "$source"
  realpath "$bench"
} > "$work/files.f"

# RUN
start=$(date +%s)
status=0
$simulator > "$work/sim.log" 2>&1 || status=$?
grep -v ": warning" "$work/sim.log" | grep -v "^case " | head -100 || true
echo "$(basename "$bench" .sv): $(( $(date +%s) - start )) s, log $work/sim.log"

# A run that ends without its verdict line has failed.
[ $status -eq 0 ] && grep -qx "$verdict" "$work/sim.log"
