#!/usr/bin/env python3
"""Planted-bug check"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(__file__))
from draw import TABLE, read_table

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.join(ROOT, "build", "flow", "mutants")
TIMEOUT = 900


def copy_design(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(ROOT, target, symlinks=True,
                    ignore=lambda folder, names: [n for n in names if folder == ROOT and n in (".git", "build")])
    os.makedirs(os.path.join(target, "build"))


def command_for(check):
    if check == "constraints":
        return [sys.executable, "scripts/check_constraints.py"]
    if check.startswith("tb-") and "/" in check:
        variant, case = check[len("tb-"):].split("/", 1)
        return ["tb/run_top.sh", variant, case]
    return ["make", "--no-print-directory", check]


def run_check(folder, check, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command_for(check), cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - started


# Plant one row in a copy, or give the verdict and reason why it cannot be planted
def plant(folder, row):
    path = os.path.join(folder, row["file"])
    if not os.path.exists(path):
        return "gone", f"{row['file']} is gone"
    lines = open(path).read().split("\n")

    # Find the anchor, which may span several lines, wherever it stands now
    anchor = row["before"].split("\n")
    places = [index for index in range(len(lines) - len(anchor) + 1) if lines[index:index + len(anchor)] == anchor]
    shown = " / ".join(line.strip() for line in anchor)
    if not places:
        return "gone", f"line '{shown}' is gone from {row['file']}"
    if len(places) > 1:
        numbers = ", ".join(str(index + 1) for index in places)
        return "ambiguous", f"line '{shown}' stands {len(places)} times in {row['file']} (lines {numbers}); " \
            "give the row a longer anchor"

    # Replace the anchor, or drop it
    start = places[0]
    replacement = row["after"].split("\n") if row["after"] else []
    lines[start:start + len(anchor)] = replacement
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def baseline(check, results):
    stage = "check-constraints" if check == "constraints" else check
    if results and os.path.exists(os.path.join(results, f"{stage}.result")):
        verdict = open(os.path.join(results, f"{stage}.result")).read().strip()
        print(f"[mutants] baseline {check}: {verdict} in this test run", flush=True)
        return verdict == "PASS"
    folder = os.path.join(WORK, f"base-{check}")
    copy_design(folder)
    code, seconds = run_check(folder, check, folder + ".log")
    verdict = "passes" if code == 0 else "FAILS"
    print(f"[mutants] baseline {check} {verdict} on the unchanged design ({seconds:.0f} s)", flush=True)
    return code == 0


def mutant(row):
    folder = os.path.join(WORK, row["id"])
    copy_design(folder)
    problem = plant(folder, row)
    if problem:
        return row, problem[0], problem[1], 0.0
    code, seconds = run_check(folder, row["check"], folder + ".log")
    if code is None:
        return row, "timeout", f"{row['check']} ran past {TIMEOUT} s", seconds
    if code == 0:
        return row, "survived", f"{row['check']} passed with the bug planted", seconds
    return row, "caught", f"{row['check']} failed (exit {code})", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=os.path.join(ROOT, TABLE))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="row ids to run")
    parser.add_argument("--results", help="folder of stage verdicts of the current test run, "
                        "used instead of running a check on the unchanged design")
    args = parser.parse_args()

    rows = read_table(args.table)
    if not rows:
        print(f"[mutants] error: {args.table} holds no rows")
        return 1
    os.makedirs(WORK, exist_ok=True)
    active = [row for row in rows if row["status"] == "active" and (not args.only or row["id"] in args.only)]
    for row in rows:
        if row["status"] != "active":
            print(f"[mutants] {row['id']}: {row['status']}, not run ({row['note']})")
    print(f"[mutants] {len(active)} planted bugs, checks: {sorted({row['check'] for row in active})}", flush=True)

    # Every check must pass on the unchanged design, or a catch means nothing
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        checks = sorted({row["check"] for row in active})
        clean = {check: pool.submit(baseline, check, args.results) for check in checks}
        planted = [pool.submit(mutant, row) for row in active]
        results = []
        for future in planted:
            row, verdict, detail, seconds = future.result()
            if verdict == "caught" and not clean[row["check"]].result():
                verdict, detail = "inconclusive", f"{row['check']} fails on the unchanged design"
            results.append((row, verdict, detail, seconds))

    return report(results)


# Print one line per planted bug and give the exit status
def report(results):
    caught = 0
    constraint_caught = 0
    for row, verdict, detail, seconds in sorted(results, key=lambda r: int(r[0]["id"])):
        print(f"[mutants] {row['id']}: {row['file']}:{row['line']} {row['operator']}: "
              f"{verdict.upper()}, {detail} ({seconds:.0f} s)")
        if verdict == "caught":
            caught += 1
            constraint_caught += row["check"] == "constraints"
    missed = len(results) - caught
    print(f"{caught} passed, {missed} failed")
    if missed:
        print("[mutants] FAILED: every planted bug must be caught")
        return 1
    if caught < 3 or constraint_caught < 1:
        print(f"[mutants] FAILED: {caught} bugs caught, {constraint_caught} in constraints or flow; "
              "at least three, one of them in constraints or flow settings, are needed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
