import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
north = int(die.group(2)) - 100
pattern = re.compile(r"(- ant_data\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) )(\w+)", re.S)
text, count = pattern.subn(lambda m: m.group(1) + m.group(2) + " " + str(north) + m.group(4) + "S", text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
