#!/bin/bash
# Reads the partition's hand-off views back with a planted fault in each and expects
# make read-handoff to fail on it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/handoff_faults
handoff=$root/build/bsx_part/handoff
mkdir -p "$work"
test -f "$handoff/bsx_part_func.sdc" || { echo "no hand-off views in $handoff"; exit 1; }

caught=0
missed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if make --no-print-directory -C "$root" read-handoff LEVEL=bsx_part READ_MODES=func READ_CORNERS=SS \
      READ_WORK="$work/$name" "$@" > "$work/$name.log" 2>&1; then
    echo "fault $name: MISSED (read passed)"
    missed=$((missed + 1))
  elif grep -q "$pattern" "$work/$name.log"; then
    echo "fault $name: caught ($(grep -m1 "$pattern" "$work/$name.log" | sed 's/^ *//'))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED (no line '$pattern'; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# a misspelt port after the func constraints
cat "$handoff/bsx_part_func.sdc" "$root/tests/cases/handoff_misspelt_port.sdc" > "$work/misspelt_port.sdc"
expect_failure misspelt_port "not found" READ_SDC="$work/misspelt_port.sdc"

# an input without a delay and without a set_max_delay bound
sed -f "$root/tests/cases/handoff_no_reset_delay.sed" "$handoff/bsx_part_func.sdc" > "$work/no_reset_delay.sdc"
expect_failure no_reset_delay "input rst_n has no input delay" READ_SDC="$work/no_reset_delay.sdc"

# the layout without the partition's cells
python3 - "$handoff/bsx_part.gds" "$work/no_cells.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in list(top.each_inst()):
    instance.delete()
layout.write(sys.argv[2])
PYTHON
expect_failure no_cells "handoff layout bsx_part: FAIL" READ_GDS="$work/no_cells.gds"

# one cell placed again half a cell width to the right, over its neighbour
python3 - "$handoff/bsx_part.gds" "$work/moved_cell.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
flops = [instance for instance in top.each_inst() if instance.cell.name.startswith("SDFHx1_")]
if not flops:
    sys.exit("no SDFHx1 instance to plant the fault on")
flop = flops[0]
shift = db.Trans(flop.cell.bbox().width() // 2, 0)
top.insert(db.CellInstArray(flop.cell_index, shift * flop.trans))
layout.write(sys.argv[2])
PYTHON
expect_failure moved_cell "overlaps of cell boundaries" READ_GDS="$work/moved_cell.gds"

echo "$caught caught, $missed missed"
test "$missed" -eq 0
