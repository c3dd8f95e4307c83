# Top-level runs off the symbol instants

Until commit 214c277 the channel model started every ADC clock exactly on a
far-end symbol instant, so the top-level bench only ever saw interpolation
phase mu = 0. The model now takes the time of the first DCO edge of each ADC
(`adc0_phase`, `adc1_phase` in symbols), and the bench has six cases at the
top order of each image with both ADCs 0, 1/8 and 1/4 symbol after the
instants (mu = 0, 1/4 and 1/2). They use the orthogonal channel
(h00 = h11 = 1/sqrt(2), h01 = h10 = j/sqrt(2)), 60 dB Es/N0, no phase noise,
about 514 LSB complex RMS at each ADC, capture off, so CONTROL is 0x40 or the
top order, and every other register at its reset value, with two training
frames in ACQ_TIMES. The `link_quality` event waits for TRACK, snapshots the
monitors in mid-frame and then reads the squared error of both streams once
per frame for ten frames. The case passes when no radio CRC fails and the
squared error stays at or below -46 dB from frame 5 on.

The runs used Verilator 5.046 with three jobs on a shared machine, on the
tree of commit 9e70871. For the run before the change, a scratch worktree of
9e70871 took `rtl/core/tr_interp.sv`, `rtl/core/rx_params_pkg.sv`,
`model/rx/tr_loop.h` and `model/include/rx_params.h` from commit 751961f, the
last commit with the Catmull-Rom interpolator and its matched filter, so RTL
and model stayed bit-exact to each other.

```
tb/run_top.sh long top_order_long_phase_zero top_order_long_phase_eighth top_order_long_phase_quarter
tb/run_top.sh short top_order_short_phase_zero top_order_short_phase_eighth top_order_short_phase_quarter
```

## Results

Squared error of the last six frames of the window, both streams, and the
radio CRCs between the two snapshots, which lie a little more than ten frames
apart because of the register reads:

| Case | Catmull-Rom (751961f) | CRCs failed | o-MOMS type (9e70871) | CRCs failed |
|---|---|---|---|---|
| Long-hop 1024-QAM, phase 0 | -49.0 to -49.3 dB | 0 of 22 | -48.4 to -48.7 dB | 0 of 22 |
| Long-hop 1024-QAM, 1/8 symbol | -37.3 to -38.4 dB | 17 of 22 | -49.1 to -49.4 dB | 0 of 22 |
| Long-hop 1024-QAM, 1/4 symbol | -30.7 to -31.2 dB | 22 of 22 | -49.3 to -49.7 dB | 0 of 22 |
| Short-hop 256-QAM, phase 0 | -49.2 to -49.4 dB | 0 of 24 | -48.8 to -49.1 dB | 0 of 24 |
| Short-hop 256-QAM, 1/8 symbol | -33.5 to -35.3 dB | 3 of 24 | -49.3 to -49.7 dB | 0 of 24 |
| Short-hop 256-QAM, 1/4 symbol | -29.6 to -30.7 dB | 24 of 24 | -49.5 to -49.8 dB | 0 of 24 |

```
FAIL long/top_order_long_phase_quarter crc_after_training radio CRCs passed 0 and 0, failed 11 and 11 over 10 frames
FAIL long/top_order_long_phase_quarter mse_after_training worst squared error -30.8 and -30.7 dB against the mean symbol energy from frame 5 of 10, limit -46 dB
PASS long/top_order_long_phase_quarter mse_after_training worst squared error -49.3 and -49.4 dB against the mean symbol energy from frame 5 of 10, limit -46 dB
PASS short/top_order_short_phase_quarter mse_after_training worst squared error -49.5 and -49.5 dB against the mean symbol energy from frame 5 of 10, limit -46 dB
```

With the Catmull-Rom interpolator the 1/4 symbol cases fail every radio CRC,
and the long-hop one delivers no customer frame (`rgmii_format`,
`rgmii_frames`, `mac_counters` and `frame_gaps` fail as well). At 1/8 symbol
most long-hop CRCs fail. The o-MOMS-type interpolator passes all six cases
(54 checks per image), with -49.1 to -49.8 dB at 1/8 and 1/4 symbol. Every
case locked after 772 us (long-hop) or 361 us (short-hop), and the link bytes
equal those of the bit-exact model in every new case.

Phase 0 is the worst phase of the new interpolator, about 0.6 dB (long-hop)
and 0.3 dB (short-hop) above the Catmull-Rom interpolator at phase 0. The
implementation-loss runs (`runs/ber.md`) show the same order, with the
bit-exact long-hop receiver at 40.82 dB for 1e-6 at phase 0 against 40.53 dB
at 1/4 symbol. The cause was not looked for.

The limit of -46 dB lies 2.4 dB above the worst settled value of the new
interpolator (-48.4 dB, long-hop phase 0), and 7.6 dB below the best value of
the old one at 1/8 symbol (-38.4 dB, long-hop). The first four frames after
TRACK are left out, because the LMS still converges there (-44.6 to -47.2 dB
in the first frame).

Not run: different phases on the two ADCs, phases beyond 1/4 symbol (the
kernel is symmetric about mu = 1/2), and other seeds. The scratch worktree
was removed after the runs.
