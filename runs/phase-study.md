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

## Loop structures at D = 5 and 9

The tracker is being redesigned because the in-loop phase error of about (D + 1/mu) q makes the tentative decisions fail. This run compares loop structures in the floating-point study at the top order of each image and the loop delay of the RTL. Every row uses the options below on top of one base command, Es/N0 36 to 46 dB in 1 dB steps, 6 threads. The binary was built with `g++ -O2 -std=c++17 -pthread` from `model/study/phase_study.cpp` of this change, on top of commit 3d7bbc4. With the earlier options and at most one chunk per point, it repeats the figures of the binary at 3d7bbc4 exactly (checked on five option sets at 2e5 symbols).

```
phase_study --order 8 --baud 50e6 --delay 9 --stages 8,8 --project --esn0 36:46:1 --chunk 5e5 --threads 6 ...
phase_study --order 10 --baud 25e6 --delay 5 --stages 8,8 --project --esn0 36:46:1 --chunk 5e5 --threads 6 ...
```

### Structures

| Option | Structure |
|---|---|
| `--compensate` | Path loop error taken against the newest phase. The updates issued from symbols n-D+1 to n-1 are subtracted, so the loop acts as a first-order loop without delay followed by a D-symbol prediction and is stable for mu < 2. |
| `--dof-mu c,d`, `--kalman` | Separate gains for the common phase of each stream and the differential phase of the receive oscillators. `--kalman` sets them to the steady-state Kalman gains of a random walk of 1.5 and 0.5 times the oscillator variance per symbol, with measurement noise 1 / (2 Es/N0) and half that, and turns on compensation. |
| `--common dc,g` | Fast stage after the combiner with loop delay dc symbols and gain g, applied as y (1 + j psi). |
| `--common-mode A` | The path loop takes its error against the uncorrected output and the fast stage follows the residual of the path loop. |
| `--common-mode B` | Both loops take their error after the fast stage. |
| `--common-mode C` | The path loop takes its error against the uncorrected output. The fast stage holds the whole common phase of each stream and corrects each path by the difference to the phase that the path loop applied to that symbol. |
| `--common-diff g` | Mode C only. The fast stage also holds the differential phase, so it covers all three degrees of freedom. |
| `--common-compensate`, `--common-exact`, `--common-bits b` | Delay compensation of the fast stage, exact rotation instead of the small angle, and correction angles rounded to 2^-b rad. |
| `--bps W,B,step` | Blind phase search for the tentative decisions over 2B + 1 test angles and a window of symbols n-W to n+W. It decides W symbols late, and `--delay` includes those W symbols. |
| `--gate t` | Detector outputs dropped where the error after the fast stage exceeds t on either axis. |
| `--chunk N` | Each point split into chunks of N symbols with their own seeds, to spread long points over the threads. |

"Fast stage" below means mode C with `--common-compensate`, the path loop compensated at mu 2^-1 (`--compensate --mu 0.5 --pilot-mu 0.5`), and the fast-stage gains 2^-1 for the common phases and 2^-2 for the differential phase.

### Short-hop, 256-QAM, 50 MBd

Refined BER, or the second pass where the row says so. The last column gives the refined bit errors at 46 dB. A point has 1.24e8 payload bits at 8e6 symbols.

