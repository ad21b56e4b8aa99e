import sys
lines = open(sys.argv[1]).read().split("\n")
out = []
in_nets = False
state = "before"
for line in lines:
    text = line.strip()
    if text.startswith("NETS "):
        in_nets = True
    elif text.startswith("END NETS"):
        in_nets = False
    if in_nets and state == "before" and text.startswith("+ ROUTED"):
        state = "inside"
    if state == "inside":
        if text.startswith("+ ROUTED") or text.startswith("NEW "):
            if text.endswith(";"):
                out[-1] = out[-1] + " ;"
                state = "done"
            continue
        state = "done"
    out.append(line)
assert state == "done", "no routed net found"
open(sys.argv[2], "w").write("\n".join(out))
