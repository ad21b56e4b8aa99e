import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- u_grid\.u_bank_a_macro0\.u_ram fakeram_256x128 \+ (?:FIRM|FIXED|PLACED) \( \d+ \d+ \) )N( ;)")
text, count = pattern.subn(r"\1FN\2", text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
