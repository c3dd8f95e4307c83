# Out-of-context timing of the equalizer and tracker

The unit `eq_tracker` (path filters, LMS, in-loop rotators, phase detectors,
projection, loop filters, NCOs and refinement) was synthesized and placed
alone at full size for both variants. The target was 100 MHz, a third above
the 75 MHz core clock. The RTL of every netlist below passed the unit
testbench in both variants (47,986 checks per variant, 0 failed), and the
model was changed with it where the arithmetic moved.

```
yosys -p "read_slang -G SHORT_HOP=<0|1> --top eq_tracker \
    -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v \
    rtl/core/rx_params_pkg.sv rtl/core/eq_mult.sv rtl/core/qam_slice.sv rtl/core/trk_sincos.sv \
    rtl/core/trk_sign_product.sv rtl/core/trk_rotate.sv rtl/core/eq_filter.sv rtl/core/trk_loop.sv \
    rtl/core/trk_refine.sv rtl/core/eq_tracker.sv; synth_ecp5 -nowidelut -top eq_tracker -json eq_tracker.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --json eq_tracker.json \
    --freq 100 --placer static --router router2 --seed <n> --report report.json
```

The `-v` library is needed since the multipliers are instantiated as
MULT18X18D. Up to six runs shared the machine with other jobs, so the run
times below are wall-clock times under load.

## Hand-over RTL

The sign-product fix of the previous record was routed first. It did not
change the picture. The critical paths were plain multiplier paths whose
fabric registers had been placed far from the MULT18X18D, and the long-hop
coefficient select of the shared path-filter multipliers, which fans out to
576 multiplexer bits.

```
Info:   clk-to-q  0.46  0.46 Source loop.g_rot[1].rotate.c_TRELLIS_FF_Q_11.Q
Info:    routing  6.12  6.58 Net loop.g_rot[1].rotate.c[11] (8,32) -> (97,34)
Info:      logic  3.50  10.08 Source loop.g_rot[1].rotate.c_MULT18X18D_B9_1.P3
Info:    routing  6.06  16.14 Net loop.g_rot[1].rotate.c_MULT18X18D_B9_1_P9[3] (97,34) -> (45,35)
ERROR: Max frequency for clock 'clk': 61.97 MHz (FAIL at 100.00 MHz)
```

## Multiplier registers

Yosys never moves registers into a MULT18X18D, so every product of the unit
now goes through `eq_mult`, which instantiates the block with its input and
output registers (a behavioural model stands in for simulation). The path
filters load their regressor and a copy of each tap straight into the block.

The same change brought in the projection of the four detector outputs and
the smoother of two 8-symbol sums (K = 7). The projection needs one stage,
which was first found by leaving the rotated path outputs unregistered before
the stream sum. That put a 37-bit and a 20-bit adder behind the multiplier
output and gave the new worst path (64.7 and 68.2 MHz short-hop). The
long-hop runs of this netlist failed in the router, because the cascade
inputs SRIA and SRIB had been tied to ground, and only the neighbouring block
can drive them.

```
ERROR: Failed to route arc 6.0 of net '$PACKER_GND_NET', from X11/Y60/F0_SLICE to X13/Y58/JSRIB9_MULT18.
```

## Detector multipliers without an output register

The rotated path outputs were registered again. The stage for the projection
now comes from the detector multipliers, which take the error straight into
their input registers and leave out the output register, so the products
and their difference share one clock. The LMS signs arrive a clock later
through this, so the long-hop LMS delay was raised from 6 to 7 symbols. The
same netlist took three smaller fixes: the long-hop path filters swap the
regressor halves in the fabric register instead of selecting the coefficient
in front of the multiplier (which removes the 576-bit select), the short-hop
image lost its phase bypass because its loop is always a clock early, and the
symbol bits for the monitor are sliced from the registered decision a clock
later. The worst path then ran from the slicer through the error subtraction
into the detector multiplier inputs.

```
Info:    routing  1.71  10.14 Net loop.diff_re[13] (3,41) -> (3,57)
Info:    routing  4.72  15.07 Net loop.em_re[13] (3,57) -> (69,58)
Info:      setup  0.06  15.13 Source loop.g_detect[3].mult_b.mult.A13
```

The error is now formed without waiting for the decision. Inside the outer
levels only the bits below the decision step differ, and only the quadrature
axis of an odd order can lie outside, so the error is one masked subtraction
and a select. The decision order and its constants are registered a clock
ahead. The LMS increments take their four sign combinations from registers
filled as the history shifts.

## Sign read and saturation

The next worst paths were the LMS sign read (the 16-entry sign store select
and its fan-out to every tap) and the saturating tap accumulator in front of
the multiplier tap copy. The signs are now read as the symbol enters, a clock
ahead of their use, which uses one of the spare clocks. The saturation of the
tap accumulators, path outputs, stream sums, detector outputs and integrators
now tests the sign bits instead of comparing with a limit, which takes the
compare chains out of the paths (CCU2C 4,051 to 3,375 long-hop).

```
Info:   clk-to-q  0.46  0.46 Source filter.slot_0_TRELLIS_FF_Q_3.Q
Info:    routing  6.40  13.84 Net filter.delta_im[2]_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_C[0] (60,39) -> (66,27)
Info:      setup  0.00  18.68 Source filter.delta_im[3]_TRELLIS_FF_Q_18.DI
ERROR: Max frequency for clock 'clk': 53.53 MHz (FAIL at 100.00 MHz)
```

## Monitor bits

In three of the six runs of that netlist the worst path was the slicing of
the symbol bits, which only the monitor takes. The bits are now sliced from
the point two stages down the monitor delay line and registered once more
before the output, so the monitor ports keep their timing.

```
Info:   clk-to-q  0.46  0.46 Source loop.point_im_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  11.73 Source loop.mon_b[0]_TRELLIS_FF_Q_20.DI
ERROR: Max frequency for clock 'clk': 85.27 MHz (FAIL at 100.00 MHz)
```

## Area

The unit took 24,176 (long-hop) and 22,922 (short-hop) comb cells, against
an aim of 15,000. A per-name count of the flattened netlist pointed at four
consumers: the clear logic of data registers that had both an asynchronous
reset and a `restart` clear, the multiplexers that read the phase queue at a
moving slot, the LMS increments (four precomputed variants per tap and a
4:1 select), and the LMS sign products, which were about 1,000 LUT4 of
shift-and-add terms. The changes below keep every value, so the model is
unchanged, and each netlist passed the unit testbench in both variants.

- Data registers that `restart` clears now use a synchronous clear
  (`restart` or `rst_n` low) on the LSR input and no asynchronous reset.
  Valid bits, counters and flags keep the asynchronous reset.
- The phase queue is held in three distributed-RAM copies, one per read, with
  a written flag per slot. The rotator operands are read a clock ahead into a
  register, with the phase written in that clock passed through, so the
  short-hop rotator operands now start from a register. The long-hop
  same-clock bypass stays.
- The LMS keeps only the sum and difference of the regressor parts. A
  negative increment is kept inverted and its carry enters the accumulator,
  and the tap load is skipped for a symbol without update, whose increment is
  zero.
