Equalizer and phase tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit ``eq_tracker`` takes one symbol of both chains at a time and gives
the in-loop outputs, the tentative decisions, the phase detector outputs and
the refined outputs of both streams. It contains four path filters ``w_ij``
(stream i, chain j), four in-loop rotators, the per-stream slicer and error, a
phase detector per path, the projection of the four detector outputs, a loop
filter and NCO per path, the LMS tap update, and the feed-forward refinement.
The model classes ``EqFilter``, ``TrkLoop`` and ``TrkRefine`` (assembled in
``EqTracker``) define every value, and the RTL matches them bit for bit under
any pacing that obeys the pacing rule.

Paths are numbered ``2 i + j`` (00, 01, 10, 11), the same order as in the
capture record.

Arithmetic
^^^^^^^^^^

All shifts below are arithmetic and round toward minus infinity (``floor``)
unless rounding is named. Saturation is to the signed range of the given
width, except where "symmetric" says that the most negative value is left out.

=====================  =========================================================
Quantity               Definition
=====================  =========================================================
Regressor              chain j at symbol n, taps t = 0 to TAPS-1:
                       ``mid(n), on(n), mid(n-1), on(n-1)``
Tap                    32-bit accumulator ``W``, tap value ``w = W >> 14``
                       (18 bit, 2^14 is unity)
Path output            ``p = sat_sym18((sum_t w_t x_t) >> 14)``, complex
Phase entry            24-bit phase ``theta`` (2^24 is one turn), quadrant
                       ``theta[23:22]``, angle ``f = theta[21:12]``
Table                  ``T[i] = round(131071 sin((i + 0.5) pi / 2048))``,
                       i = 0 to 1023, ``cos = T[~f]``, ``sin = T[f]``
Rotation               ``a = j^q p``, then
                       ``r = (a.re c - a.im s, a.re s + a.im c) >> 17`` (19 bit)
Stream output          ``y_i = sat18(r_i0 + r_i1)``, and the boxed value
                       ``b_i = sat16(r_i0 + r_i1)``
Decision               ``qam_slice(b_i)`` at order 2 for n < 64 and for every
                       known symbol, else at the order that came with the symbol
Error                  ``e_i = ref_i - b_i`` (17 bit), ``ref`` the known QPSK
                       point (+-16384) or the decision
Phase detector         ``pd_ij = em_i.im * sat18(r_ij.re) - em_i.re * sat18(r_ij.im)``,
                       where ``em_i = e_i`` when the symbol updates and 0 otherwise,
                       then ``q_ij = pd_ij >> 6`` (30 bit)
Detector output        ``sat16(q_ij >> 9)``, which is ``pd_ij >> 15`` in 16-bit
                       phase units
Projection             ``c = (q_00 - q_01 - q_10 + q_11) >> 2``, then
                       ``v_00 = q_00 - c``, ``v_01 = q_01 + c``,
                       ``v_10 = q_10 + c``, ``v_11 = q_11 - c`` (31 bit)
Gains                  ``u_x = sat24(v >> g)`` for g = ``kp``, ``ki`` and
                       ``est_shift``, except ``u_p`` and ``u_i`` of path 11,
                       which are ``sat24(u_01 + u_10 - u_00)`` of the same gain
NCO                    unless frozen: ``theta += u_p + I`` (wrap 24),
                       then ``I = sat24(I + u_i)``
Estimate               ``z = theta(n) + u_e`` (wrap 24)
LMS sign               ``e' = clamp(e >> (s - 5), -32, 31)`` with
                       ``s = 15 - ceil(k/2)`` of the decision order,
                       ``c' = cos >> 13``, ``s' = sin >> 13``, then the signs of
                       ``(-j)^q (e'.re c' + e'.im s', e'.im c' - e'.re s')``
Tap update             ``W = sat32(W + csgn * conj(x >> mu))``, where the
                       regressor samples are shifted as they enter
=====================  =========================================================

A symbol updates the loops when frame timing is valid, freeze is low, and it is
a known symbol or training is off. Known symbols are the sync word, the
training sequence and the pilots of each stream (``SYNC``, ``TRAIN`` and
``PILOT`` in the parameter package).

