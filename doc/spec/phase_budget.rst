Phase-noise budget
------------------

The tracker and the refinement are sized from a floating-point symbol-level
study (``model/study/phase_study.cpp``, built by ``make model``). It models
the orthogonal line-of-sight channel, four Wiener oscillators of 300 Hz, ideal
timing, the equalizer reduced to its zero-forcing matrix, pilots one in 32 and
the loop delay D of the specification. You can repeat every figure below with
the command given in its table.

Receiver structure
~~~~~~~~~~~~~~~~~~

Path ij (stream i, receive chain j) is rotated in the loop by its phase
``theta_ij``, so ``p_ij = exp(j theta_ij) (w_ij * x_j)`` and
``y_i = p_i0 + p_i1``. The error is ``e_i = d_i - y_i``, where ``d_i`` is the
tentative decision, or the known symbol on a pilot. The phase detector output
of each path is

``u_ij = Im(e_i conj(p_ij)) >>> 15`` (in 16-bit phase units)

which is the path phase error scaled by ``|p_ij|^2 / P``, with
``P = E|p_ij|^2``. At the constellation scale of the data-path formats,
``P`` is about ``2^28.4`` for 1024-QAM and 256-QAM alike, and the shift of 15
includes the factor ``2^16 / 2 pi``.

The four path phases come from four oscillators and so have three degrees of
freedom (``theta_00 - theta_01 - theta_10 + theta_11 = 0``). The detector
outputs are projected onto that subspace before use. With
``c = (u_00 - u_01 - u_10 + u_11) >>> 2``, subtract ``c`` from ``u_00`` and
``u_11`` and add it to ``u_01`` and ``u_10``.

The update computed from symbol n is applied at symbol n + D. The path loop
is a first-order loop with an integrator for a carrier offset, and it is
delay-compensated: each update is taken against the newest phase that the
loop has issued, with the updates still on their way to the rotator
subtracted. It then acts as a loop without delay followed by a D-symbol
prediction, which is stable for gains up to 2 instead of
``2 sin(pi / (4 D + 2))`` (0.12 at D = 13), and it runs at 2^-1.

A loop of D symbols still leaves the tentative decisions a phase that is D
symbols old. The fast stage between the stream sum and the slicer removes
most of that error with a loop of only dc symbols. Each stream's common phase
carries 1.5 times the per-oscillator variance and the difference of the two
receive oscillators 0.5 times, so the fast stage follows these three degrees
of freedom and corrects each path by the small angle between its own phase
and the phase the path loop applied. The path loop keeps its error against the
uncorrected sum, and the fast stage follows the path loop's proportional
steps, so the two loops never integrate the same error. The arithmetic is
given in the equalizer and phase tracker section.

The refinement forms ``z_ij(n) = theta_ij(n) + u_ij(n)`` and smooths it with
two cascaded moving sums of 8 symbols, which is a triangle of 15 weights
``(8 - |m|) / 64``. The refined phase of symbol n is

``phi_ij(n) = theta_ij(n) + sum_m ((8 - |m|) (theta_ij(n+m) - theta_ij(n) + u_ij(n+m))) >>> 6``

for m = -7 to 7, so K = 7. Take the differences of ``theta`` in 16-bit wrapped
arithmetic. They are small, so no wrap can occur inside the sums. The path
output of symbol n, delayed by K, is rotated by ``phi_ij(n) - theta_ij(n)``
and the two paths of each stream are summed to give the refined output.

Parameters
~~~~~~~~~~

=========================================  ==============  ==============
Parameter                                  Long-hop        Short-hop
=========================================  ==============  ==============
Path loop delay D (symbols)                6               13
Path loop gain, delay-compensated          2^-1            2^-1
Estimate weight ``est_shift``              1               1
Phase detector shift                       15              15
Fast-stage delay dc (symbols)              3               4
Fast-stage gain, common phases             2^-1            2^-1
Fast-stage gain, differential phase        2^-2            2^-2
Fast-stage correction angle                8 bit, 2^-8     8 bit, 2^-8
                                           rad             rad
