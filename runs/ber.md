# make ber, first run

```
make ber
ber: checking receiver units in model/rx
ber: FAILED, every unit is present but the end-to-end assembly is not written
```

The unit models of timing recovery, equalizer and tracker, slicer and deframer are present in model/rx, but they are not yet joined into one receiver that runs on the scenario's ADC samples. No implementation-loss figure exists yet.

The floating-point symbol-level study (see the phase-study record) shows that the floating-point receiver floors at about 8e-2 (long-hop, 1024-QAM) and 2.6e-3 (short-hop, 256-QAM) with four 300 Hz oscillators, so the loss at 1e-6 cannot be measured against it even once the assembly exists.

# make ber, assembled receiver

The end-to-end receiver is assembled (`model/src/receiver.cpp`) and `make ber` runs the bit-exact and floating-point receivers side by side over both variants at their top order, with and without four 300 Hz oscillators, on 15 threads. A point stops at 100 errors or at its bit budget.

```
make model
make ber                                              # full plan
build/model/ber --plan quick --max-bits 1e7 --frames 30 --threads 8
```

With the committed tracker model the bit-exact receiver does not hold the phase, even without phase noise, while the floating-point receiver works. Quick plan, one point per curve:

```
long        10       0 Hz  fixed        42.0    2.991e-01  677611  2.265e+06      1         0
long        10       0 Hz  float        42.0    0.000e+00       0  1.200e+07      0         0
short        8       0 Hz  fixed        34.0    2.421e-01  345252  1.426e+06      1         0
short        8       0 Hz  float        34.0    1.574e-07       2  1.270e+07      0         0
```

The cause is the oscillator projection in `TrkLoop`. It removes the combination `theta_00 - theta_01 - theta_10 + theta_11` from the detector outputs, and then each path's proportional and integral update is shifted with `floor_shr` separately. The four rounding errors do not cancel in that combination, so it takes a random walk in the integrators, which the loop can no longer see or correct. The phase combination was seen to drift by about 130 degrees within 5 ms at 16-QAM and 40 dB with no phase noise. The floating-point receiver does not round, so it is unaffected. The fix is to shift three paths and form the fourth update as `u_11 = u_01 + u_10 - u_00`, for the proportional and the integral terms alike, in the model and the RTL. It was tried on a local copy of the tracker model only, and the repository still holds the unfixed unit, so `make model-test` fails its end-to-end tests until the tracker model is changed.

Figures with the fix, from `ber --max-bits 6e7 --frames 80` built against the patched copy (6 minutes on a shared machine):

| Curve | Float | Bit-exact | Loss |
|---|---|---|---|
| Short-hop 256-QAM, no phase noise, BER 1e-6 | 33.30 dB | 33.32 dB | 0.02 dB |
| Short-hop 256-QAM, 300 Hz, BER 7.5e-3 (twice the float floor) | 30.90 dB | 33.15 dB | 2.25 dB |
| Long-hop 1024-QAM, 300 Hz, floor at 36 to 48 dB | 1.29e-1 to 1.38e-1 | 1.55e-1 to 1.61e-1 | no crossing |
| Long-hop 1024-QAM, no phase noise, BER 1e-6 | 39.42 dB | 39.83 dB | 0.41 dB |

```
short        8       0 Hz  fixed        33.0    2.494e-06     110  4.411e+07      0         0
short        8       0 Hz  fixed        34.0    1.428e-07       9  6.301e+07      0         0
short        8       0 Hz  float        33.0    1.904e-06     108  5.671e+07      0         0
short        8       0 Hz  float        34.0    2.222e-07      14  6.301e+07      0         0
short        8     300 Hz  fixed        40.0    3.782e-03   23828  6.301e+06      0         0
short        8     300 Hz  float        40.0    3.731e-03   23506  6.301e+06      0         0
ber: short-hop, 256-QAM, 0 Hz: at 1e-06, float 33.30 dB, fixed 33.32 dB, loss 0.02 dB
ber: short-hop, 256-QAM, 300 Hz: at 7.46e-03 (twice the floating-point floor), float 30.90 dB, fixed 33.15 dB, loss 2.25 dB
```

