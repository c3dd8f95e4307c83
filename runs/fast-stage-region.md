# Fast-stage region in the short-hop image

The release run of 6bcc57e closed the short-hop core clock on seed 4 only.
Its worst paths ran from the fast stage's measurement registers, beside the
fast-stage multipliers, to the stage's angle and state logic on the other
side of the die, and the eight fast-stage multipliers sat at columns 45 to
105 on all three multiplier rows (`runs/release-6bcc57e.md`). This run keeps
every cell of the fast stage (`core.equalizer.loop.fast.*`, 3,161 cells with
its multipliers) inside one region around the middle multiplier row, X30 to
X75 and Y20 to Y50, on the same netlist, shell placement and settings as the
release run:

```
SHELL_PLACEMENT=constraints/shell_placement.txt nextpnr-ecp5 --85k --package CABGA554 \
    --speed 7 --placer static --router router1 --pre-place scripts/fast_stage_region.py \
    --seed <n> --json build/flow/short/image.json --lpf constraints/short_hop.lpf ...
```

`scripts/fast_stage_region.py` (at commits 7392ddf to ffa4180) ran the
release flow's shell pre-placement and then added the region. From a358eec
the flow applies the same region from `constraints/core_regions.csv` and the
script is gone; the release run of 0537092 (`runs/release-0537092.md`)
repeats seeds 1 and 3 with the same results and routes seed 4 (79.69 MHz).
Seed 2 was again still in the router's last iterations after more than
three hours of routing and was stopped.

| Short-hop seed | Placer estimate without / with region (MHz) | core_clk without region | core_clk with region |
|---:|---:|---:|---:|
| 1 | 57.92 / 64.46 | 68.47 | **83.67** |
| 2 | 54.32 / 61.69 | 68.83 | still routing (587 arcs left) when the session's runs were stopped |
| 3 | 56.41 / 61.85 | 74.79 | **83.36** |
| 4 | 56.63 / 58.26 | 75.04 | still routing when the runs were stopped |

```
Info: Max frequency for clock '$glbnet$core_clk': 83.67 MHz (PASS at 75.00 MHz)   seed 1 with region
Info: 3.31 ns logic, 8.65 ns routing
```

On seed 1 the eight fast-stage multipliers were placed at columns 36 to 58
of row 34, and the worst path moved to the chain alignment buffers, the path
that limited the long-hop image at 44ed9ad. Every other clock was met
(eth_clk 160.98, sdram_clk 153.09, bus_clk 107.31 MHz), the 26 crossings
lay inside their bounds, the shell cells sat on their BELs, and the interface
budgets passed (`scripts/report_crossings.py`, `scripts/shell_floorplan.py
compare` and `scripts/report_io_timing.py`, run by hand on the routed
image). Seed 3 met every clock as well (eth_clk 163.75, sdram_clk 157.06,
bus_clk 107.12 MHz) and passed the same three checks. Seeds 2 and 4 ran
after seed 1 had finished and were still routing when the runs were stopped,
so they have no routed result.

Not run: seeds 2 and 4 to the end, the region in `make release` on four seeds of both images, the
long-hop image with the region, other region sizes, and a bitstream of these
runs.
