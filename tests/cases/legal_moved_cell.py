import re
import sys
source, target, kind = sys.argv[1:]
lines = open(source).read().split("\n")
placed = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
found = []
for number, line in enumerate(lines):
    match = placed.match(line)
    if match and not match.group(3).startswith(("FILLER", "DECAP", "TAP")):
        found.append((number, match))
    if len(found) == 2:
        break
assert len(found) == 2, "no two placed logic cells"
(first, moved), (_, other) = found
if kind == "offgrid":
    x, y = int(moved.group(4)) + 27, int(moved.group(5))
else:
    x, y = int(other.group(4)), int(other.group(5))
lines[first] = "%s%d %d%s" % (moved.group(1), x, y, moved.group(6))
open(target, "w").write("\n".join(lines))
print("%s: %s moved to (%d %d)" % (kind, moved.group(2), x, y))
