# First full-size place and route

This was the first place and route of both images at full size, run to
measure how far the design is from closing. It used the flow settings of
`mk/flow.mk` with `FIRST_RUN_FLAGS` (`--timing-allow-fail`) on the committed
seed 1, with the working tree as it stood when `rx_shell` and `rx_core` first
synthesized together. The machine was shared with other jobs (load average
about 45 on 15 cores), so the wall times below are not representative.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --timing-allow-fail \
    --seed 1 --json image-first.json --lpf constraints/<variant>_hop.lpf \
    --write routed.json --textcfg image.config --report report.json --detailed-timing-report
```

## Packing failed on the SDRAM pad registers

Both images first stopped in packing:

```
ERROR: Failed to pack flipflop 'shell.capture.controller.sdram_dqm_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
ERROR: Failed to pack flipflop 'shell.capture.controller.release_pad_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

The four bits of `mask_pad` always carry the same value, so Yosys merged them
into one flip-flop that drives all four `sdram_dqm` pins. The 32 bits of
`release_pad` were merged into two flip-flops that feed a LUT before the
tristate buffers. Neither can sit in an I/O cell. The fix belongs in the SDRAM
controller, which must keep one register per pin and drive the pad directly.

For this run only, `syn_useioff` was removed from those two cells in a copy of
the image netlist under `build/flow/<variant>/first/`. The flow itself was not
changed, so `make pack-long pack-short` keeps failing until the controller is
fixed.

## Utilisation

The figures are nextpnr's after packing.

| Resource | Long-hop | Short-hop | Device | Limit |
|---|---:|---:|---:|---:|
| LUTs (TRELLIS_COMB) | 82,921 | 83,812 | 83,640 | 46,500 |
| Flip-flops | 58,048 | 59,738 | 83,640 | |
| Block RAMs (DP16KD) | 46 | 46 | 208 | 208 |
| Multipliers (MULT18X18D) | 88 | 132 | 156 | 140 |
| I/O cells | 113 | 113 | | |

The short-hop image needs more LUT sites than the device has, and the
long-hop image fills 99 % of them. Both exceed the 46,500-LUT limit of the
requirements by about 80 %. The multipliers stay inside their budget.

Synthesis gives this split by unit (LUT figures count a carry cell as two
LUTs and a 16x4 distributed RAM as four; estimates are the requirements'
figures times the unit count):

| Unit | Long-hop LUTs | Estimate | Short-hop LUTs | Estimate | Multipliers L / S | Budget L / S |
|---|---:|---:|---:|---:|---:|---:|
| ADC capture, I/Q correction, crossing FIFO | 916 | 3,000 | 916 | 3,000 | 8 / 8 | 8 / 8 |
| Timing recovery and matched filter | 29,332 | 5,000 | 30,848 | 7,000 | 16 / 28 | 16 / 28 |
| 2x2 adaptive equalizer | 11,157 | 12,000 | 9,441 | 10,000 | 32 / 48 | 32 / 48 |
| Phase tracker, rotators, refinement | 14,950 | 6,000 | 16,042 | 9,000 | 24 / 40 | 28 / 40 |
| Slicer, soft metrics, frame sync, deframer | 7,062 | 5,000 | 7,066 | 5,000 | 0 / 0 | 4 / 4 |
| Link monitors | 2,099 | 4,000 | 2,099 | 4,000 | 8 / 8 | 8 / 8 |
| Capture engine and SDRAM controller | 1,552 | 3,500 | 1,552 | 3,500 | 0 / 0 | 0 / 0 |
| Gigabit MAC with payload FIFOs | 2,536 | 2,500 | 2,536 | 2,500 | 0 / 0 | 0 / 0 |
| Host port, register bus, supervision | 1,371 | 2,500 | 1,371 | 2,500 | 0 / 0 | 0 / 0 |
| Other (core glue, alignment, registers) | 3,755 | | 3,742 | | 0 / 0 | |

Timing recovery with its shift-and-add matched filter is six times its
estimate and accounts for most of the excess. The tracker and refinement
come second. These two units must shrink before either image can close.

## Placement

The short-hop image failed in legalisation after 56 minutes:

