#!/usr/bin/env python3
"""Power of a sign-off run by clock network, register group and logic unit."""
import argparse
import csv
import glob
import gzip
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

TOLERANCE_MW = 0.1

PART_GROUPS = [
    ("input registers", r"(bc_|dw_|write_|valid_pipe|last|beam|chunk_|coef_|exponent|first|shift|start_|tone|reset)"),
    ("dictionary read registers", r"u_dictionary\.weights"),
    ("column weight and coefficient registers", r"column\[\d+\]\.u_column\.(weight|coef)_"),
    ("multiplier internal registers", r"column\[\d+\]\.u_column\.u_multiply\."),
    ("exponent and first pipes", r"column\[\d+\]\.u_column\.(exponent_|first_)"),
    ("alignment", r"column\[\d+\]\.u_column\.aligned_"),
    ("accumulation", r"column\[\d+\]\.u_column\.acc_"),
    ("shift copies", r"column\[\d+\]\.u_column\.shift_"),
    ("scaling outputs", r"column\[\d+\]\.u_column\.sample_"),
    ("grid write registers", r"(u_grid\.write_|grid_)"),
    ("drain", r"u_drain\."),
    ("output slice", r"u_output_slice\."),
    # the memories' compare flags belong to their MBIST collars
    ("MBIST controller and collars", r"(u_mbist\.|.*collar|u_dictionary\.mismatch|u_grid\.mismatch)"),
    ("scan lockup latches", r"scan_end_lockup_"),
]

TOP_GROUPS = [
    ("front end: {unit}", r"u_front\.(?P<unit>u_\w+)\."),
    ("front end: own", r"u_front\.[^.]*$"),
    ("APB (u_apb, u_*_apb)", r"u_(apb|commit_apb|config_apb|read_apb)\."),
    ("core side (u_*_core)", r"u_(commit|config|read)_core\."),
    ("broadcast registers (u_bcast0..3)", r"u_bcast\d+\."),
    ("TAP", r"u_tap\."),
    ("MBIST", r"u_mbist\."),
    ("reset", r"u_reset\."),
    ("scan port buffers", r"(scan_out_stage_|scan_lockup_)"),
]

PHYSICAL_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: {text!r} is not finite")
    return value


# instance power table

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{line_number}: cannot parse row {line.rstrip()!r}")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{where}: parts do not add up to total_w")
            if fields[0] in rows:
                raise Failure(f"{where}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


# workload activity

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                raise Failure(f"{path}:{line_number}: cannot parse {line!r}")
            where = f"{path}:{line_number}"
            name = re.sub(r"\\(.)", r"\1", match[1])
            activity[name] = (number(match[2], where), number(match[3], where))
    if not activity:
        raise Failure(f"{path}: no activity lines")
    return activity


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}  # name: direction
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.gate_output = None
        self.memory = False
        self.ram = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_buffer(self):
        if self.sequential or self.clock_gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return False
        function = self.functions.get(self.outputs()[0], "").replace(" ", "").strip("()")
        return function in (self.inputs()[0], "!" + self.inputs()[0])


