#!/bin/bash
set -u
level=$EQ_LEVEL
here=$(dirname "$(realpath "$0")")

fail() {
  echo "equivalence $level: FAIL ($1)"
  exit 1
}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$EQ_WORK")
case "$work" in
  */eq/*) ;;
  *) fail "working folder $work is not under build/eq" ;;
esac
rm -rf "$work"
mkdir -p "$work/in"

# candidate
candidate=$EQ_CANDIDATE
if [ -z "$candidate" ]; then
  candidate=$EQ_PLACED_NETLIST
  test -f "$EQ_PLACED_ODB" || fail "no placed database $EQ_PLACED_ODB"
  ODB_FILE=$EQ_PLACED_ODB NETLIST_FILE=$candidate laypnr -exit "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "no netlist written from $EQ_PLACED_ODB, see $work/netlist.log"
fi
test -s "$candidate" || fail "no candidate netlist $candidate"
python3 "$here/candidate.py" "$candidate" "$work/in/candidate.v" "$work/removed_ports" scan_out > "$work/candidate.log" 2>&1 \
  || fail "candidate not prepared, see $work/candidate.log"

# reference
options=()
for library in $EQ_REFERENCE_LIBS; do
  options+=(--lib "$library")
done
for box in $EQ_BLACKBOXES; do
  options+=(--blackbox "$box")
done
while read -r port; do
  options+=(--remove-port "$port")
done < "$work/removed_ports"
test -n "$EQ_RTL" || fail "no RTL files"
gatesyn ref --top "$EQ_TOP" "${options[@]}" -o "$work/in/reference.v" --findings "$work/in/reference.findings" $EQ_RTL \
  > "$work/reference.log" 2>&1 || fail "no reference written, see $work/reference.log"

# hints from synthesis
# Neither level concludes without the hints of its own synthesis: at the top the search
# then finds no relation between the registers and ends without an answer. The checker believes
# nothing in them, so they can cost an answer but never give a false pass. A placed
# database from another synthesis fails at once. Any other candidate takes them as they
# are, and hints.log says whether they belong to it.
hints=()
hints_from="none"
if [ -n "$EQ_STAGES" ]; then
  test -f "$EQ_STAGES/hints.lec" || fail "no hints in $EQ_STAGES, run synthesis again or set EQ_STAGES empty"
  cp -r "$EQ_STAGES" "$work/in/stages"
  hints=(--hints in/stages)
  source_netlist=${EQ_CANDIDATE:-$EQ_PLACED_SOURCE}
  if [ -f "$EQ_STAGES/netlist.sha256" ] && [ -f "$source_netlist" ] \
    && [ "$(sha256sum < "$source_netlist")" = "$(cat "$EQ_STAGES/netlist.sha256")" ]; then
    hints_from="the synthesis of $source_netlist"
  elif [ -z "$EQ_CANDIDATE" ] && [ -f "$EQ_STAGES/netlist.sha256" ]; then
    fail "the placed database comes from another synthesis than $EQ_STAGES, place again"
  else
    hints_from="a synthesis other than that of $source_netlist"
  fi
fi
echo "hints: $hints_from" > "$work/hints.log"

# job
python3 "$here/job.py" --top "$EQ_TOP" --reference in/reference.v --candidate in/candidate.v \
  --findings "$work/in/reference.findings" --libraries $EQ_LIBS --clocks $EQ_CLOCKS \
  --budget "$EQ_BUDGET" --threads "$EQ_THREADS" "${hints[@]}" --output "$work/job.yaml" || fail "no job written"

# check
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' run.log | tail -1 | cut -c10-200)
why=$(python3 -c 'import json; print(json.load(open("report.json")).get("why") or "")' 2>/dev/null)
case $status in
  0) echo "equivalence $level: PASS" ;;
  1) fail "not equivalent: ${why:-$verdict}, see $work/report.json" ;;
  2) fail "no answer: ${verdict:-no verdict}, hints: $hints_from, see $work/report.json" ;;
  *) fail "exit $status: ${verdict:-no verdict}, see $work/run.log" ;;
esac
exit $status
