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
  python3 - "$@" <<'EOF'
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
instance = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
drivers = {}
for m in instance.finditer(text):
    master, name, body = m.groups()
    if master in ("input", "output", "wire"):
        continue
    pins = dict((p, n.strip()) for p, n in pin.findall(body))
    cells[name] = (master, pins, m)
    for p in ("Y", "QN", "Q"):
        if p in pins:
            drivers[pins[p]] = name
net = port
for step in range(8):
    name = drivers.get(net)
    if name is None:
        sys.exit("no driver found for %s" % net)
    master, pins, m = cells[name]
    if re.match(r"(SDFH|DFFH)", master):
        break
    if not re.match(r"(BUF|INV|HB)", master):
        sys.exit("%s reaches %s (%s), not a flop" % (port, name, master))
    net = pins["A"]
else:
    sys.exit("no flop within 8 cells of %s" % port)
output = pins.get("QN", pins.get("Q"))
body = m.group(0)
faulty = re.sub(r"\.D\([^()]*\)", ".D(%s)" % output, body, count=1)
assert faulty != body
open(target, "w").write(text[:m.start()] + faulty + text[m.end():])
print("%s: %s (%s) now takes its own output %s on D" % (port, name.strip(), master, output))
EOF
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
