#!/bin/bash
# Runs make mbist-netlist on the final netlists with one read bit stuck in a memory model and
# expects the run to fail with exactly that macro's fail bit, named as in the integration notes.
# A case that selects its own macro alone also checks the select bit. A first wait too short
# for the run must fail on the status read that found done, and a start while the netlist's
# drained-engine register reads busy must fail on the refused flag.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/mbist_faults
cases=$root/tests/cases/mbist_netlist_macros.txt
stage=${NETLIST_STAGE:-6_final}
view=${PARTITION_VIEW:-netlist}
mkdir -p "$work"

caught=0
missed=0

run() {
  local name=$1
  shift
  make --no-print-directory -C "$root" mbist-netlist NETLIST_STAGE="$stage" PARTITION_VIEW="$view" \
    MBIST_WORK="$work/$name" MBIST_ARGS="$*" > "$work/$name.log" 2>&1
}

verdict() {
  grep "^mbist netlist: " "$work/$1.log" | tail -n 1
}

if run clean; then
  echo "clean: passes ($(verdict clean))"
else
  echo "clean: FAILS, so the faults below prove nothing"
  cat "$work/clean.log"
  exit 1
fi

# stuck read bits
if [ ! -s "$cases" ]; then
  echo "mbist netlist faults: FAIL (no cases in $cases)"
  exit 1
fi

while read -r name bit instance select stuck_bit stuck_value extra; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  if [ -z "$stuck_value" ] || [ -n "$extra" ]; then
    echo "fault $name: MISSED (unparsed case line)"
    missed=$((missed + 1))
    continue
  fi
  case "$select" in
    all) mask=ffffffffffffff ;;
    own) mask=$(printf '%014x' $((1 << bit))) ;;
    *)
      echo "fault $name: MISSED (select $select is neither all nor own)"
      missed=$((missed + 1))
      continue
      ;;
  esac

  # the simulator names a partition's macro through the instance with a dot
  path=${instance//\//.}
  run "$name" +select=$mask +stuck_macro=$path +stuck_bit=$stuck_bit +stuck_value=$stuck_value
  status=$?
  planted=$(grep -c "read bit [0-9]* stuck at" "$work/$name/simulation.log")
  expected="mbist netlist: FAIL (fail bit $bit ($instance) is 1), "

  if [ "$planted" -ne 1 ] || ! grep -qF "dut.$path: read bit $stuck_bit stuck at $stuck_value" "$work/$name/simulation.log"; then
    echo "fault $name: MISSED (the stuck bit landed in $planted instances, not in $instance alone)"
    missed=$((missed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "fault $name: MISSED (run passed)"
    missed=$((missed + 1))
  elif [[ "$(verdict "$name")" == "$expected"* ]]; then
    echo "fault $name: caught as fail bit $bit ($instance)"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED (not failed on bit $bit alone; see $work/$name.log)"
    missed=$((missed + 1))
  fi
done < "$cases"

# a first wait of 700 TCK cycles ends before the run, which takes 760
name=short_wait
expected="mbist netlist: FAIL (done at status read 2, not within the first wait of 700 TCK cycles), "
if run "$name" +wait_tck=700; then
  echo "fault $name: MISSED (run passed)"
  missed=$((missed + 1))
elif [[ "$(verdict "$name")" == "$expected"* ]]; then
  echo "fault $name: caught as done at the second status read"
  caught=$((caught + 1))
else
  echo "fault $name: MISSED (not failed on the late done alone; see $work/$name.log)"
  missed=$((missed + 1))
fi

# the front end's drained-engine register held at busy before the start, which must be refused
name=busy_engine
expected="mbist netlist: FAIL (refused 1; "
if run "$name" -DBUSY_ENGINE_FAULT; then
  echo "fault $name: MISSED (run passed)"
  missed=$((missed + 1))
elif [[ "$(verdict "$name")" == "$expected"* ]]; then
  echo "fault $name: caught as a refused start"
  caught=$((caught + 1))
else
  echo "fault $name: MISSED (not failed on the refused flag first; see $work/$name.log)"
  missed=$((missed + 1))
fi

echo "mbist netlist faults: $caught caught, $missed missed"
test "$missed" -eq 0
