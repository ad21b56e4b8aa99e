#!/bin/bash
# In a copy of each level's placed netlist, the flop behind one control output gets its D
# tied to its own output, so that no reset reaches it, and make x-check must name that
# output as unknown.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/own/tests/x_check_faults
mkdir -p "$work"

caught=0
missed=0

check() {
  local level=$1 name=$2 netlist=$3
  make --no-print-directory -C "$root" x-check LEVEL="$level" ${netlist:+SIMULATION_NETLIST="$netlist"} \
    X_CHECK_WORK="$work/$name" > "$work/$name.log" 2>&1
}

# tie_off NETLIST OUTPUT PORT: D of the flop found behind PORT through buffers and inverters
tie_off() {
  python3 "$root/tests/cases/x_check_tie_off.py" "$@"
}

for case in bsx_part:ant_valid bsx_top:fh_tready; do
  level=${case%%:*}
  port=${case#*:}

  # clean netlist passes; its run also writes build/own/LEVEL/placed.v
  if check "$level" "${level}_clean" ""; then
    echo "$level clean: passes"
  else
    echo "$level clean: FAILS, so the fault below proves nothing"
    cat "$work/${level}_clean.log"
    missed=$((missed + 1))
    continue
  fi

  faulty=$work/$level.$port.v
  if ! tie_off "$root/build/own/$level/placed.v" "$faulty" "$port"; then
    echo "fault $level $port: not planted"
    missed=$((missed + 1))
    continue
  fi
  if check "$level" "${level}_$port" "$faulty"; then
    echo "fault $level $port: MISSED (check passed)"
    missed=$((missed + 1))
  elif grep -q "x check $level: FAIL.*$port" "$work/${level}_$port.log"; then
    echo "fault $level $port: caught ($(grep "x check $level: FAIL" "$work/${level}_$port.log" | tail -1))"
    caught=$((caught + 1))
  else
    echo "fault $level $port: MISSED ($port not named; see $work/${level}_$port.log)"
    missed=$((missed + 1))
  fi
done

echo "x check faults: $caught caught, $missed missed"
test "$missed" -eq 0
