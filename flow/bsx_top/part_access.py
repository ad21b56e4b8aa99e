"""Copy of the partition's abstract whose obstructions leave its signal pins open.

The abstract blocks every layer in use over the whole block, pins included, and the router
then finds no way onto a pin. On each layer that carries pins, the copy
blocks the block's area less each pin's rectangle grown by the wide-wire spacing of M5 and M6
(72 nm). The router reaches a block pin through a via from the layer above, whose landing
needs room along that layer's direction, so the layer above is left open in a band along each
edge with pins, as deep as the grown pins.

The copy also gives each M6 supply stripe as pieces one M5 strap pitch (2.7 um) long. The
static drop analysis draws a block's current in at the middle of each of its supply pin shapes,
and with whole stripes it took each partition's current in at one point a stripe, near the
partition's middle. The partition's grid feeds every stripe from an M5 strap in each piece, so
the pieces put the current where the layout draws it. The power grid generator merges the
pieces, and the top's straps land on them as before. It is written only when its text changes.
usage: part_access.py ABSTRACT COPY
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = float(size.group(1)), float(size.group(2))

pins = {}
for block in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if "USE SIGNAL" not in block.group(2) and "USE CLOCK" not in block.group(2):
        continue
    layer = None
    for line in block.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))


CLEARANCE = 0.072


def grown(rect):
    left, bottom, right, top = rect
    left, right = left - CLEARANCE, right + CLEARANCE
    bottom = 0.0 if bottom < CLEARANCE else bottom - CLEARANCE
    top = height if height - top < CLEARANCE else top + CLEARANCE
    return (max(left, 0.0), bottom, min(right, width), top)


def open_rects(rects):
    """Rectangles that cover the block less the given ones, in slabs between their x edges."""
    edges = sorted({0.0, width} | {x for rect in rects for x in (rect[0], rect[2])})
    found = []
    for left, right in zip(edges, edges[1:]):
        if right - left < 1e-6:
            continue
        covered = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        bottom = 0.0
        for low, high in covered + [(height, height)]:
            if low - bottom > 1e-6:
                found.append((left, bottom, right, low))
            bottom = max(bottom, high)
    return found


def bands(rects):
    found = []
    for rect in rects:
        if rect[1] == 0.0:
            found.append((0.0, 0.0, width, rect[3]))
        elif rect[3] == height:
            found.append((0.0, rect[1], width, height))
        else:
            found.append(rect)
    return found


openings = {}
for layer, rects in pins.items():
    above = re.sub(r"\d+$", lambda number: str(int(number.group(0)) + 1), layer)
    openings.setdefault(layer, []).extend(grown(rect) for rect in rects)
    openings.setdefault(above, []).extend(bands([grown(rect) for rect in rects]))


def layer_obstruction(match):
    layer = match.group(1)
    if layer not in openings:
        return match.group(0)
    lines = [f"    LAYER {layer} ;"]
    for rect in open_rects(openings[layer]):
        lines.append("     RECT  %s ;" % " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in rect))
    return "\n".join(lines)


FEED_PITCH = 2.7


def supply_pieces(match):
    if "USE POWER" not in match.group(0) and "USE GROUND" not in match.group(0):
        return match.group(0)
    lines = []
    for line in match.group(0).split("\n"):
        words = line.replace(";", " ").split()
        if words[:1] != ["RECT"]:
            lines.append(line)
            continue
        left, bottom, right, top = (float(value) for value in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        if right - left <= top - bottom:
            lines.append(line)
            continue
        while right - left > 1e-6:
            end = min(left + FEED_PITCH, right)
            lines.append(f"{indent}RECT  {left:.3f} {bottom:.3f} {end:.3f} {top:.3f} ;")
            left = end
    return "\n".join(lines)


text = re.sub(r"\n  PIN (\S+)\n.*?\n  END \1", supply_pieces, text, flags=re.S)

head, obstruction = text.split("\n  OBS\n", 1)
obstruction = re.sub(r"    LAYER (\S+) ;\n     RECT  0 0 [\d.]+ [\d.]+ ;", layer_obstruction, obstruction)
result = head + "\n  OBS\n" + obstruction

try:
    unchanged = open(target).read() == result
except OSError:
    unchanged = False
if not unchanged:
    with open(target, "w") as handle:
        handle.write(result)
