#!/bin/bash
# Both levels from the RTL to GDS, the partition's views for the top, the ECO of release 1.1
# on the routed top, the full sign-off of each level and of the ECO's top, the project's own
# checks of the final layouts and the hand-off views of each, read back. Outside CI.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
threads=${SIGNOFF_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/release/$name.log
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

# layout of both levels
step part_views make views LEVEL=bsx_part SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads"
step top_final make final LEVEL=bsx_top SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads"
step eco_final make final LEVEL=bsx_top ECO=tap SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads"

# sign-off, one level at a time for memory
step part_signoff signoff run signoff/bsx_part.toml --record --out build/signoff/bsx_part -j "$threads"
step top_signoff signoff run signoff/bsx_top.toml --record --out build/signoff/bsx_top -j "$threads"
step eco_signoff signoff run signoff/bsx_top_tap.toml --record --out build/signoff/bsx_top_tap -j "$threads"
step part_throughput python3 scripts/check_throughput.py build/signoff/bsx_part/report.json

# own checks of the final layouts
step part_route_check make check-route LEVEL=bsx_part
step top_route_check make check-route LEVEL=bsx_top
step part_legal make check-legal LEVEL=bsx_part
step top_legal make check-legal LEVEL=bsx_top
step part_cells make check-cells LEVEL=bsx_part
step top_cells make check-cells LEVEL=bsx_top
step part_scan_check make check-scan LEVEL=bsx_part
step top_scan_check make check-scan LEVEL=bsx_top
step part_scan_shift make scan-shift LEVEL=bsx_part NETLIST_STAGE=6_final
step top_scan_shift make scan-shift LEVEL=bsx_top NETLIST_STAGE=6_final
step part_x_check make x-check LEVEL=bsx_part NETLIST_STAGE=6_final
step top_x_check make x-check LEVEL=bsx_top NETLIST_STAGE=6_final
step mbist_netlist make mbist-netlist NETLIST_STAGE=6_final PARTITION_VIEW=netlist
step clock_check tclsh scripts/check_clock.tcl build/bsx_part/reports/asap7/bsx_part/base/clock_final.rpt build/bsx_top/reports/asap7/bsx_top/base/clock_top.rpt
step flat_timing make flat-timing LEVEL=bsx_top

# own checks of the ECO's top
step eco_route_check make check-route LEVEL=bsx_top ECO=tap
step eco_legal make check-legal LEVEL=bsx_top ECO=tap
step eco_cells make check-cells LEVEL=bsx_top ECO=tap
step eco_floorplan_check make check-floorplan LEVEL=bsx_top ECO=tap
step eco_scan_check make check-scan LEVEL=bsx_top ECO=tap
step eco_scan_shift make scan-shift LEVEL=bsx_top ECO=tap NETLIST_STAGE=6_final
step eco_x_check make x-check LEVEL=bsx_top ECO=tap NETLIST_STAGE=6_final
step eco_mbist_netlist make mbist-netlist LEVEL=bsx_top ECO=tap NETLIST_STAGE=6_final PARTITION_VIEW=netlist
step eco_clock_check tclsh scripts/check_clock.tcl build/bsx_part/reports/asap7/bsx_part/base/clock_final.rpt build/bsx_top_tap/reports/asap7/bsx_top/base/clock_top.rpt
step eco_flat_timing make flat-timing LEVEL=bsx_top ECO=tap
step eco_equivalence make equivalence LEVEL=bsx_top ECO=tap NETLIST_STAGE=6_final

# hand-off views of both levels, read back as an integrator would
step part_handoff make handoff LEVEL=bsx_part LAYOUT_THREADS="$threads"
step top_handoff make handoff LEVEL=bsx_top LAYOUT_THREADS="$threads"
step part_read_handoff make read-handoff LEVEL=bsx_part READ_JOBS=4
step top_read_handoff make read-handoff LEVEL=bsx_top READ_JOBS=4
step eco_handoff make handoff LEVEL=bsx_top ECO=tap LAYOUT_THREADS="$threads"
step eco_read_handoff make read-handoff LEVEL=bsx_top ECO=tap READ_JOBS=4

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
