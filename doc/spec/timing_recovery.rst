Timing recovery and chain alignment
-----------------------------------

Each receive chain has its own matched filter, timing recovery and header
correlator, grouped in ``tr_chain``. The core instantiates ``tr_chain`` once
per chain and one ``align_pace``, which pairs the symbols of both chains,
numbers them within the frame and paces them into the equalizer. Every port is
in the ``core_clk`` domain, and both units take the parameter ``SHORT_HOP``.
The bit-exact model of these units is ``TimingChain`` and ``ChainAlign`` in
``model/rx``.

Matched filter
~~~~~~~~~~~~~~

The filter produces both T/2 samples of every corrected word. Its taps
``MF_COEF``, its shift ``MF_SHIFT``, the number of dropped bits ``MF_DROP``
and the bias ``MF_BIAS`` come from the parameter package. For each sample n,
in-phase and quadrature alike,

``t[k] = sign(MF_COEF[k]) * floor(|MF_COEF[k]| * x[n-k] / 2^MF_DROP)``

``y[n] = sat16((sum over k of t[k] + MF_BIAS + 2^(S-1)) >>> S)``, with ``S = MF_SHIFT - MF_DROP``

where x holds the 12-bit input samples in time order. Each product drops its
6 lowest bits before the sum, which narrows the adders of the filter by up to
6 bits. A dropped part lowers its term by half an LSB of the shortened sum on
average, with the sign of its tap, and ``MF_BIAS`` (-3) puts the sum of these
means back. No output exceeds ``MF_PEAK`` (6,030) in magnitude. The
floating-point model keeps the exact sum. Each coefficient is zero, a power of two, or the sum or difference of two powers
of two, so x times each odd factor of the taps (5, 7, 15, 17 and 33 for the
present taps) costs one adder and the filter uses no multiplier. The products
feed a transposed chain of registered adders. The long-hop filter has one
chain per axis and takes the two samples of a word on consecutive clocks. The
short-hop filter takes both samples in one clock, with one chain per output
sample and axis, and first adds the two products that a stage takes from the
two input samples. A ``restart`` clears the chain, which has the effect of a
delay line cleared to zero.

The taps are a root-raised-cosine of roll-off 0.12 over 33 T/2 samples with
the prefilter of the interpolation kernel folded in, rounded to values of at
most two digits and then improved tap by tap for the error of filter and
kernel together at every interpolation phase (``scripts/gen_params.py
--search-mf``). The prefilter lifts the upper part of the band, so the window
samples are larger than the symbols that the kernel forms from them.

Timing recovery
~~~~~~~~~~~~~~~

The filtered samples enter a window of six T/2 samples (three words). An NCO
position p counts in T/2 samples relative to the oldest window sample, with 24
fractional bits, and starts at 1.0 after ``restart``. Its integer part m and
the fraction ``mu`` (bits 23 to 8 of p, 16 bits) select the samples of the
next symbol.

The unit takes a word whenever the window is not yet full or m is 3 or more.
Taking a word into a full window shifts it by two samples and subtracts 2.0
from p. A symbol is issued whenever the window is full and m is at most 2, so
a word yields no symbol, one symbol or two. When it yields two, the unit
takes no word in that clock, and the word buffer described below absorbs the
pause. Every issued symbol advances p by 2.0 plus the loop output.

Both samples of a symbol use the same ``mu``. The on-time sample is
interpolated between window samples m and m+1, the mid sample between m+1 and
m+2. The interpolator is a cubic of the o-MOMS type in ``v = mu - 1/2``,
computed per axis in Horner form from the four samples ``x[-1], x[0], x[1],
x[2]`` around the interval. The kernel does not pass through the samples, and
its prefilter is folded into the matched-filter taps above, so that filter
and kernel together match the raised-cosine at every ``mu``:

=====  =====================================================================
Step   Value
=====  =====================================================================
1      ``s = x[0] + x[1]``, ``d = x[1] - x[0]``,
       ``q = x[-1] - x[0] - x[1] + x[2]``,
       ``t = x[2] - 3 x[1] + 3 x[0] - x[-1]``
