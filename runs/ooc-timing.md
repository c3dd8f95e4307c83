# Out-of-context timing of the timing units

These runs time the per-chain front end (`tr_chain`: matched filter, timing
recovery and header correlator), the chain alignment (`align_pace`) and the
link monitor (`mon_link`) alone on the LFE5U-85F, CABGA554, speed grade 7, at
a 100 MHz target. Each unit was synthesized and placed with

```
yosys -p "read_slang --top <unit> [-G SHORT_HOP=1] <rtl/core files>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --json <unit>.json --placer static --freq 100 --seed <n>
```

with the seeds run side by side. LUTs are the `TRELLIS_COMB` count of the
nextpnr utilisation report, which counts each half of a carry cell, and each
Fmax is the final post-route figure of one seed.

Out of context, nextpnr does not time paths that start at an input port. The
inputs of `tr_chain` come from registers inside the unit's own logic at the
first stage, but those of `align_pace` and `mon_link` feed logic directly, so
these two were timed inside a wrapper (kept in the build directory, not in the
repository) that registers every input and output. Their FF counts include the
wrapper registers.

## Results

| Unit | Variant | LUTs | FFs | LUT RAM cells | EBR | Multipliers | Fmax, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|---|
| `tr_chain` | long-hop | 11,898 | 10,257 | 22 | 0 | 8 | 111.5 / 117.7 / 113.8 |
| `tr_chain` | short-hop | 12,657 | 11,074 | 22 | 0 | 14 | 106.7 / 117.1 / 116.9 |
| `align_pace` in wrapper | long-hop | 931 | 1,108 | 0 | 4 | 0 | 111.2 / 114.9 |
| `align_pace` in wrapper | short-hop | 926 | 1,104 | 0 | 4 | 0 | 115.1 / 117.1 |
| `mon_link` in wrapper | both | 1,083 | 1,284 | 0 | 1 | 4 | 134.7 / 147.8 |

Yosys cell counts of the parts of `tr_chain`:

| Part | Variant | LUT4 | CCU2C | FF | Multipliers |
|---|---|---|---|---|---|
| `mf_rrc` | both | 115 | 1,992 | 4,858 | 0 |
| `tr_loop` | long-hop | 1,479 | 422 | 2,001 | 8 |
| `tr_loop` | short-hop | 1,719 | 652 | 2,818 | 14 |
| `hdr_corr` | both | 1,083 | 1,048 | 3,318 | 0 |

The core holds two `tr_chain`, one `align_pace` and two `mon_link`. The
multiplier use is 2 x 8 + 8 = 24 (long-hop) and 2 x 14 + 8 = 36 (short-hop),
inside the budgets of the specification (16 / 28 for timing recovery, 8 for the
monitors). The EBR use is 4 + 2 x 1 = 6.

## Causes and fixes

The first synthesis of the short-hop `tr_chain` held 22 multipliers instead of
14. Yosys had mapped the constant factors 3 and 5 of the interpolator
coefficients to MULT18X18D. They are now written as shifts and adds.

The matched filter first summed its 48 non-adjacent-form terms per output in a
flat tree, 26 bits wide at every node, with a register after every second
level. Yosys merged each pair of levels into a carry-save tree of LUTs and
inverted every negative term in a LUT. The tree now registers every level,
orders the terms by digit weight so that the low bits of the lower-weight
child pass through without an adder, and keeps each node's sign with its
leftmost term, so subtraction replaces the inverters. The correlator got the
same treatment, with positive and negative terms in separate trees and the
energy kept as a running sum.

| Part, short-hop | Before | After |
|---|---|---|
| `mf_rrc` | 4,155 LUT4, 1,324 CCU2C, 3,374 FF | 115 LUT4, 1,992 CCU2C, 4,858 FF |
| `hdr_corr` | 2,988 LUT4, 668 CCU2C, 2,008 FF | 1,083 LUT4, 1,048 CCU2C, 3,318 FF |
| `tr_chain` | 9,067 LUT4, 2,587 CCU2C, 7,658 FF, 22 multipliers | 2,941 LUT4, 3,701 CCU2C, 11,074 FF, 14 multipliers |

The first place and route then showed these paths:

```
align_pace   ERROR: Max frequency for clock 'clk': 86.51 MHz (FAIL at 100.00 MHz)
             Source chain[1].buffer.read_next ... Sink chain[0].buffer.memory.0.1_ADA9
mon_link     ERROR: Max frequency for clock 'clk': 85.06 MHz (FAIL at 100.00 MHz)
             Source histogram.0.0.DOB0 ... Sink histogram.0.0_DIA10
tr_chain     ERROR: Max frequency for clock 'clk': 49.39 MHz (FAIL at 100.00 MHz)
             Source correlator.energy ... Sink correlator.threshold_energy
```

In `align_pace` the buffer occupancy came from a pointer subtraction that fed
the overflow test, the flush and the block RAM read address in one cycle. The
buffer now keeps its occupancy and readable count in registers, and the skip
to the frame start is measured one cycle before it is applied. In `mon_link`
the histogram read data went through the increment straight back into the
block RAM. The read data and the new count are now registered, the three
updates that the read can miss are forwarded from a short history, and the
bins are compared a cycle ahead. The frame and block sums are rounded one
cycle after the last addition. In `hdr_corr` the threshold times the energy
was a chain of eight adds, now three stages, and the quantizer now rounds,
saturates and takes the magnitude in stages of their own.

With those fixed, `tr_chain` was limited by the timing loop (67 to 92 MHz over
three rounds). The issue decision selected the loop-filter history entry that
fed the position adder, the word buffer behind the filter was read
asynchronously into the issue logic, the interpolator formed its coefficients
from the sample window in one cycle, and the issue decision drove the enables
of the 176 bits that hold the issued samples. The history is now read a cycle
ahead for both candidate slots, the next positions are summed from registers
only, the word buffer has a registered head, the interpolator registers its
points and forms the coefficients in two steps, and the issued samples are
loaded every cycle that the lanes do not need them.

| Unit | Variant | Fmax before (MHz) | Fmax after (MHz) |
|---|---|---|---|
| `align_pace` | long-hop | 88.5 / 86.6 | 111.2 / 114.9 |
| `align_pace` | short-hop | 89.7 / 86.5 | 115.1 / 117.1 |
| `mon_link` | both | 86.3 / 85.1 | 134.7 / 147.8 |
| `tr_chain` | long-hop | 52.0 / 51.5 | 111.5 / 117.7 / 113.8 |
| `tr_chain` | short-hop | 50.4 / 49.4 | 106.7 / 117.1 / 116.9 |

The "before" figures of `align_pace` and `mon_link` come from runs without the
wrapper, which hid the paths from their inputs, so they flatter the first
design. The unit testbench (`tb/unit_timing/run.sh`) was run after every
change and stayed bit-exact against the model.

## Open points

The LUT count of one `tr_chain` is about four times the estimate of the
requirements (2,500 / 3,500 LUTs per chain). The matched filter (33 taps of 12
bits, two samples per clock, four real filters) and the correlator (four
48-term sums per symbol) account for most of it. A shorter filter or fewer
coefficient bits would cut the filter in proportion. Each `tr_chain` also
holds about 10,000 FFs, mostly pipeline registers of the two adder trees.

These runs are out of context. They say nothing about placement next to the
rest of the core, and the hold figures were not examined.
