#!/bin/bash
# Every landing: the bench and its mutants at both levels, the layout flow at full size
# as far as it goes, the early sign-off on each placed level, the project's own checks,
# and equivalence of each placed netlist with the RTL.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "step $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "step $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# sign-off exits 0 on OPEN, when every failing item stands in signoff/pending
# bench and mutants
step part_function signoff run signoff/bsx_part.toml --only lock,design,bench,mutants --out build/ci/part_function -j "$threads"
step top_function signoff run signoff/bsx_top.toml --only lock,design,bench,mutants --out build/ci/top_function -j "$threads"

# partition layout
step part_synth make synth LEVEL=bsx_part SYNTH_THREADS="$threads"
step part_place make place LEVEL=bsx_part LAYOUT_THREADS="$threads"
step part_abstract make abstract LEVEL=bsx_part
step part_floorplan_check make check-floorplan LEVEL=bsx_part
step part_slack tclsh scripts/check_slack.tcl bsx_part place
step part_scan_check make check-scan LEVEL=bsx_part
step part_early make early LEVEL=bsx_part EARLY_OUT=build/ci/part_early

# top layout on the partition's abstract
step top_synth make synth LEVEL=bsx_top SYNTH_THREADS="$threads"
step top_place make place LEVEL=bsx_top LAYOUT_THREADS="$threads"
step top_floorplan_check make check-floorplan LEVEL=bsx_top
step top_slack tclsh scripts/check_slack.tcl bsx_top place
step top_scan_check make check-scan LEVEL=bsx_top
step top_early make early LEVEL=bsx_top EARLY_OUT=build/ci/top_early

# own checks of the placed levels: SLVT share and hold buffers, control outputs known after
# reset, and MBIST through the TAP on the top's netlist
step part_cells make check-cells LEVEL=bsx_part
step top_cells make check-cells LEVEL=bsx_top
step part_x_check make x-check LEVEL=bsx_part
step top_x_check make x-check LEVEL=bsx_top
step mbist_netlist make mbist-netlist

# own checks seen to fail on planted faults
step floorplan_faults bash tests/check_floorplan_faults.sh
step cells_faults bash tests/check_cells_faults.sh
step x_check_faults bash tests/x_check_faults.sh
step mbist_netlist_faults bash tests/mbist_netlist_faults.sh
step scan_faults bash tests/check_scan_faults.sh
step part_scan_shift make scan-shift LEVEL=bsx_part
step top_scan_shift make scan-shift LEVEL=bsx_top
step scan_shift_faults bash tests/scan_shift_faults.sh

# equivalence of the placed netlists
step part_equivalence make equivalence LEVEL=bsx_part
step top_equivalence make equivalence LEVEL=bsx_top
step part_equivalence_fault bash tests/equivalence_fault.sh bsx_part
step top_equivalence_fault bash tests/equivalence_fault.sh bsx_top

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