2      ``c3 = rshr(TR_KERNEL_F t, 2)``, ``c2 = rshr(TR_KERNEL_B q, 2)``
3      ``c1 = 8 d + rshr(TR_KERNEL_D t, 2)``, ``c0 = 4 s + rshr(TR_KERNEL_A q, 2)``
4      ``h2 = c2 + rshr(c3 * v, 16)``
5      ``h1 = c1 + rshr(h2 * v, 16)``
6      ``y = rshr(c0 * 2^16 + h1 * v, 19)``
=====  =====================================================================

Here ``rshr`` is the rounding right shift of the number formats section, and
``TR_KERNEL_A``, ``TR_KERNEL_B``, ``TR_KERNEL_D`` and ``TR_KERNEL_F`` are 1, 8,
5 and 4 (in 1/32). Against an ideal transmit
filter, the matched filter and kernel leave an error of -53.6 dB at the worst
of 33 phases and -53.8 dB at ``mu = 0`` (``scripts/gen_params.py``, which
refuses a set above -48 dB). With ``|x| <= MF_PEAK`` no sum leaves 18 bits,
so the datapath has no saturation, and ``tr_interp`` stops elaboration for a
peak that could overflow. The RTL folds the roundings of the interpolator and
of the loop filter below into the sums that follow them. The
Gardner detector compares each symbol k with its predecessor,

``e[k] = (on[k-1].re - on[k].re) * mid[k-1].re + (on[k-1].im - on[k].im) * mid[k-1].im``

and e is zero for the first symbol after ``restart`` and for a frozen symbol
(see below). The PI loop filter keeps a 22-bit integrator in units of 2^-24 T/2
samples per symbol:

``i[k] = sat22(i[k-1] + rshr(e[k], ki_shift))``, ``v[k] = sat22(i[k] + rshr(e[k], kp_shift))``

The loop output of symbol k is applied exactly at symbol k + 16, and symbols 0
to 15 after ``restart`` advance p by 2.0 alone. A symbol waits in the window
until the output it needs is ready, so the output sequence depends only on the
input samples and the gains.

``freeze`` is sampled with every word that the unit takes, and the level
travels with the word. A symbol is frozen when ``freeze`` was high in the
clock in which the word that yields it was taken. Its detector output is
zero, so the integrator holds and the loop output of the symbol equals the
integrator. The frozen symbols are therefore fixed by the sample sequence and
the clocks of the input handshake, and the model freezes the symbols of one
``word`` call in the same way. Note that up to 16 words accepted before
``freeze`` rises still update the loop, and they have left it within 256
clocks. A word taken while ``freeze`` is high yields frozen symbols even if
``freeze`` has fallen by the time they leave.

Throughput and resources
~~~~~~~~~~~~~~~~~~~~~~~~

``tr_chain`` takes at most one word per clock in the short-hop image and one
word per two clocks in the long-hop image, where ``in_ready`` is low in the
clock after a word is taken. A buffer of 16 words behind the filter absorbs
the pipeline, and ``in_ready`` is also low while 16 accepted words wait in the
filter or the buffer.

==========  ================================  ======================  ===========
Variant     Symbols issued                    Multiplier use          Multipliers
==========  ================================  ======================  ===========
Long-hop    at most one per two clocks        interpolator lanes do   8
                                              the on-time sample,
                                              then the mid sample
Short-hop   at most one per clock             one lane per sample     14
==========  ================================  ======================  ===========

Six multipliers (long-hop) or twelve (short-hop) serve the interpolator and two
the detector. The nominal rates are one word per three clocks (long-hop) and
one word per 1.5 clocks (short-hop), so both variants keep up with words at
well over 110 % of the nominal rate (150 % long-hop).

Header correlator
~~~~~~~~~~~~~~~~~

The correlator looks for the 48 known symbols (``SYNC`` followed by ``TRAIN``)
of both streams in the on-time samples of its chain, because each chain
receives a mix of both streams. Each on-time sample is reduced per axis to
``q = sat4(rshr(x, 6))``. Over the last 48 symbols it forms the correlations
``C_i`` of q with the conjugate QPSK reference of stream i, which needs only
additions, and the metric and energy

