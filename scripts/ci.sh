#!/bin/bash
# Every landing: the bench, its coverage and mutants at both levels, the layout flow at full
# size through detailed routing, the early sign-off on each placed level, sign-off's timing and
# electrical checks on each routed level, the project's own checks, the hand-off views read back,
# and equivalence of each final netlist with its RTL.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
threads=${CI_THREADS:-8}
lane_threads=$(( threads / 2 > 0 ? threads / 2 : 1 ))
results=build/ci/results.txt
: > "$results"

# Steps of one lane run in order, and lanes run side by side. Each result is one line of
# the results file, so that lanes in the background count too.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> "$results"
    echo "step $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$results"
    echo "step $name: FAIL ($((SECONDS - start)) s), see $log"
  fi
}

# sign-off exits 0 on OPEN, when every failing item stands in signoff/pending
# bench, coverage and mutants, beside the flows
part_function_lane() {
  step part_function signoff run signoff/bsx_part.toml --only lock,design,bench,coverage,mutants --out build/ci/part_function -j "$lane_threads"
  step part_throughput python3 scripts/check_throughput.py build/ci/part_function/report.json
  step throughput_faults bash tests/throughput_faults.sh build/ci/part_function/report.json
}

top_function_lane() {
  step top_function signoff run signoff/bsx_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j "$lane_threads"
}

# partition layout to its views for the top, and the top on them
layout_lane() {
  step part_synth make synth LEVEL=bsx_part SYNTH_THREADS="$threads"
  step part_place make place LEVEL=bsx_part LAYOUT_THREADS="$threads"
  step part_final make views LEVEL=bsx_part LAYOUT_THREADS="$threads"
  step top_synth make synth LEVEL=bsx_top SYNTH_THREADS="$threads"
  step top_place make place LEVEL=bsx_top LAYOUT_THREADS="$threads"
  step top_final make final LEVEL=bsx_top LAYOUT_THREADS="$threads"
}

# checks of the placed and routed levels that read the layout only
# Slack is judged at placement and on the routed design after the timing ECO. The tree step's
# figures rest on estimated clock wires and are reported, not judged: there the partition's
# antenna outputs read 15 ps short and the top's ready pins 12 ps short of hold, on layouts
# that met both once routed and extracted.
layout_check_lane() {
  step part_floorplan_check make check-floorplan LEVEL=bsx_part
  step part_place_slack tclsh scripts/check_slack.tcl bsx_part place
  step part_eco_slack tclsh scripts/check_slack.tcl bsx_part eco
  step part_scan_check make check-scan LEVEL=bsx_part
  step part_route_check make check-route LEVEL=bsx_part
  step part_legal make check-legal LEVEL=bsx_part
  step top_floorplan_check make check-floorplan LEVEL=bsx_top
  step top_place_slack tclsh scripts/check_slack.tcl bsx_top place
  step top_eco_slack tclsh scripts/check_slack.tcl bsx_top eco
  step top_scan_check make check-scan LEVEL=bsx_top
  step top_route_check make check-route LEVEL=bsx_top
  step top_legal make check-legal LEVEL=bsx_top
  step part_cells make check-cells LEVEL=bsx_part
  step top_cells make check-cells LEVEL=bsx_top
  step clock_check tclsh scripts/check_clock.tcl build/bsx_part/reports/asap7/bsx_part/base/clock_final.rpt build/bsx_top/reports/asap7/bsx_top/base/clock_top.rpt
}

# sign-off's early check of each placed level
early_lane() {
  step part_early make early LEVEL=bsx_part EARLY_OUT=build/ci/part_early
  step top_early make early LEVEL=bsx_top EARLY_OUT=build/ci/top_early
}

# sign-off's timing and electrical checks of the routed levels
signoff_lane() {
  step part_routed_timing signoff run signoff/bsx_part.toml --only slack,electrical --out build/ci/part_routed_timing -j "$lane_threads"
  step top_routed_timing signoff run signoff/bsx_top.toml --only slack,electrical --out build/ci/top_routed_timing -j "$lane_threads"
}

# simulations of the final netlists: control outputs known after reset, MBIST through the TAP,
# and scan shift through every chain
simulation_lane() {
  step part_x_check make x-check LEVEL=bsx_part NETLIST_STAGE=6_final
  step top_x_check make x-check LEVEL=bsx_top NETLIST_STAGE=6_final
  step mbist_netlist make mbist-netlist NETLIST_STAGE=6_final PARTITION_VIEW=netlist
  step part_scan_shift make scan-shift LEVEL=bsx_part NETLIST_STAGE=6_final
  step top_scan_shift make scan-shift LEVEL=bsx_top NETLIST_STAGE=6_final
}

# hand-off views of both levels, read back as an integrator would
handoff_lane() {
  step part_handoff make handoff LEVEL=bsx_part LAYOUT_THREADS="$lane_threads"
  step top_handoff make handoff LEVEL=bsx_top LAYOUT_THREADS="$lane_threads"
  step part_read_handoff make read-handoff LEVEL=bsx_part READ_JOBS=2
  step top_read_handoff make read-handoff LEVEL=bsx_top READ_JOBS=2
}

# equivalence of the final netlists
equivalence_lane() {
  step part_equivalence make equivalence LEVEL=bsx_part NETLIST_STAGE=6_final
  step top_equivalence make equivalence LEVEL=bsx_top NETLIST_STAGE=6_final
  step part_equivalence_fault bash tests/equivalence_fault.sh bsx_part
  step top_equivalence_fault bash tests/equivalence_fault.sh bsx_top
}

# own checks seen to fail on planted faults
fault_lane() {
  step floorplan_faults bash tests/check_floorplan_faults.sh
  step cells_faults bash tests/check_cells_faults.sh
  step route_faults bash tests/check_route_faults.sh
  step legal_faults bash tests/check_legal_faults.sh
  step clock_faults bash tests/check_clock_faults.sh
  step slack_faults bash tests/check_slack_faults.sh
  step x_check_faults bash tests/x_check_faults.sh
  step mbist_netlist_faults bash tests/mbist_netlist_faults.sh
  step scan_faults bash tests/check_scan_faults.sh
  step scan_shift_faults bash tests/scan_shift_faults.sh
}

part_function_lane > build/ci/part_function_lane.txt &
top_function_lane > build/ci/top_function_lane.txt &
layout_lane
layout_check_lane > build/ci/layout_check_lane.txt &
early_lane > build/ci/early_lane.txt &
signoff_lane > build/ci/signoff_lane.txt &
# the fault scripts run on the netlists that the simulation lane writes first
{ simulation_lane; fault_lane; } > build/ci/simulation_lane.txt &
equivalence_lane > build/ci/equivalence_lane.txt &
handoff_lane
step handoff_faults bash tests/handoff_faults.sh
wait
cat build/ci/*_lane.txt

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
if [ "$failed" -ne 0 ]; then
  for name in $(awk '$1 == "FAIL" { print $2 }' "$results"); do
    echo "last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log" | sed 's/^/    /'
  done
  echo "failed steps: $(awk '$1 == "FAIL" { printf "%s ", $2 }' "$results")"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