Smoother                                   8 + 8 sums      8 + 8 sums
Refinement lag K (symbols)                 7               7
Equalizer path filter                      4 taps, T/2     3 taps, T/2
LMS delay D_LMS (symbols)                  8               13
=========================================  ==============  ==============

The gains are fixed in the RTL. Of ``TRACKER_LOOP`` (see the core
registers), only the integrator shift ``ki`` and the refinement's estimate
weight ``est_shift`` remain settable.

The short-hop image uses all 156 of the device's multipliers. The fast stage
takes 16 more than before, which the study shows to be needed, because
without it the short-hop floor is about 400 times higher. Another 8 scale
the stream sums by 97/128 in place of adders, because the image was over its
LUT limit.

The short-hop D is 13 rather than 11, because the path error takes a clock
of its own (see the equalizer and phase tracker section). In the
floating-point study at dc = 4 (8e6 symbols per point, the fast-stage
options of the structures table) the refined BER at 46 dB was 2.4e-5,
2.3e-5 and 2.5e-5 at D = 11, 12 and 13, which is inside the spread of a
point near the floor.

The equalizer length is set by the multiplier budget of the plan. Three
T/2-spaced taps on each of four paths cost 48 multipliers in the short-hop
image with 4-multiplier complex products, and four taps cost 32 in the
long-hop image with 4-multiplier products shared by two operations. The path
filter only has to cover the residual of the matched filter, the interpolator
error and a small channel dispersion, because line-of-sight hops have almost
no multipath.

The matched filter length follows from plain truncation of the
root-raised-cosine of roll-off 0.12. With exact coefficients, 25 T/2-spaced
taps leave a self-ISI of -38 dB against an ideal transmit filter, 33 taps
-50.2 dB, and 41 or 49 taps no better than -48.5 dB, because 33 taps end near
a zero crossing of the pulse. The coefficients that the design uses, and the
self-ISI that they leave, are given in the matched filter section of timing
recovery. The filter is built from shift-and-add terms, so its length costs
LUTs and no multipliers.

Floor arithmetic
~~~~~~~~~~~~~~~~

Each oscillator adds ``2 pi 300 Hz T`` to its phase variance per symbol, so a
path gains ``q = 1.5e-4 rad^2`` per symbol at 25 MBd and ``7.5e-5`` at 50 MBd.
A first-order loop with gain mu and delay D leaves an in-loop phase error of
roughly ``(D + 1/mu) q``, which is ``9 x 1.5e-4 = 1.35e-3 rad^2`` (long-hop)
and ``17 x 7.5e-5 = 1.28e-3 rad^2`` (short-hop). The RMS error of about
0.036 rad moves the outer 1024-QAM point (radius 43.8 A) by 1.6 A and the
outer 256-QAM point (radius 21.2 A) by 0.76 A, against a decision distance of
A. The tentative decisions are then wrong on 10 to 20 % of the 1024-QAM
symbols and a few percent of the 256-QAM symbols. The decision-directed
detector loses gain as soon as decisions fail, so at 1024-QAM the loop does
not hold the phase at all, and at 256-QAM its error is about twice that of an
ideal estimate delayed by D.

The refinement can only be as good as the detector outputs it smooths. With
the transmitted symbols in place of the decisions (data-aided), the same loop
and smoother reach the figures in the "known data" rows below. A smoother that
weights each path by ``|p_ij|^2`` and solves the 2 x 2 cross-coupling of the
two paths of a stream (a least-squares fit over the window) takes 1024-QAM to
7.5e-7 at 40 dB with known data, which is within about 2.5 dB of the
phase-noise-free curve. That agrees with the ideal-smoother bound
``sqrt(q r) / 2`` per degree of freedom, with ``r = 1 / (2 Es/N0)``. The
decision-directed receiver never gets close, because its observations are
dominated by decision errors.

Results
~~~~~~~

