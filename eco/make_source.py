#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--patch", action="append", default=[])
parser.add_argument("--copy", action="append", default=[], help="a file or folder of the release, relative to the root")
args = parser.parse_args()

root = os.path.abspath(args.root)
out = os.path.abspath(args.out)
out_relative = os.path.relpath(out, root)

with tempfile.TemporaryDirectory() as scratch:
    for item in args.copy:
        source = os.path.join(root, item)
        target = os.path.join(scratch, item)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", os.path.abspath(patch)],
                                cwd=scratch, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco source: {patch} does not apply\n{result.stdout}{result.stderr}")
        rejects = [name for base, _, names in os.walk(scratch) for name in names if name.endswith((".rej", ".orig"))]
        if rejects:
            sys.exit(f"eco source: {patch} left {rejects}")

    # the design file names the copies, relative to the root as the release's does
    design_path = os.path.join(scratch, "design.json")
    if os.path.exists(design_path):
        design = json.load(open(design_path))
        relocate = lambda path: os.path.join(out_relative, path) if path.startswith(("rtl/", "tb/", "flow/")) else path
        design["files"] = [relocate(path) for path in design["files"]]
        design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
        design["flow"]["sdc"] = [relocate(path) for path in design["flow"]["sdc"]]
        design["model"] = relocate(design["model"])
        with open(design_path, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")

    # A file of the copy is replaced only when its content changes, so that make redoes only
    # the stages whose inputs changed.
    changed = 0
    for base, _, names in os.walk(scratch):
        for name in names:
            source = os.path.join(base, name)
            target = os.path.join(out, os.path.relpath(source, scratch))
            if os.path.exists(target) and open(target, "rb").read() == open(source, "rb").read():
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            changed += 1
    print(f"eco source: {changed} files written to {out_relative}")