- The LMS sign products are read from 8 DP16KD tables (1,024 products of a
  6-bit error and a 4-bit table value, two reads per block). The block
  address register takes the place of the quantized error register, so the
  latency is unchanged.
- The sign store, the side information of each symbol (now written once by
  slot instead of travelling down a 25-bit pipeline) and the refinement store
  (5 DP16KD) moved into RAM. Yosys had emulated read-before-write on the
  store with about 300 flip-flops and comparators, which `no_rw_check`
  removes, because the read slot never meets the write slot.
- The monitor delay line is in 7 DP16KD, and the symbol bits are sliced from
  the registered decision and follow in flip-flops.
- The detector error is one subtraction of the masked box value from a
  minuend chosen a clock ahead, both zero when the symbol does not update.
- In the long-hop image the pair adders and the stream sums read the held real
  parts of the shared multipliers directly, without a copy register.

One measurement contradicts what was expected from the packer. Removing 712
flip-flops that were fed only by other flip-flops (the long-hop copy
registers) changed the placed comb count by 3 cells (17,543 to 17,540), so a
plain flip-flop delay line costs no comb cell in these runs. The regressor
history and the moving-sum histories, first moved into distributed RAM, were
therefore put back into flip-flops with the synchronous clear, which saved 84
RAMs (about 500 comb cells) and the fill logic. The comb count follows LUT4 +
2 CCU2C + 6 DPR16X4 plus about 1,000 cells in every run.

The first routed netlists read the monitor line and the refinement store
straight from the block RAM into logic (the symbol slicer and the quadrant
fold). The DP16KD output without its register takes 4.85 ns, and Yosys always
maps it without the output register, so both are now read a clock early and
registered in the fabric.

```
Info:   clk-to-q  4.85  4.85 Source refine.store_mem.0.0.DOA2
Info:    routing  4.14 16.76 Net refine.g_rot[0].rotate.a_re[16] (57,69) -> (27,34)
ERROR: Max frequency for clock 'clk': 59.44 MHz (FAIL at 100.00 MHz)
```

Every later run failed on the loop gain stage of path 11, which forms the
update of path 11 from the gains of the other three paths. That combination
was added after the monitor-bits runs, and the repository head, routed here
unchanged on seed 1, fails on the same stage (63.48 and 62.31 MHz). Its
saturation compared the 26-bit sum with the limits, which Yosys mapped as a
compare ahead of the LSR input of `u_p` and `u_i`. It now tests the three top
bits of the sum, as the other saturations do, which gave 72.14 and 73.46 MHz
on the same seed (69.14 and 71.95 MHz on seed 2). The stage is still the worst
path in three of the four runs. The fourth (short-hop, seed 2) fails on the
saturation of the path filter outputs (`filter.pair_re` to `filter.p`, again
through the LSR input). Every run of the final netlist is below the 75 MHz
core clock out of context.

```
Info:   clk-to-q  0.46  0.46 Source loop.project[0]_TRELLIS_FF_Q.Q
Info:    routing  0.80 15.40 Net loop.u_i[3]_TRELLIS_FF_Q_LSR
Info:      setup  0.36 15.75 Source loop.u_i[3]_TRELLIS_FF_Q_6.LSR
ERROR: Max frequency for clock 'clk': 63.48 MHz (FAIL at 100.00 MHz)

Info:   clk-to-q  0.46  0.46 Source loop.project[1]_TRELLIS_FF_Q.Q
Info:      setup  0.00 13.86 Source loop.u_p[3]_TRELLIS_FF_Q_17.DI
Info: 3.04 ns logic, 10.82 ns routing
ERROR: Max frequency for clock 'clk': 72.14 MHz (FAIL at 100.00 MHz)
```

The device figures of the monitor-bits netlist and of the final netlist are
below. Fmax is per seed.

| Figure | Long-hop before | Long-hop after | Short-hop before | Short-hop after |
|---|---|---|---|---|
| COMB cells | 24,176 | 16,688 | 22,922 | 14,445 |
| Flip-flops | 13,996 | 11,424 | 13,346 | 10,686 |
| DP16KD | 8 | 28 | 8 | 28 |
| DPR16X4 (RAMW cells) | 80 | 87 | 80 | 87 |
| MULT18X18D | 56 | 56 | 88 | 88 |
| Fmax, seed 1 (MHz) | 85.14 | 72.14 | 79.17 | 73.46 |
| Fmax, seed 2 (MHz) | 83.30 | 69.14 | 79.76 | 71.95 |
| Fmax, seed 3 (MHz) | 80.97 | not run | 79.94 | not run |

The before column predates the path-11 combination, which by itself brought
seed 1 down to 63.48 (long-hop) and 62.31 MHz (short-hop), so the Fmax rows
compare two different loops. The unit bench passes on the final netlist in
both variants (47,986 checks each, phase ready 0 clocks ahead long-hop and
1 clock short-hop, LMS signs 1 clock spare), and fails with `+plant=1`.

## Path-11 gain stage and restart

The loop gain stage of path 11 shifted each projected output by `kp` or `ki`
(up to five multiplexer levels), saturated it, and added the three gains of
paths 01, 10 and 00 with two carry chains before the final saturation, all in
one clock. The arithmetic is kept exactly, so the model is unchanged. The
shift is now split across two stages. The projection stage registers a copy
of each output already shifted by the multiple of four of `kp` and by the
multiple of eight of `ki`, and the gain stage shifts by the rest and tests
the overflow with a mask for the rest only. Because the shift is arithmetic,
both the result and the overflow test are those of the single shift. The
three gains of the path-11 sum go through one carry-save level, which leaves
one carry chain. A new `kp` or `ki` now takes effect two clocks after it is
written, which the rule of changing the gains only while idle already covers.

The first routed runs of this netlist moved the worst path into the
projection stage itself (long-hop seed 1 and short-hop seed 2), which now
ends in the coarse shifter. In short-hop seed 1 it stayed in the gain stage
through the overflow mask of `ki`, and long-hop seed 2 failed on the
rotator operand select named in the monitor-bits runs.

```
Info:   clk-to-q  0.46  0.46 Source loop.detect[1]_TRELLIS_FF_Q_13.Q
Info:    routing  1.38 13.23 Net loop.project_p[1]_TRELLIS_FF_Q_DI_LUT4_Z_22_D[1] (47,13) -> (44,7)
Info:      setup  0.00 13.56 Source loop.project_p[1]_TRELLIS_FF_Q_21.DI
ERROR: Max frequency for clock 'clk': 73.76 MHz (FAIL at 100.00 MHz)
```

A variant with a single coarse level (`kp[3]` and `ki[4]`) was routed too.
With the merged restart of the next paragraph it reached 66.72 and 68.04 MHz
long-hop, limited by the restart. With separate restart copies it reached
65.50 and 74.96 MHz long-hop and 74.76 and 72.39 MHz short-hop, with the gain
stage again the worst path through the overflow masks. It was not kept.

In the routed long-hop image the worst core path was the equalizer restart
from the acquisition sequencer (0.67 ns logic, 16.69 ns routing). The
sequencer now also gives the decode of that restart a clock ahead
(`tracker_restart_next`), and the equalizer registers it beside each of the
path filters, the loop and the refinement, so every clear acts on the same
clock as before. Yosys merged three identical copies into one flip-flop,
which put the shared clear net on the worst path of both runs of the
single-level variant.

