#!/bin/bash
# Both levels from the RTL to GDS, the partition's views for the top, the full sign-off of each
# level, the project's own checks of the final layouts and the hand-off views of each, read back.
# Outside CI.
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

# sign-off, one level at a time for memory
step part_signoff signoff run signoff/bsx_part.toml --record --out build/signoff/bsx_part -j "$threads"
step top_signoff signoff run signoff/bsx_top.toml --record --out build/signoff/bsx_top -j "$threads"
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

# hand-off views of both levels, read back as an integrator would
step part_handoff make handoff LEVEL=bsx_part LAYOUT_THREADS="$threads"
step top_handoff make handoff LEVEL=bsx_top LAYOUT_THREADS="$threads"
step part_read_handoff make read-handoff LEVEL=bsx_part READ_JOBS=4
step top_read_handoff make read-handoff LEVEL=bsx_top READ_JOBS=4

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
