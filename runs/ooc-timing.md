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

## Area cut to the estimate

The requirements estimate 2,500 (long-hop) and 3,500 (short-hop) LUTs per
chain, and `tr_chain` packed to 7,109 and 9,169 comb cells. The figures
below come from each part synthesized alone (`synth_ecp5 -nowidelut`,
flattened), with unread carry outputs trimmed as in the image flow and then
packed (`nextpnr-ecp5 --out-of-context --pack-only`). The comb count is the
LUT4s, two per CCU2C, six per DPR16X4, and two for the feed-in cell that
nextpnr puts ahead of every carry chain with a constant carry-in.

| Part | Long-hop before | Long-hop after | Short-hop before | Short-hop after |
|---|---:|---:|---:|---:|
| `hdr_corr` | 3,044 | 1,599 | 3,044 | 1,599 |
| `mf_rrc` | 1,483 | 1,199 | 2,793 | 2,217 |
| `tr_loop` without lanes | 1,601 | 882 | 1,500 | 1,096 |
| `tr_interp` lanes (423 and 275 per axis) | 846 | 550 | 1,692 | 1,100 |
| `tr_chain` | 7,109 | 4,354 | 9,169 | 6,165 |
| carry chains of `tr_chain` with a feed-in cell | 343 | 240 | 437 | 331 |

The changes, largest first:

1. The correlator is now in direct form. The window keeps the sum, the
   difference and the magnitude of the last 48 quantized symbols in
   flip-flops, and the positions are sorted into four groups by the quarter
   turns between the two streams' references. One registered tree per group
   and part gives the stream 0 sums, and the two correlations follow from
   them with 12 more adders, so 100 adders replace the 192 chain elements.
   The arithmetic is unchanged. The hit now comes 16 clocks after the symbol
   that follows the peak instead of 10.
2. The products of the matched filter drop their 6 lowest bits before the
   sum (`MF_DROP`), and a bias of one LSB of the shortened sum restores the
   mean (`MF_BIAS`). This changes the arithmetic, so the model and the
   specification changed with it. The extra noise is 0.04 LSB^2 at the
   output. The taps and their self-ISI of -52.2 dB are unchanged
   (`scripts/gen_params.py`: `matched filter products drop 6 LSBs, bias 1,
   peak output 3614`).
3. The interpolator drops its four 18-bit saturations, which cannot act
   while its samples stay within the filter's peak of 3,614, and folds each
   product rounding into the following sum. `tr_interp` keeps the
   saturations when its `PEAK` parameter says they can act.
4. The loop filter shifts the detector output with one bit below the LSB
   and adds that bit as the carry of the next sum, which removes the
   rounding adders. In the long-hop image symbols are two clocks apart at
   least, so one shifter serves both gains on consecutive clocks.
5. The issued samples are picked from the registered window a clock after
   the issue, so the 160 sample multiplexers have two inputs instead of
   four, and every symbol leaves a clock later. The integrator, the
   position, the symbol counters and the applied loop output lost their
   asynchronous reset and are cleared synchronously on restart and once
   after reset.

A transposed filter chain that skips the zero LSBs of each term was tried
and gave no change, because Yosys already leaves those bits out.

Both images placed and routed out of context at 100 MHz with the image
flow's settings (`make ooc UNIT=tr_chain`, synthesis with `-noflatten`):

| Variant | Comb cells | FF | Multipliers | Fmax, seeds 1 / 2 (MHz) |
|---|---:|---:|---:|---|
| long-hop | 4,828 | 5,513 | 8 | 109.90 / 105.82 |
| short-hop | 6,798 | 7,573 | 14 | 109.87 / 112.49 |

The comb counts are higher than in the table above because the hierarchy is
kept. Three netlists failed on the way. The first short-hop one failed on
seed 1:

```
ERROR: Max frequency for clock 'clk': 94.77 MHz (FAIL at 100.00 MHz)
       Source loop.issue ... Sink loop.history.0.2$DPRAM_COMB3.B ... Sink loop.applied (1.92 ns logic, 8.64 ns routing)
```

The loop reads the history at the slot of the next symbol and at the one
after it, so that the issue decision only has to select. Yosys had merged
both reads of the one memory into a single RAM port and selected its address
with the issue decision, which put the RAM read into the issue path. The
short-hop loop now keeps a copy of the history per read (6 more DPR16X4). The
long-hop loop issues every second clock at most and keeps one copy. The
second netlist passed seed 1 at 102.29 MHz and failed seed 2:

