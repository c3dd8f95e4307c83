#!/usr/bin/env python3
"""Release summary over seeds"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--flow", required=True)
parser.add_argument("--seeds", nargs="+", required=True)
parser.add_argument("--committed", required=True)
args = parser.parse_args()

failed = False
lines = ["# Release runs", "", "| Image | Seed | Timing and utilisation | Crossings | Bitstream |",
         "|---|---:|---|---|---|"]
for variant in ("long", "short"):
    passing = []
    for seed in args.seeds:
        folder = os.path.join(args.flow, variant, f"seed{seed}")
        verdicts = []
        for name in ("util.md", "crossings.md"):
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                verdicts.append("missing")
            else:
                found = re.findall(r"^Verdict: (PASS|FAIL)$", open(path).read(), re.M)
                verdicts.append(found[-1] if found else "missing")
        bitstream = "yes" if os.path.exists(os.path.join(folder, "image.bit")) else "missing"
        lines.append(f"| {variant} | {seed} | {verdicts[0]} | {verdicts[1]} | {bitstream} |")
        print(f"[release] {variant} seed {seed}: timing {verdicts[0]}, crossings {verdicts[1]}, "
              f"bitstream {bitstream}")
        if verdicts == ["PASS", "PASS"] and bitstream == "yes":
            passing.append(seed)
    others = [seed for seed in passing if seed != args.committed]
    if args.committed not in passing:
        print(f"[release] {variant}: the committed seed {args.committed} does not close")
        failed = True
    if not others:
        print(f"[release] {variant}: none of the other seeds closes")
        failed = True

with open(os.path.join(args.flow, "release.md"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("[release] FAILED" if failed else "[release] passed")
sys.exit(1 if failed else 0)