BER per payload bit, both streams, orthogonal channel, four 300 Hz
oscillators, 2e6 symbols per point (about 3e7 bits, so 0 means no error was
seen). "Perfect" rotates each path by its true phase. "Delayed ideal" rotates
by the true phase D symbols old, which is the bound of the in-loop decisions.
The known-data least-squares rows are optimistic, because the window includes
the symbol being corrected and fits part of its noise.

Long-hop, 1024-QAM, 25 MBd, D = 4::

    phase_study --order 10 --baud 25e6 --delay 4 --mu 0.25 --pilot-mu 0.25 --stages 8,8 --project

==================================  =========  =========  =========  =========
Es/N0                               36 dB      40 dB      44 dB      46 dB
==================================  =========  =========  =========  =========
Perfect phase                       1.2e-4     0          0          0
Delayed ideal, in-loop              1.3e-2     1.0e-2     8.9e-3     8.6e-3
Delayed ideal, refined              6.9e-3     4.1e-3     3.3e-3     3.1e-3
Decision-directed, in-loop          9.7e-2     9.2e-2     9.0e-2     9.0e-2
Decision-directed, refined          9.2e-2     8.7e-2     8.5e-2     8.4e-2
Known data, refined                 1.6e-3     6.4e-4     4.5e-4     4.1e-4
Known data, least-squares refined   8.4e-5     7.5e-7     5.2e-8     7.7e-8
==================================  =========  =========  =========  =========

Short-hop, 256-QAM, 50 MBd, D = 8::

    phase_study --order 8 --baud 50e6 --delay 8 --mu 0.125 --pilot-mu 0.125 --stages 8,8 --project

==================================  =========  =========  =========  =========
Es/N0                               32 dB      36 dB      40 dB      44 dB
==================================  =========  =========  =========  =========
Perfect phase                       3.9e-6     0          0          0
Delayed ideal, in-loop              9.4e-4     3.4e-4     2.1e-4     1.7e-4
Delayed ideal, refined              2.4e-4     3.6e-5     1.6e-5     1.3e-5
Decision-directed, in-loop          7.6e-3     5.1e-3     4.2e-3     3.9e-3
Decision-directed, refined          4.8e-3     3.3e-3     2.8e-3     2.6e-3
Known data, refined                 4.2e-5     1.4e-5     9.2e-6     7.3e-6
Known data, least-squares refined   7.1e-7     0          0          0
==================================  =========  =========  =========  =========

The decision-directed receiver of the study floors far above 1e-6 in both
variants, at about 8e-2 for 1024-QAM and 2.5e-3 for 256-QAM. The
implementation loss section below gives the floors of the assembled
receiver.

Loop delay of the first loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables above were taken at D = 4 and 8, the delays the first loop was
sized with. D was then raised by one symbol in each image (5 and 9), so that
the loop had the clocks it needed for timing closure. The fast stage adds two
clocks to the path loop, which gave D = 6 and 11, and the short-hop path
error's own clock then raised the short-hop D to 13. The same commands with ``--esn0 40:44:4`` give the refined BER below
at 44 dB, old and new delay on the same noise.

=================================  ===========  ===========  ===========  ===========
Receiver, refined BER at 44 dB     Long D = 4   Long D = 5   Short D = 8  Short D = 9
=================================  ===========  ===========  ===========  ===========
Decision-directed                  8.5e-2       8.8e-2       2.4e-3       4.6e-3
Delayed ideal (``--genie``)        2.7e-3       4.9e-3       3.8e-6       1.1e-5
Known data (``--known``)           2.8e-4       1.3e-3       2.5e-6       8.5e-6
=================================  ===========  ===========  ===========  ===========

The extra symbol costs most where the loop gain of the study is close to its
stability limit. At D = 5 the long-hop gain of 2^-2 is 0.88 of the limit, and
the known-data in-loop error doubles. The decision-directed short-hop floor
at 256-QAM rises from 2.4e-3 to 4.6e-3.