```
ERROR: Max frequency for clock 'clk': 94.70 MHz (FAIL at 100.00 MHz)
       Source loop.integrator ... loop_out sum and saturation ... copy_same bypass ... Sink loop.applied
       (3.35 ns logic, 7.21 ns routing)
```

The loop output went from the proportional sum and its saturation through the
bypass of the history straight into the register that the issue logic reads.
It is now registered first. The loop then takes 18 clocks from the issue of
a symbol to the write of its output, and 16 symbols take at least 21.8 clocks
at 110 % of the short-hop rate, so the loop delay of 16 symbols still costs
no throughput.

The long-hop netlist then passed seed 1 at 110.25 MHz and failed seed 2:

```
ERROR: Max frequency for clock 'clk': 88.04 MHz (FAIL at 100.00 MHz)
       Source correlator settle flag ... wipe ... quantized_valid ... Sink correlator.window_sum[0] CE
       (0.88 ns logic, 10.48 ns routing)
```

The clear of the correlator window came from the restart input, and Yosys
joined it with the shift enable in a LUT ahead of the CE of all 672 window
flip-flops. The window now clears a clock after the restart, from a register
of its own, and the shift enable is a register that already includes the
clear, so both nets start at a flip-flop. No symbol reaches the window within
three clocks of a restart, so the late clear changes no value.

After both fixes the worst paths are sums of the loop filter and of the
correlator metric:

```
long-hop  seed 1  Info: Max frequency for clock 'clk': 109.90 MHz (PASS at 100.00 MHz)
                  ... Sink loop.loop_out (3.20 ns logic, 5.89 ns routing)
long-hop  seed 2  Info: Max frequency for clock 'clk': 105.82 MHz (PASS at 100.00 MHz)
                  ... Sink correlator.magnitude_0 (3.08 ns logic, 6.37 ns routing)
short-hop seed 1  Info: Max frequency for clock 'clk': 109.87 MHz (PASS at 100.00 MHz)
                  ... Sink loop.integrator (3.52 ns logic, 5.58 ns routing)
short-hop seed 2  Info: Max frequency for clock 'clk': 112.49 MHz (PASS at 100.00 MHz)
                  ... Sink loop.integrator (3.33 ns logic, 5.56 ns routing)
```

One short-hop run between the two fixes passed seed 2 at 105.11 MHz with
the restart clear of the filter chains as its worst path (1.02 ns logic,
8.49 ns routing). That clear has the same shape as the one of the correlator
and was left as it is.

The unit testbench now stops the input 400 clocks before the end and then
requires that every symbol and hit of the model has left the RTL, instead of
allowing up to 40 symbols and one hit in flight. With the input running to
the end the new check fails as it should (`27 symbols and 0 hits in
flight`). The bench passed in both variants after every step above, and on
the final RTL it gives `timing units: 817665 passed, 0 failed`, with the
threshold sweep of the new filter at 80 and 96 (`36 passed, 0 failed`). With
the planted fault of the monitor it gives `817643 passed, 22 failed`.

With the rest of the core as it stood at the time of these runs, the images
pack to 39,827 (long-hop) and 41,150 (short-hop) comb cells in `make
util-long` and `make util-short`, where both chains of timing recovery count
7,730 and 10,920 LUTs by the synthesis figures.

Not run: the make ber implementation loss with the new filter arithmetic
(the noise figure above is arithmetic only), seeds beyond 2, and the place
and route of the whole images. The chain is still 1.74 (long-hop) and 1.76
(short-hop) times the estimate.

## Open points

The estimate of 2,500 (long-hop) and 3,500 (short-hop) LUTs per chain is not
met. After the cut above, the correlator is the largest part in the long-hop
image and the filter in the short-hop image, which keeps two chains per axis
because it must take a word per clock. The correlator trees could serve both
parts on alternate clocks in the long-hop image, at the cost of a multiplexer
per window bit, and this was not tried. The threshold times the energy still
takes seven adders, because the multipliers of the chain are all in use.

The mutation row that targets the old filter's centre tap no longer matches
a line of `mf_rrc.sv`. An equivalent fault in the new filter (the sign of the tap 0
term reversed in the output stage) was planted in a copy of `rtl/core` and
run with `RTL_DIR` and 20,000 cycles. The bench failed in both variants
(`timing units: 64906 passed, 151673 failed`), but the row has to be
redrawn. The threshold sweep fails as it should at a threshold of 64
(`0 passed, 18 failed`).

These runs are out of context. They say nothing about placement next to the
rest of the core, and the hold figures were not examined.