The long-hop row without phase noise comes from a second run of the same binary with the 1024-QAM grid moved to 37 to 41 dB (`--variant long --max-bits 4e7 --frames 80`), because the full plan's grid of 42 to 46 dB saw no error in 6.2e7 bits per point. Its 40 dB points hold 31 (bit-exact) and 11 (floating point) errors, fewer than 100, so that crossing is less certain. The plan in `model/ber/ber.cpp` now uses 37 to 41 dB.

The target of 0.5 dB at 1e-6 with four 300 Hz oscillators is not met, because neither receiver has a 1e-6 point at either top order. The floating-point floors are about 1.3e-1 (long-hop) and 3.7e-3 (short-hop). At 1024-QAM both curves are flat from 36 to 48 dB, so no loss in dB can be read. The 34 dB short-hop points have fewer than 100 errors (9 and 14), and the interpolation at 1e-6 uses the 33 dB points, which have more than 100.

Earlier runs on the way, all with the unit models of the time:

| Setting | Change | Effect |
|---|---|---|
| Header correlator threshold | 48 to 96 | about 60 false hits per 100 frames at 16-QAM removed |
| Timing loop shifts | 6 and 16 to 2 and 14 | 1024-QAM at 46 dB, 0 Hz: BER 0.28 to 0 in 1.8e6 bits |
| LMS step shift | 8 to 0 | 1024-QAM at 42 dB, 0 Hz: BER 8e-3 to 7e-5 |
| Tracker proportional shift, long-hop | 3 to 4 | bursts of 100 to 400 errors in 200-symbol spans at 46 dB gone (6 seeds of 1.3e7 bits) |
| Tracker integral shift | 10 and 16 to 13 | 256-QAM, 40 dB, 300 Hz: 2.6e-2 and 3.5e-2 to 8e-3 |

Not run: the full `make ber` plan with the committed tracker model to its end (it was stopped, since the quick plan already shows the failure), the long-hop no-phase-noise curve below 42 dB, the non-ideal channel, carrier offsets, and clock offsets.

## Run at commit 52e1224

`make ber` on a clean clone of commit `52e1224`, which holds the tracker's
path-11 fix, the smoother of two 8-symbol sums and the default taps scaled to
505 RMS. It took 428 s on 15 threads while other jobs shared the machine.

| Curve | Float | Bit-exact | Loss |
|---|---|---|---|
| Long-hop 1024-QAM, no phase noise, BER 1e-6 | 39.22 dB | 39.61 dB | 0.40 dB |
| Short-hop 256-QAM, no phase noise, BER 1e-6 | 33.26 dB | 33.28 dB | 0.02 dB |
| Long-hop 1024-QAM, 300 Hz | floor 1.28e-1 to 1.47e-1 | floor 1.64e-1 to 1.69e-1 | no 1e-6 point |
| Short-hop 256-QAM, 300 Hz | floor 3.2e-3 to 3.7e-3 | floor 4.8e-3 to 5.4e-3 | no 1e-6 point |

```
ber: long-hop, 1024-QAM, 0 Hz: at 1e-06, float 39.22 dB, fixed 39.61 dB, loss 0.40 dB
ber: short-hop, 256-QAM, 0 Hz: at 1e-06, float 33.26 dB, fixed 33.28 dB, loss 0.02 dB
ber: short-hop, 256-QAM, 300 Hz: at 6.38e-03 (twice the floating-point floor), float 31.48 dB, fixed 33.89 dB, loss 2.40 dB
ber: FAILED, the loss target of 0.5 dB at 1e-06 with four 300 Hz oscillators is not met
```

The points on either side of the long-hop crossing hold 116 and 90 errors
(bit-exact) and 106 and 33 (floating point), and the short-hop points above
33 dB hold 32 errors or fewer, so those crossings rest partly on fewer than
100 errors. With four 300 Hz oscillators neither receiver has a 1e-6 point,
so the target is not met, as the phase-noise budget predicts.

## Run at commit be96989

`make ber` on a clean clone of commit `be96989`, after the loop delay went
from 4 and 8 to 5 and 9 symbols and the matched-filter products started to
drop six bits. It took 352 s on 15 threads on a shared machine. Both the
bit-exact and the floating-point receiver run with the new D, so the
comparison stays like for like.

