# Release runs at commit 878a6d6

Both images were placed and routed on seeds 1 to 4 from a clean clone of
commit `878a6d6` with `make release`, whose settings in `mk/flow.mk` carry no
allow-fail or allow-unconstrained option. It synthesizes both images, checks
the constraints, proves the carry trim, runs the eight place-and-route jobs
side by side, and then reports the seeds, the shell placement and the
interface budgets of every run:

```
git clone <repository> rel && cd rel && ln -s <scratch folder> build
make release
```

The same clone then ran `make coverage`, `make four-state`,
`make netlist-smoke` and `make rates`. Eight routing jobs, the four-state
runs, the rate runs and the coverage benches shared the 15 cores, so the
times are wall-clock times under load.

## Cause and fix before this release

At 0976334 the short-hop image missed the core clock on seed 1 at
73.51 MHz. The worst path ran from the registered decision order through the
slicer, the carry chain of the path error and a 4.73 ns route to a path
detector multiplier at the far side of the device. The short-hop image uses
all 156 multipliers, so the placer has no choice of multiplier for the
detectors. The short-hop path error now has a clock of its own: the
reference and the raw box value are registered after the decision and the
subtraction follows in the next clock. The path loop became 14 clocks, and
D rose from 11 to 13 to keep it inside the symbol timing rules. The
phase-queue bypass, which neither image can use any more, was removed. The
same tree before the change (63a6224, area cut) placed at an estimate of
67.4 MHz on seed 1. The run was stopped after 2 hours 50 minutes with 12
arcs still overused and its log silent for the last 50 minutes, so that tree
has no routed result.

## Figures

Achieved frequency in MHz from nextpnr's routed report, and the placement
and routing times:

| Image | Seed | core_clk (75) | eth_clk (125) | sdram_clk (133.33) | bus_clk (50) | adc0 / adc1 (50 or 100) | qspi_sck (50) | Place / route |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| long | 1 | 81.59 | 176.46 | 157.88 | 100.11 | 162.26 / 156.40 | 158.68 | 302 / 1,021 s |
| long | 2 | 75.27 | 175.78 | 151.84 | 101.70 | 162.21 / 153.66 | 153.05 | 450 / 634 s |
| long | 3 | 80.78 | 177.37 | 158.15 | 101.70 | 158.38 / 157.93 | 153.05 | 418 / 1,245 s |
| long | 4 | 82.55 | 178.57 | 152.74 | 101.70 | 163.69 / 154.63 | 162.34 | 498 / 1,869 s |
| short | 1 | 81.28 | 177.43 | 158.81 | 98.09 | 162.95 / 154.46 | 153.05 | 418 / 1,705 s |
| short | 2 | 78.06 | 177.40 | 151.88 | 101.70 | 159.80 / 152.91 | 153.05 | 457 / 3,060 s |
| short | 3 | 79.21 | 176.49 | 158.55 | 101.70 | 163.69 / 157.31 | 153.05 | 395 / 1,695 s |
| short | 4 | **72.79** | 177.27 | 160.31 | 100.33 | 159.21 / 154.34 | 153.05 | 431 / 1,178 s |

Seven runs meet every clock with no hold violation, route all 26 listed
crossings inside their bounds and pack a bitstream. Short-hop seed 4 misses
the core clock, so nextpnr ended with an error and no bitstream. The release
passes, because the committed seed 1 and at least one other seed close in
each image:

```
[release] long seed 1: timing PASS, crossings PASS, bitstream yes
...
[release] short seed 3: timing PASS, crossings PASS, bitstream yes
[release] short seed 4: timing missing, crossings missing, bitstream missing
[release] passed
[floorplan] build/flow/short/seed4/routed.json: same (0 moved, 0 missing, 0 extra of 10943)
[floorplan] shell placement check passed
[io-timing] passed
```

The closest crossings are the register requests from `bus_clk` to
`eth_clk` (7.45 ns, short-hop seed 1) and to `core_clk` (7.44 ns, short-hop
seed 4) against their 7.5 ns bounds. Their routes run from the host region at
the upper right across the die.

The 10,943 shell cells sit on the BELs of `constraints/shell_placement.txt`
in all eight runs, and on the same BELs in the long-hop and short-hop images
of seed 1. The interface budgets pass in all eight runs. Their smallest
margins are the short-hop ADC falling-edge hold and setup, 0.105 and
0.167 ns, which rest on assumed figures.

