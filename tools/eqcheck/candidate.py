import re
import sys

source, target, removed_list = sys.argv[1], sys.argv[2], sys.argv[3]
scan_outputs = sys.argv[4:]

with open(source) as netlist:
    text = netlist.read()

module_end = text.index(");") + 2
header, body = text[:module_end], text[module_end:]
statements = body.split(";")

# open scan inputs
# Before stitching the scan flops' SI pins are open, which the checker refuses even with
# scan_en held low, so each open SI is tied low here. A stitched SI is left as it is.
tied = 0
scan_flop = re.compile(r"^(\s*SDF\w+\s+\S+\s+\()")
for index, statement in enumerate(statements):
    match = scan_flop.match(statement)
    if match and ".SI(" not in statement:
        statements[index] = match.group(1) + ".SI(1'b0),\n    " + statement[match.end():]
        tied += 1

# rewired scan outputs
# A scan output that a tie cell or a partition drives, through buffers or inverter pairs, is compared
# as it is. Once stitching drives it from a chain, the port is taken off both sides.
cell_outputs = {"Y", "Q", "QN", "L", "H", "CON", "SN", "GCLK"}
instance = re.compile(r"^\s*(\S+)\s+\S+\s+\(")
net_name = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")
drivers = {}
box_nets = set()
for statement in statements:
    match = instance.match(statement)
    if not match or match.group(1) in ("wire", "input", "output", "module"):
        continue
    master = match.group(1)
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement))
    if "_ASAP7_75t_" not in master:
        for connection in pins.values():
            box_nets.update(net_name.findall(connection))
        continue
    for pin, connection in pins.items():
        if pin in cell_outputs:
            drivers[connection.strip()] = (master, pins)

def rewired_bit(net):
    inverted = False
    while net not in box_nets and net in drivers:
        master, pins = drivers[net]
        if master.startswith("TIE"):
            return False
        if not master.startswith(("BUF", "HB", "INV")):
            return True
        inverted ^= master.startswith("INV")
        net = pins["A"].strip()
    return inverted

rewired = []
for port in scan_outputs:
    bits = set(re.findall(re.escape(port) + r"\[\d+\]", body)) or {port}
    if any(rewired_bit(bit) for bit in bits):
        rewired.append(port)

for port in rewired:
    header, count = re.subn(r",\s*" + re.escape(port) + r"\b", "", header)
    if not count:
        header = re.sub(r"\b" + re.escape(port) + r"\s*,\s*", "", header)
    statements = [re.sub(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?" + re.escape(port) + r")$", r"\1wire\2", statement)
                  for statement in statements]

with open(target, "w") as out:
    out.write(header + ";".join(statements))
with open(removed_list, "w") as out:
    out.write("".join(port + "\n" for port in rewired))
print(f"candidate: {tied} open scan inputs tied low, rewired scan outputs: {' '.join(rewired) or 'none'}")