| Curve | Float | Bit-exact | Loss | At 52e1224 |
|---|---|---|---|---|
| Long-hop 1024-QAM, no phase noise, BER 1e-6 | 39.28 dB | 39.63 dB | 0.36 dB | 0.40 dB |
| Short-hop 256-QAM, no phase noise, BER 1e-6 | 33.38 dB | 33.46 dB | 0.08 dB | 0.02 dB |
| Long-hop 1024-QAM, 300 Hz | floor 1.30e-1 to 1.47e-1 | floor 1.65e-1 to 1.72e-1 | no 1e-6 point | floors 1.28e-1 and 1.64e-1 |
| Short-hop 256-QAM, 300 Hz | floor 6.5e-3 to 6.7e-3 | floor 8.6e-3 to 9.4e-3 | no 1e-6 point | floors 3.2e-3 and 4.8e-3 |

```
ber: long-hop, 1024-QAM, 0 Hz: at 1e-06, float 39.28 dB, fixed 39.63 dB, loss 0.36 dB
ber: short-hop, 256-QAM, 0 Hz: at 1e-06, float 33.38 dB, fixed 33.46 dB, loss 0.08 dB
ber: short-hop, 256-QAM, 300 Hz: at 1.30e-02 (twice the floating-point floor), float 30.00 dB, fixed 31.67 dB, loss 1.66 dB
ber: FAILED, the loss target of 0.5 dB at 1e-06 with four 300 Hz oscillators is not met
```

Without phase noise both images keep their loss inside 0.5 dB. The extra
symbol of loop delay roughly doubles the short-hop floor with four 300 Hz
oscillators in both receivers, which is the tracking margin that each symbol
of delay costs. The long-hop floors barely move, because they are already set
by the tentative decisions at 1024-QAM. The target at 1e-6 with phase noise
stays not met. The points just above each 1e-6 crossing hold fewer than 100
errors (40 dB long-hop: 93 bit-exact, 36 floating point; 34 dB short-hop: 61
and 49), so those crossings rest partly on few errors.

## Fast stage and compensated path loop

These runs used the model of the working tree on top of commit `b6ae4bc`
with the tracker of the equalizer and tracker specification: the fast stage
(dc = 2 long-hop, 3 short-hop, angles of 8 bits at 2^-8 rad), the
delay-compensated path loop with its integrator carried D symbols ahead
(D = 6 and 11), the fast stage following the proportional steps of the path
loop only, D_LMS = 8 and 13, and the 17-bit box ahead of the slicer. The
runner now gives run n of a point the same seed in both arithmetics, so the
bit-exact and floating-point receivers see the same ADC samples, and it
prints the ratio of their errors over those runs. Both runs used 6 threads
on a shared machine.

```
make model
build/model/ber --threads 6 --noisy-short 32:48:4 --clean-long 37:42:1          # 462 s
build/model/ber --variant short --threads 6 --min-errors 1000 --max-bits 2e8 \
    --clean-short 20:20:1 --noisy-short 36:48:4                                 # 128 s
```

| Curve | Float | Bit-exact | Loss | At be96989 (float, bit-exact) |
|---|---|---|---|---|
| Long-hop 1024-QAM, no phase noise, BER 1e-6 | 41.05 dB | 41.10 dB | 0.05 dB | 39.28 dB, 39.63 dB |
| Short-hop 256-QAM, no phase noise, BER 1e-6 | 33.92 dB | 34.05 dB | 0.13 dB | 33.38 dB, 33.46 dB |
| Long-hop 1024-QAM, 300 Hz, 36 to 48 dB | 8.6e-2 to 5.9e-2 | 8.7e-2 to 6.0e-2 | error ratio 1.01 to 1.03 | floors 1.3e-1 and 1.65e-1 |
| Short-hop 256-QAM, 300 Hz, 36 to 48 dB | 5.2e-5 to 9.7e-6 | 5.4e-5 to 9.2e-6 | error ratio 0.88 to 1.31 | floors 6.5e-3 and 8.6e-3 |

```
ber: long-hop, 1024-QAM, 0 Hz: at 1e-06, float 41.05 dB, fixed 41.10 dB, loss 0.05 dB
ber: short-hop, 256-QAM, 0 Hz: at 1e-06, float 33.92 dB, fixed 34.05 dB, loss 0.13 dB
ber: short-hop, 256-QAM, 300 Hz: at 1.04e-05 (the floating-point floor), float 44.00 dB, fixed 43.59 dB, loss -0.41 dB
ber: short-hop, 256-QAM, 300 Hz: at 2.08e-05 (twice the floating-point floor), float 41.87 dB, fixed 39.77 dB, loss -2.09 dB
```

