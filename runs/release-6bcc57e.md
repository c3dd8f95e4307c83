# Release runs at commit 6bcc57e

Both images were placed and routed on seeds 1 to 4 from a clean clone of
commit `6bcc57e` with `make release`. The same clone ran `make four-state`,
`make coverage`, `make rates` and `make ber`, all side by side with the
routing jobs on the 15 cores. `make netlist-smoke` ran from a clean clone of
9d9cfac, whose smoke bench waits for TRACK; its RTL and netlists are those of
6bcc57e.

## Cause and fix before this release

The first release run, at c6b22a9, stopped in all eight jobs before
placement:

```
error: core.core_status_TRELLIS_FF_Q_13 must share a slice with shell cell
shell.chain[0].adc.read_clear_LUT4_Z, but X20/Y50/SLICEA.FF0 is taken
```

The reset-crossing mend had made `chain_fault` an inverter of the
synchronized ADC reset level, so a shell LUT fed the core flops
`core_status` and `fault_seen` directly. The packer puts such a LUT in the
slice of the flop it feeds, and the fixed shell placement, made from a
shell-only image without those core flops, had given that slice to another
shell cell. A scan of both image netlists found these four LUT-to-flop pairs
across the boundary and no other. Commit fd88c41 takes `chain_fault` from the
read side's reset flop (one clock later), and the shell placement was
regenerated from the new shell (6bcc57e).

## Figures

Achieved frequency in MHz from nextpnr's routed report:

| Image | Seed | core_clk (75) | eth_clk (125) | sdram_clk (133.33) | bus_clk (50) | adc0 / adc1 (50 or 100) | qspi_sck (50) | Placer estimate, core |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| long | 1 | 79.21 | 162.68 | 157.06 | 107.69 | 169.38 / 154.58 | 159.39 | 64.59 |
| long | 2 | 80.26 | 159.95 | 157.06 | 107.69 | 167.48 / 151.81 | 152.77 | 65.86 |
| long | 3 | 82.10 | 160.00 | 153.09 | 106.97 | 167.81 / 151.98 | 160.88 | 64.65 |
| long | 4 | 77.54 | 159.92 | 154.77 | 107.69 | 168.63 / 150.49 | 159.54 | 63.78 |
| short | 1 | **68.47** | 160.03 | 155.74 | 106.85 | 169.03 / 155.67 | 159.69 | 57.92 |
| short | 2 | **68.83** | 159.64 | 154.89 | 107.92 | 169.38 / 154.08 | 158.73 | 54.32 |
| short | 3 | **74.79** | 159.92 | 153.02 | 107.72 | 169.38 / 150.49 | 161.86 | 56.41 |
| short | 4 | 75.04 | 163.48 | 151.29 | 107.72 | 166.56 / 151.31 | 159.59 | 56.63 |

The long-hop image closes every clock on all four seeds with no hold
violation, routes all 26 listed crossings inside their bounds and packs a
bitstream. The short-hop image closes on seed 4 only, at 75.04 MHz.
Seeds 1, 2 and 3 miss the core clock at 68.47, 68.83 and 74.79 MHz and meet
every other clock. The committed seed therefore does not close, and `make
release` ends with its FAILED line:

```
[release] short seed 1: timing missing, crossings missing, bitstream missing
[release] short seed 4: timing PASS, crossings PASS, bitstream yes
[release] short: the committed seed 1 does not close
[release] FAILED
```

nextpnr exits with an error on a missed clock, so the flow writes no
crossing report or bitstream for those runs. Their crossings were reported
by hand with `scripts/report_crossings.py` on their routed reports, and all
26 lie inside their bounds. Short-hop seeds 1 and 3 routed for about an
hour (over 600,000 router iterations on seed 3).

```
ERROR: Max frequency for clock '$glbnet$core_clk': 68.83 MHz (FAIL at 75.00 MHz)   short seed 2
Info:   clk-to-q  0.46  0.46 Source core.equalizer.loop.fast.measure[0]_TRELLIS_FF_Q_19.Q
Info:    routing  7.19  7.65 Net core.equalizer.loop.fast.measure[0][19] (115,27) -> (28,86)
Info:                          Sink core.equalizer.loop.fast.state_mem.0.3$DPRAM_COMB3.WD
Info: 2.25 ns logic, 12.28 ns routing
```

