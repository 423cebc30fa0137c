#!/bin/bash
set -e

# A copy of the RTL in WORK/rtl with the clock-gate fault FAULT planted, and the change shown.
fault=$1
work=$2
root=$(realpath "$(dirname "$0")/../..")
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/"

case $fault in
  open)
    # engine gate held open
    file=jd_engine.sv
    sed -i 's/^    \.en      (start | engine_run | (engine_tail != 5.d0)),$/    .en      (1'"'"'b1),/' "$work/rtl/$file"
    ;;
  shut)
    # gate of memory 2 (rsp0) held shut, test enable kept
    file=bauchi_jd.sv
    sed -i 's/^      \.en      (mem_wake\[m\] | mem_access\[m\] | mem_capture\[m\]),$/      .en      (m == 2 ? 1'"'"'b0 : mem_wake[m] | mem_access[m] | mem_capture[m]),/' \
      "$work/rtl/$file"
    ;;
  tail)
    # engine tail cut from 31 to 7 cycles
    file=jd_engine.sv
    sed -i 's/engine_tail <= 5.d31;/engine_tail <= 5'"'"'d7;/' "$work/rtl/$file"
    ;;
  capture)
    # memory gates without the capture cycle of the read data
    file=bauchi_jd.sv
    sed -i 's/^      \.en      (mem_wake\[m\] | mem_access\[m\] | mem_capture\[m\]),$/      .en      (mem_wake[m] | mem_access[m]),/' "$work/rtl/$file"
    ;;
  *)
    echo "plant.sh: no fault named $fault"
    exit 1
    ;;
esac

if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
  echo "plant.sh: fault $fault no longer applies to rtl/$file"
  exit 1
fi
diff "$root/rtl/$file" "$work/rtl/$file" || true