The short-hop 300 Hz figures of the table come from the second run, with at
least 1,000 errors per point:

| Es/N0 | Float | Bit-exact | Paired runs | Errors, bit-exact / float |
|---|---|---|---|---|
| 36 dB | 5.22e-5 | 5.40e-5 | 2 | 1,092 / 954 |
| 40 dB | 2.13e-5 | 1.90e-5 | 5 | 943 / 1,073 |
| 44 dB | 1.53e-5 | 2.05e-5 | 5 | 1,034 / 789 |
| 48 dB | 9.74e-6 | 9.22e-6 | 11 | 1,024 / 1,021 |

The fast stage takes the short-hop floor at 256-QAM from 6.5e-3 to about
1e-5, and the long-hop floor at 1024-QAM from 1.3e-1 to 6e-2. Neither image
has a 1e-6 point with four 300 Hz oscillators, so the target stays not met.
From 40 to 48 dB the short-hop curves are flat within a factor of 2 and do
not fall monotonically, even at 1,000 errors, because the errors come in
clusters. The runner's loss at the lowest floating-point BER (1.04e-5 at
44 dB in the first run, 9.74e-6 at 48 dB in the second) is therefore -0.41
and -0.27 dB, and at twice that BER -2.09 and -1.18 dB. These figures are
set by the spread of the points, not by the arithmetic. Pooled over 40 to
48 dB the bit-exact receiver made 3,001 errors where the floating-point
receiver made 2,883 on the same samples (ratio 1.04).

To look for a loss below that spread, single quantizations of the bit-exact
tracker were made exact in an experiment build (not committed), one at a
time, and each was run on the same 13 paired runs per point (1.3e8 bits at
36 and at 40 dB, short-hop, 300 Hz). The first rows used an earlier revision
of the specification, before the integrator entered the NCO step and left the
path steps of the fast stage.

| Build | Ratio at 36 dB | Ratio at 40 dB |
|---|---|---|
| Earlier revision, as specified | 1.07 | 1.21 |
| Same, other seeds (36.1 and 40.1 dB) | 1.06 | 1.15 |
| Angles at 2^-16 rad instead of 2^-8 rad | 1.07 | 1.13 |
| Rotator table exact (sine and cosine of the 24-bit phase) | 1.07 | 1.15 |
| Path loop shifts (`v >> 1`, `v >> est_shift`, NCO step) rounded | 1.01 | 1.16 |
| Path steps P1 and PF rounded | 1.08 | 1.18 |
| Box of 24 bits instead of 17 | 1.07 | 1.21 |
| LMS signs from the full error and table values | 1.08 | 1.22 |
| All of the above | 1.02 | 1.13 |
| Final revision, as specified | 1.02 | 0.93 |
| Final revision, all of the above | 1.07 | 1.05 |

No single quantization moves the ratio by more than the spread between seed
sets (about 0.06), and with every one of them exact the ratio stays at 1.05
to 1.13. The 17-bit box and the LMS sign quantization have no effect. The
8-bit angle, the rotator table and the floor shifts of the path loop each
account for a few percent at 40 dB in the earlier revision. With the final
revision the bit-exact receiver is within the spread of the
floating-point receiver, so no loss above 0.5 dB under phase noise can be
shown at either image.

Without phase noise the loss is inside 0.5 dB in both images, but the
redesign moved both receivers. The long-hop floating-point receiver reaches
1e-6 at 41.05 dB against 39.28 dB at be96989 (1.8 dB worse), and the
short-hop at 33.92 against 33.38 dB. At 1024-QAM the fast stage's own loop
noise causes it. With the angles forced to zero in the experiment build
(final revision), the floating-point receiver made 88 errors at 40 dB
and 11 at 41 dB on the same 9 runs (9.6e7 bits) where the fast stage gave 285
and 115. The gain of 2^-1 that the fast stage needs under phase noise lets
the phase follow the noise of every symbol, which costs most at the outer
1024-QAM points. Some long-hop runs also hold bursts of 100 to 150 errors.

