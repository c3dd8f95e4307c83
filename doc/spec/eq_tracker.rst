Equalizer and phase tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit ``eq_tracker`` takes one symbol of both chains at a time and gives
the in-loop outputs, the tentative decisions, the phase detector outputs and
the refined outputs of both streams. It contains four path filters ``w_ij``
(stream i, chain j), four in-loop rotators, the fast stage, the per-stream
slicer and error, a phase detector per path, the projection of the four
detector outputs, a delay-compensated loop and NCO per path, the LMS tap
update, and the feed-forward refinement. The model classes ``EqFilter``,
``TrkLoop`` and ``TrkRefine`` (assembled in ``EqTracker``) define every
value, and the RTL matches them bit for bit under any pacing that obeys the
pacing rule.

Two loops follow the phases. The path loop holds the phase ``theta_ij`` of
each path and turns the path output in the rotator, D symbols after the
symbol it was measured on. The fast stage sits between the stream sum and the
slicer. It holds the common phase of each stream and the differential phase
of the receive oscillators, so all three degrees of freedom of the four
oscillators, with a loop of only dc symbols. It corrects each rotated path
output by the small angle between its own estimate of that path's phase and
the phase that the path loop applied to the symbol, ``y' = sum_j r_ij (1 + j
a_ij)``. Its decisions feed both loops, the LMS and the monitors. The path
loop takes its error against the uncorrected sum, so each loop measures its
own quantity and the two never integrate the same error. Both loops are
delay-compensated: each update is taken against the newest phase that the
loop has issued, not against the phase that the symbol saw.

Paths are numbered ``2 i + j`` (00, 01, 10, 11), the same order as in the
capture record.

Arithmetic
^^^^^^^^^^

All shifts below are arithmetic and round toward minus infinity (``floor``)
unless rounding is named. Saturation is to the signed range of the given
width, except where "symmetric" says that the most negative value is left out.
``wrap24s(x)`` is x modulo 2^24 read as a signed 24-bit value. Products are
exact. The symbol index n counts symbols since the restart, from 0.

Path loop and slicer:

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
Raw sum                ``s_i = r_i0 + r_i1`` (20 bit), raw box
                       ``braw_i = sat17(s_i)``, raw output ``yraw_i = sat18(s_i)``
Path difference        ``dif_i = sat18(r_i0 - r_i1)``
Correction             ``t_i = a_i0 sat18(r_i0) + a_i1 sat18(r_i1)`` (27 bit per
                       part), with the angles ``a_ij`` of the fast stage
Corrected sum          ``y'_i = ((2^8 s_i.re - t_i.im) >> 8, (2^8 s_i.im + t_i.re) >> 8)``,
                       which is ``s_i + j t_i 2^-8`` rounded down (21 bit)
