#!/usr/bin/env python3
"""Top-level testbench tally"""

import argparse
import pathlib
import re
import sys

CHECK = re.compile(r"^\[\d+ ns\] (PASS|FAIL) (\S+)(?: (.*))?$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# Listed misses of one stage as {case: {check: reason}}, and entries that name a whole case
def read_misses(path, stage):
    misses, whole_cases = {}, []
    if not pathlib.Path(path).exists():
        return misses, whole_cases
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        parts = name.split("/")
        if parts[0] != stage or len(parts) < 2:
            continue
        if len(parts) == 2:
            whole_cases.append(parts[1])
        else:
            misses.setdefault(parts[1], {})[parts[2]] = reason.strip()
    return misses, whole_cases


# Tally one case and give (passed, failed, missed checks)
def tally_case(out, variant, name, listed, whole_case, misses_path, timeout):
    stage = f"tb-{variant}"
    log_path = out / f"{name}.log"
    rc_path = out / f"{name}.rc"
    lines = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    rc = rc_path.read_text().strip() if rc_path.exists() else "missing"

    # Print every check line under the case name
    checks = []
    for line in lines:
        match = CHECK.match(line)
        if match:
            checks.append((match[1], match[2]))
            detail = f" {match[3]}" if match[3] else ""
            print(f"{match[1]} {variant}/{name} {match[2]}{detail}")
    passed = sum(verdict == "PASS" for verdict, _ in checks)
    failing = [check for verdict, check in checks if verdict == "FAIL"]
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    failed, missed = 0, []

    # A case without its summary fails, listed or not
    if not summaries:
        for line in lines[-5:]:
            print(line)
        if not log_path.exists():
            print(f"FAIL {variant}/{name} left no log")
        elif rc == "124":
            print(f"FAIL {variant}/{name} timed out after {timeout} s")
        else:
            print(f"FAIL {variant}/{name} ended without a summary (exit {rc})")
        failed = 1 + len(failing)
        print(f"{stage}: {name} done, {passed} passed, {failed} failed")
        return passed, failed, missed

    # The summary must agree with the check lines and the exit status
    summary_passed, summary_failed = int(summaries[-1][1]), int(summaries[-1][2])
    if (summary_passed, summary_failed) != (passed, len(failing)):
        print(f"FAIL {variant}/{name} summary says {summary_passed} passed, {summary_failed} failed, "
              f"but the log holds {passed} PASS and {len(failing)} FAIL lines")
        failed += 1
    if rc != "0" and not failing:
        print(f"FAIL {variant}/{name} exit status {rc}")
        failed += 1

    # Keep the listed checks apart
    for check in failing:
        if check in listed:
            missed.append(f"{stage}/{name}/{check}")
            print(f"MISS {variant}/{name}/{check}: listed in {misses_path}")
        else:
            failed += 1
    for check in listed:
        if check in failing:
            continue
        if any(seen == check for _, seen in checks):
            print(f"FAIL {variant}/{name}/{check} passes but is listed as a miss in {misses_path}; remove it")
        else:
            print(f"FAIL {variant}/{name}/{check} is listed as a miss in {misses_path} but did not run")
        failed += 1
    if whole_case:
        print(f"FAIL {variant}/{name}: {misses_path} lists the whole case; list its failing checks "
              f"as {stage}/{name}/<check>")
        failed += 1
    print(f"{stage}: {name} done, {passed} passed, {failed} failed"
          + (f", {len(missed)} listed misses" if missed else ""))
    return passed, failed, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", required=True, choices=["long", "short"])
    parser.add_argument("--out", required=True, help="folder of the case logs and exit statuses")
    parser.add_argument("--misses", required=True)
    parser.add_argument("--timeout", default="?", help="case time-out in seconds, for the report")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    stage = f"tb-{args.variant}"
    misses, whole_cases = read_misses(args.misses, stage)
    total_passed, total_failed, all_missed = 0, 0, []
    for name in args.cases:
        passed, failed, missed = tally_case(pathlib.Path(args.out), args.variant, name, misses.get(name, {}),
                                            name in whole_cases, args.misses, args.timeout)
        total_passed += passed
        total_failed += failed
        all_missed += missed

    if all_missed:
        print(f"{stage}: {len(all_missed)} listed misses: {' '.join(all_missed)}")
    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 and total_passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
