#!/bin/bash
# Plants one scan fault at a time in copies of a level's placed DEF, chain file or STIL
# definition, and expects scripts/check_scan.tcl to fail each with the named check.
# Usage: tests/check_scan_faults.sh [bsx_part|bsx_top], both levels by default.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
levels=${1:-"bsx_part bsx_top"}
work=$root/build/tests/scan_faults
cases=$root/tests/cases
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
kit_lefs="$lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef"
export PART_CHAINS=$root/build/bsx_part/scan_chains.txt
mkdir -p "$work"

caught=0
missed=0

# check DEF CHAINS LOG: the check on one input, with the level's LEFs and config
check() {
  DEF=$1 CHAINS=$2 timeout 600 openroad -no_init -exit "$root/scripts/check_scan.tcl" > "$3" 2>&1
}

expect_failure() {
  local name=$1 item=$2 def=$3 chains=$4
  local log=$work/$LEVEL.$name.log
  if check "$def" "$chains" "$log"; then
    echo "fault $LEVEL/$name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "scan check $item: FAIL" "$log"; then
    echo "fault $LEVEL/$name: caught by $item"
    caught=$((caught + 1))
  else
    echo "fault $LEVEL/$name: MISSED ($item did not fail; see $log)"
    missed=$((missed + 1))
  fi
}

# plant FAULT: rewires a copy of the DEF with odb
plant() {
  FAULT=$1 IN_DEF=$good_def OUT_DEF=$work/$LEVEL.$1.def CHAINS=$chains \
    timeout 600 openroad -no_init -exit "$cases/scan_layout_faults.tcl" > "$work/$LEVEL.$1.plant.log" 2>&1 \
    || { echo "fault $LEVEL/$1: could not be planted (see $work/$LEVEL.$1.plant.log)"; exit 1; }
}

for LEVEL in $levels; do
  export LEVEL
  build=$root/build/$LEVEL
  good_def=$build/placed.def
  chains=$build/scan_chains.txt
  export CONFIG=$root/flow/$LEVEL/config.mk
  if [ "$LEVEL" = bsx_part ]; then
    export LEFS="$kit_lefs $lef_dir/fakeram_256x64.lef $lef_dir/fakeram_256x128.lef"
  else
    export LEFS="$kit_lefs $lef_dir/fakeram7_2048x39.lef $lef_dir/fakeram_256x64.lef $root/build/bsx_part/bsx_part.lef"
  fi
  test -f "$good_def" || { echo "no placed DEF at $good_def"; exit 1; }
  test -f "$chains" || { echo "no chain file at $chains"; exit 1; }

  # clean input passes
  if check "$good_def" "$chains" "$work/$LEVEL.clean.log"; then
    echo "clean $LEVEL: passes"
  else
    echo "clean $LEVEL: FAILS, so the faults below prove nothing (see $work/$LEVEL.clean.log)"
    exit 1
  fi

  # faults in the layout, the chain file unchanged
  faults="longer:balance order:placement_order lockup:lockup left_off:coverage ungated:gating enable:scan_enable"
  if [ "$LEVEL" = bsx_top ]; then
    faults="lockup:lockup head_clock:lockup stage_bypass:partition_chains stage_hold:output_stages order:placement_order sync_end:sync_ends crossed:partition_chains"
  fi
  for entry in $faults; do
    plant "${entry%%:*}"
    expect_failure "${entry%%:*}" "${entry##*:}" "$work/$LEVEL.${entry%%:*}.def" "$chains"
  done

  # chain file and hand-off definition
  sed -f "$cases/scan_file_short.sed" "$chains" > "$work/$LEVEL.file_short.txt" \
    || { echo "fault $LEVEL/file_short: not planted"; exit 1; }
  cp "$build/scan_chains.stil" "$work/$LEVEL.file_short.stil"
  expect_failure file_short chain_file "$good_def" "$work/$LEVEL.file_short.txt"

  cp "$chains" "$work/$LEVEL.stil_short.txt"
  sed -f "$cases/scan_stil_short.sed" "$build/scan_chains.stil" > "$work/$LEVEL.stil_short.stil" \
    || { echo "fault $LEVEL/stil_short: not planted"; exit 1; }
  expect_failure stil_short handoff "$good_def" "$work/$LEVEL.stil_short.txt"

  # inputs that are missing
  expect_failure no_chain_file chain_file "$good_def" "$work/$LEVEL.none.txt"
  expect_failure no_def inputs "$work/$LEVEL.none.def" "$chains"
done

echo "scan check faults: $caught caught, $missed missed"
test "$missed" -eq 0