The fast stage's measurement registers sit beside its multipliers and its
angle and state logic on the other side of the die. Its eight multipliers
were placed at columns 45 to 105 on all three multiplier rows (seed 2),
because the short-hop image uses all 156 multipliers and the placer has no
choice of site. The placer's estimates of 54.3 to 57.9 MHz lie below the
58.8 MHz of the weakest short-hop seed of 44ed9ad, whose seeds 1, 3 and 4
closed at 79.19 to 81.65 MHz. Since then the interpolator added 412 comb
cells per short-hop chain and the crossing mends about 150, so the image
packs 46,395 LUTs against 45,602.

## Worst core paths

| Run | From | To | Logic / routing ns |
|---|---|---|---|
| long 1 | tracker NCO accumulator | sine-table address | 3.23 / 9.39 |
| long 2 | tracker NCO accumulator | sine-table address | 3.36 / 9.10 |
| long 3 | tracker NCO accumulator | sine-table address | 3.33 / 8.85 |
| long 4 | tracker held angle | sine-table address | 4.35 / 8.54 |
| short 1 | fast detector product (in the multiplier) | fast-stage measurement | 5.81 / 8.80 |
| short 2 | fast-stage measurement | fast-stage state memory | 2.25 / 12.28 |
| short 3 | fast-stage measurement | fast-stage state memory | 2.25 / 11.12 |
| short 4 | fast-stage measurement | fast-stage state memory | 2.23 / 11.10 |

## Crossings and interfaces

All eight routed runs keep the 26 crossings inside their bounds. The closest is
the register request from `bus_clk` to `core_clk`, 5.75 to 5.96 ns against
7.5 ns, and `eth_clk` to `bus_clk`, now bounded at 8 ns, routes 5.71 to
5.81 ns. The interface budgets pass in every routed run. The smallest
margins are again the short-hop ADC falling-edge hold and setup, 0.105 and
0.167 ns, which rest on assumed figures. The slowest SDRAM data enable took
4.12 to 5.00 ns and the QSPI write data setup was 1.725 to 2.308 ns over
the eight runs.
The 11,133 shell cells sit on the BELs of `constraints/shell_placement.txt`
in all eight routed images, and on the same BELs in the long-hop and
short-hop images of seed 1 (`check-shell-placement` of `make release`).

## Utilisation

| Resource | Long-hop | Short-hop | Limit |
|---|---:|---:|---:|
| LUTs (TRELLIS_COMB) | 44,925 | 46,395 | 46,500 |
| Flip-flops | 37,270 | 40,920 | |
| Multipliers | 112 | 156 | 156 |
| Block RAMs | 61 | 61 | 208 |

## Release checks

| Target | Result |
|---|---|
| `make prove-trim` (in `make release`) | PASS, 196,130 points long-hop and 211,373 short-hop proved equal |
| `make coverage` | PASS, 96.3 % of 3,949 RTL lines merged, 95.9 % per image (3,762 of 3,921 long-hop, 3,750 of 3,910 short-hop); the benches passed 559 and 547 checks with the four listed checks of `top_order_long` |
| `make four-state` | PASS in both images at 270 us: 682 / 109,740 / 117,102 checks of the bus, Ethernet and SDRAM pins with no X or Z, the SDRAM initialized at 252 us and refreshed three times after it; 31 and 43 minutes |
| `make netlist-smoke` | PASS in both images, `clean_link` on the synthesized image netlist gives the same 22 frames as on the RTL, with the same end times; 21 minutes (clone of 9d9cfac) |
| `make rates` | PASS, 20 / 21 / 25 checks; customer rate 472.34 Mb/s long-hop and 758.54 Mb/s short-hop on RGMII over 100 radio frames, link payload 476.37 and 762.11 Mb/s; 16,777,216 words written at 2.2000 Gb/s in 0.2440 s with 32,537 refreshes (longest gap 7.605 us), read back over QSPI at start, middle and end equal to the model; the capture run took 1,380 s |
| `make ber` | see the run record of the BER runs, section of 6bcc57e |

## Not checked

The bitstreams were not loaded into a device. Hold was checked only by
nextpnr's report of the runs that closed. Seeds beyond 4 were not run, and no change was tried for
the short-hop placement.