Alternatives tried
~~~~~~~~~~~~~~~~~~

================================================================  ===============  ===============
Alternative                                                       1024-QAM, 44 dB  256-QAM, 44 dB
================================================================  ===============  ===============
Baseline, 8 + 8 sums, no projection                               9.1e-2           3.6e-3
Least-squares smoother, 4 + 4 window, centre symbol excluded      9.0e-2           3.7e-3
Least-squares smoother and a second pass on refined decisions     8.7e-2           3.4e-3
Oscillator projection of the detector outputs and loop updates    8.5e-2           2.6e-3
All three together                                                8.2e-2           2.6e-3
================================================================  ===============  ===============

The best figures are 8.2e-2 (long-hop, 1024-QAM) and 2.6e-3 (short-hop,
256-QAM) at 44 dB. The cause is the same in every case: with D = 4 and 8 the
in-loop decisions fail so often that the decision-directed detector no
longer measures the phase, and no smoother can recover information that the
detector did not deliver. The known-data rows show that the loop delay
itself is not the limit once the detector has correct decisions. The
projection costs only adders and is part of the baseline.
The equalizer and tracker apply it to the four detector outputs ahead of the
loop gains, so it acts on the loop update and on the estimate that the
smoother takes. It costs no loop clock, because the detector products and
their difference share one pipeline stage. The least-squares smoother needs
about 12 multipliers and 4 reciprocals per symbol and gives nothing without
better decisions, so it is not used.

Note that 1024-QAM at 25 MBd needs the in-loop phase error below about
``(1 / 43.8)^2 / 10 = 5e-5 rad^2`` for the tentative decisions to be useful,
which means ``(D + 1/mu) q < 5e-5`` and so ``D + 1/mu < 0.3`` symbols. No
registered loop reaches that, so the top order of the long-hop image cannot
work with independent 300 Hz oscillators on all four paths. At 256-QAM the
same limit is ``(1 / 21.2)^2 / 10 = 2.2e-4 rad^2``, or ``D + 1/mu < 3``
symbols at 50 MBd.

Loop structures
~~~~~~~~~~~~~~~

The structures that act inside the loop were compared at the loop delays of
the RTL before the redesign (D = 5 and 9), Es/N0 36 to 46 dB
(``runs/phase-study.md``, section "Loop structures at D = 5 and 9"). "Fast
stage" is the structure that was built, with the path loop compensated at
2^-1. Refined BER at 46 dB:

=============================================  ==============  ==============
Structure                                      256-QAM, D = 9  1024-QAM, D = 5
=============================================  ==============  ==============
Baseline, gain 2^-3                            4.7e-3          1.2e-1
Delayed ideal (``--genie``)                    9.7e-6          4.7e-3
Known data (``--known``)                       1.0e-5          3.2e-4
Compensated path loop, gain 2^-1               8.2e-4          1.0e-1
Steady-state Kalman gains, compensated         1.8e-3          9.3e-2
Fast stage, dc = 2                             2.1e-6          6.3e-2
Fast stage, dc = 3                             8.6e-6          8.1e-2
Fast stage, dc = 3, D = 11, 8-bit angles,      7.1e-6
second pass on refined decisions
Fast stage and blind phase search              9.3e-6          4.9e-2
=============================================  ==============  ==============

The fast stage beats the delayed-ideal and known-data bounds of the old loop,
because its decisions see a phase that is dc symbols old instead of D. Its
floor depends mainly on dc (1.9e-5 at dc = 4 short-hop). The built stage has
dc = 4 (short-hop) and dc = 3 (long-hop), the fewest symbols that its 5-clock
loop allows under the pacing rule, because a 4-clock loop did not reach
75 MHz out of context. The least-squares smoother and the phase search gain nothing
measurable on top of it, and a second pass gains about 25 % for about 28
multipliers that the short-hop image does not have.