Loop delay
^^^^^^^^^^

The phase computed from symbol n is the phase of symbol n + D, with D from the
parameter package (5 long-hop, 9 short-hop). The first D symbols after a
restart use phase 0. The tap update from the error of symbol n is applied
before the path filters run on symbol n + D_LMS (7 long-hop, 12 short-hop),
unless freeze is asserted with that later symbol.

The pipeline of the loop runs as follows, in clocks after the rotator operands
of symbol n are loaded. In the long-hop image each rotator multiplier does two
products per symbol, which costs one clock, and the detector multipliers have
no output register, which gives that clock back.

============================================================  =========  =========
Stage                                                         Short-hop  Long-hop
============================================================  =========  =========
Rotator operands: quadrant fold, table values                 0          0
Rotator products                                              1          1 and 2
Rotated path outputs                                          2          3
Stream sum, saturation and box                                3          4
Decision, reference and error into the detector multipliers   4          5
Detector products                                             5          6
Detector difference                                           6          6
Common part of the projection                                 7          7
Projection, coarse gain shift and overflow test               8          8
Fine gain shift and path 11                                   9          9
NCO and table address                                         10         10
Table values into the phase queue                             11         11
============================================================  =========  =========

The loop latency is therefore 11 clocks in both images, a clock inside the
12 clocks that D symbols take at the densest pacing. The rotator operands of
the next symbol are read from the phase queue a clock before its load, and a
phase written in that clock is passed straight through, so the operands
always start from a register. The LMS branch leaves the loop at the error
stage. Its error is quantized in the next clock, rotated by the table signs
in the clock after, and its signs are written to the sign store in the clock
after that (clock 7 short-hop, 8 long-hop).

The shifts by ``kp`` and ``ki`` are split across two stages. The projection
stage shifts each ``v`` by the multiples of four of ``kp`` (``kp[3:2]``) and
of ``ki`` (``ki[4:2]``), and it also tests the bits that
the whole shift drops for an overflow. The gain stage shifts by the rest and
selects the limit where the flag is set. Because the shifts are arithmetic,
the result is the same as for one shift followed by saturation. The path 11
sum takes its three operands through one carry-save level and one carry chain
before its own saturation, and the NCO adds its three terms in the same way,
so the table address sits behind a single carry chain. The error into the
detector multipliers is one subtraction of the masked box value from a
minuend that is chosen a clock ahead, and both are zero for a symbol that
does not update.

The rotator and path filter multipliers use both the input and the output
registers of their MULT18X18D, so the rotator operands and the path filter
regressors and taps are loaded straight into the multiplier blocks. Each path
filter multiplier keeps a copy of its tap, which is loaded from the same next
value as the tap accumulator. In the long-hop image the real part of each
shared product is held in one register and read from there by the next
adder, which relies on symbols being at least two clocks apart.

The path filters take 6 clocks (short-hop) or 7 clocks (long-hop) from the
input symbol to the path outputs, and the rotator operands are loaded one clock
later. The tap terms of a path are summed through two carry-save levels and
one carry chain, so the last stage only shifts and saturates. The LMS signs of symbol n are written to the sign store 14 (short-hop)
or 16 (long-hop) clocks after symbol n enters, and are read in the clock in
which symbol n + D_LMS enters. The densest pacing puts that read 16 clocks
(short-hop, D_LMS = 12) or 18 clocks (long-hop, D_LMS = 7) after symbol n,
which leaves 1 clock in hand in both images. The unit testbench runs the
densest pattern in both images and measures both margins. It fails if a
phase arrives less than a clock ahead of its symbol, or if less than 1 clock
of the LMS margin is left.

Storage
^^^^^^^

Every symbol takes a slot, its count since the restart modulo 16, as it
enters the path filters. Its side information (index, frame timing, order,
reference, update and freeze) is written once into small tables under that
slot and read by slot where a stage needs it, so only the slot travels down
the pipeline. A slot is held from the entry to the last read for 15 clocks
(short-hop) or 16 clocks (long-hop). Symbol n + 16 enters at least 21 clocks
(short-hop) or 42 clocks (long-hop) after symbol n under the pacing rule, so
a slot is never reused while it is held.