``M = |C_0| + |C_1|``, ``E = sum of |q|`` over the 48 symbols,

where ``|z|`` stands for ``max(|re|, |im|) + (min(|re|, |im|) >> 1)``. A symbol
is above the threshold when ``64 M >= hdr_threshold * E`` and the window has
been filled since ``restart``. A hit is reported for symbol k when k is above
the threshold and ``M[k-1] < M[k] >= M[k+1]``, one symbol late, with
``hit_count`` set to the ``sym_count`` of symbol k, the last ``TRAIN`` symbol.

The correlations are built in direct form. A window of the last 48 symbols
in flip-flops holds ``s = re(q) + im(q)``, ``d = re(q) - im(q)`` and ``|q|``
of each symbol. With ``k_i(n)`` the quarter turns that take ``1 - j`` to the
conjugate reference of stream i at position n, the term of position n is
``(s - j d) j^k_i(n)``. The positions fall into four groups by
``r(n) = k_1(n) - k_0(n) mod 4``, which hold 13, 7, 17 and 11 positions with
the present sequences. A registered adder tree per group and part sums the
stream 0 terms to ``H_r``, and then

``C_0 = H_0 + H_1 + H_2 + H_3``, ``C_1 = H_0 + j H_1 - H_2 - j H_3``

which takes 100 adders of 6 to 11 bits, against 192 for four transposed
chains. Each tree node keeps the sign of its leftmost term, so a difference
replaces every negation. Either part of ``C_0`` or ``C_1`` can come out
negated, which the magnitudes ignore. The trees run every clock on the
current window, and the correlation of a symbol leaves them 7 clocks after
the window takes it.

The energy is a running sum, and the magnitude that leaves it is the oldest
entry of the window. A ``restart`` clears the window and the energy, so a
window that is not yet full removes a zero magnitude, as the cleared window
of the model does. A hit is reported 16 clocks after the symbol that follows
the peak.

Alignment and pacing
~~~~~~~~~~~~~~~~~~~~

Each chain has a buffer of 512 symbols in block RAM. Until frame timing is
held, each buffer keeps only the newest 256 symbols. When both chains have
reported a hit whose frame start (``hit_count - 47``) is still buffered, both
buffers drop everything before their frame start and ``aligned`` is asserted.
The first pair sent to the equalizer is frame index 0 of that frame, and the
index counts up to 4095 and wraps.

The core registers the symbols and hits of both chains once before
``align_pace``, because the timing recovery of each chain and the alignment
buffers sit apart on the device. Its ``restart`` and ``realign`` are delayed
by the same clock, so the unit sees every event in the order in which the
chains give it.

While aligned, every hit gives the frame index of the header end of its chain
(``hit_index``). Once both chains have reported a hit, the latest indices are
compared, and ``disagree`` is pulsed when they differ. The unit does not
re-align by itself. You re-align it with ``realign`` or ``restart``, which
empty both buffers and drop frame timing. A buffer that overflows while
aligned also drops frame timing and counts in ``overflow_count``.

Note that the first header pair after a ``restart`` can arrive before the
timing loops have settled. The alignment then holds, but a later header shows
the chains a symbol apart, so the acquisition sequencer must answer every
``disagree`` with ``realign``. The timing loops are frozen with the ``freeze``
input of ``tr_chain``. The alignment itself has nothing to freeze.

A pair leaves when both buffer heads are readable and the pacing rule of the
variant allows it. The unit checks the rule over its own recent outputs:

==========  =========================================================
Variant     A pair may leave when
==========  =========================================================
Long-hop    no pair left in the previous clock and at most two left
            in the previous seven clocks
Short-hop   at most two pairs left in the previous three clocks
==========  =========================================================

Skew between the chains
~~~~~~~~~~~~~~~~~~~~~~~

The pairing is judged two clocks after the second hit, and the buffers are
not trimmed meanwhile. A buffer that has grown above 256 symbols
in that time is trimmed back by one symbol per clock. When one of the two
frame starts has already left its buffer, ``unpaired`` is pulsed, that start
is dropped, and the other one waits for the next hit of the first chain.