No structure reaches 1e-6 in floating point at 300 Hz. For the fast stage a
compensated first-order loop with gain g and delay dc leaves about
``(dc - 1) q + (q + g^2 r) / (g (2 - g))`` per degree of freedom, with
``r = 1 / (2 Es/N0)``. Short-hop at dc = 3 and 44 dB, the two common phases
give 1.9e-4 rad^2 and the differential phase 8e-5, together 2.8e-4 rad^2,
above the 2.2e-4 rad^2 at which 256-QAM tentative decisions stop being
useful. The same structure crosses 1e-6 near 36 dB with 150 Hz oscillators.
Long-hop, one symbol of the common phase alone is 1.1e-4 rad^2, twice the
5e-5 that 1024-QAM decisions need, and even an exact phase one symbol old
floors at 7.7e-5. A long-hop 1e-6 point needs oscillators of about 50 Hz or
less (1.3e-6 at 46 dB with 30 Hz).

Implementation loss
~~~~~~~~~~~~~~~~~~~

``make ber`` runs the assembled receiver twice on the same ADC samples, once
bit-exact and once in floating point, with the settings of the reference
model's receiver section. BER counts every payload bit of both streams in
frames that are locked and tracked, from the third such frame on. A point
ends at 100 errors or at its bit budget. The loss is the difference in Es/N0
at which the two curves cross a BER level, with log BER interpolated linearly
between points.

Both arithmetics run on the same seeds, point by point, so the ratio of their
error counts can be read where the curves are too flat for a loss in dB.

The target is a loss of at most 0.5 dB at 1e-6 with four 300 Hz oscillators.
Neither receiver has a 1e-6 point at its top order with 300 Hz oscillators,
so the target is not met. The loss is read instead at the lowest BER that the
floating-point receiver reaches with at least 100 errors, and without phase
noise at 1e-6.

The stream sum is boxed to 17 bits ahead of the slicer. With the 16 bits of
the first design the box clipped 0.7 % of the decision-directed 256-QAM
symbols under 300 Hz phase noise, so the error lost its outward part on
exactly the symbols with the largest phase error, and the bit-exact receiver
made 1.26 to 1.49 times the errors of the floating-point one.

===============================================  ==========  ==========  ================
Point                                            Float       Bit-exact   Loss
===============================================  ==========  ==========  ================
Long-hop, 1024-QAM, no phase noise, 1e-6         40.30 dB    40.63 dB    0.33 dB
Short-hop, 256-QAM, no phase noise, 1e-6         33.91 dB    34.00 dB    0.09 dB
Short-hop, 256-QAM, 300 Hz, 2.45e-5              42.86 dB    42.74 dB    -0.12 dB
Short-hop, 256-QAM, 300 Hz, 44 and 48 dB         1.9e-5,     1.8e-5,     ratio 0.93 and
                                                 1.2e-5      1.3e-5      1.09
Long-hop, 1024-QAM, 300 Hz, 36 to 48 dB          1.0e-1 to   1.0e-1 to   ratio 1.003 to
                                                 8.1e-2      8.1e-2      1.017
===============================================  ==========  ==========  ================

The table comes from the default plan of ``make ber`` at dc = 3 and 4
(``runs/ber.md``). The short-hop curves with 300 Hz oscillators are flat within a factor of 2
from 40 to 48 dB, even at 1,000 errors per point, because the errors come in
clusters, so a loss in dB at the floor is set by the spread of the points.
At dc = 2 and 3, with at least 1,000 errors per point, the bit-exact
receiver made 3,001 errors over 40 to 48 dB where the floating-point receiver
made 2,883 (ratio 1.04). No single quantization,
made exact on its own, moves the ratio by more than the spread between seed
sets (``runs/ber.md``).

Without phase noise the fast stage costs sensitivity. The long-hop
floating-point receiver reaches 1e-6 at 40.30 dB against 39.28 dB without
the fast stage, and the short-hop at 33.91 against 33.38 dB, because the
gain of 2^-1 that the fast stage needs under phase noise lets its phase
follow the noise of every symbol, which costs most at the outer 1024-QAM
points.
