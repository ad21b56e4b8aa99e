import re, sys
source, target, lef = sys.argv[1:4]
slvt = set(re.findall(r"^MACRO (\S+)", open(lef).read(), re.M))
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(L|R|SL)( )", re.M)
cells = [m for m in component.finditer(text, start, end) if not m.group(2).startswith(("TAPCELL", "DECAP", "FILLER"))]
wanted = int(0.40 * len(cells)) - sum(1 for m in cells if m.group(3) == "SL")
swaps = []
for m in cells:
    if len(swaps) >= wanted:
        break
    if m.group(3) != "SL" and m.group(2) + "_ASAP7_75t_SL" in slvt:
        swaps.append(m)
assert wanted > 0 and len(swaps) == wanted, (wanted, len(swaps))
pieces = []
last = 0
for m in swaps:
    pieces.append(text[last:m.start()])
    pieces.append(m.group(1) + m.group(2) + "_ASAP7_75t_SL" + m.group(4))
    last = m.end()
pieces.append(text[last:])
open(target, "w").write("".join(pieces))
print("swapped %d of %d cells to SLVT" % (len(swaps), len(cells)))