Stream output          ``y_i = sat18(y'_i)``, and the boxed value
                       ``b_i = sat17(y'_i)``
Decision               ``qam_slice(b_i)`` at order 2 where the frame index
                       (``in_index``) is below 64 and for every known symbol,
                       else at the order that came with the symbol
Error                  ``e_i = ref_i - b_i`` (18 bit), ``ref`` the known QPSK
                       point (+-16384) or the decision
Path error             ``f_i = ref_i - braw_i`` (18 bit), with the same ``ref``
Phase detector         ``pd_ij = fm_i.im * sat18(r_ij.re) - fm_i.re * sat18(r_ij.im)``,
                       where ``fm_i = f_i`` when the symbol updates and 0 otherwise,
                       then ``q_ij = pd_ij >> 6`` (30 bit)
Detector output        ``sat16(q_ij >> 9)``, which is ``pd_ij >> 15`` in 16-bit
                       phase units
Projection             ``c = (q_00 - q_01 - q_10 + q_11) >> 2``, then
                       ``v_00 = q_00 - c``, ``v_01 = q_01 + c``,
                       ``v_10 = q_10 + c``, ``v_11 = q_11 - c`` (31 bit)
Gains                  ``u_i = sat24(v >> ki)``, ``u_l = sat24(v >> 1)`` and
                       ``u_e = sat24(v >> est_shift)``
Estimates              ``z_l = theta(n) + u_l`` for the NCO and
                       ``z = theta(n) + u_e`` for the refinement (wrap 24),
                       ``theta(n)`` the phase applied to symbol n
NCO, paths 00, 01, 10  unless frozen ``N_a = N + I``, else ``N_a = N``. If the
                       symbol updates, ``U = wrap24s(z_l + D I - N_a) >> 1``,
                       else ``U = 0``. Then ``N = N_a + U`` (wrap 24), and
                       unless frozen ``I = sat24(I + u_i)``. ``D I`` is exact,
                       ``I`` is the value before its own update, and ``N``
                       after the step of symbol n is ``theta(n + D)``.
NCO, path 11           ``N_11 = N_01 + N_10 - N_00`` (wrap 24) after every step,
                       and ``U_11 = U_01 + U_10 - U_00``
LMS sign               ``e' = clamp(e >> (s - 5), -32, 31)`` with
                       ``s = 15 - ceil(k/2)`` of the decision order,
                       ``c' = cos >> 13``, ``s' = sin >> 13``, then the signs of
                       ``(-j)^q (e'.re c' + e'.im s', e'.im c' - e'.re s')``
Tap update             ``W = sat32(W + csgn * conj(x >> mu))``, where the
                       regressor samples are shifted as they enter
=====================  =========================================================

The NCO step is the compensated update of a first-order loop with gain
2^-1 and an integrator. ``N`` is the newest phase that the loop has issued,
so ``N - theta(n)`` is the sum of the updates still on their way to the
rotator. The proportional step ``U`` moves ``N_a`` halfway towards the
estimate of symbol n carried D symbols ahead at the integrator's frequency,
which makes the loop act as a loop without delay followed by a D-symbol
prediction, and lets ``I`` settle at a carrier offset instead of at (D + 1) /
2 times it. The loop takes its own weight ``u_l`` of the detector, so
``est_shift`` moves only the refinement. A symbol that does not update only
advances by ``I``, because a step towards ``theta(n)`` on such a symbol would
pull back the updates in flight. Path 11 follows from the other three, so the
combination that the projection removes stays exactly zero and cannot drift
with the rounding.

Fast stage (all values in units of 2^-16 rad unless named):

=====================  =========================================================
Quantity               Definition
=====================  =========================================================
Scaled operands        ``g_i = (yraw_i * 97) >> 7`` and ``h_i = (dif_i * 97) >> 7``,
                       per part (18 bit)
Fast detector          ``em_i = e_i`` when the symbol updates and 0 otherwise,
                       ``c_i = em_i.im g_i.re - em_i.re g_i.im`` (common, stream i),
                       ``c_d = sum_i (em_i.im h_i.re - em_i.re h_i.im)``
                       (differential)
Measurements           ``M_i = c_i >> 13``, ``M_d = c_d >> 14`` (22 bit, the
                       products leave no need for a saturation)
Step sums              ``G_i(n) = U_i0(n) + U_i1(n)``,
                       ``G_d(n) = U_00(n) - U_01(n) + U_10(n) - U_11(n)``, where
                       ``U(n)`` is the proportional step ``U`` of the NCO step
                       that gave ``theta(n)``, and 0 for n < D
Path steps             for the update of symbol m and each of ``x = 0, 1, d``:
                       ``P1_x = (wrap24s(G_x(m + dc)) * 201) >> w``,
                       ``PF_x = (wrap24s(G_x(m + 1) + ... + G_x(m + dc - 1)) * 201) >> w``,
                       with ``w = 14`` for the common phases and 15 for the
                       differential phase (18 bit)
Update of symbol m     ``N_i = phi_i(m-1) + (u ? M_i : phi_i(m-1)) + (u ? phi_i(m-dc) - PF_i : 0) - 2 P1_i``,
                       ``N_d = 3 phi_d(m-1) + (u ? M_d : phi_d(m-1)) + (u ? phi_d(m-dc) - PF_d : 0) - 4 P1_d``,
                       ``u`` the update flag of symbol m, ``phi(k) = 0`` for k < 0
States                 ``N_i`` and ``N_d`` are exact (23 bit),
                       ``phi_i(m) = sat18(N_i >> 1)``, ``phi_d(m) = sat18(N_d >> 2)``
Angles                 for symbol m + dc, from exact 24-bit sums:
                       ``a_i0 = clamp((2 N_i + N_d + 512) >> 10, -127, 127)``,
                       ``a_i1 = clamp((2 N_i - N_d + 512) >> 10, -127, 127)``,
                       in units of 2^-8 rad. The first dc symbols after the
                       restart have ``a = 0``.
=====================  =========================================================

``phi_x(m)`` is the offset between the fast stage's phase and the path loop's
phase of symbol m + dc, for the common phase of stream 0 (``x = 0``), of
stream 1 (``x = 1``), and for the differential phase (``x = d``, the phase
that turns paths 00 and 10 one way and paths 01 and 11 the other). An update
is the compensated step ``psi += g (psi(m) + M - psi_issued)`` of the phase
``psi`` of each degree of freedom, with gain ``g`` = 2^-1 for the common
phases and 2^-2 for the differential phase. It is written in offsets so that
no value wraps: ``P1`` moves the offset by the proportional step that the
path loop takes at symbol m + dc, and ``PF`` by the proportional steps that
it takes between symbol m and symbol m + dc - 1, which the fast stage's
updates in flight do not know of. The integrator's steps are left out, so
the fast stage's phase advances with the path loop's frequency and does not
lag a carrier offset. A symbol that does not update only follows the path
loop (``phi(m) = phi(m-1) - P1``).

The angle of path ij is ``phi_i + phi_d`` for j = 0 and ``phi_i - phi_d``
for j = 1, rounded to 2^-8 rad. It is formed from ``N`` before the states
are shifted, so the rounding of the two shifts never reaches the angle.

The scales follow from the mean path power ``P = 2^28.4`` (see the
phase-noise budget). ``97 / 128`` is ``2^-0.4`` to 0.01 %, so ``c_i 2^-13``
is ``Im(e_i conj(yraw_i)) / (2 P)`` in 2^-16 rad, the mean of the two path
detectors of stream i, and ``c_d 2^-14`` is
``(v_00 - v_01 + v_10 - v_11) / 4`` in the same units. ``201 / 2^14`` is
``pi / 256`` to 0.03 %, which takes half a sum of two 24-bit phase steps to
2^-16 rad, and ``201 / 2^15`` takes a quarter of four. Pilots and other known QPSK
points have 0.75 of the mean power of the payload points and so 0.75 of the
gain, as in the phase-noise study.

A symbol updates the loops when frame timing is valid, freeze is low, and it is
a known symbol or training is off. Known symbols are the sync word, the
training sequence and the pilots of each stream (``SYNC``, ``TRAIN`` and
``PILOT`` in the parameter package).

Loop delays
^^^^^^^^^^^

The phase computed from symbol n is the phase of symbol n + D, with D from the
parameter package (6 long-hop, 13 short-hop). The first D symbols after a
restart use phase 0. The fast update computed from symbol m gives the angles
of symbol m + dc (``FAST_DELAY``, 3 long-hop, 4 short-hop). The tap update
from the error of symbol n is applied before the path filters run on symbol
n + D_LMS (8 long-hop, 13 short-hop), unless freeze is asserted with that
later symbol.

The loops run as follows, in clocks after the rotator operands of symbol n
are loaded. In the long-hop image each rotator multiplier does two products
per symbol, which costs one clock, and the path detector multipliers have no
output register, which gives that clock back. Every other multiplier of the
unit does one product per symbol in both images.

============================================================  =========  =========
Stage                                                         Short-hop  Long-hop
============================================================  =========  =========
Rotator operands: quadrant fold, table values                 0          0
Rotator products                                              1          1 and 2
Rotated path outputs, angles of the symbol into a register    2          3
Correction products, raw sums and path differences            3          4
Corrected sums and box                                        4          5
Error into the fast detectors                                 5          6
Decision, LMS error                                           5          6
Path error                                                    6          7
Fast detector products                                        6          7
Fast measurements                                             6          8
Fast update and angles of symbol n + dc                       7          9
Path detector products                                        7          8
Path detector difference                                      8          8
Common part of the projection                                 9          9
Projection, coarse gain shift and overflow test               10         10
Fine gain shift                                               11         11
Estimates ``z_l`` and ``z``                                   12         12
NCO and path 11                                               13         13
Table address                                                 14         13
Table values into the phase queue                             15         14
Step sums of symbol n + D and of the steps before it          14         14
Path steps ``P1`` and ``PF`` of symbol n + D - dc             15         15
============================================================  =========  =========

In clock 3 (short-hop) or 4 (long-hop) the raw sum and the path difference
are formed beside the correction products. In the next clock they are
scaled by 97/128 in multipliers, whose output registers hold the scaled
values for the fast detector multipliers beside the error operands. The
decision follows in the clock after that, and the path error into the path
detector multipliers a clock later.

The fast loop takes 5 clocks short-hop and 6 clocks long-hop: the correction
products, the corrected sums, the error, the fast detector products with
their measurements, and the update with the angles. The long-hop fast
detectors register their products in the block, so the measurements take a
clock of their own. The angles of symbol n + dc are formed in clock 7
(short-hop) or 9 (long-hop) of symbol n, and symbol n + dc takes them into a
register at the end of its own clock 2 or 3. That register feeds the
correction multipliers directly, and the limit to +-127 sits behind it, so
the route to the multipliers falls into the clock of the products. Any dc
symbols span at least 5 clocks short-hop and 8 clocks long-hop under the
pacing rule (4 short-hop symbols span 5, 3 long-hop symbols span 8), so the
angles are always in time: short-hop at the densest pacing in the clock of
their use, where an angle is passed straight through, and long-hop 2 clocks
before it.

A 4-clock loop with dc = 3 (short-hop) and 2 (long-hop) was built first. It
reached 74 to 80 MHz out of context, limited by the corrected sum and error
formed in one clock ahead of the fast detector multipliers, and by the update
with the route back into the correction multipliers. The error now takes a
clock of its own, which only the fast loop waits for. The phase-noise study
gives the short-hop floor as about 1.9e-5 at dc = 4 against 8.6e-6 at dc = 3,
and the long-hop floor as 8.1e-2 against 6.3e-2.

The path loop takes 15 clocks short-hop and 14 clocks long-hop. D symbols
take at least 17 clocks (short-hop, D = 13) or 16 clocks (long-hop, D = 6),
and the rotator operands of the next symbol are read from the phase queue a
clock before their load. A phase is written at least a clock before that
read in both images, so the read needs no bypass. The short-hop sine tables
take their address from the NCO registers in the clock after the NCO, with
the phase held beside them, which uses the third spare clock of that image.
The path steps of symbol m come from the NCO step of symbol m + dc - D and
are registered at the end of its clock 15 in both images. The fast stage
reads them into a register in clock 5 (short-hop) or 7 (long-hop) of symbol
m and uses them in the next clock. D - dc symbols take at least 12 clocks
short-hop (9 symbols) and 8 clocks long-hop (3 symbols), so the short-hop
path steps are ready 2 clocks before that read, and the long-hop ones are
formed in the clock of the read at the densest pacing and passed straight
through.

The path error has a clock of its own in both images. The reference and the
raw box value are registered after the decision, both zeroed for a symbol
that does not update, and the path error is one carry chain behind those
registers, followed only by the route to the detector multipliers. With the
decision, the carry chain and that route in one clock, the short-hop image
reached 73.5 MHz at full size, because its detector multipliers are spread
over the device when every multiplier is in use, and the long-hop image
kept 0.05 ns on one of four seeds. The short-hop clock needs D = 13. D = 12
would also leave room, but the NCO forms (D + 1) I and (D - 1) I as two
shifted copies, and 13 and 11 have no such form. The long-hop clock keeps
D = 6, because the fast stage reads the path steps a clock later, behind
the clock that the fast detector products take.

The error into the fast detector is formed without waiting for the decision.
Inside the outer levels only the bits below the decision step differ from the
point. Beyond them, and for every known symbol, the error is the box value
minus the outer level on the side of the sign of the corrected sum, or on
the side of the known point, whose magnitude is the outer level of order 2.
It is one carry chain behind the registered corrected sum, in the clock that
the fast error has to itself. The decision and the LMS error are formed in
the next clock from the registered box values.

The LMS branch leaves the loop at the error. The LMS error is registered at
the end of clock 5 (short-hop) or 6 (long-hop), quantized in the next clock,
rotated by the table signs in the clock after, and its signs are written to
the sign store in the clock after that (clock 8 short-hop, 9 long-hop).

The shifts by ``ki`` are split across two stages. The projection stage
shifts each ``v`` by the multiple of four of ``ki`` (``ki[4:2]``), and it
also tests the bits that the whole shift drops for an overflow. The gain
stage shifts by the rest and selects the limit where the flag is set.
Because the shifts are arithmetic, the result is the same as for one shift
followed by saturation. The NCO step of an updating symbol is
``(N + z_l + (D + 1) I) >> 1`` with bit 23 flipped where
``z_l + (D - 1) I - N`` wraps, which is two carry-save levels and one carry
chain, because ``(D + 1) I`` and ``(D - 1) I`` each enter as two shifted
copies of ``I``. Path 11 takes the same sum over the three paths through four
carry-save levels, so the table address sits behind a single carry chain in
the long-hop image and comes straight from the NCO registers in the
short-hop image.

The rotator and path filter multipliers use both the input and the output
registers of their MULT18X18D, so the rotator operands and the path filter
regressors and taps are loaded straight into the multiplier blocks. The
correction multipliers take the rotated outputs and the angles from fabric
registers and use only their output register, because nextpnr times a
registered input of a block whose other input is unregistered as if it ran
through the multiplier. The short-hop fast detector multipliers have no
output register, so the measurements are formed in the clock of the
products. The long-hop ones use it. Each path filter
multiplier keeps a copy of its tap, which is loaded from the same next value
as the tap accumulator. In the long-hop image the real part of each shared
rotator product is held in one register and read from there by the next
adder, which relies on symbols being at least two clocks apart.

The path filters take 6 clocks (short-hop) or 7 clocks (long-hop) from the
input symbol to the path outputs, and the rotator operands are loaded one
clock later. The tap terms of a path are summed through two carry-save
levels and one carry chain, so the last stage only shifts and saturates. The
LMS signs of symbol n are written to the sign store 15 (short-hop) or 17
(long-hop) clocks after symbol n enters, and are read in the clock in which
symbol n + D_LMS enters. The densest pacing puts that read 17 clocks
(short-hop, D_LMS = 13) or 20 clocks (long-hop, D_LMS = 8) after symbol n,
which leaves 1 clock (short-hop) or 2 clocks (long-hop) in hand. The unit
testbench runs the densest pattern in both images and measures the three
margins. It fails if a phase, a fast-stage angle or a path step arrives later
than the clock of its use, or if less than 1 clock of the LMS margin is
left.

Storage
^^^^^^^

Every symbol takes a slot, its count since the restart modulo 16, as it
enters the path filters. Its side information (index, frame timing, order,
reference, update and freeze) is written once into small tables under that
slot and read by slot where a stage needs it, so only the slot travels down
the pipeline. A slot is held from the entry to its last read (the side
information of the NCO step) for 19 clocks in both images. Symbol n + 16 enters at least 21 clocks (short-hop) or 42 clocks
(long-hop) after symbol n under the pacing rule, so a slot is never reused
while it is held. The stores written under the slot of a later symbol (the
phase queue, the angle store and the path-step store) are written after the
last read of the symbol 16 earlier, by the same count.

Stores that are read at a moving slot are held in RAM, where the read costs
no multiplexer. Plain delay lines (regressor history, moving-sum histories,
pipeline registers) stay in flip-flops. The distributed RAM cannot be
cleared, so every store read by slot has a flag per slot that makes a slot
not written since the restart read as zero.

=========================  ==============  ===============================================
Store                      Kind            Contents
=========================  ==============  ===============================================
Phase queue                distributed     16 slots, the phase from symbol n written
                                           under the slot of symbol n + D, three copies,
                                           one per read: rotator operands (theta, cos,
                                           sin), LMS quadrant and sign bits, theta for
                                           the monitor and the estimate
Angle store                distributed     16 slots, the four angles and the three
                                           states from the fast update of symbol m,
                                           under the slot of symbol m + dc
Path-step store            distributed     16 slots, ``P1`` and ``PF`` of symbol m
                                           under the slot of symbol m
Sign store                 distributed     LMS sign bits per slot, with a flag per slot
                                           for the update
Side information           distributed     one copy per read
Refinement store           block (5)       path outputs and tag, 32 symbols, read two
                                           clocks early and registered twice in the
                                           fabric
Monitor line               block (7)       in-loop outputs and tentative decisions
LMS sign products          block (8)       every product of a 6-bit error and a 4-bit
                                           table value, two reads per block
=========================  ==============  ===============================================

The NCO keeps the step sums ``G`` of its last dc - 1 symbols in flip-flops,
modulo 2^24, so that the step sums of symbols m + 1 to m + dc are at hand
when the NCO step of symbol m + dc - D is taken. They are cleared with the
restart, which gives the zero steps of the first D symbols.

The unit registers ``restart`` beside each of the path filters, the loop and
the refinement, and every clear acts one clock after ``restart`` is asserted.
The clear net of each part then starts inside that part. The initial taps are
loaded one path per clock, path 00 with the clear and path 11 three clocks
later, which is still before the first symbol after the restart reaches the
multipliers. Only the registers that a later value can read before it is
overwritten are cleared: the newest input samples, the newest entry of the
regressor history, the accumulators, the NCO and its history, and the
fast-stage states. The moving-sum histories of the refinement are not
cleared, and their oldest entry reads as zero until ``N`` symbols have
passed since the restart. The reset ``rst_n`` clears data registers
synchronously together with the registered restart, and clears the valid
bits, counters and flags asynchronously. The core reset is held for at least
two ``core_clk`` edges, which is enough for the synchronous clear.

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
``mon_valid``      1      out   in-loop outputs of one symbol, 13 clocks
                                in both images after the rotator
                                load
``mon_index``      12     out   symbol index
``mon_frame``      1      out   frame timing valid
``mon_y``          2x36   out   corrected stream outputs ``y_i``
``mon_error``      2x36   out   errors ``e_i``, sign-extended to 18 bit
``mon_point``      2x36   out   tentative decisions
``mon_bits``       2x10   out   tentative symbol bits, right-aligned
``mon_phase``      4x16   out   path loop phase of the symbol, ``theta[23:8]``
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
size take effect at fixed pipeline stages, so you must change ``ki`` and
``est_shift`` only while no symbols are in flight (60 clocks without input is
enough). A new ``ki`` has taken effect four clocks after it is written, and a
new ``est_shift`` one clock after. ``mu`` is sampled as each symbol enters.
The gains of the compensated path loop (2^-1) and of the fast stage (2^-1
and 2^-2) are fixed.

=============  =====  =======  ======================================================
Input          Width  Typical  Meaning
=============  =====  =======  ======================================================
``order``      4      2 to 10  modulation order k of payload symbols
``train``      1      1        update on known symbols only
``freeze``     1      0        no tap update and no phase or integrator change
``restart``    1      0        one-clock pulse: on the next clock, taps from the
                               initial bank, phases, integrators and fast-stage
                               states to zero, refinement cleared
``ki``         5      12       integral gain ``2^-ki``
``est_shift``  3      1        weight ``2^-est_shift`` of the phase detector in the
                               estimate ``z`` that the refinement smooths
``mu``         5      6        LMS step, the regressor is shifted right by ``mu``
``tap_wr``     1      0        write one initial tap
``tap_sel``    4      0        path (bits 3:2) and tap (bits 1:0)
``tap_data``   36     0        initial tap ``{im, re}``, 18 bit each, 2^14 is unity
=============  =====  =======  ======================================================

The typical settings are those of the phase-noise budget. Its detector
output ``u_ij`` in 16-bit phase units is ``pd_ij >> 15``, which is ``v >> 1``
in the 24-bit units of the NCO, so ``est_shift = 1`` gives its estimate
``z = theta + u``. At ``ki = 12`` the integral path only follows slow
frequency offsets, which the study does not model. The ``kp`` field of the
tracker loop register has no effect on this unit.

Assert ``restart`` only after the input has been idle for 60 clocks, because
it drops the symbols still in the pipeline. The first symbol after it may
enter two clocks after ``restart`` is asserted, and not earlier. A frozen symbol still gives
outputs. The phases keep moving for D - 1 symbols after freeze is asserted,
because those phases were computed before, and the fast-stage angles keep
following them.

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
Correction products              4 x 2                          8       8
Fast detector operands (97/128)  4 x 2                          8       8
Fast detectors                   4 x 2                          8       8
Phase detectors                  4 x 2                          8       8
Refinement rotators              4 x 4, long-hop shared         16      8
Total                                                           112     80
===============================  =============================  ======  ======

The fast stage adds 24 multipliers in both images. Eight of them scale the
detector operands by 97/128 in place of adders in the fabric. They are not
shared in the long-hop image, which has multipliers to spare. The device
total rises from 132 to 156 of 156 (short-hop), which leaves no multiplier
free, and from 88 to 112 (long-hop). Four taps per path in the
short-hop image would need 16 more multipliers for the path filters, which
the device does not have.