Not run or not checked: the default plan on 15 threads (`make ber` as is),
the non-ideal channel, carrier and clock offsets in the BER runs, the lower
orders, and the RTL against this model. The long-hop 1e-6 crossing rests on
the 42 dB points with 9 (bit-exact) and 6 (floating point) errors in 2e8
bits, and the short-hop one on the 35 dB points with 18 and 12.

## Fast stage at dc = 3 long-hop and 4 short-hop

The RTL closed its fast loop in 5 clocks, not 4, so the fast-stage delay
became dc = 3 (long-hop) and 4 (short-hop), with D = 6 and 11 unchanged. This
run repeats the default plan on the model of commit 0976334 (the RTL of the same
snapshot matches it on the unit bench), 6 threads, 372 s on a shared machine:

```
make model
build/model/ber --threads 6
```

| Curve | Float | Bit-exact | Loss or error ratio |
|---|---|---|---|
| Long-hop 1024-QAM, no phase noise, BER 1e-6 | 40.30 dB | 40.63 dB | 0.33 dB |
| Short-hop 256-QAM, no phase noise, BER 1e-6 | 33.91 dB | 34.00 dB | 0.09 dB |
| Short-hop 256-QAM, 300 Hz, twice the floor (2.45e-5) | 42.86 dB | 42.74 dB | -0.12 dB |
| Short-hop 256-QAM, 300 Hz, 44 dB | 1.88e-5 (190 errors) | 1.75e-5 (176) | 0.93 |
| Short-hop 256-QAM, 300 Hz, 48 dB | 1.23e-5 (124 errors) | 1.34e-5 (135) | 1.09 |
| Long-hop 1024-QAM, 300 Hz, 36 to 48 dB | 1.0e-1 to 8.1e-2 | 1.0e-1 to 8.1e-2 | 1.003 to 1.017 |

Neither image has a 1e-6 point with four 300 Hz oscillators, so the runner
ends with its FAILED line. The short-hop floor is about 1.2e-5 at dc = 4,
against about 1e-5 at dc = 3 in the run above. The bit-exact receiver stays
within the spread of the floating-point one under phase noise, and within
0.33 dB without it.

## Short-hop path loop at D = 13

The short-hop path error took a clock of its own for timing, and the
short-hop path loop delay rose from 11 to 13 symbols (long-hop unchanged).
The default plan was repeated on the model of commit e6b5b62, 6 threads,
634 s on a shared machine:

```
make model
build/model/ber --threads 6
```

| Curve | Float | Bit-exact | Loss or error ratio |
|---|---|---|---|
| Long-hop 1024-QAM, no phase noise, BER 1e-6 | 40.30 dB | 40.63 dB | 0.33 dB |
| Short-hop 256-QAM, no phase noise, BER 1e-6 | 33.91 dB | 33.95 dB | 0.04 dB |
| Short-hop 256-QAM, 300 Hz, 44 dB | 2.04e-5 (206 errors) | 2.14e-5 (215) | 1.04 |
| Short-hop 256-QAM, 300 Hz, 48 dB | 2.52e-5 (255 errors) | 2.94e-5 (295) | 1.16 |
| Short-hop 256-QAM, 300 Hz, 40 dB | 6.16e-5 (619 errors) | 4.09e-5 (411) | 0.66 |
| Long-hop 1024-QAM, 300 Hz, 36 to 48 dB | 1.0e-1 to 8.1e-2 | 1.0e-1 to 8.1e-2 | 1.003 to 1.017 |

The long-hop figures repeat the run at dc = 3 exactly, because nothing of
the long-hop receiver changed. The short-hop floor under phase noise is
2.0 to 2.5e-5 in floating point, against 1.2 to 1.9e-5 at D = 11 in the run
above. Each 300 Hz point is one run of 1e7 bits whose errors come in a few
bursts, and the floating-point study put D = 11, 12 and 13 within 5 % of each
other at 46 dB, so this run does not separate a cost of the two symbols from
the spread. The runner's figure at twice the floor (-1.47 dB) comes from the
non-monotonic 40 dB points and means only that the bit-exact curve lies on
both sides of the floating-point one. Error ratios of 0.66 to 1.16 show no
loss of the bit-exact receiver under phase noise beyond that spread.

To settle whether the floor moved, the 300 Hz points were repeated with at
least 5,000 errors each, from two builds of the same model that differ only
in the short-hop D, so both see the same ADC samples run by run (3 or 4
threads each, 4 to 7 minutes per build):

