import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lambda m: "DIEAREA ( 0 0 ) ( %s %d )" % (m.group(1), int(m.group(2)) + 20000), text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