The skew that the alignment absorbs follows from the window. When the later
chain reports its hit, the earlier chain has produced the 48 symbols of the
header, the skew, and the symbols of the hit latency (the symbol after the
peak, 16 clocks in the correlator and 2 clocks of pairing, about 7 symbols
long-hop and 13 short-hop). The frame start is still buffered while their sum
stays below 256. The chains are therefore paired when they are at most 184
symbols apart in either image (7.4 us long-hop, 3.7 us short-hop), which
leaves at least 10 symbols for the phases of words and clocks, and never when
they are 208 or more apart. In between, the outcome depends on the clock
timing of the hits. With words at 108 % of the nominal rate, the timing unit
testbench pairs the chains up to 198 symbols apart long-hop and 192
short-hop.

Beyond the range, the frame start of the earlier chain has always left its
buffer, so every header pair ends with ``unpaired`` (up to two pulses per
frame) and ``aligned`` never rises. The sequencer then times out in ALIGN
and retries for as long as the skew lasts (see the acquisition sequencer),
and the core counts every pulse. Outside that case, ``unpaired`` can pulse at
most twice after a ``realign`` or ``restart`` that falls inside a header. A
skew close to a whole frame (4,096 symbols) pairs the header of one frame
with the header of the next, which the alignment cannot tell from a small
skew. That case is not tested.

Settings
~~~~~~~~

The loop gains and the threshold come from ``TIMING_LOOP``. Its reset values
(proportional shift 2, integral shift 14, threshold 96, see the core
registers) lock the loop for an ADC signal of about 514 LSB complex RMS (363
per axis), the level of the reference model's channel. The detector gain
grows with the square of the signal level, so you raise both shifts by two
for every 6 dB of extra signal and lower them by two for every 6 dB less. The
threshold counts in 1/64 of the window energy, so the reset value asks for a
metric of 1.5 times the energy.

In the model, with a 2x2 channel of equal path gains and two channel draws,
thresholds of 80 and 96 gave exactly one hit per frame from 3 to 28 dB Es/N0
and from 250 to 1,000 LSB RMS per axis (``tb/unit_timing/hdr_sweep.cpp``). A
threshold of 64 let payload peaks through, and 112 missed headers at 1,000 LSB
RMS per axis on one of the two channels. In the assembled receiver a
threshold of 48 fired on payload at every order (about 60 false hits per 100
frames at 16-QAM and 40 dB) and misaligned the chains, while 96 gave no false
hit, so 96 is the reset value. The gains were chosen by BER runs of the
assembled receiver.

In the top-level runs of ``runs/clock-offset.md``, the reset gains and
acquisition times locked both images within 1 ms and held frame lock for
offsets of up to 250 ppm either way between each ADC clock and the far end's
symbol clock, needed up to four restarts (4.4 ms) at 300 ppm, and did not
lock within 5 ms from 350 ppm.

Model
~~~~~

The model classes are templates over the arithmetic policy (``Fixed`` or
``Float``) and take one call per input word or per symbol. ``tr_dpi.cpp``
wraps the ``Fixed`` versions for DPI-C.

=========================  ====================================  ==============================================
Class                      Call                                  Effect
=========================  ====================================  ==============================================
``TimingChain``            ``word(in[2])``                       filters one word, appends 0 to 2 symbols to
                                                                 ``symbols`` and any hit to ``hits``
``TimingChain``            ``restart()``                         same as the ``restart`` port
``ChainAlign``             ``push_symbol(j, symbol)``            one symbol of chain j
``ChainAlign``             ``push_hit(j, count)``                one hit of chain j, returns true on
                                                                 ``disagree``
``ChainAlign``             ``pop(pair)``                         next pair for the equalizer, false if none
``ChainAlign``             ``flush()``                           same as ``restart`` or ``realign``
=========================  ====================================  ==============================================