```
Info: overlap: COMB=13.2%, FF=2.5%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 62867 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The long-hop image placed. The static placer and its legalisation took
about 45 minutes and the annealing refinement another 33 minutes (1,985 s).
nextpnr's estimate after placement, before routing:

```
Info: Max frequency for clock               '$glbnet$core_clk': 41.56 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock          '$glbnet$shell.eth_clk': 49.70 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock        '$glbnet$shell.sdram_clk': 53.61 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock          '$glbnet$shell.bus_clk': 73.34 MHz (PASS at 50.00 MHz)
```

| Clock | Target MHz | Estimate after placement MHz |
|---|---:|---:|
| core_clk | 75 | 41.56 |
| eth_clk | 125 | 49.70 |
| sdram_clk | 133.33 | 53.61 |
| bus_clk | 50 | 73.34 |
| adc0_clk | 50 | 142.21 |
| adc1_clk | 50 | 167.59 |
| ref_clk | 25 | 141.66 |
| qspi_sck | 50 | 124.42 |

At 99 % of the LUT sites the placer had to spread units far apart. The
Ethernet and SDRAM clocks were already short of their targets when the MAC
and the capture engine were timed alone, and in the full image they lose
much more. The same estimate put two crossings above their
bounds: `core_clk` to `sdram_clk` at 11.31 ns (bound 7.5 ns) and `bus_clk` to
`core_clk` at 8.62 ns (bound 7.5 ns). It also showed crossings out of
`ref_clk` into every domain, which are the domain resets entering their
`reset_sync`, so these were added to the crossing table with a bound of one
period of the released domain.

Routing had 301,469 arcs to route. After 80 minutes router1 still had about
150,000 arcs with overuse, so no routed figures, hold result or bitstream
are recorded here.

## Not checked

No routed clock frequency, setup or hold figure, routed crossing delay or
bitstream was obtained from this run for either image. The RTL was
still changing while the run went on, so the unit split above will move with
the next synthesis.

## Long-hop at commit 460cf33

The same run on a clean clone of commit `460cf33` (the RTL of `cdc19d1`, with
the tracker restart registered locally and the gain shift split) gave:

| Clock | Target MHz | b1fb8f0 | 460cf33 |
|---|---:|---:|---:|
| core_clk | 75.00 | 61.01 | 58.07 |
| eth_clk | 125.00 | 115.53 | 102.18 |
| sdram_clk | 133.33 | 88.13 | 103.52 |
| bus_clk | 50.00 | 95.83 | 94.19 |

No hold violation, all 26 crossings inside their bounds, 51,075 LUTs. The
restart nets have left the worst core path, which now starts at a
configuration register of the core register block (`timing_kp_shift`, 6.36 ns
of routing from (88,35) to (119,80)) and ends in the timing loop of chain 0.
Such registers change only while the loops are idle, so the next step is to
register them locally in each unit or to prove them quasi-static with a
testbench assertion. The seed was not varied, and the spread between these
two runs on the Ethernet clock (115.5 against 102.2 MHz, with no change in
the Ethernet logic) shows how much of each figure is placement noise.

## Both images at commit c1aff35

Commit c1aff35 adds the carry trim of `runs/carry-trim.md` and changes no RTL
against 6c9970f. Both images were placed with the static placer on seed 1 from
a clean clone, with `--timing-allow-fail` as before.

The short-hop image, routed with the flow's router2, did not converge. Its
overuse fell to 653 wires at iteration 31 and then rose again, to 2,201 at
iteration 59, when the run was stopped. A run with the router2 congestion
heat map on the netlist of the previous commit (carry outputs trimmed, carry
inputs not) stalled near 3,400 wires. Its map put the congestion in the middle
of the die, around x = 40 to 80 and y = 32 to 72, and its most congested nets
were those of the equalizer path filters (`core.equalizer.filter.g_path[*]`,
the regressor and tap nets that feed the 48 short-hop filter multipliers),
the shell register bus and the timing loop of chain 1.

The same placement routed with router1 in 1,637 s, with no hold violation and
all 26 crossings inside their bounds. This is the first routed short-hop
image. The long-hop image routed with router2 in 62 iterations.

| Clock | Target MHz | Long-hop, router2 | Short-hop, router1 |
|---|---:|---:|---:|
| core_clk | 75.00 | 59.39 | 73.09 |
| eth_clk | 125.00 | 111.02 | 137.04 |
| sdram_clk | 133.33 | 93.14 | 117.12 |
| bus_clk | 50.00 | 91.30 | 104.64 |
| adc0_clk / adc1_clk | 50 / 100 | 141.08 / 145.56 | 166.03 / 158.60 |
| LUTs (TRELLIS_COMB, limit 46,500) | | 46,751 | 48,432 |
| Multipliers, block RAMs | | 88, 61 | 132, 61 |
| Crossings inside bound | | 25 of 26 | 26 of 26 |

In the long-hop image the crossing from `core_clk` to `sdram_clk` routed at
7.51 ns against its bound of 7.5 ns, which fails the crossing check. Both
images share the worst core path. It starts at the free count of the
deframer's merge FIFO (`core.link.merge.fifo_1.free`), compares it into
`core.link.room`, and crosses the die to the deframer control
(`core.link.control`), 6.80 ns of routing in the long-hop image and 3.37 ns in
the short-hop image:

```
Info:    routing  6.80  13.28 Net core.link.room[1] (22,69) -> (92,8)
Info:      setup  0.00  16.84 ...
Info:    routing  3.37  9.46 Net core.link.room[1] (61,11) -> (73,53)
Info:      setup  0.00  13.68 Source core.link.control.start_counter_TRELLIS_FF_Q_6.CE
```

The worst SDRAM paths run from the capture engine's record handshake
(`shell.capture.record_offered`, `held_valid_next`) into the record FIFO, and
the worst Ethernet path of the long-hop image from the MAC frame store's
`issue_pointer` into its ready logic. In the short-hop placement of this run
timing recovery filled the right half and the bottom of the die, and the ADC
capture units sat near the middle rather than at the left and right banks,
because no region held them yet. Its picture was replaced by that of the run
at be96989 below.

### Router choice

The long-hop placement above was routed again with router1 (548 s). On the
same placements router1 gave the faster result in both images, and it routed
the short-hop placement that router2 could not, so the flow now uses router1.

| Clock | Long-hop router2 | Long-hop router1 | Short-hop router1 |
|---|---:|---:|---:|
| core_clk | 59.39 | 63.83 | 73.09 |
| eth_clk | 111.02 | 128.77 | 137.04 |
| sdram_clk | 93.14 | 105.92 | 117.12 |
| bus_clk | 91.30 | 111.48 | 104.64 |
| Crossings inside bound | 25 of 26 | 26 of 26 | 26 of 26 |

Neither router was run on a second seed, so part of each difference can be
placement noise of the router. No hold violation was reported in any of the
three runs.

## Both images at commit be96989

Commit be96989 holds the shell floorplan and its fixed placement, the
pipelined core controls and settings, the smaller timing recovery, the loop
delay of 5 and 9 symbols, and the carry trim. Both images were placed and
routed from a clean clone with the flow's settings (static placer, router1,
floorplan pre-place) on seed 1, still with `--timing-allow-fail` in this
first run. Every clock met its target, so the flag made no difference.

| Clock | Target MHz | Long-hop | Short-hop |
|---|---:|---:|---:|
| core_clk | 75.00 | 87.90 | 84.81 |
| eth_clk | 125.00 | 170.77 | 168.44 |
| sdram_clk | 133.33 | 155.04 | 157.65 |
| bus_clk | 50.00 | 98.64 | 98.64 |
| adc0_clk / adc1_clk | 50 / 100 | 151.54 / 153.92 | 155.40 / 150.01 |
| qspi_sck | 50.00 | 149.70 | 158.63 |
| LUTs (TRELLIS_COMB, limit 46,500) | | 39,711 | 41,034 |
| Flip-flops | | 34,157 | 37,550 |
| Multipliers, block RAMs | | 88, 61 | 132, 61 |
| Placement (SA refinement), routing | | 442 s, 470 s | 248 s, 1,176 s |

No hold violation was reported and all 26 crossings routed inside their
bounds in both images. The worst core paths are now in the deframer's merge
FIFO and the alignment buffer, with 1.5 to 2 ns of slack:

```
long-hop   Info: 3.12 ns logic, 8.26 ns routing     core.align.chain[1].buffer.read_next
short-hop  Info:    routing  4.66  11.49 Net core.link.merge.fifo_1.bank[0].fetch (14,8) -> (98,22)
```

The placement of the short-hop image is `runs/img/pnr-first-short.png`
(timing recovery green, tracker blue, equalizer yellow, deframer orange,
monitors purple, capture engine cyan, host port lime, MAC magenta, ADC capture
red). The shell now sits in its regions: the MAC at the upper left, the
capture engine along the top, the host port at the upper right and the ADC
capture units at the left and right edges.
