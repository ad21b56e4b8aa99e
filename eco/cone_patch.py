#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
parser.add_argument("--old", required=True, help="netlist of the start database")
parser.add_argument("--out", required=True, help="edits for the layout tool")
parser.add_argument("--summary", required=True)
parser.add_argument("--clock-inverter", required=True)
arguments = parser.parse_args()

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)|^fakeram|^bsx_part$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for name in re.findall(r"\\\S+|[\w$]+", re.sub(r"\[\d+:\d+\]", "", body)):
            ports[name] = direction
    bus_ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+([\w$]+)\s*;", text, re.M):
        for bit in range(int(low), int(high) + 1):
            bus_ports[f"{name}[{bit}]"] = direction
    ports.update(bus_ports)
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[name] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return ports, cells, drivers, loads


def database_name(name):
    # an escaped Verilog name keeps its brackets in the database, escaped
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


new_ports, new_cells, new_drivers, new_loads = read_netlist(arguments.new)
old_ports, old_cells, old_drivers, old_loads = read_netlist(arguments.old)

is_sequential = lambda master: bool(SEQUENTIAL.match(master))
old_registers = {name for name, (master, _) in old_cells.items() if is_sequential(master)}
old_by_base = {}
for name in old_registers:
    old_by_base.setdefault(base_name(name), []).append(name)

# changed registers
# A register of the new netlist whose name the start lacks is changed where the start has a
# register of the same base name (its clock edge or set/reset kind differs), and new otherwise.
changed = {}
added_registers = []
for name, (master, _) in sorted(new_cells.items()):
    if not is_sequential(master) or name in old_registers:
        continue
    counterparts = old_by_base.get(base_name(name), [])
    if len(counterparts) == 1:
        changed[name] = counterparts[0]
    elif not counterparts:
        added_registers.append(name)
    else:
        sys.exit(f"cone patch: {name} matches {len(counterparts)} registers of the start")

unchanged = {name for name, (master, _) in new_cells.items() if is_sequential(master) and name in old_registers}

edits = []
summary = []
new_net_of = {}
copies = []
net_count = 0


def fresh_net():
    global net_count
    net_count += 1
    name = f"eco_tap_net_{net_count}"
    edits.append(f"set eco_net({name}) [odb::dbNet_create $block {name}]")
    return f"$eco_net({name})"


def old_net(name):
    return f"[$block findNet {{{database_name(name)}}}]"


def input_port_net(port):
    # past the input buffer that the flow puts behind a port, if there is one
    loads = old_loads.get(port, [])
    if len(loads) == 1:
        master, pins = old_cells[loads[0][0]]
        if master.startswith("BUF") and pins.get("Y"):
            return old_net(pins["Y"])
    return old_net(port)


def sibling_net(register, pin, net):
    # The start's net on the same pin of the unchanged register whose name shares the
    # longest prefix with this one and which has the same net on that pin in the new netlist.
    best = None
    for load, load_pin in new_loads.get(net, []):
        if load_pin != pin or load not in unchanged:
            continue
        prefix = 0
        while prefix < min(len(load), len(register)) and load[prefix] == register[prefix]:
            prefix += 1
        if best is None or prefix > best[0]:
            best = (prefix, load)
    if best is None:
        return None
    return old_net(old_cells[best[1]][1][pin])


def copy_net(net):
    if net in new_net_of:
        return new_net_of[net]
    if net in ("1'b0", "1'b1") or net.startswith(("1'h", "1'b")):
        sys.exit(f"cone patch: constant {net} in a cone, expected a tie cell")
    if net in new_ports and new_ports[net] == "input":
        result = input_port_net(net)
    elif net not in new_drivers:
        sys.exit(f"cone patch: net {net} has no driver in the new netlist")
    else:
        driver, pin = new_drivers[net]
        master, pins = new_cells[driver]
        if driver in unchanged:
            result = old_net(old_cells[driver][1][pin])
        elif driver in changed:
            result = old_net(old_cells[changed[driver]][1][pin])
        elif driver in added_registers:
            result = fresh_net()
        elif is_sequential(master):
            sys.exit(f"cone patch: {driver} ({master}) is neither in the start nor a register")
        else:
            result = fresh_net()
            new_net_of[net] = result
            copies.append(driver)
            instance = f"eco_tap_cell_{len(copies)}"
            edits.append(f"set cell [odb::dbInst_create $block [$db findMaster {master}] {instance}]")
            edits.append(f"lappend added_cells $cell")
            edits.append(f"[$cell findITerm {pin}] connect {result}")
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    if input_net and input_pin != pin:
                        sys.exit(f"cone patch: {driver} drives two nets")
                    continue
                source = copy_net(input_net)
                edits.append(f"set cell [$block findInst {instance}]")
                edits.append(f"[$cell findITerm {input_pin}] connect {source}")
            return result
    new_net_of[net] = result
    return result


def source_of(cells, drivers, net):
    # through buffers to a port or a tie cell
    while net in drivers:
        cell, pin = drivers[net]
        master, pins = cells[cell]
        if master.startswith("TIEHI"):
            return "tie 1"
        if master.startswith("TIELO"):
            return "tie 0"
        if not master.startswith(("BUF", "HB")):
            return f"{master} {cell}"
        net = pins["A"]
    return f"port {net}"


def clock_parity(cells, drivers, net):
    inversions = 0
    while net in drivers:
        cell, pin = drivers[net]
        master, pins = cells[cell]
        if master.startswith("INV"):
            inversions += 1
        elif not master.startswith(("BUF", "CKINV", "HB")):
            sys.exit(f"cone patch: clock through {master} {cell}")
        net = pins["A"]
    return net, inversions % 2


