#!/bin/bash
# Plants one gate fault (an AND turned into an OR in front of a column register) in a copy
# of the partition's netlist, and expects the equivalence check to call it not equivalent.
# The clean netlist is checked first, since a fault in a failing netlist proves nothing.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath "$root/build")/eq/fault
good=${1:-}
mkdir -p "$work"

# clean netlist passes
if [ -n "$good" ]; then
  make -C "$root" --no-print-directory equivalence LEVEL=bsx_part EQ_CANDIDATE="$good" EQ_WORK="$work/clean" > "$work/clean.log"
else
  make -C "$root" --no-print-directory equivalence LEVEL=bsx_part EQ_WORK="$work/clean" > "$work/clean.log"
  good=$root/build/bsx_part/placed.v
fi
if grep -q "equivalence bsx_part: PASS" "$work/clean.log"; then
  echo "clean: passes"
else
  echo "clean: FAILS, so the fault proves nothing ($(tail -1 "$work/clean.log"))"
  exit 1
fi

# one AND gate becomes an OR
python3 - "$good" "$work/mutated.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flop_inputs = set(re.findall(r"\n\s*(?:SDFH|DFFHQN)\w+\s+\\\S*u_column\S*\s+\([^;]*?\.D\(([^()\s]+)\)", text))
gate = re.compile(r"\n(\s*)AND2x2_ASAP7_75t_(\w+)(\s+(\S+)\s+\([^;]*?\.Y\(([^()\s]+)\)[^;]*;)")
for match in gate.finditer(text):
    if match.group(5) in flop_inputs:
        mutated = "\n" + match.group(1) + "OR2x2_ASAP7_75t_" + match.group(2) + match.group(3)
        text = text[:match.start()] + mutated + text[match.end():]
        print("mutated:", match.group(4), "AND2x2 to OR2x2, driving", match.group(5))
        break
else:
    sys.exit("no AND gate in front of a column register")
open(sys.argv[2], "w").write(text)
PYTHON
test $? -eq 0 || { echo "fault: not planted"; exit 1; }

# the mutated netlist must be not equivalent
make -C "$root" --no-print-directory equivalence LEVEL=bsx_part EQ_CANDIDATE="$work/mutated.v" EQ_WORK="$work/mutated" > "$work/mutated.log"
if grep -q "equivalence bsx_part: FAIL (not equivalent" "$work/mutated.log"; then
  echo "fault: caught ($(tail -1 "$work/mutated.log"))"
else
  echo "fault: MISSED ($(tail -1 "$work/mutated.log"))"
  exit 1
fi