```
build/model/ber --variant short --noisy-short 44:48:4 --clean-short 31:31:1 --min-errors 5000 --max-bits 1e9 --threads 3
build/model/ber --variant short --noisy-short 46:50:4 --clean-short 31:31:1 --min-errors 5000 --max-bits 1e9 --threads 4
```

| Short-hop, 300 Hz | D = 11 float | D = 11 bit-exact | D = 13 float | D = 13 bit-exact | D = 13 ratio |
|---|---|---|---|---|---|
| 44 dB | 2.31e-5 | 2.73e-5 | 3.36e-5 | 3.31e-5 | 0.99 |
| 46 dB | | | 3.38e-5 | 3.38e-5 | 1.00 |
| 48 dB | 2.51e-5 | 2.46e-5 | 2.78e-5 | 4.23e-5 | 1.39 |
| 50 dB | | | 2.41e-5 | 2.40e-5 | 0.99 |

The ratio is the paired count of bit-exact over floating-point errors (12 to
21 runs per point). At D = 11 it was 1.14 and 1.03 at 44 and 48 dB. The
floating-point floor is 2.3 to 2.5e-5 at D = 11 and 2.4 to 3.4e-5 at D = 13,
so the two extra symbols may cost up to about 40 % on the floor, which is
close to the spread between neighbouring points. The 1.2e-5 of the earlier
run at 48 dB was a single run with few bursts. Three of the four D = 13
points have a ratio of 1.00 within 1 %. The 48 dB point of 1.39 is not repeated
by its neighbours at 46 and 50 dB, which have their own seeds. Whether it
comes from a few long bursts in the bit-exact runs of that seed set was not
checked. No loss in dB can be read
on a flat floor.

The 48 dB point was then repeated with its neighbours at 10,000 errors each
(same D = 13 build, 8 threads, 40 minutes of CPU):

```
build/model/ber --variant short --noisy-short 47:49:1 --clean-short 31:31:1 --min-errors 10000 --max-bits 2e9 --threads 8
```

| Short-hop, 300 Hz, D = 13 | Float | Bit-exact | Paired runs | Ratio |
|---|---|---|---:|---:|
| 47 dB | 2.64e-5 | 2.87e-5 | 35 | 1.09 |
| 48 dB | 2.83e-5 | 3.47e-5 | 29 | 1.22 |
| 49 dB | 2.78e-5 | 2.80e-5 | 36 | 1.01 |

With twice the runs the 48 dB ratio fell from 1.39 to 1.22. Over the seven
D = 13 points the bit-exact receiver makes 0.99 to 1.22 times the
floating-point errors, about 8 % more on average. That is a small fixed-point
cost on the floor or the spread of bursts, and these runs do not separate
the two.

## Sampling phases at commit 214c277

The channel model used to start every ADC clock on a far-end symbol instant,
so every earlier run sampled at interpolation phase mu = 0 only. From commit
214c277 the runner places the first DCO edge of both ADCs 0, 1/8 and 1/4
symbol after a symbol instant (`--phases`), which puts the interpolator at
mu = 0, 1/4 and 1/2, and it fails when a curve without phase noise misses
0.5 dB at 1e-6 at any phase. Every phase sees the same symbols and noise.
Both runs used the model of 214c277 in a working tree, on 4 threads of a
shared machine:

```
make model
build/model/ber --threads 4                                             # 584 s
build/model/ber --threads 4 --variant long --min-errors 300 --max-bits 6e8 \
    --clean-long 40:41:1 --noisy-long 48:48:1                           # 533 s
```

| Curve, no phase noise, BER 1e-6 | Phase | Float | Bit-exact | Loss |
|---|---|---|---|---|
| Long-hop 1024-QAM | 0 | 40.43 dB | 40.82 dB | 0.39 dB |
| Long-hop 1024-QAM | 1/8 symbol | 40.30 dB | 40.59 dB | 0.29 dB |
| Long-hop 1024-QAM | 1/4 symbol | 40.26 dB | 40.53 dB | 0.27 dB |
| Short-hop 256-QAM | 0 | 33.96 dB | 34.01 dB | 0.05 dB |
| Short-hop 256-QAM | 1/8 symbol | 33.86 dB | 33.89 dB | 0.03 dB |
| Short-hop 256-QAM | 1/4 symbol | 33.87 dB | 33.94 dB | 0.07 dB |

