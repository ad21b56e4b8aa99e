#!/bin/bash
# Plants one floorplan fault at a time in copies of the partition's placed DEF and
# config, and expects scripts/check_floorplan.tcl to fail each with the named check.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tests/floorplan_faults
good_def=${1:-$root/build/bsx_part/placed.def}
config=$root/flow/bsx_part/config.mk
cases=$root/tests/cases
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
export LEFS="$lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeram_256x128.lef"
export LEVEL=bsx_part STAGE=placed
mkdir -p "$work"
test -f "$good_def" || { echo "no placed DEF at $good_def"; exit 1; }

caught=0
missed=0

run_check() {
  DEF=$1 CONFIG=$2 openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$3" 2>&1
}

expect_failure() {
  local name=$1 def=$2 cfg=$3 item=$4
  if run_check "$def" "$cfg" "$work/$name.log"; then
    echo "fault $name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "floorplan check $item.*: FAIL" "$work/$name.log"; then
    echo "fault $name: caught by $item"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED ($item did not fail; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# clean input passes
if run_check "$good_def" "$config" "$work/clean.log"; then
  echo "clean: passes"
else
  echo "clean: FAILS, so the faults below prove nothing"
  exit 1
fi

# antenna pin moved to the north edge
python3 "$cases/floorplan_pin_side.py" "$good_def" "$work/pin_side.def" \
  || { echo "fault pin_side: not planted"; exit 1; }
expect_failure pin_side "$work/pin_side.def" "$config" pin_sides

# grid macro turned so that its pins face its partner
python3 "$cases/floorplan_orientation.py" "$good_def" "$work/orientation.def" \
  || { echo "fault orientation: not planted"; exit 1; }
expect_failure orientation "$work/orientation.def" "$config" macro_pin_channel

# routing layer limit raised in the flow settings
sed -f "$cases/floorplan_routing_layer.sed" "$config" > "$work/config_m7.mk" \
  || { echo "fault routing_layer: not planted"; exit 1; }
expect_failure routing_layer "$good_def" "$work/config_m7.mk" routing_layers

# die stretched past the aspect limit
python3 "$cases/floorplan_aspect.py" "$good_def" "$work/aspect.def" \
  || { echo "fault aspect: not planted"; exit 1; }
expect_failure aspect "$work/aspect.def" "$config" aspect

# antenna ready pin renamed, one antenna stream pin short
sed -f "$cases/floorplan_pin_count.sed" "$good_def" > "$work/pin_count.def" \
  || { echo "fault pin_count: not planted"; exit 1; }
grep -q "bnt_ready" "$work/pin_count.def" || { echo "fault pin_count: not planted"; exit 1; }
expect_failure pin_count "$work/pin_count.def" "$config" antenna_stream

echo "floorplan check faults: $caught caught, $missed missed"
test "$missed" -eq 0
