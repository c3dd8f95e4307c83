#!/usr/bin/env python3
"""Clock-domain crossing report"""

import argparse
import json
import re
import sys
import tomllib

from report_util import clock_name

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["long", "short"], required=True)
    parser.add_argument("--table", default="syn/signoff.toml")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON of a routed run")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = tomllib.load(open(args.table, "rb"))
    bounds = {(c["from"], c["to"]): c for c in table["crossing"]}
    print(f"[crossings] {args.variant} image, {len(bounds)} listed crossings")

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        fail(f"cannot read the routed report ({error})")
        return 1
    if "critical_paths" not in report:
        fail(f"{args.report}: no critical_paths section")
        return 1

    # Every clock pair in the log summary must have its path in the JSON report
    summary = re.findall(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([0-9.]+) ns", log)
    if "Max delay" not in log:
        fail(f"{args.log}: no cross-domain summary (Max delay lines)")

    measured, io_paths = {}, []
    for path in report["critical_paths"]:
        if path["from"] == path["to"]:
            continue
        delay = sum(step["delay"] for step in path["path"])
        if "<async>" in (path["from"], path["to"]):
            io_paths.append((path["from"], path["to"], delay))
            continue
        pair = (clock_name(path["from"], table), clock_name(path["to"], table))
        # Paths between the two edges of one clock are timed as setup paths, not crossings
        if pair[0] == pair[1]:
            continue
        measured[pair] = max(measured.get(pair, 0.0), delay)
    logged = {(clock_name(s[0], table), clock_name(s[1], table)) for s in summary if "<async>" not in s[:2]}
    logged = {pair for pair in logged if pair[0] != pair[1]}
    if logged != set(measured):
        fail(f"the log summary and the JSON report disagree on the crossings: {sorted(logged ^ set(measured))}")

    lines = [f"# Clock-domain crossings, {args.variant}-hop image", "",
             "| From | To | What | Routed ns | Bound ns | Verdict |", "|---|---|---|---:|---:|---|"]
    for pair, delay in sorted(measured.items()):
        listed = bounds.get(pair)
        if listed is None:
            fail(f"crossing {pair[0]} -> {pair[1]} ({delay:.2f} ns) is not in the crossing list")
            lines.append(f"| {pair[0]} | {pair[1]} | not listed | {delay:.2f} | | FAIL |")
            continue
        verdict = "PASS" if delay <= listed["bound_ns"] else "FAIL"
        if verdict == "FAIL":
            fail(f"crossing {pair[0]} -> {pair[1]} routed at {delay:.2f} ns, bound {listed['bound_ns']} ns")
        else:
            print(f"  ok   {pair[0]} -> {pair[1]}: {delay:.2f} ns, bound {listed['bound_ns']} ns")
        lines.append(f"| {pair[0]} | {pair[1]} | {listed['what']} | {delay:.2f} | {listed['bound_ns']} | {verdict} |")
    for pair, listed in sorted(bounds.items()):
        if pair not in measured:
            fail(f"listed crossing {pair[0]} -> {pair[1]} has no path in the routed design")
            lines.append(f"| {pair[0]} | {pair[1]} | {listed['what']} | absent | {listed['bound_ns']} | FAIL |")
    lines.append("")
    lines.append("I/O paths to and from ports are covered by the interface budgets, not here:")
    lines.append("")
    for source, sink, delay in io_paths:
        lines.append(f"- {clock_name(source, table)} -> {clock_name(sink, table)}: {delay:.2f} ns")
    lines.append("")

    lines += [f"- {message}" for message in failures]
    lines.append(f"Verdict: {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"[crossings] FAILED with {len(failures)} errors")
        return 1
    print(f"[crossings] passed, {len(measured)} crossings within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
