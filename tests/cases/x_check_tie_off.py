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
