#!/usr/bin/env python3
"""Tests of the planted-bug scripts"""

import contextlib
import io
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(__file__))
import draw
import run

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "mutate_anchor")

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name} {detail}".rstrip(), flush=True)


def fresh_copy(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(CASES, target)


def read_view(folder):
    return open(os.path.join(folder, "view.sv")).read().split("\n")


def main():
    rows = {row["id"]: row for row in draw.read_table(os.path.join(CASES, "rows.csv"))}
    original = read_view(CASES)
    work = tempfile.mkdtemp(prefix="mutate_test_")
    try:
        folder = os.path.join(work, "copy")

        # Refuse a line that stands twice, whatever its line number, and leave the file alone
        for identifier in ("1", "5"):
            print(f"[test_run] row {identifier}: a one-line anchor that stands twice, "
                  f"line {rows[identifier]['line']} given", flush=True)
            fresh_copy(folder)
            problem = run.plant(folder, rows[identifier])
            check(f"plant_ambiguous_row{identifier}", isinstance(problem, tuple) and problem[0] == "ambiguous",
                  repr(problem))
            check(f"plant_ambiguous_untouched_row{identifier}", read_view(folder) == original)

        # Plant a two-line anchor on the second loop only
        print("[test_run] row 2: a two-line anchor", flush=True)
        fresh_copy(folder)
        problem = run.plant(folder, rows["2"])
        changed = [number + 1 for number, (old, new) in enumerate(zip(original, read_view(folder))) if old != new]
        check("plant_two_lines", problem is None and changed == [14], f"{problem!r}, changed lines {changed}")

        # Report a missing line and a missing file as gone
        print("[test_run] rows 3 and 4: a line and a file that are not there", flush=True)
        for identifier in ("3", "4"):
            fresh_copy(folder)
            problem = run.plant(folder, rows[identifier])
            check(f"plant_gone_row{identifier}", isinstance(problem, tuple) and problem[0] == "gone", repr(problem))

        # Give each row its verdict through mutant() on a copy of the inputs, with a
        # check that always passes, so a row that gets planted survives
        print("[test_run] verdicts of mutant() without running a check", flush=True)
        run.WORK = work
        run.copy_design = fresh_copy
        run.run_check = lambda folder, check, log_path: (0, 0.0)
        verdicts = {identifier: run.mutant(rows[identifier])[1] for identifier in ("1", "3", "5")}
        for identifier in ("1", "5"):
            check(f"mutant_ambiguous_row{identifier}", verdicts[identifier] == "ambiguous",
                  f"row {identifier} {verdicts[identifier]}")
        check("mutant_gone", verdicts["3"] == "gone", f"row 3 {verdicts['3']}")

        # Fail the run on an ambiguous anchor, whatever else was caught
        print("[test_run] report with three caught bugs and one ambiguous anchor", flush=True)
        caught = [({"id": str(n), "file": "f", "line": "1", "operator": "o", "check": "constraints"},
                   "caught", "", 0.0) for n in (5, 6, 7)]
        ambiguous = [(rows["1"], "ambiguous", "stands twice", 0.0)]
        text = io.StringIO()
        with contextlib.redirect_stdout(text):
            status = run.report(caught + ambiguous)
        check("report_ambiguous_fails", status == 1 and "AMBIGUOUS" in text.getvalue(),
              f"exit {status}")
        with contextlib.redirect_stdout(io.StringIO()):
            status = run.report(caught)
        check("report_caught_passes", status == 0, f"exit {status}")

        # Widen a drawn line to the shortest anchor that stands once
        print("[test_run] anchor of a drawn line", flush=True)
        first, before, after = draw.anchored(os.path.join(CASES, "view.sv"), 14, original[13],
                                             original[13].replace("i = 0", "i = 1"))
        check("draw_anchor", (first, before, after) == (13, rows["2"]["before"], rows["2"]["after"]),
              f"line {first}, {len(before.split(chr(10)))} lines")
        first, before, after = draw.anchored(os.path.join(CASES, "view.sv"), 13, original[12], "")
        check("draw_anchor_drop", (first, before, after) == (13, original[12], ""), f"line {first}")
    finally:
        shutil.rmtree(work)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
