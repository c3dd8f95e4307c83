#!/usr/bin/env python3
"""Test summary with listed misses"""
import argparse
import pathlib
import sys


def read_misses(path):
    misses = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            sys.exit(f"error: {path}:{number}: listed miss '{name}' has no reason")
        misses[name] = reason.strip()
    return misses


parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True, help="folder of <stage>.result files")
parser.add_argument("--misses", default="tests/known_misses.txt")
parser.add_argument("--cases", help="folder of the top-level scenarios, by default cases/ beside the list")
parser.add_argument("stages", nargs="+")
args = parser.parse_args()
cases = pathlib.Path(args.cases) if args.cases else pathlib.Path(args.misses).parent / "cases"

misses = read_misses(args.misses)
passed, failed, missed = 0, 0, []
for stage in args.stages:
    result_file = pathlib.Path(args.results) / f"{stage}.result"
    result = result_file.read_text().strip() if result_file.exists() else "NOT RUN"
    listed = stage in misses
    if result == "PASS" and listed:
        # A listed miss that passes must leave the list, so the list stays true
        print(f"FAIL {stage}: passes but is listed as a miss in {args.misses}; remove it")
        failed += 1
    elif result == "PASS":
        passed += 1
    elif listed:
        print(f"MISS {stage}: {result}, listed: {misses[stage]}")
        missed.append(stage)
    else:
        print(f"FAIL {stage}: {result}")
        log = pathlib.Path(args.results) / f"{stage}.log"
        if log.exists():
            for line in log.read_text(errors="replace").splitlines()[-15:]:
                print(f"    {line}")
        failed += 1

# A top-level case is listed by its failing checks, and names that no longer exist are stale
for name in misses:
    parts = name.split("/")
    if len(parts) == 2:
        print(f"FAIL {name}: listed as a miss for the whole case; list its failing checks as {name}/<check>")
        failed += 1
        continue
    stale = parts[0] not in args.stages or len(parts) > 3 or \
        (len(parts) == 3 and not (cases / f"{parts[1]}.scn").exists())
    if stale:
        print(f"FAIL {name}: listed as a miss but names no stage or case of make test")
        failed += 1

if missed:
    print(f"[test] {len(missed)} listed misses, see the README's known issues: {' '.join(missed)}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
