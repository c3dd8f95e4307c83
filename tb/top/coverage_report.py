#!/usr/bin/env python3
"""Line coverage of rtl/ from Verilator coverage data, merged over runs."""
import argparse
import os
import re
import sys
from collections import defaultdict

POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(text):
    print(f"coverage: FAIL {text}", flush=True)
    sys.exit(1)


def parse_lines(text, where):
    lines = set()
    for part in text.split(","):
        if not part:
            continue
        try:
            if "-" in part:
                first, last = part.split("-", 1)
                lines.update(range(int(first), int(last) + 1))
            else:
                lines.add(int(part))
        except ValueError:
            fail(f"{where}: line list '{text}' cannot be read")
    return lines


def source_name(path, under):
    """Path from the first 'under' folder on, or None for other sources."""
    path = os.path.normpath(path).replace(os.sep, "/")
    marker = "/" + under.strip("/") + "/"
    if path.startswith(marker[1:]):
        return path
    position = path.find(marker)
    return path[position + 1:] if position >= 0 else None


def read_points(path, under, points):
    """Add the line points of one file to points, keyed without the instance."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    seen = 0
    with open(path, encoding="latin-1") as handle:
        first = handle.readline()
        if not first.startswith("# SystemC::Coverage"):
            fail(f"{path} is not a Verilator coverage file")
        for number, raw in enumerate(handle, start=2):
            raw = raw.rstrip("\n")
            if not raw:
                continue
            match = POINT.match(raw)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            fields = {}
            for item in match.group(1).split("\x01"):
                if "\x02" in item:
                    key, value = item.split("\x02", 1)
                    fields[key] = value
            # Line coverage writes statement blocks as line points and the
            # bodies of if and case branches as branch points
            if not fields.get("page", "").startswith(("v_line", "v_branch")):
                continue
            if "f" not in fields or "l" not in fields:
                fail(f"{path}:{number}: point without file or line")
            seen += 1
            name = source_name(fields["f"], under)
            if name is None:
                continue
            span = fields.get("S", fields["l"])
            key = (name, int(fields["l"]), fields.get("n", ""), fields.get("o", ""), span)
            points[key] += int(match.group(2))
    if seen == 0:
        fail(f"{path} holds no line coverage points")
    return seen


def line_table(points, strict=False):
    """A line counts as hit when a point that covers it was reached, or in
    the strict reading only when every such point was."""
    lines = defaultdict(dict)
    for (name, _line, _column, _kind, span), count in points.items():
        for number in parse_lines(span, name):
            hit = count > 0
            if number not in lines[name]:
                lines[name][number] = hit
            elif strict:
                lines[name][number] = lines[name][number] and hit
            else:
                lines[name][number] = lines[name][number] or hit
    return lines


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return spans


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def image_of(path):
    """The image a data file belongs to, named by its folder (long, short)."""
    return os.path.basename(os.path.dirname(os.path.abspath(path))) or "."


def totals(lines):
    total = sum(len(numbers) for numbers in lines.values())
    hit = sum(1 for numbers in lines.values() for value in numbers.values() if value)
    return hit, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="*", help="coverage .dat files, every one required")
    parser.add_argument("--under", default="rtl/", help="report sources under this folder")
    parser.add_argument("--min", type=float, default=None, help="fail below this merged percent")
    parser.add_argument("--uncovered", default=None, help="write the missed line ranges to this file")
    parser.add_argument("--largest", type=int, default=15, help="missed areas to list")
    args = parser.parse_args()

    if not args.data:
        fail("no coverage files given")

    # Merge every run, each point summed over instances, and keep each image apart too
    points = defaultdict(int)
    image_points = defaultdict(lambda: defaultdict(int))
    for path in args.data:
        seen = read_points(path, args.under, image_points[image_of(path)])
        print(f"coverage: read {path} ({seen} line points)", flush=True)
    for per_image in image_points.values():
        for key, count in per_image.items():
            points[key] += count
    lines = line_table(points)
    if not lines:
        fail(f"no lines under {args.under} in the data")
    strict = line_table(points, strict=True)

    # Per file and per folder
    print(f"\n{'File':<44} {'Lines':>6} {'Hit':>6} {'Percent':>8}")
    folders = defaultdict(lambda: [0, 0])
    for name in sorted(lines):
        total = len(lines[name])
        hit = sum(1 for value in lines[name].values() if value)
        folder = os.path.dirname(name)
        folders[folder][0] += hit
        folders[folder][1] += total
        print(f"{name:<44} {total:>6} {hit:>6} {percent(hit, total):>7.1f}%")

    print(f"\n{'Folder':<44} {'Lines':>6} {'Hit':>6} {'Percent':>8}")
    for folder in sorted(folders):
        hit, total = folders[folder]
        print(f"{folder:<44} {total:>6} {hit:>6} {percent(hit, total):>7.1f}%")
    hit = sum(value[0] for value in folders.values())
    total = sum(value[1] for value in folders.values())
    overall = percent(hit, total)
    print(f"{'Total':<44} {total:>6} {hit:>6} {overall:>7.1f}%")
    strict_hit = sum(1 for name in strict for value in strict[name].values() if value)
    print(f"Lines on which every statement and branch ran: {strict_hit} of {total}, "
          f"{percent(strict_hit, total):.1f}%")

    # Each image alone, against the same bar
    print(f"\n{'Image':<44} {'Lines':>6} {'Hit':>6} {'Percent':>8}")
    for image in sorted(image_points):
        image_hit, image_total = totals(line_table(image_points[image]))
        mark = ""
        if args.min is not None:
            mark = "  below the bar" if percent(image_hit, image_total) < args.min else "  at or above the bar"
        print(f"{image:<44} {image_total:>6} {image_hit:>6} {percent(image_hit, image_total):>7.1f}%{mark}")
    print(f"{'merged':<44} {total:>6} {hit:>6} {overall:>7.1f}%")

    # Files with the most missed lines
    by_file = sorted(((sum(1 for value in lines[name].values() if not value), name) for name in lines),
                     key=lambda item: (-item[0], item[1]))
    print(f"\nFiles with the most missed lines:")
    for count, name in by_file[:args.largest]:
        if count:
            print(f"  {name}  {count} of {len(lines[name])} lines missed")

    # Largest missed areas, as runs of missed lines per file
    missed = []
    for name in lines:
        for first, last in ranges(number for number, value in lines[name].items() if not value):
            count = sum(1 for number in range(first, last + 1)
                        if number in lines[name] and not lines[name][number])
            missed.append((count, name, first, last))
    missed.sort(key=lambda item: (-item[0], item[1], item[2]))
    print(f"\nLargest missed areas (of {len(missed)}):")
    for count, name, first, last in missed[:args.largest]:
        print(f"  {name}:{first}-{last}  {count} lines")
    if args.uncovered:
        with open(args.uncovered, "w", encoding="utf-8") as handle:
            for name in sorted(lines):
                spans = ranges(number for number, value in lines[name].items() if not value)
                if spans:
                    text = ",".join(f"{a}-{b}" if a != b else f"{a}" for a, b in spans)
                    handle.write(f"{name} {text}\n")
        print(f"coverage: missed lines written to {args.uncovered}")

    if args.min is not None:
        if overall < args.min:
            print(f"coverage: FAIL {overall:.1f}% of the RTL lines covered with the images merged, "
                  f"below {args.min:.1f}%")
            return 1
        print(f"coverage: PASS {overall:.1f}% of the RTL lines covered with the images merged, "
              f"at least {args.min:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