```
Info:   clk-to-q  0.46  0.46 Source restart_filter_TRELLIS_FF_Q.Q
Info:    routing  7.90 12.32 Net filter.clear (26,32) -> (4,18)
Info:      setup  0.00 14.99 Source refine.sum_2[3]_TRELLIS_FF_Q_4.CE
ERROR: Max frequency for clock 'clk': 66.72 MHz (FAIL at 100.00 MHz)
```

The copies now differ in their reset style (asynchronous, synchronous and
none), which Yosys cannot merge. The training enable and freeze were left
alone. Both are sampled into the side information of each symbol as it
enters, and freeze also gates the sign read, so each drives only a few
cells.

The final netlist has both changes and three separate restart flip-flops.
No restart or gain-stage path is among the worst paths of its runs. Every
run now fails in the projection stage, from the detector registers through
the sum of four, the projection adder and the coarse shifter into
`project_p` or `project_i`.

```
Info:   clk-to-q  0.46  0.46 Source loop.detect[0]_TRELLIS_FF_Q_15.Q
Info:    routing  1.30 13.51 Net loop.project_p[0]_TRELLIS_FF_Q_DI[2] (48,65) -> (47,69)
Info:      setup  0.00 13.84 Source loop.project_p[0]_TRELLIS_FF_Q_1.DI
Info: 3.33 ns logic, 10.51 ns routing
ERROR: Max frequency for clock 'clk': 72.23 MHz (FAIL at 100.00 MHz)
```

The table gives the routed Fmax of the same two seeds. The before column is
the sign-bit saturation netlist of the table below.

| Variant | Seed | Before (MHz) | Two-level coarse shift (MHz) | Final (MHz) |
|---|---|---|---|---|
| long-hop | 1 | 72.14 | 73.76 | 72.23 |
| long-hop | 2 | 69.14 | 74.43 | 76.17 |
| short-hop | 1 | 73.46 | 77.14 | 74.71 |
| short-hop | 2 | 71.95 | 70.54 | 69.81 |

The unit testbench now has a section that sets the largest coarse shifts
(`kp` 13, `ki` 27) and then no shift at all, and it fails unless a gain and
the path-11 sum reach their limits at least once. The limits are reached in
few symbols (5 and 1 long-hop, 3 and 4 short-hop). Both variants pass (55,972
checks each, phase ready 0 clocks ahead long-hop and 1 short-hop, LMS signs
1 clock spare). Forcing the carry-in of the path-11 sum to zero made 54,621
checks fail, and leaving out the new section made the saturation check fail.
The testbench now keeps the input idle for one more clock after a restart,
because the restart takes effect a clock later at the unit ports.

The sequencer and frame testbenches pass (257 checks). The top-level clean
link case passes in both images (17 checks each), and a probe bound to the
equalizer in a scratch copy of the tree showed the clear and the first
symbol after it (index 0) at the same simulation time before and after the
change (658,253 ns and 658,266 ns long-hop, 329,383 ns and 329,396 ns
short-hop). The short-hop comparison was made before the restart copies got
their different reset styles, and the long-hop one both before and after.

## Figures

Fmax is the routed figure of nextpnr at the 100 MHz target. LUT4, CCU2C, FF
and MULT18X18D are from the Yosys statistics, the COMB figure (LUT4 plus both
halves of each CCU2C) is from the nextpnr report. Every netlist up to the
monitor bits uses 8 DP16KD, and the later ones use 20 to 29.

