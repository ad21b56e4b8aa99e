#!/bin/bash
# Plants placement faults in copies of the partition's final DEF and expects
# make check-legal to fail on each.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/legal_faults
good_def=$root/build/bsx_part/final.def
mkdir -p "$work"
test -f "$good_def" || { echo "no final DEF at $good_def"; exit 1; }

caught=0
missed=0

run_check() {
  make --no-print-directory -C "$root" check-legal LEVEL=bsx_part LEGAL_DEF="$1" LEGAL_LOG="$work/$2.tool.log" > "$work/$2.log" 2>&1
}

expect_failure() {
  local name=$1 def=$2
  if run_check "$def" "$name"; then
    echo "fault $name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "^legal check placement: FAIL" "$work/$name.log"; then
    echo "fault $name: caught ($(grep "^legal check placement: FAIL" "$work/$name.log" | sed 's/.*FAIL (//; s/)$//' | cut -c1-120))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED (no verdict; see $work/$name.log)"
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

# plant KIND OUT: one placed logic cell half a site off its grid (offgrid), or moved
# onto the next placed logic cell (overlap)
plant() {
  python3 "$root/tests/cases/legal_moved_cell.py" "$good_def" "$2" "$1"
}

plant offgrid "$work/offgrid.def" || { echo "fault offgrid: not planted"; exit 1; }
expect_failure offgrid "$work/offgrid.def"
plant overlap "$work/overlap.def" || { echo "fault overlap: not planted"; exit 1; }
expect_failure overlap "$work/overlap.def"

# no DEF at all
expect_failure no_def "$work/missing.def"

echo "$caught caught, $missed missed"
test "$missed" -eq 0