| Row | Symbols | 36 | 37 | 38 | 39 | 40 | 41 | 42 | 43 | 44 | 45 | 46 | Errors |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Baseline, mu 2^-3, D 9 | 2e6 | 5.2e-3 | 5.1e-3 | 4.8e-3 | 5.0e-3 | 4.7e-3 | 4.6e-3 | 4.7e-3 | 4.7e-3 | 4.5e-3 | 4.7e-3 | 4.7e-3 | 146116 |
| Delayed ideal (`--genie`) | 8e6 | 2.9e-5 | 2.3e-5 | 1.8e-5 | 1.6e-5 | 1.4e-5 | 1.4e-5 | 1.2e-5 | 1.2e-5 | 1.1e-5 | 1.0e-5 | 9.7e-6 | 1197 |
| Known data (`--known`), mu 2^-3 | 8e6 | 1.8e-5 | 1.5e-5 | 1.4e-5 | 1.4e-5 | 1.3e-5 | 1.2e-5 | 1.1e-5 | 1.1e-5 | 1.1e-5 | 1.2e-5 | 1.0e-5 | 1271 |
| Compensated path loop, mu 2^-2 | 2e6 | 2.8e-3 | 2.6e-3 | 2.5e-3 | 2.5e-3 | 2.2e-3 | 2.0e-3 | 2.1e-3 | 1.9e-3 | 1.9e-3 | 2.0e-3 | 2.0e-3 | 60548 |
| Compensated path loop, mu 2^-1 | 2e6 | 1.5e-3 | 1.2e-3 | 1.1e-3 | 1.0e-3 | 9.9e-4 | 8.8e-4 | 8.9e-4 | 7.2e-4 | 6.7e-4 | 7.0e-4 | 8.2e-4 | 25368 |
| Compensated path loop, mu 0.75 | 2e6 | 2.5e-3 | 2.1e-3 | 1.9e-3 | 1.7e-3 | 1.4e-3 | 1.4e-3 | 1.3e-3 | 1.2e-3 | 1.1e-3 | 1.1e-3 | 1.2e-3 | 36763 |
| Kalman gains, compensated | 2e6 | 1.4e-3 | 1.2e-3 | 9.7e-4 | 1.0e-3 | 9.8e-4 | 9.6e-4 | 1.0e-3 | 1.0e-3 | 1.2e-3 | 1.4e-3 | 1.8e-3 | 55567 |
| Common stage, mode A, dc 2, g 2^-1 | 2e6 | 3.9e-1 | 3.9e-1 | 4.0e-1 | 3.8e-1 | 3.9e-1 | 3.9e-1 | 3.9e-1 | 3.9e-1 | 3.9e-1 | 3.8e-1 | 3.9e-1 | 11957082 |
| Common stage, mode B, exact, dc 2, g 2^-1 | 2e6 | 9.9e-3 | 5.8e-3 | 4.9e-3 | 6.3e-3 | 5.9e-3 | 5.7e-3 | 6.6e-3 | 5.2e-3 | 5.5e-3 | 4.8e-3 | 4.9e-3 | 152229 |
| Common stage, mode C, dc 2, g 2^-1, compensated | 2e6 | 1.1e-3 | 1.0e-3 | 9.4e-4 | 8.6e-4 | 8.5e-4 | 8.1e-4 | 7.1e-4 | 7.1e-4 | 7.3e-4 | 7.2e-4 | 6.8e-4 | 20926 |
| Common phases only, fast stage dc 3 | 2e6 | 2.6e-4 | 2.1e-4 | 1.8e-4 | 1.5e-4 | 1.3e-4 | 1.3e-4 | 1.1e-4 | 7.0e-5 | 7.8e-5 | 1.0e-4 | 7.3e-5 | 2274 |
| Fast stage, dc 2 | 8e6 | 3.3e-5 | 2.2e-5 | 1.5e-5 | 1.4e-5 | 5.5e-6 | 9.0e-6 | 7.3e-6 | 4.2e-6 | 2.0e-6 | 2.2e-6 | 2.1e-6 | 264 |
| Fast stage, dc 3 | 8e6 | 5.4e-5 | 3.6e-5 | 3.1e-5 | 2.0e-5 | 1.6e-5 | 1.3e-5 | 1.6e-5 | 1.0e-5 | 8.9e-6 | 7.8e-6 | 8.6e-6 | 1065 |
| Fast stage, dc 4 | 8e6 | 1.0e-4 | 6.1e-5 | 5.5e-5 | 4.6e-5 | 3.5e-5 | 3.2e-5 | 2.3e-5 | 2.8e-5 | 1.9e-5 | 2.0e-5 | 1.9e-5 | 2337 |
| Fast stage, dc 5 | 4e6 | 1.9e-4 | 1.4e-4 | 1.2e-4 | 6.8e-5 | 6.9e-5 | 7.0e-5 | 6.6e-5 | 5.8e-5 | 4.0e-5 | 5.4e-5 | 4.9e-5 | 3044 |
| Fast stage, dc 3, path loop uncompensated at 2^-3 | 8e6 | 7.1e-5 | 5.5e-5 | 4.3e-5 | 3.5e-5 | 2.8e-5 | 2.6e-5 | 2.4e-5 | 2.1e-5 | 1.9e-5 | 2.2e-5 | 1.8e-5 | 2235 |
| Fast stage, dc 3, least-squares smoother (`--joint`) | 8e6 | 6.0e-5 | 4.1e-5 | 3.4e-5 | 2.2e-5 | 1.7e-5 | 1.5e-5 | 1.7e-5 | 1.1e-5 | 9.1e-6 | 8.2e-6 | 9.2e-6 | 1141 |
| Fast stage, dc 3, second pass (`--stages2 8,8`) | 8e6 | 4.3e-5 | 2.8e-5 | 2.5e-5 | 1.5e-5 | 1.3e-5 | 1.0e-5 | 1.3e-5 | 8.0e-6 | 6.7e-6 | 5.6e-6 | 6.7e-6 | 826 |
| Fast stage, dc 3, angles rounded to 2^-8 rad | 8e6 | 5.2e-5 | 3.8e-5 | 3.7e-5 | 2.2e-5 | 1.8e-5 | 1.6e-5 | 1.5e-5 | 1.0e-5 | 6.8e-6 | 8.2e-6 | 8.7e-6 | 1074 |
| Fast stage, dc 3, phase search W 2, 9 angles of 0.01 rad, D 11 | 4e6 | 3.9e-5 | 2.7e-5 | 2.1e-5 | 1.7e-5 | 1.5e-5 | 1.4e-5 | 1.0e-5 | 1.5e-5 | 9.1e-6 | 1.1e-5 | 9.3e-6 | 574 |
| Fast stage, dc 3, D 11 | 8e6 | 5.7e-5 | 4.1e-5 | 3.1e-5 | 2.3e-5 | 1.7e-5 | 2.0e-5 | 1.5e-5 | 1.1e-5 | 1.1e-5 | 1.2e-5 | 9.4e-6 | 1162 |
| Fast stage, dc 3, D 14 | 8e6 | 5.9e-5 | 4.6e-5 | 3.8e-5 | 3.0e-5 | 2.2e-5 | 2.0e-5 | 2.1e-5 | 1.6e-5 | 1.5e-5 | 1.7e-5 | 1.5e-5 | 1816 |
| Fast stage, dc 3, D 11, 2^-8 rad, second pass | 8e6 | 4.2e-5 | 3.0e-5 | 2.6e-5 | 1.8e-5 | 1.0e-5 | 1.0e-5 | 1.3e-5 | 7.8e-6 | 6.6e-6 | 8.0e-6 | 7.1e-6 | 882 |
| Fast stage, dc 2, known data | 8e6 | 1.8e-6 | 1.6e-6 | 1.3e-6 | 1.2e-6 | 9.4e-7 | 9.6e-7 | 7.4e-7 | 1.2e-6 | 8.1e-7 | 8.0e-7 | 9.1e-7 | 113 |

