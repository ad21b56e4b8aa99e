import re, sys
source, target, chains, fault, chain, place = sys.argv[1:7]
place = int(place)
flops = []
current = None
for line in open(chains):
    words = line.split()
    if words and words[0] == "chain":
        current = words[1]
    elif words and words[0] == "flop" and current == chain:
        flops.append(words[1].replace("\\", ""))
text = open(source).read()

def instance(name):
    escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else re.escape(name)
    match = re.search(r"^ \S+ " + escaped + r"\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit("no instance " + name)
    return match

def connection(name, pin):
    match = instance(name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1)).group(1)

def connect(name, pin, net):
    global text
    match = instance(name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + net + ")", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]

if fault == "bypass":
    connect(flops[place + 1], "SI", connection(flops[place], "SI"))
elif fault == "enable":
    connect(flops[place], "SE", "1'b0")
elif fault == "ungated":
    connect("scan_out_gate_" + chain, "B", "1'b1")
open(target, "w").write(text)