| Run | Variant | Seed | Router | Fmax (MHz) | Time (s) | LUT4 | CCU2C | FF | MULT18X18D | Loop latency |
|---|---|---|---|---|---|---|---|---|---|---|
| hand-over | long-hop | 1 | router2 | 63.28 | 1,323 | 17,192 | 3,986 | 18,822 | 56 | 10 |
| hand-over | long-hop | 2 | router1 | 80.13 | 2,726 | 17,192 | 3,986 | 18,822 | 56 | 10 |
| hand-over | short-hop | 1 | router2 | 61.97 | 1,251 | 17,286 | 3,418 | 18,824 | 88 | 9 |
| hand-over | short-hop | 2 | router1 | 79.29 | 1,498 | 17,286 | 3,418 | 18,824 | 88 | 9 |
| multiplier registers | long-hop | 1, 2 | router2 | router failed | | 14,693 | 4,059 | 13,651 | 56 | 10 |
| multiplier registers | short-hop | 1 | router2 | 64.69 | 935 | 14,756 | 3,498 | 13,276 | 88 | 9 |
| multiplier registers | short-hop | 2 | router2 | 68.17 | 1,112 | 14,756 | 3,498 | 13,276 | 88 | 9 |
| detector stage | long-hop | 1 | router2 | 71.83 | 496 | 14,640 | 4,124 | 13,517 | 56 | 10 |
| detector stage | long-hop | 2 | router2 | 78.95 | 585 | 14,640 | 4,124 | 13,517 | 56 | 10 |
| detector stage | short-hop | 1 | router2 | 66.09 | 598 | 14,783 | 3,560 | 13,013 | 88 | 9 |
| detector stage | short-hop | 2 | router2 | 74.21 | 630 | 14,783 | 3,560 | 13,013 | 88 | 9 |
| fast error | long-hop | 1 | router2 | 53.53 | 671 | 15,905 | 4,051 | 14,019 | 56 | 10 |
| fast error | long-hop | 2 | router2 | 64.20 | 621 | 15,905 | 4,051 | 14,019 | 56 | 10 |
| fast error | long-hop | 3 | router2 | 67.89 | 532 | 15,905 | 4,051 | 14,019 | 56 | 10 |
| fast error | short-hop | 2 | router2 | 76.15 | 694 | 15,768 | 3,522 | 13,369 | 88 | 9 |
| fast error | short-hop | 3 | router2 | 73.81 | 708 | 15,768 | 3,522 | 13,369 | 88 | 9 |
| sign read, saturation | long-hop | 1 | router2 | 77.14 | 660 | 15,831 | 3,375 | 14,028 | 56 | 10 |
| sign read, saturation | long-hop | 2 | router2 | 82.14 | 654 | 15,831 | 3,375 | 14,028 | 56 | 10 |
| sign read, saturation | long-hop | 3 | router2 | 79.39 | 602 | 15,831 | 3,375 | 14,028 | 56 | 10 |
| sign read, saturation | short-hop | 1 | router2 | 85.27 | 823 | 15,718 | 2,878 | 13,378 | 88 | 9 |
| sign read, saturation | short-hop | 2 | router2 | 76.84 | 698 | 15,718 | 2,878 | 13,378 | 88 | 9 |
| sign read, saturation | short-hop | 3 | router2 | 83.06 | 913 | 15,718 | 2,878 | 13,378 | 88 | 9 |
| monitor bits | long-hop | 1 | router2 | 85.14 | 587 | 15,840 | 3,371 | 13,996 | 56 | 10 |
| monitor bits | long-hop | 2 | router2 | 83.30 | 612 | 15,840 | 3,371 | 13,996 | 56 | 10 |
| monitor bits | long-hop | 3 | router2 | 80.97 | 578 | 15,840 | 3,371 | 13,996 | 56 | 10 |
| monitor bits | short-hop | 1 | router2 | 79.17 | 523 | 15,700 | 2,877 | 13,346 | 88 | 9 |
| monitor bits | short-hop | 2 | router2 | 79.76 | 699 | 15,700 | 2,877 | 13,346 | 88 | 9 |
| monitor bits | short-hop | 3 | router2 | 79.94 | 674 | 15,700 | 2,877 | 13,346 | 88 | 9 |
| RAM stores, synchronous clears | long-hop | 1, 2 | router2 | stopped | | 11,211 | 3,392 | 10,358 | 56 | 10 |
| RAM stores, synchronous clears | short-hop | 1 | router2 | 59.39 | 563 | 9,668 | 2,899 | 8,141 | 88 | 9 |
| RAM stores, synchronous clears | short-hop | 2 | router2 | 56.44 | 553 | 9,668 | 2,899 | 8,141 | 88 | 9 |
| sign tables, side information, error minuend | long-hop | 1 | router2 | 67.14 | 373 | 8,783 | 3,322 | 9,181 | 56 | 10 |
| sign tables, side information, error minuend | short-hop | 1 | router2 | 59.44 | 419 | 7,579 | 2,859 | 7,091 | 88 | 9 |
| sign tables, side information, error minuend | short-hop | 2 | router2 | 60.27 | 389 | 7,579 | 2,859 | 7,091 | 88 | 9 |
| block RAM read registered | long-hop | 1 | router2 | 62.99 | 541 | 8,783 | 3,322 | 8,886 | 56 | 10 |
| block RAM read registered | short-hop | 1 | router2 | 61.95 | 425 | 7,568 | 2,859 | 7,508 | 88 | 9 |
| histories in flip-flops | long-hop | 1 | router2 | 65.92 | 457 | 8,427 | 3,323 | 11,424 | 56 | 10 |
| histories in flip-flops | short-hop | 1 | router2 | 65.63 | 460 | 7,196 | 2,862 | 10,686 | 88 | 9 |
| repository head (path-11 combination) | long-hop | 1 | router2 | 63.48 | 741 | 15,847 | 3,395 | 13,996 | 56 | 10 |
| repository head (path-11 combination) | short-hop | 1 | router2 | 62.31 | 785 | 15,720 | 2,898 | 13,346 | 88 | 9 |
| sign-bit saturation of path 11 | long-hop | 1 | router2 | 72.14 | 450 | 8,418 | 3,327 | 11,424 | 56 | 10 |
| sign-bit saturation of path 11 | short-hop | 1 | router2 | 73.46 | 481 | 7,217 | 2,864 | 10,686 | 88 | 9 |
| sign-bit saturation of path 11 | long-hop | 2 | router2 | 69.14 | 538 | 8,418 | 3,327 | 11,424 | 56 | 10 |
| sign-bit saturation of path 11 | short-hop | 2 | router2 | 71.95 | 667 | 7,217 | 2,864 | 10,686 | 88 | 9 |
| two-level coarse shift, carry-save path 11 | long-hop | 1 | router2 | 73.76 | 413 | 8,279 | 3,294 | 11,578 | 56 | 10 |
| two-level coarse shift, carry-save path 11 | long-hop | 2 | router2 | 74.43 | 447 | 8,279 | 3,294 | 11,578 | 56 | 10 |
| two-level coarse shift, carry-save path 11 | short-hop | 1 | router2 | 77.14 | 711 | 7,043 | 2,831 | 10,840 | 88 | 9 |
| two-level coarse shift, carry-save path 11 | short-hop | 2 | router2 | 70.54 | 688 | 7,043 | 2,831 | 10,840 | 88 | 9 |
| one-level coarse shift, merged restart copies | long-hop | 1 | router2 | 66.72 | 401 | 8,312 | 3,317 | 11,596 | 56 | 10 |
| one-level coarse shift, merged restart copies | long-hop | 2 | router2 | 68.04 | 395 | 8,312 | 3,317 | 11,596 | 56 | 10 |
| two-level coarse shift, restart copies | long-hop | 1 | router2 | 72.23 | 286 | 8,264 | 3,287 | 11,580 | 56 | 10 |
| two-level coarse shift, restart copies | long-hop | 2 | router2 | 76.17 | 353 | 8,264 | 3,287 | 11,580 | 56 | 10 |
| two-level coarse shift, restart copies | short-hop | 1 | router2 | 74.71 | 297 | 7,042 | 2,831 | 10,842 | 88 | 9 |
| two-level coarse shift, restart copies | short-hop | 2 | router2 | 69.81 | 383 | 7,042 | 2,831 | 10,842 | 88 | 9 |
| one-level coarse shift, restart copies | long-hop | 1 | router2 | 65.50 | 384 | 8,354 | 3,311 | 11,598 | 56 | 10 |
| one-level coarse shift, restart copies | long-hop | 2 | router2 | 74.96 | 350 | 8,354 | 3,311 | 11,598 | 56 | 10 |
| one-level coarse shift, restart copies | short-hop | 1 | router2 | 74.76 | 358 | 7,146 | 2,855 | 10,860 | 88 | 9 |
| one-level coarse shift, restart copies | short-hop | 2 | router2 | 72.39 | 437 | 7,146 | 2,855 | 10,860 | 88 | 9 |

The loop latency is in clocks from the rotator load to the phase being ready
for symbol n + D, as the unit testbench measures it. Only the hand-over rows
are without the projection. The short-hop run on seed 1 of the fast-error
netlist was stopped during routing to free a core, so it has no figure.

The monitor-bits netlist is the last one before the area work. Its slowest
paths are the rotator operand select from the phase queue in all three
short-hop runs
(79.2 to 79.9 MHz), and in the long-hop runs the error into the detector
multiplier inputs (85.1 MHz) and the saturation of the path filter outputs
(81.0 and 83.3 MHz).

```
Info:   clk-to-q  0.46  0.46 Source filter.slot_pipe[5]_TRELLIS_FF_Q.Q
Info:    routing  2.73  3.19 Net p_slot[0] (62,71) -> (52,83)
Info:    routing  2.99  12.57 Net loop.g_rot[1].rotate.a_im[17] (78,79) -> (87,58)
Info:      setup  0.06  12.63 Source loop.g_rot[1].rotate.g_parallel.mult_ic.mult.A17
Info: 1.56 ns logic, 11.07 ns routing
ERROR: Max frequency for clock 'clk': 79.17 MHz (FAIL at 100.00 MHz)
```

In the device report of its long-hop and short-hop runs the unit takes
24,176 and 22,922 of 83,640 COMB cells, 13,996 and 13,346 flip-flops, 56 and
88 of 156 MULT18X18D, 8 of 208 DP16KD and 80 of 10,455 RAMW cells.

## Router1 and router2

On the hand-over netlist router2 was quicker in both variants: 1,251 s
against 1,498 s short-hop and 1,323 s against 2,726 s long-hop. The Fmax of
the two routers cannot be compared from these runs, because they ran on
different seeds, and the seed alone moves Fmax by up to 15 MHz on one netlist
and router. Router2 was used for every later run.

## Open points

