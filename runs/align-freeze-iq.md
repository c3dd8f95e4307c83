# Alignment range, timing-loop freeze and I/Q commit

Three edge cases of the receive chains were specified and tested on top of
commit 3d7bbc4: chains skewed beyond what the alignment absorbs, the exact
symbols that a timing-loop freeze covers, and a host update of the I/Q
correction while samples flow. The runs below used Verilator 5.046 with at
most four jobs, first on a copy of 3d7bbc4 with these changes alone, and the
last ones on the working tree, which by then also held unfinished tracker and
testbench changes of other work. Figures differ between the two only where
the tracker changes the link bytes.

## Timing-loop freeze

`tr_loop` sampled `freeze` where the detector output of a symbol reaches the
loop filter, about 14 clocks after the symbol was issued and well after the
model had processed the word. The model applies `freeze` to the symbols of
the word that it is given, so the first and last frozen symbol differed. The
freeze level is now written into a 16-entry ring beside each accepted word,
read with the word from the buffer behind the matched filter, and carried
with every symbol that the word yields to the detector. The cost is one
16 x 1 distributed RAM, a 4-bit pointer and 16 flip-flops per chain, none of
them on the issue path.

`tb/unit_timing` now drives `freeze` on both chains in windows of 1 to 250
clocks that start and end at every phase of the input words, tells the model
the level of each accepted word, and compares the loop integrator after
every symbol besides the samples. With the RTL of 3d7bbc4 (`RTL_DIR` on a
copy with the old `tr_chain.sv` and `tr_loop.sv`) the bench fails at once:

```
FAIL loop integrator chain 1: model -217 (0xffffffffffffff27), RTL -14 (0xfffffffffffffff2)
68555 passed, 427350 failed
127700 passed, 365287 failed
```

| Bench, default length | Long-hop | Short-hop |
|---|---|---|
| RTL of 3d7bbc4 | 68,555 passed, 427,350 failed | 127,700 passed, 365,287 failed |
| Changed RTL | 495,929 passed, 0 failed | 492,988 passed, 0 failed |

With the skew runs added, `make unit-timing` passed 1,826,435 checks and
failed none, on the copy and on the working tree.

In the top-level cases `adc_restart` and `adc_restarts` a probe bound into
`rx_core` now requires both loop integrators to hold their value in every
frozen clock from 256 clocks after the freeze began (`timing_frozen_*`). They
held over 13,615, 5,365 and 7,858 clocks (long-hop) and 13,610, 5,360 and
7,852 clocks (short-hop) with no change. With the freeze tag removed from the
detector in a planted copy, `adc_restart` long-hop failed as it should:

```
FAIL long/adc_restart timing_frozen_after_adc0_restart integrators held over 13615 and 13615 frozen clocks, 0 and 3935 changes
```

## Alignment range

A first sweep of `tb/unit_timing` with one chain delayed by N symbols (with
the bench's long input stalls still on, which shift the chains against each
other by up to about 100 symbols) showed a fault beyond the range. While the
alignment judged a header pair it stopped trimming, a buffer could leave that
pause at 257 or 258 symbols, and the trim, which acted only at exactly 256,
never acted again. The buffer then grew until the alignment paired a frame
start hundreds of symbols deep and overflowed (long-hop, 220 symbols):

```
DEBUG    align at cycle 34958 pending_start 12293 5319 head 12282 4886 occ 256 488
DEBUG overflow 01 at cycle 35583, occupancy 512 280 aligned 1
```

The trim now also acts above 256, one symbol per clock. The debug lines came
from a temporary print that is not kept. The sweep after the fix started
chain 0 N symbols later in the stream, with words at 108 % of the nominal
rate and no long stalls, restart or scheduled realign:

| Skew (symbols) | Long-hop | Short-hop |
|---|---|---|
| 150, 180, 184, 188 | paired | paired |
| 192 | paired, a re-pairing 194 apart after a timing slip did not | paired |
| 196, 198 | paired | never paired |
| 200 to 260 | never paired | never paired |

In every run the `unpaired` pulses of the RTL equal the model's count.

The specification states 184 symbols as the range and 208 as the point from
which the chains never pair. The unit bench now runs 184 and 232 on both
images besides its default run.

The top-level bench got the scenario key `chain_skew` and the fault
`chain_delay`, which delay one chain in the channel model, so the model
receiver sees the same samples. Results:

| Case (last run, working tree) | Long-hop | Short-hop |
|---|---|---|
| `chain_skew_limit` (184 symbols, strict) | 17 of 17, 20,346 link bytes and 19,587 records equal to the model | 17 of 17, 20,361 bytes and 20,894 records |
| `chain_skew_past` (96, 232 for 3 ms, 96) | 14 of 14: 25 unpaired pairs, 2 time-outs, 30 frames with good FCS, all sent frames, relock 614 us after the return | 14 of 14: 64 unpaired pairs, 3 time-outs, 31 frames, relock 283 us after the return |
| `adc_restart`, `adc_restarts` | 13 of 13, 17 of 17 | 13 of 13, 17 of 17 |

The first run of `chain_skew_past` moved the skew at frame 5, before the
power-on lock, and read the registers after the skew had already returned,
so `frame_lock_power-on` and `no_alignment_past_limit` failed (STATUS
0x0066005f). The step moved to frame 10 and the span to 3 ms. With the
`unpaired` pulse removed in a planted copy, the flag check failed and the
others passed:

```
FAIL long/chain_skew_past unpaired_flag_past_limit IRQ_FLAGS 0000004f, 0 unpaired header pairs in 3000 us
```

A skew close to a whole frame, which pairs neighbouring frames, was not run.

## I/Q commit

A write of an I/Q register toggled the crossing at once, so a set of four
writes applied in four steps, and `iq_correct` took the DC values one stage
before the multiplier coefficients, so a word could mix two sets. The
registers now only store, `IQ_COMMIT` (0x028) hands the stored sets over as
one bundle, and the first pipeline stage takes the multiplier coefficients
with the DC values (32 flip-flops per chain).

`tb/unit_iq` drives `shell_regs` and both `adc_chain` units (50 and 100 MHz
ADC clocks, random output stalls), makes 48 random updates with accesses
400 ns apart, and checks every corrected word against the old and the new
committed set. Planted copies:

| RTL | every_word_one_set | set_from_commit |
|---|---|---|
| changed | 6,174 and 12,350 words, all with one committed set | pass |
| `shell_regs` and `iq_correct` of 3d7bbc4 | 9,057 words fit no committed set | 27 words with a set before its commit |
| `iq_correct` of 3d7bbc4 only | 34 words mix two sets | pass |
| `shell_regs` of 3d7bbc4 only | 9,057 words fit no committed set | 27 words early |

`make unit-iq` passed its 5 checks on the working tree as well.

The shell changed, so the shell placement file must be generated again.
Synthesis, place and route, the out-of-context timing of `tr_chain` and the
full top-level bench were not run for these changes. `make lint-long` and
`make lint-short` were clean on the copy. On the working tree they stop at a
warning in `trk_fast.sv` of the tracker work, and none in the files changed
here.