Stores that are read at a moving slot are held in RAM, where the read costs
no multiplexer. Plain delay lines (regressor history, moving-sum histories,
pipeline registers) stay in flip-flops. The distributed RAM cannot be
cleared, so the phase queue and the sign store have a flag per slot that
makes a slot not written since the restart read as the zero phase or as no
update.

=========================  ==============  ===============================================
Store                      Kind            Contents
=========================  ==============  ===============================================
Phase queue                distributed     16 slots, the phase from symbol n written
                                           under the slot of symbol n + D, three copies,
                                           one per read: rotator operands (theta, cos,
                                           sin), LMS quadrant and sign bits, theta for
                                           the monitor and the estimate
Sign store                 distributed     LMS sign bits per slot, with a flag per slot
                                           for the update
Side information           distributed     one copy per read
Refinement store           block (5)       path outputs and tag, 32 symbols, read two
                                           clocks early and registered twice in the
                                           fabric
Monitor line               block (7)       in-loop outputs and tentative decisions, read
                                           three (short-hop) or two (long-hop) clocks
                                           after the write and registered in the fabric
LMS sign products          block (8)       every product of a 6-bit error and a 4-bit
                                           table value, two reads per block
=========================  ==============  ===============================================

The unit registers ``restart`` beside each of the path filters, the loop and
the refinement, and every clear acts one clock after ``restart`` is asserted.
The clear net of each part then starts inside that part. The initial taps are
loaded one path per clock, path 00 with the clear and path 11 three clocks
later, which is still before the first symbol after the restart reaches the
multipliers. Only the registers that a later value can read before it is
overwritten are cleared: the newest input samples, the newest entry of the
regressor history and the accumulators. The moving-sum histories of the
refinement are not cleared, and their oldest entry reads as zero until
``N`` symbols have passed since the restart. The reset ``rst_n``
clears data registers synchronously together with the registered restart, and
clears the valid bits, counters and flags asynchronously.
The core reset is held for at least two ``core_clk`` edges, which is enough
for the synchronous clear.

Refinement
^^^^^^^^^^

The refinement smooths the per-symbol estimates ``z`` of each path with two
cascaded moving sums of ``N = 2^SMOOTH_LOG2`` symbols. The estimates are
reduced to 20 bits (``z >> 4``), unwrapped by accumulating their wrapped
differences, and summed in modular arithmetic of ``20 + 2 SMOOTH_LOG2`` bits.
The second sum divided by ``N^2`` is the smoothed phase of symbol
``n - K`` with ``K = N - 1``. The path outputs of that symbol are rotated by
it in the same way as in the loop, and summed per stream with saturation to
18 bits. ``SMOOTH_LOG2`` follows from ``SMOOTHER_SUM_1`` of the parameter
package, so the default is 3 and K = 7 symbols, as the phase-noise budget sets
them. The first K symbols after a restart have no refined output, and the last
K symbols before a pause come out when symbols resume.

Ports
^^^^^

Every port is in the ``core_clk`` domain. Complex values are packed
``{im, re}``.

=================  =====  ====  ==================================================
Port               Width  Dir   Meaning
=================  =====  ====  ==================================================
``rst_n``          1      in    clears taps, phases, integrators, the refinement
                                and the initial tap bank
``in_valid``       1      in    one symbol, paced by the pacing rule
``in_on``          2x32   in    on-time sample of chains 0 and 1, 2 x 16 bit
``in_mid``         2x32   in    mid sample of chains 0 and 1
``in_index``       12     in    symbol index in the frame
``in_frame``       1      in    frame timing valid
``mon_valid``      1      out   in-loop outputs of one symbol, 10 clocks after
                                the rotator load
