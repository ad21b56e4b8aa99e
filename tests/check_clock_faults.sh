#!/bin/bash
# Plants clock faults in copies of the partition's and the top's clock reports and expects
# scripts/check_clock.tcl to fail each with the named check.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/clock_faults
part=$root/build/bsx_part/reports/asap7/bsx_part/base/clock_final.rpt
top=$root/build/bsx_top/reports/asap7/bsx_top/base/clock_top.rpt
cases=$root/tests/cases
mkdir -p "$work/none/tb"
test -f "$part" || { echo "no partition clock report at $part"; exit 1; }
test -f "$top" || { echo "no top clock report at $top"; exit 1; }
: > "$work/none/tb/pending"

caught=0
missed=0

# run_check NAME FOLDER PART TOP: the check run from FOLDER, whose tb/pending it reads
run_check() {
  (cd "$2" && tclsh "$root/scripts/check_clock.tcl" "$3" "$4") > "$work/$1.log" 2>&1
}

expect_failure() {
  local name=$1 folder=$2 part_report=$3 top_report=$4 item=$5
  if run_check "$name" "$folder" "$part_report" "$top_report"; then
    echo "fault $name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "^clock check $item: FAIL" "$work/$name.log"; then
    echo "fault $name: caught by $item ($(grep "^clock check $item: FAIL" "$work/$name.log" | head -1 | sed 's/.*FAIL (//; s/)$//'))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED ($item did not fail; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# clean reports pass with the project's pending list
if run_check clean "$root" "$part" "$top"; then
  echo "clean: passes"
else
  echo "clean: FAILS, so the faults below prove nothing"
  cat "$work/clean.log"
  exit 1
fi

# a port register 230 ps after the clock pin at the slow corner
sed -f "$cases/clock_late_insertion.sed" "$part" > "$work/late_insertion.rpt" \
  || { echo "fault late_insertion: not planted"; exit 1; }
expect_failure late_insertion "$work/none" "$work/late_insertion.rpt" "$top" "partition insertion slow"

# a port register 40 ps after the mean at the fast corner
sed -f "$cases/clock_late_port.sed" "$part" > "$work/late_port.rpt" \
  || { echo "fault late_port: not planted"; exit 1; }
expect_failure late_port "$root" "$work/late_port.rpt" "$top" "partition port registers fast"

# no summary line for the fast corner
sed -f "$cases/clock_no_fast.sed" "$part" > "$work/no_fast.rpt" \
  || { echo "fault no_fast: not planted"; exit 1; }
expect_failure no_fast "$root" "$work/no_fast.rpt" "$top" "partition fast"

# u_part2's pin 5 ps after the top's mean, with no pending row
sed -f "$cases/clock_late_pin.sed" "$top" > "$work/late_pin.rpt" \
  || { echo "fault late_pin: not planted"; exit 1; }
expect_failure late_pin "$work/none" "$part" "$work/late_pin.rpt" "u_part2 pin slow"

# u_part1's pin only 30 ps ahead of the top's mean at the slow corner
sed -f "$cases/clock_short_lead.sed" "$top" > "$work/short_lead.rpt" \
  || { echo "fault short_lead: not planted"; exit 1; }
expect_failure short_lead "$work/none" "$part" "$work/short_lead.rpt" "u_part1 pin slow"

echo "$caught caught, $missed missed"
test "$missed" -eq 0