LIBERTY_TOKENS = re.compile(
    r'(\w+)\s*\(([^){]*)\)\s*\{|\}|'
    r'\b(direction|clock|clock_gating_integrated_cell|function|clock_gate_out_pin|clock_gate_clock_pin)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cells, macro=False):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKENS.finditer(text):
        if match[1]:
            kind, name = match[1], match[2].strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
                cell.memory = cell.memory or macro
            elif kind in ("pin", "bus") and cell is not None and len(stack) >= 2 and stack[-2][0] == "cell":
                pin = name
            elif kind in ("ff", "latch") and cell is not None:
                cell.sequential = True
            elif kind == "memory" and cell is not None:
                cell.ram = True
        elif match[0] == "}":
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                pin = None
        elif cell is not None:
            attribute, value = match[3], match[4]
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is None:
                continue
            elif attribute == "direction":
                cell.pins[pin] = value
            elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clock_pins.add(pin)
            elif attribute == "function":
                cell.functions[pin] = value
            elif attribute == "clock_gate_out_pin" and value == "true":
                cell.gate_output = pin
    if stack:
        raise Failure(f"{path}: unbalanced braces")


def liberty_files(signoff):
    power_tcl = need(os.path.join(signoff, "power", "power.tcl"))
    with open(power_tcl) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        raise Failure(f"{power_tcl}: no Liberty list")
    kit = [path for path in re.findall(r'"([^"]+)"', match[1]) if not re.search(r"/power/macro\d+\.lib$", path)]
    macros = sorted(glob.glob(os.path.join(signoff, "power", "*.lib")))
    if not macros:
        raise Failure(f"no memory views {os.path.join(signoff, 'power', '*.lib')}")
    return [need(path) for path in kit], macros


# netlist

VERILOG_TOKENS = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}  # bit name: direction
        self.buses = {}  # name: (msb, lsb)
        self.instances = {}  # name: (cell, {pin: [net, ...]})
        self.aliases = {}


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = VERILOG_TOKENS.findall(text)
    netlist = Netlist()
    position = 0

    def fail(message):
        context = " ".join(tokens[max(0, position - 8):position + 8])
        raise Failure(f"{path}: {message} near '{context}'")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def bits(name):
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets += expression()
                if take() == "}":
                    return nets
        if token == ")":
            return None
        if "'" in token or token.isdigit():
            return [None]
        name = plain(token)
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        return bits(name)

    def range_then_names():
        span = None
        if peek() == "[":
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            span = (msb, lsb)
        names = []
        while True:
            names.append(plain(take()))
            if take() == ";":
                return span, names

    while position < len(tokens):
        keyword = take()
        if keyword == "module":
            if netlist.module is not None:
                fail("more than one module")
            netlist.module = plain(take())
            while take() != ";":
                pass
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout"):
            span, names = range_then_names()
            for name in names:
                if span:
                    netlist.buses[name] = span
                for bit in bits(name):
                    netlist.ports[bit] = keyword
        elif keyword == "wire":
            span, names = range_then_names()
            if span:
                for name in names:
                    netlist.buses[name] = span
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assignment of unequal widths")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    netlist.aliases[target] = source
        else:
            cell = plain(keyword)
            name = plain(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                nets = [] if peek() == ")" else expression()
                take(")")
                pins[pin] = nets
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                fail(f"instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
    if netlist.module is None:
        raise Failure(f"{path}: no module")
    return netlist


# grouping

def register_group(name, rules):
    for label, pattern in rules:
        match = re.match(pattern, name)
        if match:
            return label.format(**match.groupdict())
    return "other"


def analyse(args):
    signoff = args.signoff
    table_path = need(os.path.join(signoff, "power", "instances.tsv"))
    activity_path = need(os.path.join(signoff, "activity", "activity.tcl"))
    report_path = need(os.path.join(signoff, "report.json"))
    need(os.path.join(signoff, "layout", "final.odb"))
    need(os.path.join(signoff, "parasitics", "TT.spef"))
    need(args.netlist)

    with open(report_path) as handle:
        try:
            report = json.load(handle)
            power_mw = float(report["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"{report_path}: no figure power_mw ({error!r})") from None

    rows = read_instances(table_path)
    activity = read_activity(activity_path)
    kit_libs, macro_libs = liberty_files(signoff)
    cells = {}
    for path in kit_libs:
        read_liberty(path, cells)
    for path in macro_libs:
        read_liberty(path, cells, macro=True)
    netlist = read_netlist(args.netlist)
    rules = PART_GROUPS if args.level == "bsx_part" else TOP_GROUPS

    # figures added on top of the table
    blocks = {}
    if args.part_signoff:
        part_report = need(os.path.join(args.part_signoff, "report.json"))
        with open(part_report) as handle:
            try:
                data = json.load(handle)
                blocks[data["top"]] = float(data["figures"]["power_mw"])
            except (ValueError, KeyError, TypeError) as error:
                raise Failure(f"{part_report}: no top or power_mw ({error!r})") from None
    specified = {}
    for item in args.macro_mw or []:
        cell, _, value = item.partition("=")
        specified[cell] = number(value, f"--macro-mw {item}")

    def memory_figure(cell):
        if cell in specified:
            return specified[cell]
        return 3.0 if cell.endswith("256x64") else 5.0

    # netlist connectivity
    def canonical(net):
        seen = 0
        while net in netlist.aliases and seen < 100:
            net = netlist.aliases[net]
            seen += 1
        return net

    drivers = {}
    sinks = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[canonical(port)] = ("port", port)
        elif direction == "output":
            sinks[canonical(port)].append(("port", port))
    unknown_cells = set()
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            if not PHYSICAL_CELLS.match(cell_name):
                unknown_cells.add(cell_name)
            continue
        for pin, nets in pins.items():
            direction = cell.pins.get(pin)
            for net in nets:
                if net is None:
                    continue
                net = canonical(net)
                if direction == "output":
                    drivers[net] = (name, pin)
                elif direction in ("input", "inout"):
                    sinks[net].append((name, pin))
    if unknown_cells:
        raise Failure(f"no Liberty for cells {sorted(unknown_cells)[:5]} of the netlist")

    def cell_of(instance):
        return cells.get(netlist.instances[instance][0]) if instance in netlist.instances else None

    def input_net(instance, pin):
        nets = netlist.instances[instance][1].get(pin) or [None]
        return canonical(nets[0]) if nets[0] is not None else None

    # instance kinds
    kinds = {}
    for name, (cell_name, *_rest) in rows.items():
        cell = cells.get(cell_name)
        if cell_name in blocks:
            kinds[name] = "partition"
        elif cell is not None and cell.memory and not cell.ram:
            raise Failure(f"no figure for hardened block {name} ({cell_name}): pass its own sign-off as --part-signoff")
        elif cell is not None and cell.memory:
            kinds[name] = "memory"
        elif cell is not None and cell.clock_gate:
            kinds[name] = "clock gate"
        elif cell is not None and cell.sequential:
            kinds[name] = "register"
        elif PHYSICAL_CELLS.match(cell_name) or (cell is not None and not cell.outputs()):
            kinds[name] = "physical"
        elif name.startswith("hold"):
            kinds[name] = "hold"
        elif re.match(r"clk(buf|load)", name):
            kinds[name] = "clock tree"
        elif cell is None:
            raise Failure(f"no Liberty for cell {cell_name} of instance {name}")
        else:
            kinds[name] = "combinational"
    missing = [name for name, row in rows.items() if name not in netlist.instances and kinds[name] != "physical"]
    extra = [name for name in netlist.instances if name not in rows]

    # clock trace from each clock pin back to a port
    trace = {}

    def clock_source(net):
        path = []
        root, gated = None, False
        while True:
            if net in trace:
                root, gated = trace[net]
                break
            driver = drivers.get(net)
            if driver is None:
                root = "undriven"
                break
            if driver[0] == "port":
                root = driver[1]
                break
            instance, pin = driver
            cell = cell_of(instance)
            if cell.clock_gate:
                kinds[instance] = "clock gate"
                path.append((net, True))
                clock_pin = next(iter(cell.clock_pins), None)
                net = input_net(instance, clock_pin) if clock_pin else None
            elif cell.is_buffer() and kinds.get(instance) in ("combinational", "clock tree", "hold"):
                kinds[instance] = "clock tree"
                path.append((net, False))
                net = input_net(instance, cell.inputs()[0])
            else:
                root = f"{instance}/{pin}"
                break
            if net is None:
                root = "undriven"
                break
        for step_net, behind_gate in reversed(path):
            gated = gated or behind_gate
            trace[step_net] = (root, gated)
        return root, gated

    registers = {}
    clock_sinks = []
    for name, kind in list(kinds.items()):
        if name not in netlist.instances:
            continue
        cell = cell_of(name)
        if kind in ("register", "memory", "partition", "clock gate") and cell is not None:
            for pin in cell.clock_pins:
                net = input_net(name, pin)
                if net is not None:
                    clock_sinks.append((name, pin, net))
    for name, pin, net in clock_sinks:
        root, gated = clock_source(net)
        if kinds[name] == "register":
            registers[name] = {"root": root, "gated": gated}

    # register groups and load rate
    clock_pin_rows = read_clock_pins(args.clock_pins) if args.clock_pins else None
    groups = defaultdict(lambda: {"count": 0, "gated": 0, "mw": 0.0, "rates": [], "edge_rates": [], "pins": set(), "roots": set(),
                                  "clock_pin_mw": 0.0, "clock_pin_count": 0, "comb_mw": 0.0})
    others = []
    for name, kind in kinds.items():
        if kind != "register":
            continue
        cell_name = rows[name][0]
        cell = cells[cell_name]
        label = register_group(name, rules)
        if label == "other":
            others.append(name)
        group = groups[label]
        group["count"] += 1
        group["mw"] += rows[name][4] * 1e3
        info = registers.get(name, {"root": "not in netlist", "gated": False})
        group["gated"] += info["gated"]
        group["roots"].add(info["root"])
        outputs = cell.outputs()
        pin = "Q" if "Q" in outputs else ("QN" if "QN" in outputs else (outputs[0] if outputs else None))
        if pin is None or f"{name}.{pin}" not in activity:
            raise Failure(f"no activity for the output of register {name}")
        group["pins"].add(pin)
        group["rates"].append(activity[f"{name}.{pin}"][0] / args.clock_hz)
        clock_density = max((activity.get(f"{name}.{clock}", (0.0, 0.0))[0] for clock in cell.clock_pins), default=0.0)
        if clock_density > 0:
            group["edge_rates"].append(activity[f"{name}.{pin}"][0] / (clock_density / 2))
        if clock_pin_rows is not None:
            if name not in clock_pin_rows:
                raise Failure(f"{args.clock_pins}: no row for register {name}")
            group["clock_pin_mw"] += clock_pin_rows[name]["clk_internal"] * 1e3
            group["clock_pin_count"] += 1

    # combinational logic, split among the first groups it reaches
    endpoint_memo = {}

    def endpoint_group(instance, pin):
        kind = kinds.get(instance)
        cell = cell_of(instance)
        if kind == "register":
            if pin in cell.clock_pins:
                return "clock network"
            return register_group(instance, rules)
        if kind == "clock gate":
            return "clock network" if pin in cell.clock_pins else "clock gate enables"
        if kind == "memory":
            return f"memory inputs ({instance.rsplit('.', 2)[0]})"
        if kind == "partition":
            return "to partitions"
        if kind == "clock tree":
            return "clock network"
        return None

    def reached(instance):
        state = endpoint_memo.get(instance)
        if state is not None:
            return state
        stack = [(instance, False)]
        while stack:
            current, expanded = stack.pop()
            if current in endpoint_memo and endpoint_memo[current] != "busy":
                continue
            cell = cell_of(current)
            nets = [canonical(net) for pin in cell.outputs() for net in netlist.instances[current][1].get(pin, []) if net]
            if not expanded:
                endpoint_memo[current] = "busy"
                stack.append((current, True))
                for net in nets:
                    for sink, _pin in sinks.get(net, []):
                        if sink != "port" and kinds.get(sink) in ("combinational", "hold") and sink not in endpoint_memo:
                            stack.append((sink, False))
                continue
            found = set()
            for net in nets:
                for sink, pin in sinks.get(net, []):
                    if sink == "port":
                        found.add("to ports")
                    elif kinds.get(sink) in ("combinational", "hold"):
                        below = endpoint_memo.get(sink)
                        if isinstance(below, frozenset):
                            found |= below
                    else:
                        label = endpoint_group(sink, pin)
                        if label:
                            found.add(label)
            endpoint_memo[current] = frozenset(found)
        return endpoint_memo[instance]

    comb = defaultdict(float)
    comb_cells = defaultdict(float)
    untraced_mw = 0.0
    for name, kind in kinds.items():
        if kind != "combinational":
            continue
        watts = rows[name][4] * 1e3
        if name not in netlist.instances:
            untraced_mw += watts
            continue
        labels = reached(name) or frozenset(["no load"])
        for label in labels:
            comb[label] += watts / len(labels)
            comb_cells[label] += 1 / len(labels)
    if untraced_mw:
        comb["not in netlist"] += untraced_mw
    for label, watts in comb.items():
        if label in groups:
            groups[label]["comb_mw"] = watts

    # totals
    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, kind in kinds.items():
        totals[kind] += rows[name][4] * 1e3
        counts[kind] += 1
    memory_figures = defaultdict(float)
    for name, kind in kinds.items():
        if kind == "memory":
            memory_figures[rows[name][0]] += memory_figure(rows[name][0])
    block_mw = sum(blocks[rows[name][0]] for name, kind in kinds.items() if kind == "partition")
    for name, kind in kinds.items():
        if kind == "partition" and rows[name][0] not in blocks:
            raise Failure(f"no figure for partition {name}: pass --part-signoff")
    leakage = defaultdict(float)
    for name, (cell_name, _internal, _switching, watts, _total) in rows.items():
        match = re.search(r"_(R|L|SL)$", cell_name)
        label = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match[1]] if match else (
            "memories and partitions" if kinds[name] in ("memory", "partition") else "other")
        leakage[label] += watts * 1e3

    return {
        "power_mw": power_mw, "rows": rows, "kinds": kinds, "totals": totals, "counts": counts,
        "groups": groups, "others": others, "comb": comb, "comb_cells": comb_cells,
        "memory_figures": memory_figures, "block_mw": block_mw, "blocks": blocks, "leakage": leakage,
        "missing": missing, "extra": extra, "clock_pin_rows": clock_pin_rows, "rules": rules,
        "report": report,
    }


def read_clock_pins(path):
    need(path)
    result = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "base_internal", "base_switching", "base_leakage",
                    "clk_internal", "clk_switching", "clk_leakage"]
        if header != expected:
            raise Failure(f"{path}:1: unexpected header {header}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise Failure(f"{path}:{line_number}: cannot parse row {line.rstrip()!r}")
            values = [number(field, f"{path}:{line_number}") for field in fields[2:]]
            result[fields[0]] = dict(zip(expected[2:], values))
    if not result:
        raise Failure(f"{path}: no rows")
    return result


def run_sta(args):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    environment = dict(os.environ, PB_SIGNOFF=os.path.abspath(args.signoff), PB_OUT=os.path.abspath(args.clock_pins))
    log = args.clock_pins + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-exit", script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(args.clock_pins):
        raise Failure(f"the clock-pin run failed (exit {status}); see {log}")


# output

def render(args, result):
    power_mw = result["power_mw"]
    lines = []
    table = []

    def pct(value):
        return 100 * value / power_mw if power_mw else float("nan")

    def row(label, count, value, indent=0, section="totals"):
        text_count = "" if count is None else f"{count:.0f}"
        lines.append(f"{'  ' * indent}{label:<{58 - 2 * indent}} {text_count:>7} {value:10.3f} {pct(value):7.2f}")
        table.append({"section": section, "group": label, "count": text_count, "mw": f"{value:.6f}", "pct": f"{pct(value):.4f}"})

    totals, counts, groups = result["totals"], result["counts"], result["groups"]
    clock_pin_rows = result["clock_pin_rows"]
    estimated = clock_pin_rows is not None
    register_mw = sum(group["mw"] for group in groups.values())
    clock_pin_mw = sum(group["clock_pin_mw"] for group in groups.values()) if estimated else 0.0
    specified_mw = sum(result["memory_figures"].values())

    lines.append(f"# power breakdown of {args.signoff} ({args.level}), from its power/instances.tsv and activity")
    lines.append(f"# netlist {args.netlist}, clock {args.clock_hz:.4g} Hz")
    lines.append(f"# report.json power_mw {power_mw:.3f} mW; percentages are of that figure")
    lines.append("")
    lines.append(f"{'1. totals by group':<58} {'cells':>7} {'mW':>10} {'%':>7}")
    clock_total = totals["clock tree"] + totals["clock gate"] + clock_pin_mw
    row("clock network", None, clock_total, section="subtotal")
    row("tree buffers and inverters", counts["clock tree"], totals["clock tree"], 1)
    row("clock gates (ICG)", counts["clock gate"], totals["clock gate"], 1)
    if estimated:
        row("register clock pins (internal, estimated)", sum(g["clock_pin_count"] for g in groups.values()), clock_pin_mw, 1)
    else:
        lines.append("  register clock pins: not estimated (no --clock-pins table), so they stay in the register rows")
    row("registers" + (" (less their clock-pin estimate)" if estimated else ""), sum(g["count"] for g in groups.values()),
        register_mw - clock_pin_mw, section="subtotal")
    for label in ordered(groups, result["rules"]):
        group = groups[label]
        row(label, group["count"], group["mw"] - (group["clock_pin_mw"] if estimated else 0.0), 1)
    row("combinational logic by unit", sum(result["comb_cells"].values()), sum(result["comb"].values()), section="subtotal")
    for label in sorted(result["comb"], key=lambda key: -result["comb"][key]):
        row(label, result["comb_cells"][label], result["comb"][label], 1)
    row("hold buffers", counts["hold"], totals["hold"])
    memory_names = sorted({result["rows"][name][0] for name, kind in result["kinds"].items() if kind == "memory"})
    row("memories, Liberty", counts["memory"], totals["memory"])
    row("memories, specified figure", counts["memory"], specified_mw)
    if counts["partition"]:
        row("partitions (own runs)", counts["partition"], result["block_mw"])
    if totals["physical"]:
        row("fill, decap and tap cells", counts["physical"], totals["physical"])

    grand = (totals["clock tree"] + totals["clock gate"] + register_mw + sum(result["comb"].values())
             + totals["hold"] + totals["memory"] + specified_mw + result["block_mw"] + totals["physical"])
    row("total", None, grand, section="total")
    lines.append(f"# memories: {', '.join(memory_names)}; specified figures " + ", ".join(
        f"{cell} {mw:g} mW in all" for cell, mw in sorted(result["memory_figures"].items())))
    for cell, mw in result["blocks"].items():
        lines.append(f"# partitions: {cell} at {mw:.4f} mW each, the power_mw of its own run ({args.part_signoff})")
    lines.append(f"{'report.json power_mw':<58} {'':>7} {power_mw:10.3f} {'':>7}  (difference {grand - power_mw:+.4f} mW)")
    lines.append("")
    lines.append(f"{'leakage by threshold-voltage class (included above)':<58} {'':>7} {'mW':>10} {'%':>7}")
    for label in ("RVT", "LVT", "SLVT", "memories and partitions", "other"):
        if label in result["leakage"]:
            row(label, None, result["leakage"][label], 1, "leakage")
    lines.append("")

    lines.append("2. register groups")
    lines.append("# flops: registers and latches (Liberty ff or latch); gated: an ICG lies on the clock path traced back")
    lines.append("# through buffers and inverters; load rate: mean over the group of output-pin transition density / clock")
    if estimated:
        lines.append("# clock pin: internal power with every other register pin held still (scripts/power_breakdown.tcl)")
    else:
        lines.append("# clock pin: not estimated")
    lines.append("# per edge: the same over the rising edges each flop receives (half its clock-pin density); use it for")
    lines.append("# groups on apb_clk or tck, whose load rate is also taken against --clock-hz")
    lines.append("# logic: combinational power attributed to the group (part 3)")
    lines.append(f"{'group':<44} {'flops':>6} {'gated':>6} {'mW':>9} {'%':>6} {'load':>7} {'per edge':>8} {'pin':>6} {'clk pin':>8} {'logic':>8}  clock root")
    for label in ordered(groups, result["rules"]):
        group = groups[label]
        rate = sum(group["rates"]) / len(group["rates"])
        edge_rate = sum(group["edge_rates"]) / len(group["edge_rates"]) if group["edge_rates"] else float("nan")
        clock_text = f"{group['clock_pin_mw']:8.3f}" if estimated else f"{'n/a':>8}"
        table.append({"section": "registers", "group": label, "count": group["count"], "gated": group["gated"],
                      "mw": f"{group['mw']:.6f}", "pct": f"{pct(group['mw']):.4f}", "load_rate": f"{rate:.5f}", "edge_rate": f"{edge_rate:.5f}",
                      "pin": "/".join(sorted(group["pins"])), "clock_pin_mw": f"{group['clock_pin_mw']:.6f}" if estimated else "",
                      "logic_mw": f"{group['comb_mw']:.6f}", "clock_root": " ".join(sorted(group["roots"]))})
        lines.append(f"{label[:44]:<44} {group['count']:6d} {group['gated']:6d} {group['mw']:9.3f} {pct(group['mw']):6.2f} "
                     f"{rate:7.4f} {edge_rate:8.4f} {'/'.join(sorted(group['pins'])):>6} {clock_text} {group['comb_mw']:8.3f}  "
                     + " ".join(sorted(group["roots"])))
    for name in result["others"]:
        lines.append(f"# other: {name} ({result['rows'][name][0]})")
    lines.append("")

    lines.append("3. combinational logic by unit")
    lines.append("# method: each combinational cell's power (from instances.tsv) is traced forward through combinational")
    lines.append("# cells and hold buffers to the first register D, SE, SI or set/reset pins, memory or partition input pins,")
    lines.append("# clock gate enables, clock network inputs or output ports it reaches, and split equally among the groups")
    lines.append("# reached; a cell whose outputs reach nothing is 'no load'. Cell counts are fractional for the same reason.")
    lines.append(f"{'unit':<58} {'cells':>7} {'mW':>10} {'%':>7}")
    for label in sorted(result["comb"], key=lambda key: -result["comb"][key]):
        lines.append(f"{label:<58} {result['comb_cells'][label]:7.0f} {result['comb'][label]:10.3f} {pct(result['comb'][label]):7.2f}")
    lines.append("")

    lines.append("4. clock-pin share")
    if estimated:
        rows = result["rows"]
        deviations = [abs(sum(values[key] for key in ("base_internal", "base_switching", "base_leakage")) - rows[name][4])
                      for name, values in clock_pin_rows.items() if name in rows]
        if max(deviations) > 1e-9:
            raise Failure(f"{args.clock_pins}: its unmodified register power differs from instances.tsv by up to "
                          f"{max(deviations) * 1e9:.3g} nW, so it was not made from this sign-off run")
        switching = sum(values["clk_switching"] for name, values in clock_pin_rows.items() if result["kinds"].get(name) == "register")
        lines.append(f"# a second power run ({args.clock_pins}) on the sign-off's netlist, parasitics, Liberty and activity, with")
        lines.append("# every register pin except CLK at zero transition density (duty kept), gives each register's internal")
        lines.append("# power from its clock pin alone; the 'clk pin' column and the clock-network row are that figure.")
        lines.append(f"# its unmodified register power matches instances.tsv within {max(deviations) * 1e12:.3g} pW a register;")
        lines.append(f"# switching power left with the data held: {switching * 1e3:.4f} mW")
        lines.append(f"{'group':<44} {'flops':>6} {'mW':>9} {'clk pin':>9} {'share':>7}")
        for label in ordered(groups, result["rules"]):
            group = groups[label]
            share = group["clock_pin_mw"] / group["mw"] if group["mw"] else float("nan")
            lines.append(f"{label[:44]:<44} {group['count']:6d} {group['mw']:9.3f} {group['clock_pin_mw']:9.3f} {100 * share:6.1f}%")
    else:
        lines.append("# not estimated: no --clock-pins table was given, so each register group's power includes its clock pin")
    lines.append("")
    if result["missing"]:
        lines.append(f"# {len(result['missing'])} instances of the table are not in the netlist, e.g. {result['missing'][:3]}")
    if result["extra"]:
        lines.append(f"# {len(result['extra'])} netlist instances are not in the table, e.g. {result['extra'][:3]}")
    return lines, table, grand


def ordered(groups, rules):

    def key(label):
        for index, (pattern, _) in enumerate(rules):
            if label == pattern:
                return (index, label)
        for index, (pattern, _) in enumerate(rules):
            if "{unit}" in pattern and label.startswith(pattern.split("{")[0]):
                return (index, label)
        return (len(rules), label)
    return sorted(groups, key=key)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True, choices=["bsx_part", "bsx_top"])
    parser.add_argument("--clock-hz", required=True, type=float)
    parser.add_argument("--part-signoff", help="the partition's own sign-off folder, for the top's partition figure")
    parser.add_argument("--macro-mw", action="append", metavar="CELL=MW",
                        help="specified memory figure; by default 3 mW for a 256x64 memory and 5 mW for any other")
    parser.add_argument("--clock-pins", help="register table from scripts/power_breakdown.tcl")
    parser.add_argument("--run-sta", action="store_true", help="make the --clock-pins table first")
    parser.add_argument("--csv")
    args = parser.parse_args()
    try:
        if args.clock_hz <= 0:
            raise Failure("--clock-hz must be above zero")
        if args.run_sta:
            if not args.clock_pins:
                raise Failure("--run-sta needs --clock-pins FILE")
            run_sta(args)
        result = analyse(args)
        lines, table, grand = render(args, result)
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    if args.csv:
        fields = ["section", "group", "count", "gated", "mw", "pct", "load_rate", "edge_rate", "pin", "clock_pin_mw", "logic_mw", "clock_root"]
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            writer.writerows(table)
    if abs(grand - result["power_mw"]) > TOLERANCE_MW:
        print(f"power_breakdown: FAIL the groups add up to {grand:.3f} mW, report.json has power_mw "
              f"{result['power_mw']:.3f} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
