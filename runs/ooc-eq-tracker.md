# Out-of-context timing of the equalizer and tracker

The unit `eq_tracker` (path filters, LMS, in-loop rotators, loop filters, NCOs
and refinement) was synthesized and placed alone at full size for both
variants. The target was 100 MHz, a third above the 75 MHz core clock.

```
yosys -p "read_slang -G SHORT_HOP=<0|1> --top eq_tracker rtl/core/rx_params_pkg.sv \
    rtl/core/qam_slice.sv rtl/core/trk_sincos.sv rtl/core/trk_rotate.sv rtl/core/eq_filter.sv \
    rtl/core/trk_loop.sv rtl/core/trk_refine.sv rtl/core/eq_tracker.sv; \
    synth_ecp5 -nowidelut -top eq_tracker -json eq_tracker.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --json eq_tracker.json \
    --freq 100 --placer static --seed <n> --report report.json
```

The first runs used the default router (router1). Routing took about 25
minutes per run.

## First run

Both variants missed 75 MHz. The critical path was the same in every run, the
LMS sign products in the tracker. They were written as a loop that adds one
shifted term per bit of the table value, and Yosys built it as twelve carry
chains in series.

```
Info:   clk-to-q  0.46  0.46 Source loop.eq_re[0]_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  17.75 Source loop.lms_b[1]_TRELLIS_FF_Q_13.DI
ERROR: Max frequency for clock 'clk': 56.32 MHz (FAIL at 100.00 MHz)
```

The loop itself (rotators, slicer, phase detector, NCO and table) was not on
the critical path of either run that finished routing.

## Fix

The sign products cannot move to a later clock, because the long-hop LMS reads
them back one clock after they are written. They were cut to a 6-bit error and
4-bit table values and written as a balanced tree of two levels plus the final
sum. The loop gains were also changed to test saturation with a mask decoded a
clock ahead, beside the shifter instead of after it. The model was changed to
match, and the unit testbench passed in both variants afterwards (47,970
passed, 0 failed each).

## Figures

| Run | Variant | Seed | Fmax (MHz) | LUT4 | CCU2C | FF | MULT18X18D | DP16KD | Loop latency | D |
|---|---|---|---|---|---|---|---|---|---|---|
| first | short-hop | 1 | 59.64 | 16,670 | 3,832 | 18,691 | 88 | 8 | 9 clocks | 8 symbols |
| first | short-hop | 2 | 53.53 (placement estimate, routing not finished) | 16,670 | 3,832 | 18,691 | 88 | 8 | 9 clocks | 8 symbols |
| first | long-hop | 1 | 55.73 (placement estimate, routing not finished) | 16,542 | 4,413 | 18,682 | 56 | 8 | 10 clocks | 4 symbols |
| first | long-hop | 2 | 56.32 | 16,542 | 4,413 | 18,682 | 56 | 8 | 10 clocks | 4 symbols |
| after fix | short-hop | 1, 2 | not finished | 17,286 | 3,418 | 18,824 | 88 | 8 | 9 clocks | 8 symbols |
| after fix | long-hop | 1, 2 | not finished | 17,192 | 3,986 | 18,822 | 56 | 8 | 10 clocks | 4 symbols |

The LUT and flip-flop counts are from the Yosys statistics. Each CCU2C holds
two LUT4s of carry logic. The multiplier counts match the budget of the
specification (88 of 88 short-hop, 56 of 60 long-hop).

## Open points

The runs after the fix were started with router2 on seeds 1 and 2 for both
variants and had not finished when this record was written, so the unit has
no routed figure that meets 75 MHz yet. The next paths behind the sign
products are not known. Candidates are the three-operand NCO add that feeds the
table address, the tap accumulators with saturation in the path filters, and
the quadrant fold in front of the rotator operands.
