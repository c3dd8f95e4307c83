#!/usr/bin/env python3
"""Utilisation and timing report"""

import argparse
import json
import re
import sys
import tomllib

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def clock_name(net, table):
    """Map a nextpnr clock net to the clock plan, or return it unchanged."""
    bare = re.sub(r"^(posedge|negedge)\s+", "", net)
    bare = re.sub(r"^\$glbnet\$", "", bare)
    bare = re.sub(r"\$TRELLIS_IO_IN$", "", bare)
    for clock in table["clock"]:
        if re.search(clock["match"], bare):
            return clock["name"]
    return bare


def unit_path(module):
    """Turn a best-effort hierarchy module name into its instance path in the image."""
    name = module.lstrip("\\")
    path = name.split("$", 1)[1] if "$" in name else name
    path = re.sub(r"^triller_top\.?", "", path)
    path = re.sub(r"^rx_core", "core", path)
    return path


def lut_equivalent(cells):
    # A carry cell fills two LUT sites and a 16x4 distributed RAM four
    return (cells.get("LUT4", 0) + cells.get("LUT2", 0) + 2 * cells.get("CCU2C", 0)
            + 4 * cells.get("TRELLIS_DPR16X4", 0))


def per_unit(stat_paths, table, variant_index):
    totals = {unit["name"]: {"luts": 0, "ebr": 0, "multipliers": 0} for unit in table["unit"]}
    totals["other"] = {"luts": 0, "ebr": 0, "multipliers": 0}
    for path in stat_paths:
        try:
            stat = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"{path}: cannot read the synthesis statistics ({error})")
            continue
        if "modules" not in stat:
            fail(f"{path}: no per-module section")
            continue
        for module, figures in stat["modules"].items():
            cells = figures.get("num_cells_by_type", {})
            instance = unit_path(module)
            unit = next((u["name"] for u in table["unit"] if re.search(u["path"], instance)), "other")
            totals[unit]["luts"] += lut_equivalent(cells)
            totals[unit]["ebr"] += cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
            totals[unit]["multipliers"] += cells.get("MULT18X18D", 0)

    rows = []
    for unit in table["unit"]:
        measured = totals[unit["name"]]
        budget = unit["multipliers"][variant_index]
        if measured["multipliers"] > budget:
            fail(f"{unit['name']}: {measured['multipliers']} multipliers, budget {budget}")
        rows.append((unit["name"], measured["luts"], unit["luts"][variant_index], measured["ebr"],
                     unit["ebr"][variant_index], measured["multipliers"], budget))
    other = totals["other"]
    rows.append(("Other (core and shell glue)", other["luts"], 0, other["ebr"], 0,
                 other["multipliers"], 0))
    if other["multipliers"]:
        fail(f"{other['multipliers']} multipliers sit outside every budgeted unit")
    return rows


def image_totals(report, table):
    used = {name: figures["used"] for name, figures in report["utilization"].items()}
    available = {name: figures["available"] for name, figures in report["utilization"].items()}
    limits = table["image"]
    checks = [("LUTs (TRELLIS_COMB)", "TRELLIS_COMB", limits["luts"]),
              ("Flip-flops", "TRELLIS_FF", None),
              ("Block RAMs (DP16KD)", "DP16KD", limits["ebr"]),
              ("Multipliers (MULT18X18D)", "MULT18X18D", limits["multipliers"]),
              ("I/O cells", "TRELLIS_IO", None),
              ("PLLs", "EHXPLLL", None)]
    rows = []
    for label, cell, limit in checks:
        if cell not in used:
            fail(f"report has no utilisation figure for {cell}")
            continue
        if limit is not None and used[cell] > limit:
            fail(f"{label}: {used[cell]} used, limit {limit}")
        rows.append((label, used[cell], available[cell], limit))
    return rows