## Worst core paths

| Run | From | To | Logic / routing ns |
|---|---|---|---|
| long 1 | fast-stage angle register | correction multiplier input | 4.14 / 8.11 |
| long 2 | decision order | path detector multiplier | 2.86 / 10.43 |
| long 3 | decision order | path detector multiplier | 2.83 / 9.55 |
| long 4 | decision order | path detector multiplier | 3.02 / 9.10 |
| short 1 | fast-stage angle register | correction multiplier input | 4.14 / 8.16 |
| short 2 | chain 1 alignment buffer head flag | its occupancy count | 3.13 / 9.69 |
| short 3 | NCO of path 01 | sine table address of path 11 | 3.23 / 9.39 |
| short 4 | fast-stage measurement | fast-stage state store | 2.08 / 11.66 |

The short-hop slicer path no longer appears. Short-hop seed 4 fails on a
route of 7.14 ns from a fast-stage measurement register at (110,8) to the
state update at (29,69), across the whole device:

```
ERROR: Max frequency for clock '$glbnet$core_clk': 72.79 MHz (FAIL at 75.00 MHz)
Info:   clk-to-q  0.46  0.46 Source core.equalizer.loop.fast.measure[0]_TRELLIS_FF_Q_44.Q
Info:    routing  7.14  7.60 Net core.equalizer.loop.fast.measure[0][45] (110,8) -> (29,69)
Info: 2.08 ns logic, 11.66 ns routing
```

The long-hop image still has its slicer and path error in the decision
clock, and that path limits three of its seeds, seed 2 with 0.05 ns to
spare. Its path loop has 2 clocks in hand at D = 6, but the fast stage reads
the long-hop path steps in the clock they are formed, so the same fix there
would need D = 7.

## Utilisation

| Resource | Long-hop | Short-hop | Limit |
|---|---:|---:|---:|
| LUTs (TRELLIS_COMB) | 44,361 | 45,624 | 46,500 |
| Multipliers | 112 | 156 | 156 |
| Block RAMs | 61 | 61 | 208 |

The short-hop image packs 402 LUTs fewer than at 63a6224 (46,026): the
zeroing of the path error moved into the synchronous reset of its operand
registers, and the bypass left.

## Release checks on the same clone

| Target | Result |
|---|---|
| `make prove-trim` (in `make release`) | PASS, 192,780 points long-hop and 207,817 short-hop proved, 0 unproven |
| `make coverage` | PASS, 96.2 % of 3,898 RTL lines merged, 95.8 % per image (3,698 of 3,862 long-hop, 3,693 of 3,855 short-hop); the benches passed 457 and 445 checks with the listed miss `top_order_long` |
| `make four-state` | PASS in both images at 270 us: 682 / 109,740 / 117,102 checks of the bus, Ethernet and SDRAM pins with no X or Z, the SDRAM initialized at 252 us after a 200 us wait and refreshed three times after it; 43 and 61 minutes |
| `make netlist-smoke` | PASS in both images, `clean_link` on the synthesized image netlist gives the same 24 frames as on the RTL, with the same end times; 34 minutes |
| `make rates` | PASS, 20 / 21 / 25 checks; customer rate 472.31 Mb/s long-hop and 760.20 Mb/s short-hop on RGMII over 100 radio frames, link payload 476.37 and 762.11 Mb/s; 16,777,216 words written at 2.2000 Gb/s in 0.2440 s with 32,537 refreshes (longest gap 7.605 us), read back over QSPI at start, middle and end equal to the model |

The rate runs use 10 Hz oscillators, 1024-QAM at 46 dB and 256-QAM at 42 dB.
The long-hop rate run dropped 3 customer frames for a bad FCS, 2 of them
inside the rate window, and the model receiver delivers the same frames
(`frame_gaps`, 0 differ). This is why its customer rate is 472.31 Mb/s,
against 474.52 Mb/s expected with no loss, and it passes the 0.5 % bound. The capture run took 2,278 s
after its build.

## Not checked

The bitstreams were not loaded into a device. Hold was checked only by
nextpnr's report. Seeds beyond 4 were not run.
