#!/bin/bash
# Every landing: the bench, its coverage and mutants at both levels, the layout flow at full
# size through detailed routing, the early sign-off on each placed level, sign-off's timing
# and electrical checks on each routed level, the project's own checks, the hand-off views
# of both levels read back, and equivalence of each final netlist with the RTL.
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
# bench, coverage and mutants
step part_function signoff run signoff/bsx_part.toml --only lock,design,bench,coverage,mutants --out build/ci/part_function -j "$threads"
step top_function signoff run signoff/bsx_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j "$threads"
step part_throughput python3 scripts/check_throughput.py build/ci/part_function/report.json

# partition layout to its views for the top
step part_synth make synth LEVEL=bsx_part SYNTH_THREADS="$threads"
step part_place make place LEVEL=bsx_part LAYOUT_THREADS="$threads"
step part_floorplan_check make check-floorplan LEVEL=bsx_part
step part_slack tclsh scripts/check_slack.tcl bsx_part place
step part_scan_check make check-scan LEVEL=bsx_part
step part_early make early LEVEL=bsx_part EARLY_OUT=build/ci/part_early
step part_final make views LEVEL=bsx_part LAYOUT_THREADS="$threads"
step part_route_check make check-route LEVEL=bsx_part
step part_legal make check-legal LEVEL=bsx_part
step part_routed_timing signoff run signoff/bsx_part.toml --only slack,electrical --out build/ci/part_routed_timing -j "$threads"

# top layout on the partition's views
step top_synth make synth LEVEL=bsx_top SYNTH_THREADS="$threads"
step top_place make place LEVEL=bsx_top LAYOUT_THREADS="$threads"
step top_floorplan_check make check-floorplan LEVEL=bsx_top
step top_slack tclsh scripts/check_slack.tcl bsx_top place
step top_scan_check make check-scan LEVEL=bsx_top
step top_early make early LEVEL=bsx_top EARLY_OUT=build/ci/top_early
step top_final make final LEVEL=bsx_top LAYOUT_THREADS="$threads"
step top_route_check make check-route LEVEL=bsx_top
step top_legal make check-legal LEVEL=bsx_top
step top_routed_timing signoff run signoff/bsx_top.toml --only slack,electrical --out build/ci/top_routed_timing -j "$threads"

# own checks of the final levels: SLVT share and hold buffers, control outputs known after
# reset, MBIST through the TAP on the top's netlist, and scan shift through every chain
step part_cells make check-cells LEVEL=bsx_part
step top_cells make check-cells LEVEL=bsx_top
step part_x_check make x-check LEVEL=bsx_part NETLIST_STAGE=6_final
step top_x_check make x-check LEVEL=bsx_top NETLIST_STAGE=6_final
step mbist_netlist make mbist-netlist NETLIST_STAGE=6_final PARTITION_VIEW=netlist
step clock_check tclsh scripts/check_clock.tcl build/bsx_part/reports/asap7/bsx_part/base/clock_final.rpt build/bsx_top/reports/asap7/bsx_top/base/clock_top.rpt
step part_scan_shift make scan-shift LEVEL=bsx_part NETLIST_STAGE=6_final
step top_scan_shift make scan-shift LEVEL=bsx_top NETLIST_STAGE=6_final

# hand-off views of both levels, read back as an integrator would
step part_handoff make handoff LEVEL=bsx_part LAYOUT_THREADS="$threads"
step top_handoff make handoff LEVEL=bsx_top LAYOUT_THREADS="$threads"
step part_read_handoff make read-handoff LEVEL=bsx_part READ_JOBS=4
step top_read_handoff make read-handoff LEVEL=bsx_top READ_JOBS=4

# own checks seen to fail on planted faults
step floorplan_faults bash tests/check_floorplan_faults.sh
step cells_faults bash tests/check_cells_faults.sh
step route_faults bash tests/check_route_faults.sh
step legal_faults bash tests/check_legal_faults.sh
step clock_faults bash tests/check_clock_faults.sh
step x_check_faults bash tests/x_check_faults.sh
step mbist_netlist_faults bash tests/mbist_netlist_faults.sh
step scan_faults bash tests/check_scan_faults.sh
step scan_shift_faults bash tests/scan_shift_faults.sh
step handoff_faults bash tests/handoff_faults.sh
step throughput_faults bash tests/throughput_faults.sh build/ci/part_function/report.json

# equivalence of the final netlists
step part_equivalence make equivalence LEVEL=bsx_part NETLIST_STAGE=6_final
step top_equivalence make equivalence LEVEL=bsx_top NETLIST_STAGE=6_final
step part_equivalence_fault bash tests/equivalence_fault.sh bsx_part
step top_equivalence_fault bash tests/equivalence_fault.sh bsx_top

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
