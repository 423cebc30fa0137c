#!/bin/bash
set -e

# The file list for the RTL under SOURCE/rtl goes to WORK/files.f.
source=$(realpath "$1")
work=$2
root=$(realpath "$(dirname "$0")/../..")
kit=$PDK_ROOT/sky130A/libs.ref
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"

# The kit's SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $sram > "$work/sram.v"
if cmp -s "$work/sram.v" $sram; then
  echo "files.sh: the SRAM model has no VERBOSE parameter to clear"
  exit 1
fi

{
  echo $kit/sky130_fd_sc_hd/verilog/primitives.v
  echo $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
  echo "$work/sram.v"
  python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" "$source"
  echo "$root/tb/slot_end/slot_end_tb.sv"
} > "$work/files.f"
