#!/bin/bash
# Feeds scripts/check_throughput.py a copy of a sign-off report with its throughput figure
# above the limit, and one without the figure, and expects both to fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
report=${1:-$root/build/ci/part_function/report.json}
work=$root/build/own/tests/throughput_faults
mkdir -p "$work"
test -f "$report" || { echo "no report at $report"; exit 1; }
python3 "$root/scripts/check_throughput.py" "$report" || { echo "clean: FAILS, so the faults below prove nothing"; exit 1; }

caught=0
missed=0
expect_failure() {
  local name=$1 pattern=$2
  if python3 "$root/scripts/check_throughput.py" "$work/$name.json" > "$work/$name.log" 2>&1; then
    echo "fault $name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "$pattern" "$work/$name.log"; then
    echo "fault $name: caught ($(cat "$work/$name.log"))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED (no line '$pattern'; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

python3 - "$report" "$work" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
slow = json.loads(json.dumps(report))
slow["figures"]["bench_cycles_per_prb"] = 165.0
json.dump(slow, open(sys.argv[2] + "/slow.json", "w"))
del report["figures"]["bench_cycles_per_prb"]
json.dump(report, open(sys.argv[2] + "/no_figure.json", "w"))
PYTHON
expect_failure slow "FAIL (165.00 cycles"
expect_failure no_figure "FAIL (no figure"

echo "throughput faults: $caught caught, $missed missed"
test "$missed" -eq 0