The unit misses the 100 MHz target in every run, and no netlist meets the
75 MHz core clock out of context on every seed. The loop gain stage of path 11
is no longer the worst path. Its place is taken by the projection stage, the
sum of the four detector outputs, the projection adder and the coarse gain
shifter, which now ends in `project_p` and `project_i`. The sum of four could
go through a carry-save level as the path-11 sum does, or the coarse shift
could move back to the gain stage for `kp` only, but neither was tried. The
long-hop loop still has no clock to spare. The saturation of the path filter
outputs and the long-hop rotator operand select, named in the earlier runs,
remain within a few MHz of these paths.

The restart copies were checked out of context only. Whether the restart
leaves the worst paths of the full image needs the next full place and
route. Inside the refinement the restart still drives, through one LUT, the
clock enable of the moving-sum histories (several hundred flip-flops), and
that net spans the unit.

The comb count reached 14,445 (short-hop) but not 15,000 (long-hop, 16,688).
The largest remaining consumers in the long-hop netlist, by an estimate from
the RTL and not measured, are the tap accumulators with their saturation and
restart load, the ten loop gain shifters and the quadrant folds of the eight
rotators.

The seed moves Fmax by up to 15 MHz on one netlist, and only two or three
seeds were run per netlist, so the differences between netlists in the table
are not all caused by the RTL.

No place and route was run on the integrated core. The top-level testbench was
run on the final RTL with the clean link case only (17 checks passed per
image). The cascade inputs of the multiplier blocks are left unconnected,
which makes the elaboration warn once per input bit and instance. Hold timing
was not checked, because these nextpnr runs print no hold analysis.

## Loop delay of 5 and 9 symbols

The repository head was routed again on two seeds per image as the starting
point. Note that `make ooc UNIT=eq_tracker VARIANT=long` builds the short-hop
image, because the target passes `-G SHORT_HOP=1` for the short variant only
and the parameter of `eq_tracker` defaults to the short-hop image (its
statistics show 88 MULT18X18D). The two long-hop runs of the make target were
stopped, and every run below used the same synthesis and nextpnr commands as
the target with `-G SHORT_HOP=0` or `-G SHORT_HOP=1` given, one synthesis per
netlist and one nextpnr process per seed. The flow's carry trim
(`scripts/trim_carry.py`) was applied to every netlist from v1 on, and the
older `trim_carry_out.py` to the head.

The head failed on the gain stage of path 11 in the long-hop image (both
seeds) and on the projection stage in the short-hop image, as in the record
above. Both stages sit in the tracker loop, which had no clock to spare (10 of
10 clocks long-hop, 9 of 10 short-hop with the operands read a clock ahead).

```
Info:   clk-to-q  0.46  0.46 Source loop.project_i[1]_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  13.64 Source loop.u_i[3]_TRELLIS_FF_Q_17.DI
Info: 3.04 ns logic, 10.60 ns routing
ERROR: Max frequency for clock 'clk': 73.32 MHz (FAIL at 100.00 MHz)

Info:   clk-to-q  0.46  0.46 Source loop.detect[1]_TRELLIS_FF_Q_25.Q
Info:      setup  0.00  13.97 Source loop.project_i[2]_TRELLIS_FF_Q_29.DI
Info: 3.39 ns logic, 10.57 ns routing
ERROR: Max frequency for clock 'clk': 71.59 MHz (FAIL at 100.00 MHz)
```

D was raised by one symbol in each image, to 5 (long-hop) and 9 (short-hop).
The densest pacing then takes 12 clocks for D symbols in both images, against
10 before. The loop now takes 11 clocks in both images, and the rotator
operands are always read a clock ahead, which also removes the long-hop bypass
from the table block RAM straight into the rotator multipliers. The clocks
were spent as follows.

- The projection is split into the common part and the projected outputs
  with the coarse shift (both images).
- The detector products are registered in the MULT18X18D (short-hop). The
  long-hop image has no clock left for this, because its shared rotator
  products take one.

D is no longer a power of two, so the phase queue has 16 slots and each phase
is written under the slot of the symbol that takes it. The model now indexes
its queue by the symbol count since the restart modulo D, which gives the
same values as before at D = 4 and 8.

Each later netlist fixed the worst paths of the one before, without a further
clock and without a change to the model.

| Netlist | Change | Worst path of its runs |
|---|---|---|
| v1 | D = 5 and 9, the two splits above, NCO sum through one carry-save level, tap terms of the path filters through carry-save levels, refinement table and store outputs registered again before the rotators | fine shift of `ki` into the path-11 sum (long seed 1), restart clear of the path filter inputs, 9.67 ns of routing on `filter.clear` (long seed 2) |
| v2 | overflow test of the whole gain shift moved to the projection stage, coarse shift of `ki` by multiples of four, restart clears only on the registers read before they are overwritten, initial taps loaded one path per clock, moving-sum histories masked instead of cleared | slicing of the monitor symbol bits (all three runs) |
| v3 | monitor bits from the decided point in two steps without an adder, slicer clamp by bit tests instead of compares, NCO enable folded into the carry-save terms | fine shift setting into the path-11 sum (three runs), operand select of the rotators (long seed 2) |
| v4 | a copy of the fine shift setting per path | LMS error quantization into the address of the sign-product block RAM (both runs) |
| v5 | LMS error clamp by bit tests, with its shift and mask registered a clock ahead | see below |

```
v3, long-hop seed 1
Info:   clk-to-q  0.46  0.46 Source loop.shift_p_gain_TRELLIS_FF_Q.Q
Info:    routing  2.56  3.02 Net loop.shift_p_gain[0] (26,30) -> (26,18)
Info:      setup  0.00 11.41 Source loop.u_p[3]_TRELLIS_FF_Q_7.DI
Info: 2.73 ns logic, 8.68 ns routing
ERROR: Max frequency for clock 'clk': 87.63 MHz (FAIL at 100.00 MHz)

v3, long-hop seed 2
Info:   clk-to-q  0.46  0.46 Source loop.target_slot_TRELLIS_FF_Q_2.Q
Info:      setup  0.00 12.08 Source loop.entry_ahead[1]_TRELLIS_FF_Q_9.DI
Info: 1.08 ns logic, 10.99 ns routing
ERROR: Max frequency for clock 'clk': 82.79 MHz (FAIL at 100.00 MHz)
```

Yosys merges identical registers, so the copies of the fine shift setting are
chained, each a clock behind the one before, and a new `kp` or `ki` has taken
effect in every path four clocks after it is written. The rule of changing
the gains only while the input is idle covers this.

The routed Fmax per seed is below (MHz, 100 MHz target). "Stopped" runs were
ended during routing to keep to four processes, or because the next netlist
had replaced theirs.

| Netlist | Long-hop seed 1 | Long-hop seed 2 | Short-hop seed 1 | Short-hop seed 2 |
|---|---|---|---|---|
| head, D = 4 and 8 | 73.32 | 73.52 | stopped | 71.59 |
| v1 | 73.50 | 73.51 | stopped | not run |
| v2 | 81.30 | 72.48 | 81.68 | not run |
| v3 | 87.63 | 82.79 | 86.52 | 85.11 |
| v4 | 82.52 | stopped | 86.01 | stopped |
| v5 | 85.22 | 84.80 | 84.52 | 92.34 |

