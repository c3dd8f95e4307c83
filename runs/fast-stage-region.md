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

`scripts/fast_stage_region.py` runs the release flow's shell pre-placement
and then adds the region. It is not part of `make release`, so the release
figures of the README do not include it.

| Short-hop seed | Placer estimate, core (MHz) | core_clk without region | core_clk with region |
|---:|---:|---:|---:|
| 1 | 57.92 / 64.46 | 68.47 | **83.67** |
| 2 to 4 | | | still routing when this record was written |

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
image).

Not run: the region in `make release` on four seeds of both images, the
long-hop image with the region, other region sizes, and a bitstream of these
runs.
