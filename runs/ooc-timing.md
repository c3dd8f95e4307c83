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

## Area cut

The first full-size images did not fit, and `tr_chain` was the largest single
item at 11,902 (long-hop) and 12,657 (short-hop) comb cells. The packer log
shows the cause of the gap between the Yosys LUT count and the comb count:

```
base_mf_rrc_0:  Total LUT4s 4099 (115 logic, 3984 carry)   3814 FFs paired with LUTs of 4858
                TRELLIS_COMB 5141
```

Every flip-flop that is not fed by a LUT or carry cell of its own slice takes
a comb cell, unless a LUT with an unregistered output leaves a slot free. In
the filter almost every adder output is registered, so the 1,044 unpaired
flip-flops (the 816-bit delay line and the bits that passed through each tree
level) each cost a comb cell. A delay line in flip-flops is therefore not free.

Three changes were made, each checked with `tb/unit_timing/run.sh` in both
variants.

1. The matched filter taps are now at most two non-adjacent-form digits each
   (10-bit coefficients, 29 digits over the 17 distinct taps instead of 48).
   `scripts/gen_params.py` reports `matched filter 33 taps, 10-bit
   coefficients, 29 digits, shift 9, self-ISI -52.2 dB`, against -50.0 dB
   before. The gain at the Nyquist peak moves from 0.967 to 0.990.
2. The filter is a transposed chain fed by one adder per odd factor
   (3, 5, 7, 9, 33), so it has no delay line. The long-hop filter runs both
   samples of a word through one chain on consecutive clocks, and `tr_chain`
   takes at most one word per two clocks there (50 % above the nominal rate
   and the 10 % headroom rule). The chain registers have no asynchronous
   reset and are cleared through their LSR by `restart` or by a flag that
   reset sets, so the clear costs no LUT.
3. The header correlator is a transposed chain per correlation, with the
   departing magnitude read from a 48-entry ring in distributed RAM, and its
   input is reduced to 4 bits per axis (`sat4(rshr(x, 6))` instead of
   `sat5(rshr(x, 5))`). A first build with chains one bit too narrow
   overflowed at the first element when both axes were at -8, and the
   short-hop bench caught it as a hit metric of 713 against the model's 777.

Comb cells after packing (`nextpnr-ecp5 --pack-only` on each part synthesized
alone, `synth_ecp5 -nowidelut`):

| Part | Variant | Before | After |
|---|---|---:|---:|
| `mf_rrc` | long-hop | 5,141 | 1,627 |
| `mf_rrc` | short-hop | 5,141 | 3,077 |
| `hdr_corr` | both | 4,049 | 3,468 |
| `tr_loop` | long-hop | 2,529 | 2,529 (unchanged) |
| `tr_loop` | short-hop | 3,322 | 3,322 (unchanged) |

Whole `tr_chain`, placed and routed out of context at 100 MHz:

| Variant | Comb before | Comb after | FF before | FF after | Multipliers | Fmax after (MHz) |
|---|---:|---:|---:|---:|---:|---|
| long-hop | 11,902 | 7,765 | 10,257 | 5,989 | 8 | 123.4 / 112.6 |
| short-hop | 12,657 | 10,013 | 11,074 | 7,924 | 14 | 105.7 / 107.1 |

Fmax is given for seeds 1 and 2. An intermediate short-hop netlist (the new
filter with the 5-bit correlator chains) failed on seed 1:

```
ERROR: Max frequency for clock 'clk': 92.53 MHz (FAIL at 100.00 MHz)
       Source loop.issue ... Sink loop.history.0.4_DO_3 ... (2.12 ns logic, 8.68 ns routing)
```

The path is the issue decision of the timing loop, which the area work did
not touch, and it is mostly routing. The final netlist passes on both seeds,
but with 5.7 MHz of margin in the short-hop image this path remains the one
to watch in context.

The header threshold sweep was run again with the model
(`tb/unit_timing/hdr_sweep.cpp`, two channel draws, 3, 10 and 28 dB Es/N0,
250, 500 and 1,000 LSB RMS, ten frames each, the first two for settling).

| Threshold | Result |
|---|---|
| 64 | every case finds the header, with 10 to 31 hits instead of 8 |
| 80, 96 | exactly one hit per frame in every case |
| 112 | headers missed at 1,000 LSB RMS on the second channel, and at 500 LSB RMS and 3 dB |
| 128 | headers missed in most cases on the second channel |

The earlier sweep used one channel draw, on which 112 still passed. The
second draw shows the same limit with the 5-bit input and the new filter, so
the narrower range comes from the channel and not from the 4-bit input. A
3-bit input (`sat3(rshr(x, 7))`) gave a second hit in a frame at 80 and was
dropped, and the sign of each axis alone held a single threshold (128) and
missed headers one step above it.

## Open points

The target of about 5,000 comb cells per `tr_chain` is not met. The timing
loop was not changed and is now the second largest part. Its interpolator
delay lines (mu, base sample and c1 over up to six stages per lane) and the
multiplier output registers are unpaired flip-flops. The short-hop filter
keeps two chains per axis because it must take a word per clock. The
correlator chains take 1,153 carry cells, and a coarser input did not keep
the detection reliable.

The mutation row that targets the old filter's centre tap no longer matches
a line of `mf_rrc.sv`. An equivalent fault in the new filter (the sign of the tap 0
term reversed in the output stage) was planted in a copy of `rtl/core` and
run with `RTL_DIR` and 20,000 cycles. The bench failed in both variants
(`timing units: 64906 passed, 151673 failed`), but the row has to be
redrawn. The threshold sweep fails as it should at a threshold of 64
(`0 passed, 18 failed`).

These runs are out of context. They say nothing about placement next to the
rest of the core, and the hold figures were not examined.
