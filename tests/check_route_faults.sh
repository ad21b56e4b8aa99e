#!/bin/bash
# Plants routing faults in copies of the partition's final DEF and router report and
# expects make check-route to fail each with the named check.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/route_faults
good_def=$root/build/bsx_part/final.def
cases=$root/tests/cases
good_drc=$root/build/bsx_part/reports/asap7/bsx_part/base/5_route_drc.rpt
mkdir -p "$work"
test -f "$good_def" || { echo "no final DEF at $good_def"; exit 1; }
test -f "$good_drc" || { echo "no router report at $good_drc"; exit 1; }

caught=0
missed=0

run_check() {
  make --no-print-directory -C "$root" check-route LEVEL=bsx_part ROUTE_DEF="$1" ROUTE_DRC="$2" > "$work/$3.log" 2>&1
}

expect_failure() {
  local name=$1 def=$2 drc=$3 item=$4
  if run_check "$def" "$drc" "$name"; then
    echo "fault $name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "^route check $item: FAIL" "$work/$name.log"; then
    echo "fault $name: caught by $item ($(grep "^route check $item: FAIL" "$work/$name.log" | sed 's/.*FAIL (//; s/)$//'))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED ($item did not fail; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# clean input passes
if run_check "$good_def" "$good_drc" clean; then
  echo "clean: passes"
else
  echo "clean: FAILS, so the faults below prove nothing"
  cat "$work/clean.log"
  exit 1
fi

# the wiring of the first routed signal net taken out
python3 "$cases/route_unrouted.py" "$good_def" "$work/unrouted.def" \
  || { echo "fault unrouted: not planted"; exit 1; }
expect_failure unrouted "$work/unrouted.def" "$good_drc" unrouted

# one violation in the router's report
cat "$good_drc" "$cases/route_one_violation.rpt" > "$work/one_violation.rpt" \
  || { echo "fault one_violation: not planted"; exit 1; }
expect_failure one_violation "$good_def" "$work/one_violation.rpt" drc

# no report at all
expect_failure no_report "$good_def" "$work/missing.rpt" drc

echo "$caught caught, $missed missed"
test "$missed" -eq 0
