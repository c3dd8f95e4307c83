#!/usr/bin/env python3
"""Line coverage of rtl/ per file from Verilator coverage data."""
import argparse
import os
import re
import sys


def parse_ranges(text):
    lines = set()
    for part in text.split(","):
        if not part:
            continue
        if "-" in part:
            first, last = part.split("-", 1)
            lines.update(range(int(first), int(last) + 1))
        else:
            lines.add(int(part))
    return lines


def read_points(path, hits):
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    with open(path, encoding="latin-1") as handle:
        first = handle.readline()
        if not first.startswith("# SystemC::Coverage"):
            sys.exit(f"coverage: {path} is not a Verilator coverage file")
        for number, raw in enumerate(handle, start=2):
            raw = raw.rstrip("\n")
            if not raw:
                continue
            match = pattern.match(raw)
            if not match:
                sys.exit(f"coverage: {path}:{number}: unparsed line")
            fields = {}
            for item in match.group(1).split("\x01"):
                if "\x02" in item:
                    key, value = item.split("\x02", 1)
                    fields[key] = value
            if not fields.get("page", "").startswith("v_line"):
                continue
            count = int(match.group(2))
            span = parse_ranges(fields.get("S", fields.get("l", "")))
            table = hits.setdefault(os.path.normpath(fields["f"]), {})
            for line in span:
                table[line] = table.get(line, 0) + count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="+", help="coverage .dat files")
    parser.add_argument("--under", default="rtl/", help="report files under this path")
    parser.add_argument("--min", type=float, default=None, help="fail below this total percent")
    args = parser.parse_args()

    hits = {}
    for path in args.data:
        print(f"coverage: reading {path}", flush=True)
        read_points(path, hits)

    under = os.path.normpath(args.under)
    rows = []
    for name in sorted(hits):
        if under == ".":
            relative = name
        elif name.startswith(under + os.sep):
            relative = name
        elif (os.sep + under + os.sep) in name:
            relative = name[name.find(os.sep + under + os.sep) + 1:]
        else:
            continue
        covered = sum(1 for count in hits[name].values() if count > 0)
        rows.append((relative, covered, len(hits[name])))

    if not rows:
        sys.exit(f"coverage: no lines under {args.under} in the data")

    print(f"{'File':<48} {'Lines':>7} {'Hit':>7} {'Percent':>8}")
    for name, covered, total in rows:
        print(f"{name:<48} {total:>7} {covered:>7} {100.0 * covered / total:>7.1f}%")
    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * covered / total
    print(f"{'Total':<48} {total:>7} {covered:>7} {percent:>7.1f}%")

    if args.min is not None and percent < args.min:
        print(f"coverage: {percent:.1f}% is below {args.min:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