### Long-hop, 1024-QAM, 25 MBd

Refined BER. A point has 5.8e7 payload bits at 3e6 symbols.

| Row | 36 | 37 | 38 | 39 | 40 | 41 | 42 | 43 | 44 | 45 | 46 | Errors |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Baseline, mu 2^-3, D 5 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 1.2e-1 | 6961825 |
| Baseline, mu 2^-2, D 5 | 9.5e-2 | 9.2e-2 | 9.2e-2 | 9.1e-2 | 9.0e-2 | 8.9e-2 | 8.9e-2 | 8.9e-2 | 8.8e-2 | 8.9e-2 | 8.8e-2 | 5114066 |
| Delayed ideal (`--genie`) | 9.1e-3 | 7.9e-3 | 7.0e-3 | 6.4e-3 | 5.9e-3 | 5.6e-3 | 5.3e-3 | 5.1e-3 | 4.9e-3 | 4.8e-3 | 4.7e-3 | 273824 |
| Known data (`--known`), mu 2^-3 | 1.5e-3 | 1.1e-3 | 8.0e-4 | 6.3e-4 | 5.2e-4 | 4.5e-4 | 4.2e-4 | 3.8e-4 | 3.5e-4 | 3.3e-4 | 3.2e-4 | 18570 |
| Compensated path loop, mu 2^-1 | 1.1e-1 | 1.1e-1 | 1.0e-1 | 1.0e-1 | 1.0e-1 | 1.0e-1 | 1.0e-1 | 1.0e-1 | 1.0e-1 | 1.0e-1 | 1.0e-1 | 5795539 |
| Kalman gains, compensated | 1.1e-1 | 1.0e-1 | 1.0e-1 | 9.9e-2 | 9.7e-2 | 9.6e-2 | 9.4e-2 | 9.4e-2 | 9.4e-2 | 9.3e-2 | 9.3e-2 | 5406892 |
| Common phases only, fast stage dc 2 | 8.9e-2 | 8.6e-2 | 8.4e-2 | 8.3e-2 | 8.0e-2 | 8.0e-2 | 7.8e-2 | 7.8e-2 | 7.7e-2 | 7.7e-2 | 7.6e-2 | 4418458 |
| Fast stage, dc 1 | 6.6e-2 | 6.0e-2 | 5.5e-2 | 5.1e-2 | 4.7e-2 | 4.5e-2 | 4.3e-2 | 4.1e-2 | 3.9e-2 | 3.8e-2 | 3.7e-2 | 2175356 |
| Fast stage, dc 2 | 8.1e-2 | 7.6e-2 | 7.4e-2 | 7.2e-2 | 6.9e-2 | 6.8e-2 | 6.7e-2 | 6.6e-2 | 6.5e-2 | 6.4e-2 | 6.3e-2 | 3657830 |
| Fast stage, dc 3 | 9.3e-2 | 9.0e-2 | 8.9e-2 | 8.7e-2 | 8.6e-2 | 8.4e-2 | 8.4e-2 | 8.3e-2 | 8.3e-2 | 8.2e-2 | 8.1e-2 | 4726867 |
| Fast stage, dc 2, phase search W 3, 17 angles of 0.005 rad, D 8 | 6.9e-2 | 6.4e-2 | 6.1e-2 | 5.8e-2 | 5.6e-2 | 5.4e-2 | 5.2e-2 | 5.2e-2 | 5.1e-2 | 5.0e-2 | 4.9e-2 | 2840883 |
| Fast stage, dc 2, least-squares smoother (`--joint`) | 8.2e-2 | 7.7e-2 | 7.5e-2 | 7.3e-2 | 7.0e-2 | 6.9e-2 | 6.8e-2 | 6.7e-2 | 6.5e-2 | 6.5e-2 | 6.4e-2 | 3700885 |
| Fast stage, dc 2, known data | 1.3e-3 | 8.9e-4 | 6.4e-4 | 4.8e-4 | 3.9e-4 | 3.2e-4 | 2.8e-4 | 2.5e-4 | 2.3e-4 | 2.1e-4 | 2.0e-4 | 11675 |
| Delayed ideal, D 1 | 1.4e-3 | 8.3e-4 | 5.3e-4 | 3.6e-4 | 2.5e-4 | 1.8e-4 | 1.4e-4 | 1.2e-4 | 9.9e-5 | 8.5e-5 | 7.7e-5 | 4454 |
| Fast stage, dc 2, 100 Hz oscillators | 1.7e-2 | 1.2e-2 | 8.9e-3 | 6.8e-3 | 5.1e-3 | 4.1e-3 | 3.4e-3 | 2.9e-3 | 2.5e-3 | 2.3e-3 | 2.2e-3 | 126325 |
| Fast stage, dc 2, 30 Hz oscillators | 2.0e-3 | 8.6e-4 | 3.6e-4 | 1.7e-4 | 5.3e-5 | 2.7e-5 | 2.1e-5 | 4.4e-6 | 1.6e-6 | 3.8e-6 | 1.3e-6 | 74 |

