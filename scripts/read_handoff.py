import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--handoff", required=True, type=Path)
parser.add_argument("--gds", type=Path)
parser.add_argument("--modes", default="")
parser.add_argument("--layer-map", required=True, type=Path)
parser.add_argument("--block", action="append", default=[], help="NAME=HANDOFF_DIR of a block placed in the level")
parser.add_argument("--picture", type=Path)
arguments = parser.parse_args()

level = arguments.level
handoff = arguments.handoff
gds_file = arguments.gds or handoff / f"{level}.gds"
faults = []


def fault(text):
    faults.append(text)
    print(f"  {text}")


# every view present
expected = [gds_file, handoff / f"{level}.lef", handoff / f"{level}.v", handoff / f"{level}.spef"]
expected += [handoff / f"{level}_{corner}.lib" for corner in ("slow", "typical", "fast")]
expected += [handoff / f"{level}_{mode}.sdc" for mode in arguments.modes.split()]
expected += [handoff / f"{level}_scan_chains.{kind}" for kind in ("txt", "stil")]
for path in expected:
    if not path.is_file() or path.stat().st_size == 0:
        fault(f"no view {path}")
if faults:
    print(f"handoff layout {level}: FAIL ({len(faults)} views missing)")
    sys.exit(1)


def read_lef(path, macro):
    text = path.read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        return None
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "layers": layers,
    }


def read_netlist(path, module):
    text = path.read_text()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        return None
    ports = set()
    for declaration in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", found.group(2), re.M):
        high, low, name = declaration.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
    instances = {}
    for instance in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", found.group(2), re.M):
        instances[instance.group(2).lstrip("\\")] = instance.group(1)
    return {"ports": ports, "instances": instances}


# layer names of the kit's layer map, such as M5 : 50/0
layer_numbers = {}
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", arguments.layer_map.read_text()):
    layer_numbers[name] = (int(layer), int(datatype))
if "M1" not in layer_numbers:
    fault(f"no metal layers in the layer map {arguments.layer_map}")

lef = read_lef(handoff / f"{level}.lef", level)
netlist = read_netlist(handoff / f"{level}.v", level)
if lef is None or lef["size"] is None:
    fault(f"no MACRO {level} with a SIZE in {level}.lef")
if netlist is None:
    fault(f"no module {level} in {level}.v")

layout = db.Layout()
layout.read(str(gds_file))
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(level)
if tops != [level] or top is None:
    fault(f"top cells of the GDS are {tops}, not {level} alone")
if faults:
    print(f"handoff layout {level}: FAIL ({len(faults)} faults)")
    sys.exit(1)


def shape_count(cell, layer_index):
    count = 0
    shapes = cell.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def layer_index(layout, name):
    number = layer_numbers.get(name)
    return layout.find_layer(*number) if number else None


# size against the abstract
box = top.dbbox()
width, height = lef["size"]
left, bottom = (-value for value in lef["origin"])
print(f"  top cell {level}: {box.width():.3f} by {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
      f"LEF SIZE {width:g} BY {height:g}")
tolerance = layout.dbu / 2
if abs(box.width() - width) > tolerance or abs(box.height() - height) > tolerance \
        or abs(box.left - left) > tolerance or abs(box.bottom - bottom) > tolerance:
    fault(f"GDS extent {box} differs from the LEF's SIZE {width:g} BY {height:g}")

# every layer of the abstract drawn in the layout
# The abstract also blocks the implant layers, which the kit's layer map does not name.
for name in sorted(lef["layers"]):
    if name not in layer_numbers:
        print(f"  layer {name} of the LEF: not in the layer map, not checked")
        continue
    index = layer_index(layout, name)
    if index is None or shape_count(top, index) == 0:
        fault(f"layer {name} of the LEF has no shapes in the GDS")
drawn = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
print(f"  layers in the GDS: {len(drawn)}; LEF layers {' '.join(sorted(lef['layers']))}")

# cell boundaries that overlap, as a stream written without the cells' abstracts leaves
# flipped cells one width off
# Some library cells draw their boundary as two overlapping boxes, so each cell's own
# boundary shapes are merged first and only overlaps between placed cells count.
boundary = layer_index(layout, "BOUNDARY")
if boundary is not None:
    outline = layout.layer()
    for cell in layout.each_cell():
        own = db.Region(cell.shapes(boundary))
        if not own.is_empty():
            cell.shapes(outline).insert(own.merged())
    cells = top.begin_shapes_rec(outline)
    cells.min_depth = 1
    overlaps = db.Region(cells).merged(False, 2)
    if overlaps.count():
        fault(f"{overlaps.count()} overlaps of cell boundaries, such as {overlaps.bbox().to_dtype(layout.dbu)}")
else:
    fault("no BOUNDARY layer in the GDS")

# pins: LEF against the netlist's ports, and a label for each in the layout
lef_pins = set(lef["pins"]) - {"VDD", "VSS"}
if lef_pins != netlist["ports"]:
    only_lef = sorted(lef_pins - netlist["ports"])[:5]
    only_netlist = sorted(netlist["ports"] - lef_pins)[:5]
    fault(f"LEF pins and netlist ports differ: LEF only {only_lef}, netlist only {only_netlist}")
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
unlabelled = sorted(set(lef["pins"]) - labels)
if unlabelled:
    fault(f"{len(unlabelled)} LEF pins without a label in the GDS, such as {unlabelled[:5]}")
