# Phase-noise budget study

Floating-point symbol-level study of the tracker and the feed-forward refinement, four 300 Hz Wiener oscillators, orthogonal channel, ideal timing and zero-forcing equalizer, 2e6 symbols per point on 15 threads (a few seconds per curve).

```
make model
cd build/model/study
../phase_study --order 10 --baud 25e6 --delay 4 --mu 0.25 --pilot-mu 0.25 --symbols 2e6 --esn0 32:46:2 --stages 8,8 --project
../phase_study --order 8 --baud 50e6 --delay 8 --mu 0.125 --pilot-mu 0.125 --symbols 2e6 --esn0 32:46:2 --stages 8,8 --project
```

The same commands with `--genie` (in-loop phase is the true phase D symbols old), `--known` (transmitted symbols in place of decisions), `--joint --hole` (least-squares smoother without the centre symbol) and `--stages2 4,4` (second pass on refined decisions) give the other rows.

The floating-point receiver floors far above 1e-6. With decision-directed detectors the refined BER at 44 dB is 8.5e-2 at 1024-QAM and 2.6e-3 at 256-QAM. The cause is the in-loop phase error of about (D + 1/mu) q = 1.2e-3 rad^2 in both variants, which makes the tentative decisions fail so often that the detector stops measuring the phase. With known data the same loop and smoother reach 4.5e-4 (1024-QAM) and 7.3e-6 (256-QAM), and a least-squares smoother with known data reaches 7.5e-7 at 40 dB (1024-QAM).

| Refined BER at 44 dB | 1024-QAM, D = 4 | 256-QAM, D = 8 |
|---|---|---|
| Baseline 8 + 8 sums | 9.1e-2 | 3.6e-3 |
| Least-squares smoother, centre excluded | 9.0e-2 | 3.7e-3 |
| Plus second pass on refined decisions | 8.7e-2 | 3.4e-3 |
| Oscillator projection (kept) | 8.5e-2 | 2.6e-3 |
| All three | 8.2e-2 | 2.6e-3 |

Excerpt, short-hop with projection:

```
 Es/N0    perfect    in-loop    refined
  40.0  0.000e+00  4.193e-03  2.770e-03
  44.0  0.000e+00  3.903e-03  2.602e-03
```

Not checked: the non-ideal channel (`--channel 1`), carrier frequency offsets, and loop structures other than a first-order loop per path (a Kalman tracker of the four oscillators was not tried). The loop gain was swept only over powers of two.
