import re
import sys

text = open(sys.argv[1]).read()
registers = re.escape(sys.argv[3])
flop_inputs = set(re.findall(r"\n\s*(?:SDFH|DFFHQN)\w+\s+\\\S*" + registers + r"\S*\s+\([^;]*?\.D\(([^()\s]+)\)", text))
# the first pairs keep earlier plants, the later ones serve netlists whose register inputs come
# from wider gates or through inverters
pairs = (("AND2x2", "OR2x2"), ("NOR2x1", "NAND2x1"), ("AND2x4", "OR2x4"), ("AND2x6", "OR2x6"), ("INVxp33", "BUFx2"),
         ("NOR2xp33", "NAND2xp33"), ("INVx1", "BUFx2"))
for kind, dual in pairs:
    gate = re.compile(r"\n(\s*)" + kind + r"_ASAP7_75t_(\w+)(\s+(\S+)\s+\([^;]*?\.Y\(([^()\s]+)\)[^;]*;)")
    match = next((match for match in gate.finditer(text) if match.group(5) in flop_inputs), None)
    if match:
        mutated = "\n" + match.group(1) + dual + "_ASAP7_75t_" + match.group(2) + match.group(3)
        text = text[:match.start()] + mutated + text[match.end():]
        print("mutated:", match.group(4), kind, "to", dual + ", driving", match.group(5))
        break
else:
    sys.exit("no gate of the listed kinds in front of a register of " + sys.argv[3])
open(sys.argv[2], "w").write(text)