Short-hop at lower linewidth, the structure of the last fast-stage row (dc 3, D 11, 2^-8 rad), 8e6 symbols, second pass:

| Oscillators | 36 | 37 | 38 | 39 | 40 | 44 | 46 |
|---|---|---|---|---|---|---|---|
| 300 Hz | 4.2e-5 | 3.0e-5 | 2.6e-5 | 1.8e-5 | 1.0e-5 | 6.6e-6 | 7.1e-6 |
| 150 Hz | 1.3e-6 | 3.4e-7 | 7.3e-7 | 3.2e-8 | 8.1e-9 | 0 | 0 |
| 100 Hz | 1.1e-7 | 1.6e-8 | 2.4e-8 | 0 | 1.6e-8 | 0 | 0 |

### Other settings tried

These came from shorter runs (1e6 or 3e6 symbols, 40 to 46 dB) while the structures were set up. They decided the gains and were not repeated at full length.

| Setting | Figure | Against |
|---|---|---|
| Gate at 0.6 A on the baseline loop | 1.9e-2 at 44 dB | 4.7e-3 without |
| Gate at 0.8 A, compensated path loop at 2^-1 | 4.8e-3 at 44 dB | 8.1e-4 without |
| Fast stage dc 3, angle-weighted detector (`--angle 0.5`) | 1.9e-5 at 46 dB | 7.7e-6 without |
| Fast stage dc 2, common gain 0.75 | 9.5e-6 at 46 dB | 1.2e-6 at 2^-1 |
| Fast stage dc 2 to 4, common gain 1 | 1.0e-3 to 0.22 at 42 dB | 5.4e-6 to 4.2e-5 at 2^-1 |
| Fast stage dc 2, Kalman gains 0.72 to 0.84 | 1.9e-4 at 46 dB | 1.2e-6 at 2^-1 and 2^-2 |
| Fast stage dc 3, angles rounded to 2^-6 rad | 1.5e-5 at 46 dB | 1.1e-5 at 2^-8 rad |
| Fast stage, per-path 2 + 2 sums instead of 8 + 8 | 6.3e-4 at 44 dB | 2.1e-6 |

