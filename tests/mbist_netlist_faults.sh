#!/bin/bash
# Runs make mbist-netlist with one read bit stuck in a memory model and expects the run to
# fail with exactly that macro's fail bit.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/mbist_faults
mkdir -p "$work"

caught=0
missed=0

run() {
  local name=$1
  shift
  make --no-print-directory -C "$root" mbist-netlist MBIST_WORK="$work/$name" MBIST_ARGS="$*" > "$work/$name.log" 2>&1
}

if run clean; then
  echo "clean: passes ($(grep "^mbist netlist: PASS" "$work/clean.log"))"
else
  echo "clean: FAILS, so the faults below prove nothing"
  cat "$work/clean.log"
  exit 1
fi

# name, fail bit, macro, plusargs
while read -r name bit macro arguments; do
  if run "$name" $arguments; then
    echo "fault $name: MISSED (run passed)"
    missed=$((missed + 1))
  elif grep -q "^mbist netlist: FAIL (fail bit $bit ($macro) is 1)" "$work/$name.log"; then
    echo "fault $name: caught as fail bit $bit ($macro)"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED (not failed on bit $bit alone; see $work/$name.log)"
    missed=$((missed + 1))
  fi
done <<'EOF'
reorder_bank1 1 u_front.u_reorder.u_reorder_sram1 +stuck_macro=u_front.u_reorder.u_reorder_sram1 +stuck_bit=5 +stuck_value=1
partition2_grid 40 u_part2.u_grid.u_bank_b_macro1 +stuck_macro=u_part2.u_grid.u_bank_b_macro1 +stuck_bit=77
EOF

echo "mbist netlist faults: $caught caught, $missed missed"
test "$missed" -eq 0
