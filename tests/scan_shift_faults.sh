#!/bin/bash
# Plants one fault at a time in copies of the placed netlists or of a chain file, and
# expects make scan-shift to fail on each. The partition runs alone, and the top with the
# partition's netlist under it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/scan_shift_faults
mkdir -p "$work"

caught=0
missed=0

shift_run() {
  local level=$1 name=$2
  shift 2
  make --no-print-directory -C "$root" scan-shift LEVEL="$level" SCAN_SHIFT_WORK="$work/$name" "$@" \
    > "$work/$name.log" 2>&1
}

expect_failure() {
  local level=$1 name=$2
  shift 2
  if shift_run "$level" "$name" "$@"; then
    echo "fault $name: MISSED (scan shift passed)"
    missed=$((missed + 1))
  elif grep -q "scan shift $level: FAIL" "$work/$name.log"; then
    echo "fault $name: caught ($(grep -m1 "scan shift $level: FAIL" "$work/$name.log"))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED (no failing result line; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# plant NETLIST OUTPUT CHAINS FAULT CHAIN PLACE: one fault at a flop of a chain
plant() {
  python3 "$root/tests/cases/scan_shift_netlist_faults.py" "$@"
}

part_netlist=$root/build/own/bsx_part/placed.v
top_netlist=$root/build/own/bsx_top/placed.v
part_chains=$root/build/bsx_part/scan_chains.txt
top_chains=$root/build/bsx_top/scan_chains.txt

# clean netlists pass, which also writes them from the placed databases
for level in bsx_part bsx_top; do
  if shift_run $level clean_$level; then
    echo "clean $level: passes"
  else
    echo "clean $level: FAILS, so the faults below prove nothing (see $work/clean_$level.log)"
    exit 1
  fi
done

# partition alone
plant "$part_netlist" "$work/part_bypass.v" "$part_chains" bypass 3 300 || exit 1
expect_failure bsx_part part_bypass SCAN_SHIFT_NETLIST="$work/part_bypass.v"

plant "$part_netlist" "$work/part_enable.v" "$part_chains" enable 5 700 || exit 1
expect_failure bsx_part part_enable SCAN_SHIFT_NETLIST="$work/part_enable.v"

plant "$part_netlist" "$work/part_ungated.v" "$part_chains" ungated 0 0 || exit 1
expect_failure bsx_part part_ungated SCAN_SHIFT_NETLIST="$work/part_ungated.v"

awk -f "$root/tests/cases/scan_shift_part_length.awk" "$part_chains" > "$work/part_length.txt" \
  || { echo "fault part_length: not planted"; exit 1; }
expect_failure bsx_part part_length SCAN_SHIFT_CHAINS="$work/part_length.txt"

expect_failure bsx_part part_no_chains SCAN_SHIFT_CHAINS="$work/none.txt"

# A tester that strobed scan_out within eight core cycles of the capture edge would break
# the multicycle paths to scan_out, and the bench's assertion must say so.
expect_failure bsx_part part_early_strobe SCAN_SHIFT_ARGS=-GCAPTURE_CYCLES=8

# top with the partitions' netlist under it
plant "$part_netlist" "$work/top_part_bypass.v" "$part_chains" bypass 6 900 || exit 1
expect_failure bsx_top top_part_bypass SCAN_SHIFT_PART_NETLIST="$work/top_part_bypass.v"

plant "$top_netlist" "$work/top_bypass.v" "$top_chains" bypass 33 500 || exit 1
expect_failure bsx_top top_bypass SCAN_SHIFT_NETLIST="$work/top_bypass.v"

plant "$top_netlist" "$work/top_ungated.v" "$top_chains" ungated 35 0 || exit 1
expect_failure bsx_top top_ungated SCAN_SHIFT_NETLIST="$work/top_ungated.v"

echo "scan shift faults: $caught caught, $missed missed"
test "$missed" -eq 0
