#!/usr/bin/env python3
"""Tests of the core placement regions of scripts/shell_floorplan.py, on a stand-in of nextpnr's context"""

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "core_regions")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import shell_floorplan  # noqa: E402

CELLS = ["core.equalizer.loop.fast.meas_q[3]", "core.equalizer.loop.fast.mult0",
         "core.equalizer.loop.refine.state", "core.demap.llr[0]", "shell.mac.crc[1]"]


class Context:
    """The calls of nextpnr's context that the region step makes"""

    def __init__(self):
        self.cells = {name: object() for name in CELLS}
        self.regions, self.constrained = {}, {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions, f"{region} used before it was made"
        self.constrained[cell] = region


shell_floorplan.each = lambda table: table.items()


def run(csv_name, image):
    os.environ["CORE_REGIONS"] = os.path.join(CASES, csv_name) if csv_name else ""
    os.environ["IMAGE"] = image
    ctx = Context()
    try:
        shell_floorplan.constrain_core_regions(ctx)
    except SystemExit as stop:
        return ctx, str(stop)
    return ctx, None


def main():
    failures = []

    def expect(label, condition, detail):
        print(f"{'PASS' if condition else 'FAIL'} {label}: {detail}")
        if not condition:
            failures.append(label)

    ctx, error = run("two_images.csv", "short")
    fast = {name: "fast_stage" for name in CELLS[:2]}
    expect("short image", error is None and ctx.constrained == fast and ctx.regions == {"fast_stage": (30, 20, 75, 50)},
           f"regions {ctx.regions}, constrained {ctx.constrained}, error {error}")
    ctx, error = run("two_images.csv", "long")
    expect("long image", error is None and ctx.constrained == {"core.demap.llr[0]": "other"},
           f"constrained {ctx.constrained}, error {error}")
    ctx, error = run("", "short")
    expect("no file", error is None and not ctx.regions, f"regions {ctx.regions}, error {error}")
    for csv_name, image, text in [("no_match.csv", "short", "matches no cell"),
                                  ("takes_shell.csv", "short", "takes shell cell"),
                                  ("bad_image.csv", "short", "unknown image"),
                                  ("two_images.csv", "", "not long or short"),
                                  ("missing_file.csv", "short", "No such file")]:
        try:
            ctx, error = run(csv_name, image)
        except OSError as problem:
            error = str(problem)
        expect(f"{csv_name} {image or 'no image'} fails", error is not None and text in error, f"error {error}")

    # The committed file holds exactly the short-hop fast stage
    committed = os.path.join(ROOT, "constraints", "core_regions.csv")
    expect("committed file", shell_floorplan.load_core_regions(committed, "short")
           == [("fast_stage", (30, 20, 75, 50), ["core.equalizer.loop.fast."])]
           and shell_floorplan.load_core_regions(committed, "long") == [],
           "short-hop fast stage only")
    print(f"[core-regions] {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