| Figure | Long-hop head | Long-hop v5 | Short-hop head | Short-hop v5 |
|---|---|---|---|---|
| COMB cells | 16,680 | 16,833 | 14,456 | 14,785 |
| Flip-flops | 11,643 | 11,863 | 10,892 | 11,140 |
| MULT18X18D | 56 | 56 | 88 | 88 |
| DP16KD | 28 | 28 | 28 | 28 |
| RAMW cells | 87 | 88 | 87 | 88 |
| D (symbols) | 4 | 5 | 8 | 9 |
| Loop latency (clocks) | 10 | 11 | 9 | 11 |
| Phase ready before use (clocks) | 0 | 1 | 1 | 1 |

The final netlist (v5) clears 75 MHz on every seed by at least 9.5 MHz and
misses 100 MHz on every seed. It has no single worst stage left. Its runs end
in the NCO, where the valid bit of the stage gates the phase terms ahead of
the table address (long-hop seed 1), and in the LMS tap accumulator of a path
filter, whose next value is loaded into the tap copy of the multiplier
(short-hop seed 1). Every such path has 2.0 to 2.7 ns of logic and 8 to 10 ns
of routing, and the paths named for v3 and v4 follow within a few MHz.

```
v5, long-hop seed 1
Info:   clk-to-q  0.46  0.46 Source loop.mon_valid_TRELLIS_FF_Q.Q
Info:    routing  2.83  3.29 Net mon_valid (9,15) -> (9,56)
Info:      setup  0.19 11.73 Source loop.g_table[0].sincos.rom.0.0.ADB13
Info: 2.50 ns logic, 9.23 ns routing
ERROR: Max frequency for clock 'clk': 85.22 MHz (FAIL at 100.00 MHz)

v5, short-hop seed 1
Info:   clk-to-q  0.46  0.46 Source filter.negate_re_TRELLIS_FF_Q.Q
Info:      setup  0.06 11.83 Source filter.g_path[0].g_tap[1].g_parallel.mult_ir.mult.B5
Info: 2.70 ns logic, 9.13 ns routing
ERROR: Max frequency for clock 'clk': 84.52 MHz (FAIL at 100.00 MHz)
```

The second seeds end in the same NCO gate (long-hop, from the freeze bit of
the side information) and in the projection stage, from the common part
through the overflow test of the whole shift (short-hop).

```
v5, long-hop seed 2
Info:   clk-to-q  0.46  0.46 Source loop.control_nco_TRELLIS_FF_Q_1.Q
Info:      setup  0.19 11.79 Source loop.g_table[0].sincos.rom.0.0.ADB10
Info: 2.02 ns logic, 9.77 ns routing
ERROR: Max frequency for clock 'clk': 84.80 MHz (FAIL at 100.00 MHz)

v5, short-hop seed 2
Info:   clk-to-q  0.46  0.46 Source loop.common_TRELLIS_FF_Q_7.Q
Info:      setup  0.00 10.83 Source loop.over_p[0]_TRELLIS_FF_Q_5.DI
Info: 2.58 ns logic, 8.25 ns routing
ERROR: Max frequency for clock 'clk': 92.34 MHz (FAIL at 100.00 MHz)
```

The unit testbench passes on every netlist in both variants (55,972 checks
each, phase ready 1 clock ahead, LMS signs 1 clock spare, in-loop outputs 10
clocks after the rotator load in both images) and fails with `+plant=1`
(51,500 checks long-hop, 49,605 short-hop). Built with D = 4 long-hop and the
new pipeline, it reports the phase as not ready from the first symbols on,
which shows that the loop check catches a delay too short for the pipeline.
The exhaustive slicer test passes for all 16 order codes.

## Cost of the longer delay

The phase-noise study at D = 5 and 9 is in the phase-noise budget of the
specification. On the same noise, the decision-directed short-hop floor at
256-QAM and 44 dB rises from 2.4e-3 to 4.6e-3, and the long-hop 1024-QAM floor
from 8.5e-2 to 8.8e-2.

The model's end-to-end test (`rx_test`, part of `make model-test`) now fails
its short-hop case at 64-QAM, 40 dB and four 300 Hz oscillators, with 2 radio
CRC errors after lock and 2 customer frames dropped (21 passed, 3 failed). The
same model at D = 4 and 8 passes (24 passed). Over six other scenario seeds of
that case, D = 8 gave 2 CRC errors in 258 radio frames and D = 9 gave 7, so
the case was already marginal and the extra symbol makes errors about three
times as frequent. `model_test` passes (179 checks).

The top-level testbench was run once per image on the repository head with
the files of this change copied in (`JOBS=2 tb/run_top.sh long|short`). The
long-hop image gave 331 passed and 3 failed, the short-hop image 319 passed
and 3 failed. In both images the failures are the three checks of
`reset_core` that read the core `VARIANT` register. It now returns
`0x00070500` and `0x000C0901`, the new delays, and the testbench still
expects the values of D = 4 and 8 (`0x00070400` and `0x000C0801`).
`top_order_long` failed as its listed miss, and `top_order_short` passed.

Not run: `make ber` (the implementation loss table of the specification was
measured at D = 4 and 8), place and route of the full images, and any hold
analysis (these nextpnr runs print none).

Open points. Most of the remaining routing is in nets that fan out from one
register to a whole stage: the NCO enable (192 term bits), the select of the
rotator operands (232 bits from the slot compare and the written flags), the
fine shift settings and the restart into the tap loads. Each would need its
decode a clock earlier and a copy per path that Yosys does not merge.
Neither loop has a clock left at D = 5 and 9, and neither LMS branch has a
spare clock, so the tap accumulator path can only be shortened by raising
D_LMS. Only two seeds were routed per netlist, and the seed alone moved the
same netlist by up to 8 MHz (short-hop v5).

## Fast stage and delay-compensated path loop

The tracker was rebuilt with the fast stage of the phase-noise study (mode C,
all three degrees of freedom, angles of 8 bits at 2^-8 rad) and a
delay-compensated path loop at D = 6 and 11, as the equalizer and tracker
section of the specification now describes. The runs below used the same
`make ooc UNIT=eq_tracker VARIANT=<long|short> FREQ=100 SEED=<n>` as before
(router1, placer static), each in its own flow folder, at most three at a
time. Every netlist passed the unit testbench in both variants against the
model before it was routed.

The first netlist closed the fast loop in 4 clocks at dc = 2 (long-hop) and
3 (short-hop). It missed 75 MHz on both images. The worst path ran from a
slot register through the state store of the fast stage and four carry
chains into the early terms of the update.

```
4-clock loop, short-hop seed 1
Info:   clk-to-q  0.46  0.46 Source loop.slot[2]_TRELLIS_FF_Q_6.Q
Info:    routing  1.48 11.14 Net loop.fast.state_mem.0.9_DO_3_LUT4_A_Z_CCU2C_A1_S1_LUT4_D_Z_CCU2C_A1_S1[15]
ERROR: Max frequency for clock 'clk': 67.92 MHz (FAIL at 100.00 MHz)
```

