#!/usr/bin/env python3
# bench_runs.py top|part files|top|period|runs
# Prints what the sign-off's bench check runs: the top's bench from design.json, or the
# partition's bench, which is the extra bench in signoff/bsx_part.toml.
import json
import sys
import tomllib

bench, field = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
if bench == "top":
    files = design["files"] + design["bench"]["files"]
    top = design["bench"]["top"]
    runs = design["bench"]["plusargs"]
elif bench == "part":
    part = json.load(open("designs/bsx_part.json"))
    extra = tomllib.load(open("signoff/bsx_part.toml", "rb"))["extra_bench"][0]
    files = part["files"] + extra["files"]
    top = extra["top"]
    runs = extra["plusargs"]
else:
    sys.exit(f"unknown bench {bench}, expected top or part")

if field == "files":
    print(" ".join(files))
elif field == "top":
    print(top)
elif field == "period":
    print(design["clocks"][0]["period_ns"])
elif field == "runs":
    print("\n".join(runs))
else:
    sys.exit(f"unknown field {field}")