def timing(report, log_path, table):
    if "fmax" not in report or "critical_paths" not in report:
        fail("routed report lacks the fmax or critical_paths section")
        return [], None
    if not report["fmax"]:
        fail("routed report lists no clock")

    worst = {}
    for path in report["critical_paths"]:
        if path["from"] != path["to"] or path["from"] == "<async>":
            continue
        delay = sum(step["delay"] for step in path["path"])
        name = clock_name(path["from"], table)
        worst[name] = max(worst.get(name, 0.0), delay)

    rows, seen = [], set()
    for net, figures in sorted(report["fmax"].items()):
        name = clock_name(net, table)
        seen.add(name)
        period = 1000.0 / figures["constraint"]
        delay = worst.get(name)
        slack = period - delay if delay is not None else None
        verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
        if verdict == "FAIL":
            fail(f"{name}: {figures['achieved']:.2f} MHz achieved, {figures['constraint']:.2f} MHz needed")
        rows.append((name, figures["constraint"], figures["achieved"], delay, slack, verdict))
    for clock in table["clock"]:
        if clock.get("required", True) and clock["name"] not in seen:
            fail(f"{clock['name']} does not appear in the routed timing report")

    # nextpnr prints hold paths only when they fail
    try:
        log = open(log_path).read()
    except OSError as error:
        fail(f"{log_path}: cannot read the nextpnr log ({error.strerror})")
        return rows, None
    if "Max frequency for clock" not in log:
        fail(f"{log_path}: no timing section in the log")
    hold = len(re.findall(r"Hold/min time violation for", log))
    if hold:
        fail(f"{hold} hold violations reported")
    return rows, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["long", "short"], required=True)
    parser.add_argument("--table", default="syn/signoff.toml")
    parser.add_argument("--stat", action="append", default=[], help="yosys stat -json output")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", help="nextpnr log of a routed run; enables the timing section")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = tomllib.load(open(args.table, "rb"))
    variant_index = 0 if args.variant == "long" else 1
    print(f"[util] {args.variant} image, {args.report}")
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"{args.report}: cannot read ({error})")
        report = {}
    if "utilization" not in report:
        fail(f"{args.report}: no utilization section")

    lines = [f"# Utilisation, {args.variant}-hop image", ""]
    if "utilization" in report:
        lines += ["| Resource | Used | Device | Limit |", "|---|---:|---:|---:|"]
        for label, used, available, limit in image_totals(report, table):
            lines.append(f"| {label} | {used} | {available} | {limit if limit is not None else ''} |")
        lines.append("")

    if not args.stat:
        fail("no synthesis statistics given")
    units = per_unit(args.stat, table, variant_index)
    lines += ["| Unit | LUTs | Estimate | EBR | Estimate | Multipliers | Budget |",
              "|---|---:|---:|---:|---:|---:|---:|"]
    for name, luts, lut_estimate, ebr, ebr_estimate, multipliers, budget in units:
        lines.append(f"| {name} | {luts} | {lut_estimate} | {ebr} | {ebr_estimate} | {multipliers} | {budget} |")
    lines.append("")
    lines.append("Unit LUT figures come from synthesis and count a carry cell as two LUTs "
                 "and a distributed RAM as four.")
    lines.append("")

    if args.log:
        rows, hold = timing(report, args.log, table)
        lines += ["| Clock | Target MHz | Achieved MHz | Worst setup path ns | Setup slack ns | Verdict |",
                  "|---|---:|---:|---:|---:|---|"]
        for name, target, achieved, delay, slack, verdict in rows:
            delay_text = f"{delay:.2f}" if delay is not None else "n/a"
            slack_text = f"{slack:.2f}" if slack is not None else "n/a"
            lines.append(f"| {name} | {target:.2f} | {achieved:.2f} | {delay_text} | {slack_text} | {verdict} |")
        lines.append("")
        if hold is not None:
            lines.append(f"Hold violations reported by nextpnr: {hold}.")
            lines.append("")

    lines += [f"- {message}" for message in failures]
    lines.append(f"Verdict: {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"[util] FAILED with {len(failures)} errors")
        return 1
    print("[util] passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
