# Release runs at commit be96989

Both images were placed and routed on seeds 1 to 4 from a clean clone of
commit `be96989` with the release settings of `mk/flow.mk`, which carry no
allow-fail or allow-unconstrained option:

```
make synth-long synth-short
make pnr-long SEED=<n>      # and pnr-short, seeds 1 to 4 side by side
python3 scripts/report_release.py --flow build/flow --seeds 1 2 3 4 --committed 1
make check-shell-placement
```

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router1
--pre-place scripts/shell_floorplan.py`, with the real LPF of each image. Up to
eight runs and other jobs shared the 15 cores, so the routing times are
wall-clock times under load.

## Figures

Achieved frequency in MHz, from nextpnr's routed report:

| Image | Seed | core_clk (75) | eth_clk (125) | sdram_clk (133.33) | bus_clk (50) | adc0 / adc1 (50 or 100) | qspi_sck (50) | Routing |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| long | 1 | 87.90 | 170.77 | 155.04 | 98.64 | 151.54 / 153.92 | 149.70 | 528 s |
| long | 2 | 85.01 | 160.38 | 156.84 | 98.64 | 151.84 / 153.94 | 155.67 | 530 s |
| long | 3 | 75.92 | 169.61 | 155.21 | 96.87 | 156.45 / 154.20 | 148.54 | 512 s |
| long | 4 | 87.65 | 170.91 | 153.21 | 98.64 | 150.11 / 153.30 | 157.33 | 479 s |
| short | 1 | 84.81 | 168.44 | 157.65 | 98.64 | 155.40 / 150.01 | 158.63 | 863 s |
| short | 2 | 82.79 | 166.11 | 157.04 | 98.64 | 156.35 / 153.28 | 153.19 | 677 s |
| short | 3 | 86.15 | 171.06 | 156.45 | 98.64 | 152.14 / 154.20 | 158.63 | 1,079 s |
| short | 4 | 86.93 | 170.65 | 154.73 | 98.64 | 151.72 / 153.92 | 156.05 | 661 s |

Every run meets every clock, reports no hold violation, routes all 26 listed
crossings inside their bounds, and packs a bitstream:

```
[release] long seed 1: timing PASS, crossings PASS, bitstream yes
...
[release] short seed 4: timing PASS, crossings PASS, bitstream yes
[release] passed
[floorplan] build/flow/short/seed1/routed.json: same (0 moved, 0 missing, 0 extra of 10805)
[floorplan] shell placement check passed
```

The shell placement check compared all eight routed images with
`constraints/shell_placement.txt` and the long-hop and short-hop images of
seed 1 with each other: the 10,805 shell cells sit on the same BELs.

## Margins

The core clock is the tightest. The long-hop image on seed 3 passes with
0.16 ns of slack (75.92 MHz), on the path from the head-valid flag of the
chain 1 alignment buffer to its read address (3.33 ns logic, 9.84 ns
routing). The other seeds keep 1.2 to 2.0 ns. The shell clocks keep at least
1.0 ns (`sdram_clk`) and 1.8 ns (`eth_clk`).

## Not checked

The bitstreams were not loaded into a device. Seed 1 of the release runs
repeats the first run of `runs/pnr-first.md` with the same placement and
routing. The line coverage, netlist smoke test and four-state run of
`runs/release-checks.md` were taken at de06616, not at this commit, and the
short-hop netlist was not simulated.
