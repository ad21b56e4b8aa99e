#!/bin/bash
# The stage slack check on planted summaries: negative setup at placement and negative hold
# on the routed design after the timing ECO must fail, and hold at placement is reported as not judged.
set -u
cd "$(dirname "$0")/.."
work=build/own/slack_faults
rm -rf "$work"
mkdir -p "$work"
caught=0
total=0

expect() {
  local name=$1 expected=$2 stage=$3 summary=$4
  total=$((total + 1))
  output=$(tclsh scripts/check_slack.tcl bsx_part "$stage" "$summary" 2>&1)
  status=$?
  echo "$output" | sed "s/^/  $name: /"
  if [ "$expected" = fail ] && [ $status -ne 0 ] && echo "$output" | grep -q 'FAIL'; then
    caught=$((caught + 1))
  elif [ "$expected" = pass ] && [ $status -eq 0 ] && echo "$output" | grep -q 'hold: not judged'; then
    caught=$((caught + 1))
  else
    echo "slack faults: $name gave exit $status, expected $expected"
  fi
}

printf 'wns_ps -5.0\ntns_ps -5.0\nhold_wns_ps 1.0\nhold_tns_ps 0.0\n' > "$work/place_setup.summary"
printf 'wns_ps 1.0\ntns_ps 0.0\nhold_wns_ps -2.0\nhold_tns_ps -2.0\n' > "$work/eco_hold.summary"
printf 'wns_ps 1.0\ntns_ps 0.0\nhold_wns_ps -2.0\nhold_tns_ps -2.0\n' > "$work/place_hold.summary"
printf 'wns_ps 1.0\ntns_ps 0.0\n' > "$work/eco_no_hold.summary"
expect negative_setup_at_placement fail place "$work/place_setup.summary"
expect negative_hold_after_eco fail eco "$work/eco_hold.summary"
expect hold_figure_missing fail eco "$work/eco_no_hold.summary"
expect hold_at_placement_not_judged pass place "$work/place_hold.summary"
echo "slack faults: $caught of $total as expected"
test "$caught" -eq "$total"
