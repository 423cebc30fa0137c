#!/bin/bash
set -e
cd "$(dirname "$0")/../.."

# The bench on the RTL under SOURCE/rtl, with its files and log in WORK. SIMULATOR compiles and
# runs WORK/files.f.
source=$1
work=$2
simulator=$3
tb/slot_end/files.sh "$source" "$work"

start=$(date +%s)
status=0
$simulator > "$work/sim.log" 2>&1 || status=$?
grep -v ": warning" "$work/sim.log" | head -100 || true
echo "slot-end-bench: $(( $(date +%s) - start )) s, log $work/sim.log"

# A run that ends without its verdict line has failed.
[ $status -eq 0 ] && grep -qx "SLOT END PASS" "$work/sim.log"
