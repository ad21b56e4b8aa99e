#!/bin/bash
# Plants cell faults in copies of the partition's placed DEF and expects make check-cells
# to fail each with the named check.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/cells_faults
good_def=${1:-$root/build/bsx_part/placed.def}
cases=$root/tests/cases
slvt_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
mkdir -p "$work"
test -f "$good_def" || { echo "no placed DEF at $good_def"; exit 1; }

caught=0
missed=0

run_check() {
  make --no-print-directory -C "$root" check-cells LEVEL=bsx_part DEF="$1" CELLS_WORK="$work/$2" > "$work/$2.log" 2>&1
}

expect_failure() {
  local name=$1 def=$2 item=$3
  if run_check "$def" "$name"; then
    echo "fault $name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "^cells check $item: FAIL" "$work/$name.log"; then
    echo "fault $name: caught by $item ($(grep "^cells check $item: FAIL" "$work/$name.log" | sed 's/.*FAIL (//; s/)$//'))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED ($item did not fail; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# clean input passes
if run_check "$good_def" clean; then
  echo "clean: passes"
else
  echo "clean: FAILS, so the faults below prove nothing"
  cat "$work/clean.log"
  exit 1
fi

# LVT and RVT masters swapped to their SLVT twins until 40% of cells are SLVT
python3 "$cases/cells_slvt.py" "$good_def" "$work/slvt.def" "$slvt_lef" \
  || { echo "fault slvt: not planted"; exit 1; }
expect_failure slvt "$work/slvt.def" slvt_share

# every fifth logic cell renamed as if hold repair had inserted it
python3 "$cases/cells_hold.py" "$good_def" "$work/hold.def" \
  || { echo "fault hold: not planted"; exit 1; }
expect_failure hold "$work/hold.def" hold_buffers

# a DEF that does not exist
expect_failure missing "$work/missing.def" bsx_part

echo "cells check faults: $caught caught, $missed missed"
test "$missed" -eq 0