``mon_index``      12     out   symbol index
``mon_frame``      1      out   frame timing valid
``mon_y``          2x36   out   in-loop stream outputs ``y_i``
``mon_error``      2x36   out   errors ``e_i``, sign-extended to 18 bit
``mon_point``      2x36   out   tentative decisions
``mon_bits``       2x10   out   tentative symbol bits, right-aligned
``mon_phase``      4x16   out   phase used for the symbol per path, ``theta[23:8]``
``pd_valid``       1      out   detector outputs of a symbol that updates the
                                loops, in the cycle of its ``mon_valid``
``pd``             4x16   out   detector output ``sat16(q_ij >> 9)`` per path,
                                before the projection, valid with ``pd_valid``
``ref_valid``      1      out   refined outputs of one symbol
``ref_y``          2x36   out   refined stream outputs
``ref_index``      12     out   symbol index of the refined outputs
``ref_frame``      1      out   frame timing valid of that symbol
=================  =====  ====  ==================================================

Registers
^^^^^^^^^

The core register block drives these inputs. The order, training enable and
freeze are sampled with each symbol and travel with it. The gains and the step
size take effect at fixed pipeline stages, so you must change ``kp``, ``ki``
and ``est_shift`` only while no symbols are in flight (60 clocks without input
is enough). A new ``kp`` or ``ki`` has taken effect four clocks after
it is written, and a new ``est_shift`` one clock after. ``mu`` is sampled as each symbol enters.

=============  =====  =======  ======================================================
Input          Width  Typical  Meaning
=============  =====  =======  ======================================================
``order``      4      2 to 10  modulation order k of payload symbols
``train``      1      1        update on known symbols only
``freeze``     1      0        no tap update and no phase or integrator change
``restart``    1      0        one-clock pulse: on the next clock, taps from the
                               initial bank, phases and integrators to zero,
                               refinement cleared
``kp``         4      3 or 4   proportional gain ``2^-kp``, 3 long-hop, 4 short-hop
``ki``         5      12       integral gain ``2^-ki``
``est_shift``  3      1        weight ``2^-est_shift`` of the phase detector in the
                               estimate that the refinement smooths
``mu``         5      6        LMS step, the regressor is shifted right by ``mu``
``tap_wr``     1      0        write one initial tap
``tap_sel``    4      0        path (bits 3:2) and tap (bits 1:0)
``tap_data``   36     0        initial tap ``{im, re}``, 18 bit each, 2^14 is unity
=============  =====  =======  ======================================================

The typical gains are those of the phase-noise budget. Its detector output
``u_ij`` in 16-bit phase units is ``pd_ij >> 15``, which is ``v >> 1`` in the
24-bit units of the NCO. So ``kp = M + 1`` gives its loop gain (``M`` = 2
long-hop, 3 short-hop) and ``est_shift = 1`` gives its estimate
``z = theta + u``. The budget's loop is first order, and at ``ki = 12`` the
integral path only follows slow frequency offsets, which the study does not
model.

Assert ``restart`` only after the input has been idle for 60 clocks, because
it drops the symbols still in the pipeline. The first symbol after it may
enter two clocks after ``restart`` is asserted, and not earlier. A frozen symbol still gives
outputs. The phases keep moving for D - 1 symbols after freeze is asserted,
because those phases were computed before.

Multipliers
^^^^^^^^^^^

Every product of two data values is an 18 x 18 signed MULT18X18D. The LMS
sign products (6-bit error by 4-bit table value) are read from tables in
block RAM.

===============================  =============================  ======  ======
Part                             Short-hop / long-hop use       Short   Long
===============================  =============================  ======  ======
Path filters                     4 paths x TAPS x 4, long-hop   48      32
                                 shared by two (TAPS 3 / 4)
In-loop rotators                 4 x 4, long-hop shared         16      8
Phase detectors                  4 x 2                          8       8
Refinement rotators              4 x 4, long-hop shared         16      8
Total                                                           88      56
===============================  =============================  ======  ======

This is inside the budget of the specification (88 of 88 short-hop, 56 of 60
long-hop). Four taps per path in the short-hop image would need 64
multipliers for the path filters, 16 above their budget. You would then have
to take them from the reserve (the device total would rise from 136 to 152 of
156), or use three-multiplier products, which need taps of at most 17 bits to
keep every operand within 18 bits.
