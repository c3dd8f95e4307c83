#!/usr/bin/env python3
"""Tests of the listed-miss tally and summary"""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
INPUTS = os.path.join(ROOT, "tests", "cases", "tally")

# Case, list, expected exit status, text the output must hold
TALLY_TESTS = [
    ("listed_only", "misses.txt", 0, "tb-long: 4 listed misses"),
    ("extra_failure", "misses.txt", 1, "FAIL long/extra_failure link_bytes"),
    ("timed_out", "misses.txt", 1, "timed out after 1200 s"),
    ("crashed", "misses.txt", 1, "ended without a summary (exit 139)"),
    ("listed_passes", "misses.txt", 1, "listed_passes/rgmii_format passes but is listed"),
    ("listed_absent", "misses.txt", 1, "listed_absent/frame_gaps is listed as a miss"),
    ("summary_mismatch", "misses.txt", 1, "summary says 3 passed, 5 failed"),
    ("exit_status", "misses.txt", 1, "exit status 134"),
    ("extra_failure", "misses_case.txt", 1, "lists the whole case"),
    ("timed_out", "misses_case.txt", 1, "timed out after 1200 s"),
    ("crashed", "misses_case.txt", 1, "ended without a summary (exit 139)"),
]

# List, expected exit status, text the output must hold
SUMMARY_TESTS = [
    ("summary_check.txt", 0, "2 passed, 0 failed"),
    ("summary_case.txt", 1, "list its failing checks"),
    ("summary_stale.txt", 1, "names no stage or case"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tally", default=os.path.join(ROOT, "tb", "top", "tally.py"),
                        help="tally command to test, with the arguments of tb/top/tally.py")
    parser.add_argument("--summary", default=os.path.join(ROOT, "scripts", "test_summary.py"))
    args = parser.parse_args()

    passed = failed = 0

    def check(name, ok, detail):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}", flush=True)

    # Copy each case's bench output to the log and exit status the runner leaves
    work = tempfile.mkdtemp(prefix="tally_test_")
    try:
        for name in sorted({test[0] for test in TALLY_TESTS}):
            shutil.copy(os.path.join(INPUTS, f"{name}.out"), os.path.join(work, f"{name}.log"))
            shutil.copy(os.path.join(INPUTS, f"{name}.rc"), os.path.join(work, f"{name}.rc"))

        # Tally one case at a time
        for name, misses, status, text in TALLY_TESTS:
            print(f"[tally] {name} with {misses}", flush=True)
            command = args.tally.split() + ["--variant", "long", "--out", work, "--timeout", "1200",
                                            "--misses", os.path.join(INPUTS, misses), name]
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            output = result.stdout + result.stderr
            check(f"tally_{name}_{misses.split('.')[0]}", result.returncode == status and text in output,
                  f"exit {result.returncode} (expected {status}), "
                  f"{'finds' if text in output else 'misses'} '{text}'")
            if result.returncode != status or text not in output:
                print("\n".join("    " + line for line in output.splitlines()[-8:]))
    finally:
        shutil.rmtree(work)

    # Summarize a passing run against each form of the list
    for misses, status, text in SUMMARY_TESTS:
        print(f"[summary] {misses}", flush=True)
        command = [sys.executable, args.summary, "--results", os.path.join(INPUTS, "results"),
                   "--misses", os.path.join(INPUTS, misses), "--cases", os.path.join(ROOT, "tests", "cases"),
                   "lint-long", "tb-long"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        output = result.stdout + result.stderr
        check(f"summary_{misses.split('.')[0]}", result.returncode == status and text in output,
              f"exit {result.returncode} (expected {status}), {'finds' if text in output else 'misses'} '{text}'")
        if result.returncode != status or text not in output:
            print("\n".join("    " + line for line in output.splitlines()[-8:]))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
