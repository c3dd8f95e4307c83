# Out-of-context timing of the o-MOMS-type interpolator

The cubic interpolator of timing recovery changed from Catmull-Rom to an
o-MOMS-type kernel in v = mu - 1/2, with its prefilter folded into the
matched-filter taps. It keeps three multipliers per lane. This run times the
per-chain front end (`tr_chain`) alone, before and after the change, with

```
make ooc UNIT=tr_chain VARIANT=<long|short> SEED=<n> OOC_DIR=<folder per run>
```

at a 100 MHz target. "Before" is commit 751961f, "after" is 66fff42. Comb and
FF counts are those of the nextpnr utilisation report of seed 1.

| Variant | Comb before | Comb after | FF before | FF after | Multipliers | Fmax before, seed 1 (MHz) | Fmax after, seeds 1 / 2 (MHz) |
|---|---:|---:|---:|---:|---:|---:|---|
| long-hop | 4,838 | 5,110 | 5,544 | 5,640 | 8 | 130.3 | 124.3 / 127.3 |
| short-hop | 6,810 | 7,222 | 7,604 | 7,784 | 14 | 130.4 | 107.9 / 108.0 |

```
Info: Max frequency for clock 'clk': 107.93 MHz (PASS at 100.00 MHz)   short-hop, seed 1
Info: Max frequency for clock 'clk': 107.98 MHz (PASS at 100.00 MHz)   short-hop, seed 2
```

Both variants stay above the 100 MHz target, which leaves the third of margin
over the 75 MHz core clock. The new kernel costs 272 comb cells per chain in
the long-hop image and 412 in the short-hop image. The packed short-hop image
of `make test` at 66fff42 has 46,234 LUTs against the 46,500 limit (45,602 at
the release 44ed9ad), and the long-hop image 44,764 (44,295). The short-hop
image therefore keeps only 266 LUTs of room, so any later change to it must
pay its area back.