Reading the stores a clock ahead, one carry-save tree per early term, and
dropping the saturation of the measurements moved the worst path into the
fast loop itself: the update with its limit and the straight path into the
correction multipliers (short-hop), and the corrected sum with the error
into the fast detector multipliers (long-hop, 13.07 ns). Registering the
angles in the fabric moved the limit and the route into the clock of the
correction products, but the corrected sum and error stayed at 13 ns, and
four more runs stayed between 74 and 80 MHz. Each of these paths had about
3 ns of logic and 9 to 10 ns of routing, half of it to and from the
multiplier blocks.

The lead's fallback was then taken: dc = 3 long-hop and 4 short-hop, with the
error in a clock of its own, so the fast loop takes 5 clocks in both images.
The path loop and the LMS branch keep their clocks, because the slicer and
the path error do not wait for that clock. The study gives the cost as a
short-hop floor of about 1.9e-5 instead of 8.6e-6.

```
5-clock loop, long-hop seed 1
Info:   clk-to-q  0.46  0.46 Source loop.mon_valid_TRELLIS_FF_Q.Q
Info:    routing  2.74  3.20 Net mon_valid
Info:      setup  0.19 11.22 Source loop.g_table[0].sincos.rom.0.0.ADB10
ERROR: Max frequency for clock 'clk': 89.09 MHz (FAIL at 100.00 MHz)

5-clock loop, short-hop seed 1
Info:   clk-to-q  0.46  0.46 Source loop.order_meas_TRELLIS_FF_Q_2.Q
Info:    routing  2.15 11.92 Net loop.f_im[17]
ERROR: Max frequency for clock 'clk': 83.44 MHz (FAIL at 100.00 MHz)

5-clock loop, short-hop seed 2
Info:   clk-to-q  0.66  0.66 Source loop.g_rot[2].rotate.g_parallel.mult_is.mult.P7
Info:      setup  3.06 11.81 Source loop.g_correct[2].mult_re.mult.A13
ERROR: Max frequency for clock 'clk': 84.65 MHz (FAIL at 100.00 MHz)
```

The three paths were taken out as follows. The NCO enables are decoded a
clock ahead into registers. The path error is formed as the difference of
the corrected and raw boxes less the fast error, so it no longer runs
through the slicer. The correction multipliers take both operands from
fabric registers, because nextpnr times the registered input of a block
whose other input is unregistered as if it ran through the multiplier (the
3.06 ns setup above).

| Netlist | Change | Long-hop seed 1 | Short-hop seed 1 | Short-hop seed 2 |
|---|---|---|---|---|
| f1 | 4-clock fast loop, dc 2 and 3 | 65.48 | 67.92 | not run |
| f2 | stores read a clock ahead, carry-save early terms, limit by bit tests | 74.90 | 73.56 | not run |
| f3 | measurements without saturation, path-11 parities at the last carry-save level | 74.69 | 79.76 | stopped |
| f4 | carrier-offset and loop-weight fixes of the design review, straight-path select decoded ahead | 76.17 | 78.54 | 78.24 |
| f5 | angles in a fabric register | stopped | stopped | not run |
| f6 | 5-clock fast loop, dc 3 and 4, error in a clock of its own | 89.09 | 83.44 | 84.65 |
| f7 | NCO enables decoded ahead, path error without the slicer, both correction operands from fabric registers | 84.60 | 80.23 | stopped |
| f8 | f7 with the path error behind the slicer again | 90.52 | stopped | 84.09 |

Runs marked stopped were ended during routing to start the next netlist,
except the short-hop seed 1 run of f8, which still had 233 arcs to route
after 850 s of router1 when this record was written.
No long-hop seed 2 was routed, because at most three runs could share the
machine.

The last netlist (f8) ends long-hop in the path-11 sum of the NCO into the
table address, and short-hop in the slicer and path error into the path
detector multipliers, with 8 to 9 ns of routing on both.

```
f8, long-hop seed 1
Info:   clk-to-q  0.46  0.46 Source loop.theta_acc[0]_TRELLIS_FF_Q_56.Q
Info:      setup  0.19 11.05 Source loop.g_table[3].sincos.rom.0.0.ADB13
Info: 3.23 ns logic, 7.81 ns routing
ERROR: Max frequency for clock 'clk': 90.52 MHz (FAIL at 100.00 MHz)

f8, short-hop seed 2
Info:   clk-to-q  0.46  0.46 Source loop.order_meas_TRELLIS_FF_Q_1.Q
Info:    routing  1.24 11.83 Net loop.f_im[13]
Info: 2.79 ns logic, 9.10 ns routing
ERROR: Max frequency for clock 'clk': 84.09 MHz (FAIL at 100.00 MHz)
```

In the device report of f8 the unit takes 23,643 (long-hop) and 21,859
(short-hop) COMB cells, 14,535 and 13,805 flip-flops, 72 and 104
MULT18X18D and 28 DP16KD, against 16,833 and 14,785 COMB cells, 11,863 and
11,140 flip-flops and 56 and 88 MULT18X18D of v5. The fast stage therefore
costs about 7,000 COMB cells, far above the 600 of the study's estimate:
three carry chains per axis for the error, the carry-save trees of the
update, the path steps and their conversion, and the wider pipeline
registers.

The unit testbench passes on f8 in both variants against the model (55,972
checks each, and 28,000 fast-stage angle sets each, compared as they enter
the correction products) and fails with `+plant=1` (11,832 and 12,813
failures). It reports the phase ready 3 clocks ahead long-hop and 1
short-hop, the LMS signs 2 and 1 clocks spare, the fast-stage angles 3 and 0
clocks ahead of their use and the path steps in the clock of their read in
both images, as the specification derives them. Lint of both images is
clean.

Not reached: 100 MHz on any run, and short-hop stays below 90 MHz. Not run:
long-hop seed 2 of any fast-stage netlist, place and route of the full
images, and any hold analysis.

## Area of the fast stage and the compensated loop

With the fast stage and the compensated path loop the short-hop image packed
to 47,954 comb cells, above the 46,500 LUTs of the requirements, and the
long-hop image to 46,325. Synthesis of the short-hop unit showed where the
tracker had grown: `trk_loop` went from 3,633 LUT4, 623 CCU2C and 86
TRELLIS_DPR16X4 to 6,526, 1,232 and 86, and `trk_fast` added 1,929 LUT4, 213
CCU2C and 59 TRELLIS_DPR16X4. Five changes cut it, and every value that the
unit computes stays the same:

- The error into the fast detectors had two more corrected sums per axis
  beside the corrected sum (less and plus the outer level, from raw sums
  offset a clock earlier) and four registered errors of a saturated box value
  per stream. It is now the box value less the outer level on the side of
  the sign, or of the known point, in one carry chain behind the registered
  corrected sum. That chain sits in the clock that the fast error has to
  itself. Eight corrected-sum adders and sixteen carry chains are gone, and
  four chains were added.
- The raw sums and path differences are scaled by 97/128 in eight
  MULT18X18D instead of eight adders. Their output registers replace the
  error-operand registers. The short-hop image now uses all 156 multipliers.
- The NCO keeps the step sums `G` of its last dc - 1 symbols instead of the
  proportional steps of the three independent paths. The sum of the steps in
  flight therefore adds dc - 1 terms per degree of freedom instead of up to
  3 (dc - 1).
