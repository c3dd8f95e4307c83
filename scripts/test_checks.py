#!/usr/bin/env python3
"""Tests of the reset crossing, synchronizer input and crossing bound checks"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TABLE = os.path.join(CASES, "crossing_checks.toml")
COMMON = [os.path.join(ROOT, "rtl", "common", name) for name in ("reset_sync.sv", "sync_bits.sv")]

failures = []
passes = []


def run(command, cwd=ROOT):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def expect(name, condition, output):
    if condition:
        passes.append(name)
        print(f"[check-tests] {name}: as expected")
    else:
        failures.append(name)
        print(f"[check-tests] FAIL {name}")
        print("\n".join(f"    {line}" for line in output.splitlines()[-20:]))


def elaborate(case, work):
    folder = os.path.join(work, case)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "rtl.f"), "w") as handle:
        handle.write("\n".join(["--top", case, "--best-effort-hierarchy", *COMMON,
                                os.path.join(CASES, f"{case}.sv")]) + "\n")
    code, output = run(["yosys", "-q", "-s", os.path.join(ROOT, "syn", "rtl.ys")], cwd=folder)
    if code != 0:
        sys.exit(f"[check-tests] error: yosys failed on {case}.sv\n{output}")
    return os.path.join(folder, "rtl.json")


def findings(output, prefix):
    return {match[1] for match in re.finditer(rf"^\[{prefix}\] FAIL (\S+)", output, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the case netlists")
    args = parser.parse_args()

    # Reset crossings, three planted among readers that are cleared or exempt
    print("[check-tests] elaborating tests/cases/reset_crossing.sv", flush=True)
    resets = elaborate("reset_crossing", args.work)
    code, output = run([sys.executable, "scripts/check_reset_crossings.py", resets, "--table", TABLE])
    expect("reset crossing case lists count, direct_flag and joint_flag",
           code == 1 and findings(output, "resets") == {"count", "direct_flag", "joint_flag"}, output)

    # Synchronizer inputs, three planted among a flop, an inverse, a pin and a
    # hand-made synchronizer that are all legal
    print("[check-tests] elaborating tests/cases/sync_inputs.sv", flush=True)
    syncs = elaborate("sync_inputs", args.work)
    code, output = run([sys.executable, "scripts/check_sync_inputs.py", syncs, "--table", TABLE])
    expect("synchronizer case lists answer_sync, sync_decode and sync_own",
           code == 1 and findings(output, "syncs") == {"answer_sync", "sync_decode.stage[0]", "sync_own.stage[0]"},
           output)

    # A design without reset crossings passes
    code, output = run([sys.executable, "scripts/check_reset_crossings.py", syncs, "--table", TABLE])
    expect("reset crossing check passes the synchronizer case", code == 0, output)

    # Crossing bounds, each row of the case saying whether it fails
    bounds = os.path.join(CASES, "crossing_bounds.toml")
    with open(bounds) as handle:
        planted = set(re.findall(r'^what = "(fails[^"]*)"', handle.read(), re.M))
    code, output = run([sys.executable, "scripts/check_constraints.py", "--crossings-only", "--table", bounds])
    failed = set(re.findall(r"FAIL crossing \S+ -> \S+ \((fails[^)]*|passes[^)]*)\)", output))
    expect(f"crossing bound case fails exactly its {len(planted)} planted rows",
           code == 1 and failed == planted and len(planted) == 4, output)

    # Checks that cannot run fail
    missing = os.path.join(args.work, "missing.json")
    for script in ("check_reset_crossings.py", "check_sync_inputs.py"):
        code, output = run([sys.executable, f"scripts/{script}", missing, "--table", TABLE])
        expect(f"{script} fails on a missing netlist", code == 1 and "cannot read" in output, output)
    one_clock = os.path.join(args.work, "one_clock.toml")
    with open(TABLE) as handle, open(one_clock, "w") as copy:
        copy.write(handle.read().split("[[clock]]\nname = \"slow_clk\"")[0])
    code, output = run([sys.executable, "scripts/check_sync_inputs.py", syncs, "--table", one_clock])
    expect("check_sync_inputs.py fails on a clock missing from the table",
           code == 1 and "no clock of the table" in output, output)
    code, output = run([sys.executable, "scripts/check_reset_crossings.py", syncs, "--table", one_clock])
    expect("check_reset_crossings.py fails on a clock missing from the table",
           code == 1 and "no clock of the table" in output, output)

    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
