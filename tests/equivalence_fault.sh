#!/bin/bash
# Plants one gate fault in front of a register (an AND turned into an OR, a NOR into a
# NAND, or an inverter into a buffer) in a copy of a level's netlist, and expects the equivalence check to call it not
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
python3 "$root/tests/cases/equivalence_dual_gate.py" "$good" "$work/mutated.v" "$registers" \
  || { echo "fault: not planted"; exit 1; }

# the mutated netlist must be not equivalent
make -C "$root" --no-print-directory equivalence LEVEL=$level EQ_CANDIDATE="$work/mutated.v" EQ_WORK="$work/mutated" > "$work/mutated.log"
if grep -q "equivalence $level: FAIL (not equivalent" "$work/mutated.log"; then
  echo "fault: caught ($(tail -1 "$work/mutated.log"))"
else
  echo "fault: MISSED ($(tail -1 "$work/mutated.log"))"
  exit 1
fi