print(f"  pins: {len(lef_pins)} signal pins in the LEF and the netlist, {len(labels)} labels in the GDS")

# blocks placed in the level, merged in full
block_instances = {}
for entry in arguments.block:
    block, block_handoff = entry.split("=", 1)
    block_handoff = Path(block_handoff)
    placed = sorted(name for name, cell in netlist["instances"].items() if cell == block)
    cell = layout.cell(block)
    instances = [instance for instance in top.each_inst() if instance.cell.name == block] if cell else []
    if cell is None:
        fault(f"no cell {block} in the GDS")
        continue
    metal = sum(shape_count(cell, index) for index in
                (layer_index(layout, f"M{number}") for number in range(1, 10)) if index is not None)
    if metal == 0 or cell.child_instances() == 0:
        fault(f"cell {block} in the GDS is empty ({metal} metal shapes, {cell.child_instances()} instances), "
              "so the block's layout was not merged")
    if len(instances) != len(placed):
        fault(f"{len(instances)} instances of {block} in the GDS, {len(placed)} in the netlist")
    block_lef = read_lef(block_handoff / f"{block}.lef", block)
    if block_lef is None or block_lef["size"] is None:
        fault(f"no abstract of {block} in {block_handoff}")
    else:
        block_box = cell.dbbox()
        if abs(block_box.width() - block_lef["size"][0]) > tolerance \
                or abs(block_box.height() - block_lef["size"][1]) > tolerance:
            fault(f"cell {block} is {block_box.width():.3f} by {block_box.height():.3f} um, "
                  f"its LEF {block_lef['size'][0]:g} by {block_lef['size'][1]:g}")
    block_netlist = read_netlist(block_handoff / f"{block}.v", block)
    for name in placed:
        block_instances[name] = block_netlist["instances"] if block_netlist else {}
    block_gds = block_handoff / f"{block}.gds"
    if block_gds.is_file():
        alone = db.Layout()
        alone.read(str(block_gds))
        own = alone.cell(block)
        if own is None or own.child_instances() != cell.child_instances():
            fault(f"cell {block} has {cell.child_instances()} instances here and "
                  f"{own.child_instances() if own else 'no cell'} in its own GDS")
    else:
        fault(f"no GDS of {block} in {block_handoff}")
    print(f"  block {block}: {len(instances)} instances ({' '.join(placed)}), {metal} metal shapes, "
          f"{cell.child_instances()} cell instances")

# cells without layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != level)
if empty:
    print(f"  empty cells (abstract views only): {' '.join(empty)}")

# chain files against each other and the netlist
chains = {}
for line in (handoff / f"{level}_scan_chains.txt").read_text().splitlines():
    words = line.split()
    if words[:1] == ["chain"]:
        chains[f"chain_{words[1]}"] = {"in": words[3], "out": words[5], "length": int(words[7])}
stil = (handoff / f"{level}_scan_chains.stil").read_text()
stil_chains = re.findall(r'ScanChain\s+"(\S+)"\s*\{(.*?)\n\s*\}', stil, re.S)
if not stil_chains:
    fault("no ScanChain in the STIL file")
missing_cells = []
for chain, body in stil_chains:
    length = int(re.search(r"ScanLength\s+(\d+);", body).group(1))
    scan_in = re.search(r'ScanIn\s+"([^"]+)";', body).group(1)
    scan_out = re.search(r'ScanOut\s+"([^"]+)";', body).group(1)
    cells = re.findall(r'^\s+"([^"]+)"\s*$', body.split("ScanCells", 1)[1], re.M) if "ScanCells" in body else []
    text = chains.get(chain)
    if text is None or (text["in"], text["out"]) != (scan_in, scan_out):
        fault(f"{chain} of the STIL file is not {scan_in} to {scan_out} in the text file")
    if len(cells) != length:
        fault(f"{chain} lists {len(cells)} cells for a ScanLength of {length}")
    for port in (scan_in, scan_out):
        if port not in netlist["ports"]:
            fault(f"{chain}: no port {port} in the netlist")
    for cell in cells:
        instance, _, inside = cell.rpartition("/")
        known = block_instances.get(instance, {}) if instance else netlist["instances"]
        if inside not in known:
            missing_cells.append(cell)
if len(stil_chains) != len(chains):
    fault(f"{len(stil_chains)} chains in the STIL file, {len(chains)} in the text file")
if missing_cells:
    fault(f"{len(missing_cells)} scan cells of the STIL file not in the netlist, such as {missing_cells[:3]}")
print(f"  chains: {len(stil_chains)} in the STIL file, {len(chains)} in the text file")

# picture of the top cell
if arguments.picture:
    import klayout.lay as lay
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    view.save_image(str(arguments.picture), 1400, int(1400 * height / width))
    print(f"  picture {arguments.picture}")

if faults:
    print(f"handoff layout {level}: FAIL ({len(faults)} faults)")
    sys.exit(1)
print(f"handoff layout {level}: PASS ({box.width():g} by {box.height():g} um as the LEF, {len(lef['layers'])} LEF layers drawn, "
      f"{len(lef_pins)} pins, {len(stil_chains)} chains)")
