#!/bin/bash
# Plants one gate fault in front of a register (an AND turned into an OR, or a NOR into a
# NAND) in a copy of a level's netlist, and expects the equivalence check to call it not
# equivalent. The register is a column register in the partition, and at the top one of
# the broadcast registers that drive a partition's pins, since a fault deep behind the TAP
# or the APB ends the check without an answer instead (exit 2, which fails as well).
# The clean netlist is checked first, since a fault in a failing netlist proves nothing.
# usage: equivalence_fault.sh [LEVEL [NETLIST]], by default bsx_part and its placed netlist
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-bsx_part}
good=${2:-}
case $level in
  bsx_part) registers=u_column ;;
  bsx_top) registers=u_bcast0.part_ ;;
  *) echo "fault: no register group known for level $level"; exit 1 ;;
esac
work=$(realpath "$root/build")/eq/fault/$level
mkdir -p "$work"

# clean netlist passes
if [ -n "$good" ]; then
  make -C "$root" --no-print-directory equivalence LEVEL=$level EQ_CANDIDATE="$good" EQ_WORK="$work/clean" > "$work/clean.log"
else
  make -C "$root" --no-print-directory equivalence LEVEL=$level EQ_WORK="$work/clean" > "$work/clean.log"
  good=$root/build/$level/placed.v
fi
if grep -q "equivalence $level: PASS" "$work/clean.log"; then
  echo "clean: passes"
else
  echo "clean: FAILS, so the fault proves nothing ($(tail -1 "$work/clean.log"))"
  exit 1
fi

# one gate becomes its dual
python3 - "$good" "$work/mutated.v" "$registers" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
registers = re.escape(sys.argv[3])
flop_inputs = set(re.findall(r"\n\s*(?:SDFH|DFFHQN)\w+\s+\\\S*" + registers + r"\S*\s+\([^;]*?\.D\(([^()\s]+)\)", text))
for kind, dual in (("AND2x2", "OR2x2"), ("NOR2x1", "NAND2x1")):
    gate = re.compile(r"\n(\s*)" + kind + r"_ASAP7_75t_(\w+)(\s+(\S+)\s+\([^;]*?\.Y\(([^()\s]+)\)[^;]*;)")
    match = next((match for match in gate.finditer(text) if match.group(5) in flop_inputs), None)
    if match:
        mutated = "\n" + match.group(1) + dual + "_ASAP7_75t_" + match.group(2) + match.group(3)
        text = text[:match.start()] + mutated + text[match.end():]
        print("mutated:", match.group(4), kind, "to", dual + ", driving", match.group(5))
        break
else:
    sys.exit("no AND2 or NOR2 gate in front of a register of " + sys.argv[3])
open(sys.argv[2], "w").write(text)
PYTHON
test $? -eq 0 || { echo "fault: not planted"; exit 1; }

# the mutated netlist must be not equivalent
make -C "$root" --no-print-directory equivalence LEVEL=$level EQ_CANDIDATE="$work/mutated.v" EQ_WORK="$work/mutated" > "$work/mutated.log"
if grep -q "equivalence $level: FAIL (not equivalent" "$work/mutated.log"; then
  echo "fault: caught ($(tail -1 "$work/mutated.log"))"
else
  echo "fault: MISSED ($(tail -1 "$work/mutated.log"))"
  exit 1
fi
