#!/bin/bash
# Plants cell faults in copies of the partition's placed DEF and expects make check-cells
# to fail each with the named check.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/cells_faults
good_def=${1:-$root/build/bsx_part/placed.def}
slvt_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
mkdir -p "$work"
test -f "$good_def" || { echo "no placed DEF at $good_def"; exit 1; }

caught=0
missed=0

run_check() {
  make --no-print-directory -C "$root" check-cells LEVEL=bsx_part DEF="$1" CELLS_WORK="$work/$2" > "$work/$2.log" 2>&1
}

expect_failure() {
  local name=$1 def=$2 item=$3
  if run_check "$def" "$name"; then
    echo "fault $name: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "^cells check $item: FAIL" "$work/$name.log"; then
    echo "fault $name: caught by $item ($(grep "^cells check $item: FAIL" "$work/$name.log" | sed 's/.*FAIL (//; s/)$//'))"
    caught=$((caught + 1))
  else
    echo "fault $name: MISSED ($item did not fail; see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# clean input passes
if run_check "$good_def" clean; then
  echo "clean: passes"
else
  echo "clean: FAILS, so the faults below prove nothing"
  cat "$work/clean.log"
  exit 1
fi

# LVT and RVT masters swapped to their SLVT twins until 40% of cells are SLVT
python3 - "$good_def" "$work/slvt.def" "$slvt_lef" <<'EOF'
import re, sys
source, target, lef = sys.argv[1:4]
slvt = set(re.findall(r"^MACRO (\S+)", open(lef).read(), re.M))
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(L|R|SL)( )", re.M)
cells = [m for m in component.finditer(text, start, end) if not m.group(2).startswith(("TAPCELL", "DECAP", "FILLER"))]
wanted = int(0.40 * len(cells)) - sum(1 for m in cells if m.group(3) == "SL")
swaps = []
for m in cells:
    if len(swaps) >= wanted:
        break
    if m.group(3) != "SL" and m.group(2) + "_ASAP7_75t_SL" in slvt:
        swaps.append(m)
assert wanted > 0 and len(swaps) == wanted, (wanted, len(swaps))
pieces = []
last = 0
for m in swaps:
    pieces.append(text[last:m.start()])
    pieces.append(m.group(1) + m.group(2) + "_ASAP7_75t_SL" + m.group(4))
    last = m.end()
pieces.append(text[last:])
open(target, "w").write("".join(pieces))
print("swapped %d of %d cells to SLVT" % (len(swaps), len(cells)))
EOF
expect_failure slvt "$work/slvt.def" slvt_share

# every fifth logic cell renamed as if hold repair had inserted it
python3 - "$good_def" "$work/hold.def" <<'EOF'
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"^(\s*- )(_\d+_)( \S+)", re.M)
# numbered after the hold buffers that repair may already have placed
first = max([int(n) for n in re.findall(r"^\s*- hold(\d+) ", text[start:end], re.M)] + [0])
names = {}
seen = 0
def rename(m):
    global seen
    seen += 1
    if seen % 5:
        return m.group(0)
    names[m.group(2)] = "hold%d" % (first + len(names) + 1)
    return m.group(1) + names[m.group(2)] + m.group(3)
components = component.sub(rename, text[start:end])
# pin references in the special and signal nets
rest = re.sub(r"\( (_\d+_) ", lambda m: "( %s " % names.get(m.group(1), m.group(1)), text[end:])
open(target, "w").write(text[:start] + components + rest)
print("renamed %d cells as hold buffers" % len(names))
EOF
expect_failure hold "$work/hold.def" hold_buffers

# a DEF that does not exist
expect_failure missing "$work/missing.def" bsx_part

echo "cells check faults: $caught caught, $missed missed"
test "$missed" -eq 0
