# Release runs at commit 44ed9ad

Both images were placed and routed on seeds 1 to 4 from a clean clone of
commit `44ed9ad` with `make release`, as in the release of 878a6d6, and the
same clone then ran `make coverage`, `make four-state`, `make netlist-smoke`
and `make rates`. The eight routing jobs of this release shared the 15 cores
with the release checks and, for their first 82 minutes, with the jobs of
the run below, so the times are wall-clock times under load.

## Cause and fix before this release

The tree of ba5d620 takes the spare loop clocks of both images (the long-hop
path error in a clock of its own, the fast detector products registered in
the multipliers, the short-hop sine-table address from the NCO registers).
Its release run gave:

| Image | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| long-hop | 83.06 | **74.70** | stopped | 84.72 |
| short-hop | 77.72 | stopped | stopped | 78.32 |

Core clock in MHz. The runs marked stopped were still routing 114 minutes
after the jobs started. By then the runs of 44ed9ad had closed on the
committed seed and another in both images, so they were stopped. At ba5d620
too the committed seed and one other closed in both images, but long-hop
seed 2 missed on a path from the symbol strobe of chain 0 through nine LUT levels
of the pacing and buffer read logic into the buffer memory of the other
side:

```
ERROR: Max frequency for clock '$glbnet$core_clk': 74.70 MHz (FAIL at 75.00 MHz)
Info:   clk-to-q  0.46  0.46 Source core.chain[0].timing.loop.sym_valid_TRELLIS_FF_Q.Q
Info:                          Sink core.align.chain[0].buffer.memory.0.0.ADB8
Info: 2.31 ns logic, 11.07 ns routing
```

The first route, 3.79 ns, runs from the timing recovery to the alignment,
which sit apart on the device. The same strobe also ended the worst path of
long-hop seed 4 (2.94 / 8.87 ns). Commit 44ed9ad registers the symbols and
hits of both chains once ahead of the alignment, and delays its restart and
realign by the same clock so that it sees every event in the same order. The
top-level bench passed in both images with that change (457 and 445 checks,
the listed miss `top_order_long` unchanged) before the release run started.

## Figures

Achieved frequency in MHz from nextpnr's routed report, and the placement
and routing times:

| Image | Seed | core_clk (75) | eth_clk (125) | sdram_clk (133.33) | bus_clk (50) | adc0 / adc1 (50 or 100) | qspi_sck (50) | Place / route |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| long | 1 | 80.71 | 175.84 | 157.63 | 100.32 | 163.08 / 158.48 | 153.05 | 448 / 1,801 s |
| long | 2 | 81.99 | 176.71 | 157.63 | 100.37 | 162.31 / 152.02 | 163.13 | 435 / 1,748 s |
| long | 3 | 82.69 | 175.69 | 157.53 | 101.70 | 158.63 / 157.93 | 153.05 | 454 / 1,969 s |
| long | 4 | 84.65 | 175.93 | 158.60 | 100.58 | 163.03 / 152.02 | 153.00 | 657 / 2,186 s |
| short | 1 | 79.19 | 172.62 | 158.98 | 100.47 | 158.15 / 152.56 | 153.05 | 831 / 2,337 s |
| short | 2 | stopped | | | | | | 526 / over 8,400 s |
| short | 3 | 79.38 | 176.55 | 159.69 | 99.86 | 162.95 / 153.21 | 153.05 | 547 / 2,180 s |
| short | 4 | 81.65 | 176.58 | 159.13 | 99.86 | 163.37 / 152.25 | 153.05 | 470 / 1,742 s |

Seven runs meet every clock with no hold violation, route all 26 listed
crossings inside their bounds and pack a bitstream. Short-hop seed 2 placed
with an estimate of 58.8 MHz, the lowest of the eight, and its router had
not converged after 8,427 s. Its overused arcs fell to 70 and then rose to 86
and 82 over the last 3,000 iterations, each block of 1,000 taking 28 to 33
minutes, so the run was stopped 2 hours 45 minutes after it started, with no
routed result. The release passes, because the committed seed 1 and at least
one other seed close in each image. The steps of `make release` after the
seed summary then failed on the missing routed image of seed 2, and were run
again by hand on the seven routed images:

```
[release] short seed 1: timing PASS, crossings PASS, bitstream yes
[release] short seed 2: timing missing, crossings missing, bitstream missing
[release] short seed 3: timing PASS, crossings PASS, bitstream yes
[release] short seed 4: timing PASS, crossings PASS, bitstream yes
[release] passed
error: cannot read the routed design build/flow/short/seed2/routed.json (...)
  FAIL cannot set up the budgets ([Errno 2] No such file or directory: ...)
$ python3 scripts/shell_floorplan.py compare --placement constraints/shell_placement.txt <seven routed images>
[floorplan] build/flow/short/seed4/routed.json: same (0 moved, 0 missing, 0 extra of 10943)
[floorplan] shell placement check passed
$ python3 scripts/shell_floorplan.py compare build/flow/long/seed1/routed.json build/flow/short/seed1/routed.json
[floorplan] shell placement check passed
```

