#!/usr/bin/env python3
"""Content-stamped stage runner"""

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(
    usage="if_changed.py STAMP [--settings TEXT] INPUT... -- COMMAND...")
parser.add_argument("stamp")
parser.add_argument("--settings", default="")
parser.add_argument("inputs", nargs="*")
argv = sys.argv[1:]
if "--" not in argv:
    sys.exit("error: if_changed.py needs -- before the command")
split = argv.index("--")
args = parser.parse_intermixed_args(argv[:split])
command = argv[split + 1:]
stage = os.path.basename(os.path.dirname(args.stamp) or ".") + "/" + os.path.basename(args.stamp)

# Hash names and contents, so that a touched file alone does not rerun a stage
digest = hashlib.sha256(args.settings.encode())
missing = []
for path in sorted(set(args.inputs)):
    digest.update(path.encode() + b"\0")
    try:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    except OSError:
        missing.append(path)
if missing:
    for path in missing:
        print(f"error: {stage}: input {path} is missing")
    sys.exit(1)
if not args.inputs:
    sys.exit(f"error: {stage}: no input files")

value = digest.hexdigest()
try:
    previous = open(args.stamp).read().strip()
except OSError:
    previous = ""
if previous == value:
    print(f"[flow] {stage}: inputs unchanged, kept")
    sys.exit(0)

if os.path.exists(args.stamp):
    os.remove(args.stamp)
print(f"[flow] {stage}: running {' '.join(command)}", flush=True)
result = subprocess.run(command)
if result.returncode != 0:
    sys.exit(result.returncode)
os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
with open(args.stamp, "w") as handle:
    handle.write(value + "\n")