### Findings

The fast stage in mode C with all three degrees of freedom is the only structure that takes the short-hop receiver near 1e-6. It beats the delayed-ideal and known-data bounds of the present loop, because its decisions see a phase that is dc symbols old instead of D. Its BER depends mainly on dc: 2.1e-6 at dc 2, 8.6e-6 at dc 3 and 1.9e-5 at dc 4 (46 dB). The common phases alone leave the differential phase with the D-symbol path loop and floor at 7.3e-5.

Mode A fails at every gain tried (0.01 to 0.75). Its fast stage follows the residual of the path loop, so every change of the path loop reaches the decisions before the fast stage can see it. A trace of one run shows the path phase jumping by 0.25 rad within 50 symbols, after which the decisions fail in bursts. Mode B works only with the exact rotation, because both loops integrate the same error and the split between them drifts. It then floors at 4.9e-3, no better than the baseline. Mode C gives each loop its own quantity, the path loop the whole path phase against the uncorrected output and the fast stage the whole common and differential phases, and they do not fight.

Delay compensation of the path loop alone helps by a factor of 6 at mu 2^-1 (8.2e-4), and less at 0.75 (1.2e-3). Under the fast stage it still halves the floor (8.6e-6 against 1.8e-5 at dc 3), because the refinement smooths the path loop estimate. Gains above 2^-1 and the Kalman gains, which rise with Es/N0, lose because every wrong decision then moves the phase further. The gate and the angle-weighted detector lose too, probably because both take weight off the outer points, which carry most of the phase information.