old_cones = set()


def old_cone(net):
    while net in old_drivers:
        cell, pin = old_drivers[net]
        master, pins = old_cells[cell]
        if is_sequential(master) or cell in old_cones:
            return
        old_cones.add(cell)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                old_cone(input_net)
        return


# changed registers: new data cone, the clock edge of the new netlist, set and reset as before
inverted_leaves = {}
renamed = {start: name for name, start in changed.items()}
for name, start in sorted(changed.items()):
    master, pins = new_cells[name]
    old_master, old_pins = old_cells[start]
    if master != old_master:
        sys.exit(f"cone patch: {name} is {master} but the start's {start} is {old_master}")
    for pin in pins:
        if pin in OUTPUT_PINS or pin in ("D", "CLK"):
            continue
        if source_of(new_cells, new_drivers, pins[pin]) != source_of(old_cells, old_drivers, old_pins[pin]):
            sys.exit(f"cone patch: {name} pin {pin} changes source, which this script does not handle")
    old_cone(old_pins["D"])
    data = copy_net(pins["D"])
    edits.append(f"set cell [$block findInst {{{database_name(start)}}}]")
    edits.append(f"lappend changed_cells $cell")
    edits.append(f"[$cell findITerm D] connect {data}")
    # the register takes the name that the changed RTL's synthesis gives it, so that the
    # equivalence check pairs it
    edits.append(f"$cell rename {{{database_name(name)}}}")
    edits.append(f"dict set renamed_cells {{{database_name(name)}}} {{{database_name(start)}}}")
    new_root, new_parity = clock_parity(new_cells, new_drivers, pins["CLK"])
    old_root, old_parity = clock_parity(old_cells, old_drivers, old_pins["CLK"])
    if new_root != old_root:
        sys.exit(f"cone patch: {name} moves from clock {old_root} to {new_root}")
    if new_parity != old_parity:
        inverted_leaves.setdefault(old_pins["CLK"], []).append(start)

# Each clock leaf with changed registers gets one inverter beside them, so that the tree
# keeps its cells and places, and their insertion delay grows by one inverter only.
for number, (leaf, registers) in enumerate(sorted(inverted_leaves.items()), start=1):
    instance = f"eco_tap_clock_inverter_{number}"
    net = f"eco_tap_clock_{number}"
    edits.append(f"set eco_net({net}) [odb::dbNet_create $block {net}]")
    edits.append(f"$eco_net({net}) setSigType CLOCK")
    edits.append(f"set cell [odb::dbInst_create $block [$db findMaster {arguments.clock_inverter}] {instance}]")
    edits.append(f"lappend added_cells $cell")
    edits.append(f"lappend clock_inverters $cell")
    edits.append(f"[$cell findITerm A] connect {old_net(leaf)}")
    edits.append(f"[$cell findITerm Y] connect $eco_net({net})")
    for register in registers:
        edits.append(f"set cell [$block findInst {{{database_name(renamed[register])}}}]")
        edits.append(f"[$cell findITerm CLK] disconnect")
        edits.append(f"[$cell findITerm CLK] connect $eco_net({net})")
    summary.append(f"clock leaf {leaf}: {len(registers)} registers behind {instance}")

# added registers: every pin from the new netlist, clock, set and reset from their neighbours
for name in added_registers:
    master, pins = new_cells[name]
    edits.append(f"set cell [odb::dbInst_create $block [$db findMaster {master}] {{{database_name(name)}}}]")
    edits.append(f"lappend added_cells $cell")
    edits.append(f"lappend added_registers $cell")
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            source = copy_net(net)
        elif pin == "D":
            source = copy_net(net)
        else:
            source = sibling_net(name, pin, net)
            if source is None:
                sys.exit(f"cone patch: no neighbour of {name} shares its {pin} net {net}")
        edits.append(f"set cell [$block findInst {{{database_name(name)}}}]")
        edits.append(f"[$cell findITerm {pin}] connect {source}")

# added output ports
added_ports = sorted(port for port, direction in new_ports.items() if port not in old_ports)
for port in added_ports:
    if new_ports[port] != "output":
        sys.exit(f"cone patch: added input {port} is not handled")
    source = copy_net(port)
    edits.append(f"set port [odb::dbBTerm_create {source} {port}]")
    edits.append("$port setIoType OUTPUT")
    edits.append(f"lappend added_ports $port")
removed_ports = sorted(port for port in old_ports if port not in new_ports)
if removed_ports:
    sys.exit(f"cone patch: ports {removed_ports} removed, which this script does not handle")

edits.append("set old_cone_cells {}")
for cell in sorted(old_cones):
    edits.append(f"lappend old_cone_cells [$block findInst {{{database_name(cell)}}}]")

with open(arguments.out, "w") as stream:
    stream.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
    stream.write("set added_cells {}\nset changed_cells {}\nset clock_inverters {}\nset added_registers {}\nset added_ports {}\n")
    stream.write("set renamed_cells [dict create]\n")
    stream.write("\n".join(edits) + "\n")

lines = [
    f"changed registers: {len(changed)}",
    f"added registers: {len(added_registers)} {' '.join(added_registers)}",
    f"added ports: {' '.join(added_ports)}",
    f"copied gates: {len(copies)}",
    f"start cells in the old data cones: {len(old_cones)}",
] + summary
with open(arguments.summary, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
