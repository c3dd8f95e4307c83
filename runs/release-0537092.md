# Release runs at commit 0537092

Both images were placed and routed on seeds 1 to 4 from a clean clone of
commit `0537092` with `make release` and an empty HOME, the eight jobs side
by side on the 15 cores (a `make test` run of 6 jobs shared the machine for
its first 30 minutes). Against the release of 6bcc57e the place-and-route
inputs add one thing, from a358eec on: the short-hop image keeps every cell
of `core.equalizer.loop.fast.` (3,161 cells with the fast stage's eight
multipliers) inside X30 to X75, Y20 to Y50 (`constraints/core_regions.csv`).
The commits after a358eec add a test of the region step, the
`check-floorplan` stages of `make test` and documents, and change no RTL,
constraint or setting of synthesis or place and route. The image netlists
of 6bcc57e and a358eec were compared once the source-location attributes
(`src`, which hold the clone's paths) were removed and are equal, so the
netlist checks of the 6bcc57e release stand for these images
(`runs/release-6bcc57e.md`, section "Release checks").

## Figures

Achieved frequency in MHz from nextpnr's routed report:

| Image | Seed | core_clk (75) | eth_clk (125) | sdram_clk (133.33) | bus_clk (50) | adc0 / adc1 (50 or 100) | qspi_sck (50) | Placer estimate, core |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| long | 1 | 79.21 | 162.68 | 157.06 | 107.69 | 169.38 / 154.58 | 159.39 | 64.59 |
| long | 2 | 80.26 | 159.95 | 157.06 | 107.69 | 167.48 / 151.81 | 152.77 | 65.86 |
| long | 3 | 82.10 | 160.00 | 153.09 | 106.97 | 167.81 / 151.98 | 160.88 | 64.65 |
| long | 4 | 77.54 | 159.92 | 154.77 | 107.69 | 168.63 / 150.49 | 159.54 | 63.78 |
| short | 1 | 83.67 | 160.98 | 153.09 | 107.31 | 165.21 / 151.77 | 152.53 | 64.46 |
| short | 2 | not routed | | | | | | 61.69 |
| short | 3 | 83.36 | 163.75 | 157.06 | 107.12 | 168.35 / 151.26 | 157.93 | 61.85 |
| short | 4 | 79.69 | 162.15 | 155.16 | 108.38 | 169.03 / 151.26 | 150.56 | 58.26 |

The long-hop runs repeat those of 6bcc57e to the last digit: placement and
routing are deterministic for one netlist, seed and set of constraints, and
the long-hop image has no core region. The short-hop seeds 1 and 3 repeat
the trial runs of the region (`runs/fast-stage-region.md`). An earlier
`make release` of a358eec on another machine gave the same figures for the
seven runs that it finished before the machine stopped; its reports were
lost with the machine, so this record holds only the run of 0537092.

Short-hop seed 2 placed with an estimate of 61.69 MHz (seed 4, which
closed, had 58.26 MHz) and was still in router1's last iterations after more than three hours of
routing, with 26 wires overused at 404,000 iterations and about 2,000 s per
1,000 iterations at the end. It was stopped without a result, and `make
release` went on to its report steps and ended with status 1:
`report_release.py` passed (the committed seed and at least one other
closed in each image; it lists seed 2 as missing), while
`check-shell-placement` and the interface step of seed 2 failed on the
missing routed image, as they must. The interface reports of the other
seven runs passed. The shell comparison was then run by hand on the seven
routed images against the placement file and on the two images of seed 1
against each other (`scripts/shell_floorplan.py compare`, both passed). The
same seed was also left unrouted in the release runs of 44ed9ad and in the
region trial.

```
[release] long seed 1: timing PASS, crossings PASS, bitstream yes
[release] long seed 2: timing PASS, crossings PASS, bitstream yes
[release] long seed 3: timing PASS, crossings PASS, bitstream yes
[release] long seed 4: timing PASS, crossings PASS, bitstream yes
[release] short seed 1: timing PASS, crossings PASS, bitstream yes
[release] short seed 2: timing missing, crossings missing, bitstream missing
[release] short seed 3: timing PASS, crossings PASS, bitstream yes
[release] short seed 4: timing PASS, crossings PASS, bitstream yes
[release] passed
short seed 2, router1:
Info:     403000 |   108456     284579 |  526   470 |        40|    1016.34    7462.92|
Info:     404000 |   109057     284978 |  601   399 |        26|    2000.25    9463.17|
```

## Worst core paths

| Run | From | To | Logic / routing ns |
|---|---|---|---|
| long 1 | tracker NCO accumulator | sine-table address | 3.23 / 9.39 |
| long 2 | tracker NCO accumulator | sine-table address | 3.36 / 9.10 |
| long 3 | tracker NCO accumulator | sine-table address | 3.33 / 8.85 |
| long 4 | tracker held angle | rotator multiplier input | 4.35 / 8.54 |
| short 1 | chain 0 alignment buffer head | chain 1 alignment buffer read counter | 3.31 / 8.65 |
| short 3 | stream 0 monitor error | stream 0 monitor square | 3.96 / 8.04 |
| short 4 | stream 0 monitor error | stream 0 monitor square | 3.96 / 8.59 |

No short-hop worst path starts or ends in the fast stage any more; at
6bcc57e the fast stage held the worst path of all four short-hop seeds.

## Crossings and interfaces

All 26 listed crossings passed in each of the seven routed runs (182
verdicts). The worst per pair is in the crossing table of the clock and
reset plan; the closest are `bus_clk` to `core_clk` at 5.96 ns (bound 7.5,
long-hop seed 1; 5.76 to 5.77 ns in the other runs) and `eth_clk` to
`bus_clk` at 5.71 to 5.74 ns (bound 8.0).

Every interface budget passed in the seven runs. The smallest slacks are
the short-hop ADC falling-edge hold and setup (0.105 and 0.167 ns), which
rest on assumed figures, and the SDRAM first write beat (0.664 ns). The
QSPI host data setup at 50 MHz was 1.725 to 2.308 ns and the slowest SDRAM
DQ enable 4.12 to 4.81 ns from its register to the I/O cell (7.59 ns at the
pad at most). The shell's 11,133 cells sat on the placement file's BELs in
all seven images, and on the same BELs in both images of seed 1.

## Utilisation

| Resource | Long-hop | Short-hop | Limit |
|---|---:|---:|---:|
| LUTs (TRELLIS_COMB) | 44,925 | 46,395 | 46,500 |
| Flip-flops | 37,270 | 40,920 | |
| Multipliers | 112 | 156 | 156 |
| Block RAMs | 61 | 61 | 208 |

## Not checked

The bitstreams were not loaded into a device. Hold was checked only by
nextpnr's report of the runs that closed. Seeds beyond 4, other region
sizes or places, and a region in the long-hop image were not run.