The long-hop rows come from the second run, with at least 300 errors at 40
and 41 dB in the bit-exact receiver and 150 to 311 in the floating-point
one. The default run gave 0.42, 0.30 and 0.30 dB for them, with 85 to 151
errors at 41 dB. The short-hop rows come from the default run, whose points
on either side of 1e-6 hold 103 to 163 errors at 33 and 34 dB and 11 to 19 at
35 dB.

```
ber: long-hop, 1024-QAM, phase 0.000, 0 Hz: at 1e-06, float 40.43 dB, fixed 40.82 dB, loss 0.39 dB
ber: long-hop, 1024-QAM, phase 0.125, 0 Hz: at 1e-06, float 40.30 dB, fixed 40.59 dB, loss 0.29 dB
ber: long-hop, 1024-QAM, phase 0.250, 0 Hz: at 1e-06, float 40.26 dB, fixed 40.53 dB, loss 0.27 dB
ber: short-hop, 256-QAM, phase 0.000, 0 Hz: at 1e-06, float 33.96 dB, fixed 34.01 dB, loss 0.05 dB
ber: short-hop, 256-QAM, phase 0.125, 0 Hz: at 1e-06, float 33.86 dB, fixed 33.89 dB, loss 0.03 dB
ber: short-hop, 256-QAM, phase 0.250, 0 Hz: at 1e-06, float 33.87 dB, fixed 33.94 dB, loss 0.07 dB
```

Every phase is inside 0.5 dB in both images, so the o-MOMS-type interpolator
holds the loss off the symbol instants. Phase 0 is the worst phase in the
long-hop image, not the quarter symbol. The bit-exact long-hop receiver makes
1.5 to 2.0 times the floating-point errors on the same samples at 40 and
41 dB (paired runs), against 0.94 to 1.27 in the short-hop image. The ratio
is about the same at every phase, so the long-hop margin of 0.11 dB at
phase 0 is set by a fixed-point cost that does not depend on the sampling
phase. The floating-point receiver at
phase 0 needs 40.43 to 40.49 dB against 40.30 dB at e6b5b62, which had the
Catmull-Rom interpolator and the matched filter without its prefilter. The
runs at 300 Hz repeat the known floors (long-hop 8.0e-2 to 1.0e-1,
short-hop 2.0e-5 to 1.0e-4), and the runner ends with its FAILED line for
them.

Not run: phases other than the three, different phases on the two ADCs, the
BER runner with ADC clock offsets (which sweep the phase), and the Catmull-Rom
interpolator through the runner at 1/4 symbol.

## Sampling phases at commit 6bcc57e

The same two runs were repeated on the model of 6bcc57e, which adds the
decision-directed training frames of the acquisition, on 3 threads of the
machine of the release run:

```
build/model/ber --threads 3                                             # 20 min
build/model/ber --threads 3 --variant long --min-errors 300 --max-bits 6e8 \
    --clean-long 40:41:1 --noisy-long 48:48:1
```

| Curve, no phase noise, BER 1e-6 | Phase | Float | Bit-exact | Loss |
|---|---|---|---|---|
| Long-hop 1024-QAM | 0 | 40.43 dB | 40.82 dB | 0.39 dB |
| Long-hop 1024-QAM | 1/8 symbol | 40.30 dB | 40.60 dB | 0.30 dB |
| Long-hop 1024-QAM | 1/4 symbol | 40.26 dB | 40.53 dB | 0.27 dB |
| Short-hop 256-QAM | 0 | 33.95 dB | 34.01 dB | 0.06 dB |
| Short-hop 256-QAM | 1/8 symbol | 33.85 dB | 33.90 dB | 0.04 dB |
| Short-hop 256-QAM | 1/4 symbol | 33.86 dB | 33.94 dB | 0.08 dB |

The long-hop rows come from the second run (277 to 330 bit-exact errors and
148 to 212 floating-point errors per point, error ratio 1.55 to 2.03); the
default run gave 0.46, 0.31 and 0.31 dB with fewer errors. At 300 Hz the
short-hop bit-exact receiver reaches twice the floating-point floor
(4.08e-5) at 41.48 dB against 41.64 dB in floating point, and the long-hop
floor is 8.0e-2 with an error ratio of 1.02. The runner ends with its FAILED
line for the 300 Hz target.
