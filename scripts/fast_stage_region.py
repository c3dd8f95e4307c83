# Fast-stage region for the short-hop image

# Place the shell as the release flow does, from the checkout root
exec(open("scripts/shell_floorplan.py").read())

# Keep the fast stage and its multipliers around the middle multiplier row
ctx.createRectangularRegion("fast_stage", 30, 20, 75, 50)  # noqa: F821
count = 0
for name, cell in each(ctx.cells):  # noqa: F821
    if name.startswith("core.equalizer.loop.fast."):
        ctx.constrainCellToRegion(name, "fast_stage")  # noqa: F821
        count += 1
print(f"[floorplan] {count} fast-stage cells constrained to X30-75, Y20-50")