The closest crossing is the register request from `bus_clk` to `core_clk`,
7.44 ns against its 7.5 ns bound on short-hop seed 1. The request to
`eth_clk` comes next at 7.32 ns. Both routes run from the host region at the
upper right across the die, as in the earlier releases.

The 10,943 shell cells sit on the BELs of `constraints/shell_placement.txt`
in the seven routed images, and on the same BELs in the long-hop and
short-hop images of seed 1. The interface budgets pass in the seven routed
runs (`io_timing.md` of each, written by `make release`). Their smallest
margins are again the short-hop ADC falling-edge hold and setup, 0.105 and
0.167 ns, which rest on assumed figures. Against the release of 878a6d6 the
QSPI write data setup rose from 1.345 to 1.396 ns and the MDIO read data
setup fell from 187.092 to 186.836 ns. No other budget lost more than
0.01 ns.

## Worst core paths

| Run | From | To | Logic / routing ns |
|---|---|---|---|
| long 1 | alignment buffer head flag, chain 1 | the same flag, chain 0 | 3.48 / 8.91 |
| long 2 | alignment buffer head flag, chain 0 | the same flag | 3.48 / 8.72 |
| long 3 | alignment buffer head flag, chain 1 | the same flag | 3.54 / 8.55 |
| long 4 | merge FIFO head flag | merge FIFO room flag | 3.60 / 8.22 |
| short 1 | fast-stage angle register | correction multiplier input | 4.35 / 8.27 |
| short 3 | fast detector product (in the multiplier) | fast-stage measurement | 5.94 / 6.66 |
| short 4 | fast-stage angle register | correction multiplier input | 4.35 / 7.89 |

The strobe from the timing recovery no longer appears. The long-hop image
now ends in the alignment buffers' own read logic, which is local, and its
four seeds lie between 80.71 and 84.65 MHz. The short-hop worst paths are in
the fast stage, where all 156 multipliers are used and the placer has no
choice of multiplier.

## Utilisation

| Resource | Long-hop | Short-hop | Limit |
|---|---:|---:|---:|
| LUTs (TRELLIS_COMB) | 44,295 | 45,602 | 46,500 |
| Flip-flops | 37,009 | 40,491 | |
| Multipliers | 112 | 156 | 156 |
| Block RAMs | 61 | 61 | 208 |

The register stage adds 198 flip-flops in each image, and the packed LUT
count fell by 29 (long-hop) and 4 (short-hop) against ba5d620, which itself
packed 37 and 18 LUTs fewer than 878a6d6.

## Release checks on the same clone

| Target | Result |
|---|---|
| `make prove-trim` (in `make release`) | PASS, 194,246 points long-hop and 208,683 short-hop proved, 0 unproven |
| `make coverage` | PASS, 96.2 % of 3,911 RTL lines merged, 95.8 % per image (3,721 of 3,883 long-hop, 3,709 of 3,872 short-hop); the benches passed 457 and 445 checks with the listed miss `top_order_long` |
| `make four-state` | PASS in both images at 270 us: 682 / 109,740 / 117,102 checks of the bus, Ethernet and SDRAM pins with no X or Z, the SDRAM initialized at 252 us after a 200 us wait and refreshed three times after it; 41 and 60 minutes |
| `make netlist-smoke` | PASS in both images, `clean_link` on the synthesized image netlist gives the same 24 frames as on the RTL, with the same end times; 51 minutes |
| `make rates` | PASS, 20 / 21 / 25 checks; customer rate 472.31 Mb/s long-hop and 760.20 Mb/s short-hop on RGMII over 100 radio frames, link payload 476.37 and 762.11 Mb/s; 16,777,216 words written at 2.2000 Gb/s in 0.2440 s with 32,537 refreshes (longest gap 7.605 us), read back over QSPI at start, middle and end equal to the model |

The rate runs use 10 Hz oscillators, 1024-QAM at 46 dB and 256-QAM at 42 dB,
as before. The long-hop rate run again drops 3 customer frames for a bad FCS
that the model receiver drops too (`frame_gaps`, 0 differ). The capture run
took 2,929 s after its build.

## Not checked

The bitstreams were not loaded into a device. Hold was checked only by
nextpnr's report. Seeds beyond 4 were not run. The four-state, smoke and rate
benches of this clone are those of 44ed9ad.