The least-squares smoother and the blind phase search give nothing measurable on top of the fast stage. A second pass on refined decisions gains about 25 %. Rounding the correction angles to 2^-8 rad costs nothing at full length, and 2^-6 rad adds about 40 % in the short runs. Raising D from 9 to 11 costs 10 to 25 %, and D 14 nearly doubles the floor.

The refinement is not the limit once the decisions are right. With the fast stage at dc 3 and D 11 and known data, the least-squares fit over 2 + 2 symbols (`--stages 2,2 --joint --known`, 4e6 symbols) saw no error at 40, 43 and 46 dB, where the 8 + 8 sums give 2.0e-6. Decision-directed, every refinement tried (8 + 8 sums, least squares over 4 + 4 or 2 + 2, second passes over 2 + 2 to 8 + 8) stays within a factor of 3 of the in-loop BER (2.0e-5 at 46 dB), because the refined errors fall where the tentative decisions failed.

No row reaches 1e-6 at 300 Hz. The same short-hop structure crosses 1e-6 between 36 and 37 dB with 150 Hz oscillators.

### Costs of the fast stage

The stage sits between the stream sum and the slicer. Its decisions feed the path detectors, the LMS and the monitors.

| Part | Short-hop | Long-hop |
|---|---|---|
| Correction products a p, 8-bit angle by 18-bit path, 8 per symbol | 8 MULT18X18D, or about 900 LUTs | 4 MULT18X18D shared, or about 900 LUTs |
| Fast detectors Im(e conj p), 6-bit error by 16-bit path, 8 per symbol | 8 MULT18X18D, or about 550 LUTs | 4 MULT18X18D shared, or about 550 LUTs |
| Sum y + j sum(a p), three 24-bit phase registers, compensation, angle update | about 600 LUTs | about 600 LUTs |
| Multipliers with DSP products | 132 + 16 = 148 of 156 | 88 + 8 = 96 of 156 |
| LUTs with DSP products, or with LUT products | about 600, or about 2,050 | about 600, or about 2,050 |
| Loop of the fast stage | 4 clocks, dc = 3 | 4 clocks, dc = 2 |
| Clocks added to the path loop | 2, loop 13 clocks, D = 11 (limit 16) | 2, loop 13 clocks, D = 6 (limit 10) |

The fast loop runs in four clocks: the correction products, the sum with the slicer (the error is the low bits of the sliced value), the detector products, and the update of the three phases and the four angles. The angle of the next symbol is formed from the phase-queue difference of that symbol, so the update is one carry-save level and one carry chain. The products stay in the loop, so they must be LUT products or multipliers without an output register. At the densest pacing 3 short-hop symbols span 4 clocks and 2 long-hop symbols span 4 clocks, so dc = 3 and 2. The stage adds the correction products and the sum, 2 clocks, ahead of the path detectors and the LMS error. The path loop then needs 13 clocks, which D = 11 (14 clocks at the densest pacing) and D = 6 (16 clocks) cover. The LMS branch loses the same 2 clocks and its margin of 1 clock, so D_LMS must rise by about two symbols short-hop and one long-hop.

Delay compensation of the path loop costs one more operand in each NCO sum, NCO += (z - NCO) >>> 1 with the estimate z that the refinement already forms. That is one more carry-save level in the NCO stage and about 100 LUTs. A gain that is not a power of two (0.75) costs two more operands per path. The second pass is a least-squares fit on refined decisions with its own rotators, about 12 multipliers and 4 reciprocals for the fit and 16 multipliers (short-hop) for the rotators. The short-hop image does not have them after the fast stage.

### Floor arithmetic

