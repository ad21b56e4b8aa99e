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

# hints from synthesis, when its stages are as new as the netlist they led to
hints=()
if [ -z "$EQ_CANDIDATE" ] && [ -f "$EQ_STAGES/hints.lec" ]; then
  cp -r "$EQ_STAGES" "$work/in/stages"
  hints=(--hints in/stages)
fi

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
  2) fail "no answer: ${verdict:-no verdict}, see $work/report.json" ;;
  *) fail "exit $status: ${verdict:-no verdict}, see $work/run.log" ;;
esac
exit $status
