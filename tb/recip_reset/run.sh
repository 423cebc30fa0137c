#!/bin/bash
# run.sh SOURCE WORK [MONITOR]: builds recip_reset_tb in Verilator, as the sign-off command builds its benches, on
# the RTL under SOURCE/rtl in WORK, and runs +hyp=0 and +hyp=1. Each run's log is WORK/hyp<H>.log, and the script
# fails unless both end with BENCH PASS. MONITOR, a file of lines to append to the bench's module, adds a probe.
set -e
cd "$(dirname "$0")/../.."

source=$(realpath "$1")
work=$2
monitor=${3:-}
kit=$PDK_ROOT/sky130A/libs.ref
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$work"

# The kit's SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $sram > "$work/sram.v"
if cmp -s "$work/sram.v" $sram; then
  echo "run.sh: the SRAM model has no VERBOSE parameter to clear"
  exit 1
fi

bench=tb/recip_reset/recip_reset_tb.sv
if [ -n "$monitor" ]; then
  tail -1 $bench | grep -qx endmodule || { echo "run.sh: the bench does not end with endmodule"; exit 1; }
  { sed '$d' $bench; cat "$monitor"; echo endmodule; } > "$work/recip_reset_tb.sv"
  bench=$work/recip_reset_tb.sv
fi

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$source")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module recip_reset_tb --Mdir "$work/obj" -o bench -j 4 \
  $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v "$work/sram.v" \
  $rtl $bench > "$work/build.log" 2>&1 || { grep -m5 '%Error' "$work/build.log"; exit 1; }

status=0
for hyp in 0 1; do
  "$work/obj/bench" +hyp=$hyp +period_ns=$period > "$work/hyp$hyp.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$work/hyp$hyp.log" | tail -1)
  echo "recip_reset_tb +hyp=$hyp: ${verdict:-no verdict}, log $work/hyp$hyp.log"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