Each oscillator adds 3.8e-5 rad^2 per symbol at 50 MBd and 7.5e-5 at 25 MBd. A stream's common phase carries 1.5 times that and the differential phase 0.5 times. A compensated first-order loop with gain g and delay dc leaves about (dc - 1) q + (q + g^2 r) / (g (2 - g)) per degree of freedom, with r = 1 / (2 Es/N0).

Short-hop at dc 3 and 44 dB: the common phase gives 2 x 5.7e-5 + 8.2e-5 = 1.9e-4 rad^2 and the differential phase 3.8e-5 + 4.5e-5 = 8e-5. The sum of 2.8e-4 rad^2 is above the 2.2e-4 at which 256-QAM tentative decisions stop being useful, and the measured in-loop MSE of 0.06 A^2 (3e-4 rad^2 on the mean symbol energy) agrees. Halving the linewidth takes the short-hop from a floor of 7e-6 to a 1e-6 point near 36 dB.

Long-hop: one symbol of the common phase alone is 1.1e-4 rad^2, twice the 5e-5 that 1024-QAM decisions need. Even a phase one symbol old and exact (delayed ideal, D 1) floors at 7.7e-5, and the 8 + 8 refinement fed with known data floors at 2.0e-4 with the fast stage. For a 1e-6 point the long-hop needs decisions from a loop whose phase error is below 5e-5 rad^2 and a refinement better than the triangle smoother. At dc 2 and g 2^-1 the formula above asks for a common-phase q below about 2e-5, or about 50 Hz per oscillator before the differential phase is counted. The fast stage at dc 2 floors at 2.2e-3 with 100 Hz oscillators and reaches 1.3e-6 at 46 dB with 30 Hz.

### Not run

The non-ideal channel (`--channel 1`), frequency offsets, the bit-exact model and the RTL were not run with the new structures. The fast-stage gains were swept only over 0.25, 0.375, 0.5, 0.75 and 1 (common) and 0.125, 0.25 and 0.5 (differential), at dc 2 to 4. The path detector shared with the fast stage (error after the stage plus the applied angle), which would save the 8 fast detectors, was not modelled. The cost figures are estimates from the symbol timing rules and the arithmetic of the tracker, not synthesis results. The gains and dc were chosen on runs with the same seed (1) as the rows above, so the rows are not independent of the choice. Near the floors the errors come in rare clusters, so neighbouring points differ by up to a factor of 2.

## Short-hop path loop delay D = 11, 12 and 13

The short-hop path error needed a clock of its own for timing, which asks for
a larger D. The fast-stage structure as built (dc = 4) was run at three path
loop delays, 8e6 symbols per point, 3 threads each, about 30 s per curve,
binary built with `g++ -O2 -std=c++17 -pthread` from
`model/study/phase_study.cpp` of commit 7d1e132:

```
phase_study --order 8 --baud 50e6 --delay D --stages 8,8 --project --esn0 36:46:2 --chunk 5e5 --threads 3 \
    --common-mode C --common 4,0.5 --common-diff 0.25 --common-compensate --compensate --mu 0.5 --pilot-mu 0.5 \
    --common-bits 8 --symbols 8e6
```

| Refined BER | 36 dB | 38 dB | 40 dB | 42 dB | 44 dB | 46 dB |
|---|---|---|---|---|---|---|
| D = 11 | 9.6e-5 | 5.1e-5 | 3.9e-5 | 3.6e-5 | 2.6e-5 | 2.4e-5 |
| D = 12 | 1.0e-4 | 5.1e-5 | 3.9e-5 | 3.2e-5 | 2.5e-5 | 2.3e-5 |
| D = 13 | 1.2e-4 | 5.8e-5 | 4.1e-5 | 4.0e-5 | 2.9e-5 | 2.5e-5 |

The 46 dB points hold about 3,000 errors each, and D = 13 is within 5 % of
D = 11 there and within 20 % at the other points. The bit-exact receiver
with 5,000 errors per point is compared in the BER record. D = 13 was taken,
because the NCO's two-term multiples rule out D = 12.