- The path steps `P1` and `PF` are 18 bits wide, as the specification gives
  them, instead of 19. The path-step store loses two distributed RAMs.
- The product by 201 that takes the path steps to 2^-16 rad is formed as
  67 times 3x, with one carry-save level fewer.

All figures below are from the working tree of this run. The image figures
use the shell of the same tree, so the shell may differ from the run that
gave the figures before the change.

| Figure | Before | After |
|---|---:|---:|
| `trk_loop`, short-hop (LUT4 / CCU2C / DPR16X4) | 6,526 / 1,232 / 86 | 5,051 / 1,026 / 86 |
| `trk_fast`, short-hop | 1,929 / 213 / 59 | 1,894 / 209 / 57 |
| Unit out of context, short-hop comb cells | 21,859 (f8) | 19,810 |
| Unit out of context, long-hop comb cells | 23,643 (f8) | 21,747 |
| Short-hop image, comb cells after packing | 47,954 | 46,026 |
| Long-hop image, comb cells after packing | 46,325 | 44,520 |
| Multipliers of the unit, short-hop / long-hop | 104 / 72 | 112 / 80 |
| Out of context, short-hop seed 2 | 84.09 MHz | 83.96 MHz |
| Out of context, long-hop seed 1 | 90.52 MHz | 82.77 MHz |

```
short-hop seed 2
Info:   clk-to-q  0.46  0.46 Source loop.order_meas_TRELLIS_FF_Q_1.Q
Info:      setup  0.06 11.91 Source loop.g_detect[2].mult_b.mult.A12
Info: 2.99 ns logic, 8.92 ns routing
ERROR: Max frequency for clock 'clk': 83.96 MHz (FAIL at 100.00 MHz)
```

The short-hop worst path is the same as before, the slicer and path error
into the path detector multipliers, and its logic did not change.

The long-hop run is slower. Its worst path runs from a fast detector
multiplier, which has no output register, through the measurement sum,
neither of which changed:

```
long-hop seed 1
Info:   clk-to-q  3.45  3.45 Source loop.fast.g_detect[1].mult_diff_a.mult.P1
Info:    routing  4.16  7.61 Net loop.fast.diff_a[1]
Info:      setup  0.00 12.08 Source loop.fast.measure[0]_TRELLIS_FF_Q_68.DI
ERROR: Max frequency for clock 'clk': 82.77 MHz (FAIL at 100.00 MHz)
```

A trial that kept the 97/128 adders in the long-hop image (44,929 comb
cells after packing, 72 multipliers in the unit) was slower still, at
80.26 MHz, with the slicer and path error into the path detector multipliers
as its worst path (9.63 ns of routing). It was not kept. Both long-hop
results therefore come from placement on paths whose logic is unchanged,
and one seed each cannot separate that from the change. The 90.5 MHz of
the long-hop image before the change is not reached on this seed.

The unit testbench passed on the final RTL in both variants (55,972 checks
each, 0 failed), and lint of both images is clean. A copy of the short-hop
RTL with a planted fault in the new error (a box value below the lower
limit left unsaturated) also passed all 55,972 checks, so the testbench does
not reach a saturated box value on a symbol that updates the loops. The
saturated branches of the fast error are therefore checked only by the
arithmetic above, not by simulation.

Not run: a second seed of either image out of context, place and route of
the images, and hold analysis.

## Short-hop path error in its own clock

The short-hop path error took a clock of its own (D = 13) and the unused
phase-queue bypass was removed. `make ooc UNIT=eq_tracker FREQ=100`, seed 1:

| Commit | Image | MHz | Worst path |
|---|---|---:|---|
| e6b5b62 | short-hop | 95.72 | NCO path-11 sum into the table address (3.39 ns logic, 7.05 ns routing) |
| 878a6d6 | short-hop | 87.47 | the same NCO path-11 sum |
| 878a6d6 | long-hop | 76.20 | fast detector multiplier into the measurement sum, as before |

The slicer and path error no longer limit the short-hop unit. The two
short-hop runs differ only by the removed bypass, which sits on the rotator
operand read and not on either path, so their 8 MHz apart is placement. The
long-hop path begins at a fast detector multiplier without an output
register and routes 4.68 ns across the device to the measurement carry
chain ((36,34) to (100,54)), the same path as in the run above at 82.77 MHz.
The long-hop image's logic did not change apart from the bypass. Out of
context the static placer spreads this unit's 48 to 64 multipliers over the
whole device, so one seed per image does not rank the designs. The full-size
runs decide, and they are in the release record. The 100 MHz aim for the
unit alone is not reached in either image.

## Spare loop clocks taken at 013cea3

Three clocks that the loop delays leave free were put on the worst paths of
the runs above, with every value unchanged (unit bench 55,972 checks per
image, 0 failed, and the model untouched):

- The long-hop path error takes a clock of its own after the decision, as
  the short-hop one already did. D stays 6, because the long-hop fast
  detectors now register their products in the block and the fast stage
  reads the path steps a clock later. The long-hop fast loop takes 6 of the
  8 clocks that dc = 3 symbols span, and the path loop 14 of 16.
- The short-hop sine tables take their address from the NCO registers a
  clock after the NCO, and the path loop takes 15 of the 17 clocks of
  D = 13.
- The eight 3:2 carry-save steps of the NCO are one function (same logic).

The unit bench reports the phase ready 2 clocks before its use in both
images, the long-hop fast-stage angles 2 clocks ahead and the long-hop path
steps in the clock of their read, as the specification derives them.
`make ooc UNIT=eq_tracker FREQ=100`, each seed in its own flow folder, four
runs side by side:

| Image | Seed | 878a6d6 (MHz) | 013cea3 (MHz) | Worst path at 013cea3 |
|---|---:|---:|---:|---|
| long-hop | 1 | 76.20 | 87.37 | NCO path-11 sum into the table address (3.23 ns logic, 8.21 ns routing) |
| long-hop | 2 | | 91.26 | the same (3.39 / 7.56 ns) |
| short-hop | 1 | 87.47 | 87.69 | path filter tap into its multiplier copy (2.61 / 8.80 ns) |
| short-hop | 2 | | 90.73 | fast-stage angle into a correction multiplier (4.35 / 6.67 ns) |

```
long-hop seed 1
Info:   clk-to-q  0.46  0.46 Source loop.theta_acc_TRELLIS_FF_Q_30.Q
Info:      setup  0.19  11.45 Source loop.g_table[3].sincos.rom.0.0.ADB9
Info: 3.23 ns logic, 8.21 ns routing
ERROR: Max frequency for clock 'clk': 87.37 MHz (FAIL at 100.00 MHz)
```

The fast detector products and the path error no longer limit the long-hop
unit, and the NCO into the table is its worst path now. The long-hop path
loop has no clock left for a table stage like the short-hop one. The
short-hop table address left the worst paths, and its runs now end in the
path filters and the correction products, paths that this change did not
touch. The unit takes 21,539 (long-hop) and 19,454 (short-hop) COMB cells,
against 21,747 and 19,810 before. The 100 MHz aim is not reached; the best
runs are 91.26 and 90.73 MHz.