The gains, the threshold and ``freeze`` are members of ``timing.settings`` and
``correlator``, and ``freeze`` applies to the symbols of the next ``word``
call. Every symbol carries the integrator after its own update
(``frequency``), and ``ChainAlign`` counts the ``unpaired`` pulses in
``unpaired_count``. Pacing only decides when a pair leaves, so the model has
none.

Ports
~~~~~

``tr_chain``:

====================  ======  ====  ==========================================================
Port                  Width   Dir   Meaning
====================  ======  ====  ==========================================================
``clk``               1       in    ``core_clk``
``rst_n``             1       in    core domain reset, asynchronous assert
``in_valid``          1       in    corrected word available (``chain_valid[j]``)
``in_word``           48      in    corrected word ``{q1,i1,q0,i0}``, sample 0 first in time
``in_ready``          1       out   word taken when ``in_valid`` and ``in_ready`` are both high
                                    (``chain_ready[j]``). Low during ``restart`` and reset
``restart``           1       in    one-cycle strobe. Clears the filter, the sample window, the
                                    NCO, the loop filter, the correlator and ``sym_count``
``freeze``            1       in    level, sampled with each word taken. The symbols of a word
                                    taken while it is high have a zero detector output, so the
                                    NCO keeps its last frequency and the integrator holds
``kp_shift``          5       in    proportional gain, 2^-kp_shift
``ki_shift``          5       in    integral gain, 2^-ki_shift
``hdr_threshold``     8       in    correlator threshold, in 1/64 of the window energy
``sym_valid``         1       out   one symbol, low in the ``restart`` cycle
``sym_on``            32      out   on-time sample ``{im, re}``, 2 x 16 bit
``sym_mid``           32      out   mid sample, one T/2 sample after ``sym_on``
``sym_count``         16      out   symbol number since ``restart``, wraps, valid with
                                    ``sym_valid``
``hit_valid``         1       out   one-cycle header hit
``hit_count``         16      out   ``sym_count`` of the symbol that ends the known part
                                    (frame index 47), valid with ``hit_valid``
``hit_metric``        16      out   metric M of the last hit, held until the next one, 0 after
                                    reset
``freq_offset``       22      out   loop integrator, timing frequency offset in 2^-24
                                    T/2 samples per symbol
====================  ======  ====  ==========================================================

``align_pace``, with chain j at index j of each packed array:

====================  ======  ====  ==========================================================
Port                  Width   Dir   Meaning
====================  ======  ====  ==========================================================
``clk``               1       in    ``core_clk``
``rst_n``             1       in    core domain reset, asynchronous assert
``sym_valid``         2       in    from ``tr_chain`` j
``sym_on``            2 x 32  in    from ``tr_chain`` j
``sym_mid``           2 x 32  in    from ``tr_chain`` j
``sym_count``         2 x 16  in    from ``tr_chain`` j
``hit_valid``         2       in    from ``tr_chain`` j
``hit_count``         2 x 16  in    from ``tr_chain`` j
``restart``           2       in    one-cycle strobe, given together with the ``restart`` of
                                    ``tr_chain`` j. Empties both buffers and drops frame timing
``realign``           1       in    one-cycle strobe. Empties both buffers, drops frame timing
                                    and re-aligns on the next header pair
``eq_valid``          1       out   one symbol pair for the equalizer, paced
``eq_on``             2 x 32  out   on-time sample of chain j
``eq_mid``            2 x 32  out   mid sample of chain j
``eq_index``          12      out   symbol index in the frame, 0 to 4095
``eq_frame_valid``    1       out   ``eq_index`` is derived from a header pair
``aligned``           1       out   level, frame timing held
``disagree``          1       out   one-cycle strobe, the chains saw a header at different
                                    frame indices
``unpaired``          1       out   one-cycle strobe, a header pair could not be paired
                                    because one frame start had left its buffer
``hit_index``         2 x 12  out   frame index of the last header end seen by chain j
``overflow_count``    2 x 16  out   overflows of buffer j, saturating
``disagree_count``    16      out   ``disagree`` strobes, saturating
====================  ======  ====  ==========================================================

Symbols and hits in the cycle of a ``restart`` or ``realign`` already belong to
the new search. While ``aligned`` is low, no pair reaches the equalizer.
