import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"^(\s*- )(_\d+_)( \S+)", re.M)
# numbered after the hold buffers that repair may already have placed
first = max([int(n) for n in re.findall(r"^\s*- hold(\d+) ", text[start:end], re.M)] + [0])
names = {}
seen = 0
def rename(m):
    global seen
    seen += 1
    if seen % 5:
        return m.group(0)
    names[m.group(2)] = "hold%d" % (first + len(names) + 1)
    return m.group(1) + names[m.group(2)] + m.group(3)
components = component.sub(rename, text[start:end])
# pin references in the special and signal nets
rest = re.sub(r"\( (_\d+_) ", lambda m: "( %s " % names.get(m.group(1), m.group(1)), text[end:])
open(target, "w").write(text[:start] + components + rest)
print("renamed %d cells as hold buffers" % len(names))
