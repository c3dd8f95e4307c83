Data path and number formats
----------------------------

Every core unit runs on ``core_clk`` (75 MHz). A unit passes data on a bus
with a one-cycle ``valid`` strobe and no back-pressure, unless a ``ready``
signal is listed. All values are two's complement. A complex value is packed
with the real part in the low half (``{im, re}``).

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

A right shift by *s* with rounding adds ``1 << (s-1)`` and then shifts
arithmetically (round half up). "Saturate to *b* bits" clamps to
``[-2^(b-1), 2^(b-1)-1]``. Phases wrap modulo their full width. The model
implements these rules as ``Fixed::shr``, ``Fixed::sat`` and ``Fixed::wrap``
in ``model/include/num.h``. The floating-point receiver runs the same code with
``Float``, which keeps the same units and skips rounding, wrapping and
saturation.

Unit boundaries
~~~~~~~~~~~~~~~

==========================  ==============================================  =========================
Bus                         Format                                          Rate
==========================  ==============================================  =========================
ADC word (shell)            ``{q1,i1,q0,i0}``, 4 x 12 bit, sample 0 first   one word per two ADC
                            in time                                         samples
Corrected word (shell out)  same packing, 4 x 12 bit                        at most one per clock
Matched-filter output       complex, 2 x 16 bit, one T/2 sample             two per word
Timing-recovery output      two complex 2 x 16 bit samples per symbol,      one per remote symbol
                            ``on`` (on-time) and ``mid`` (half a symbol
                            later), tagged with chain header hits
Equalizer input             both chains' ``on`` and ``mid``, symbol index   paced (see the symbol
                            in frame (12 bit), frame-timing flag            timing rules)
Path and stream outputs     complex, 2 x 18 bit                             per symbol
Refined outputs             complex, 2 x 18 bit                             per symbol
Phase                       16 bit, full circle = 2^16                      per symbol
Decisions                   symbol bits (10 bit, MSB first in time) and     per symbol
                            point (2 x 18 bit)
Payload to shell            one or two bytes with a break strobe            at most one transfer per
                                                                            clock
Capture record              44 bit (see the shell-to-core interface)        per refined symbol while
                                                                            capture is enabled
==========================  ==============================================  =========================

Constellation scale
~~~~~~~~~~~~~~~~~~~

The equalizer scales its output so that the points of a 2^k-QAM signal lie on
a grid of step ``2 * A_k`` with ``A_k = 2^(15 - ceil(k/2))``. The outermost
1024-QAM point is then at 31 x 1024 = 31,744 per axis, and the mean power of
every order lies within 2 dB of the others, so the loops keep their gain when
the order changes.

Each symbol carries k bits (k = 2 to 10). The first ``kI = ceil(k/2)`` bits in
time select the in-phase level and the last ``kQ = floor(k/2)`` the quadrature
level. The bits of each axis are Gray coded, MSB first. The level index *l*
is the Gray-decoded value, and the amplitude is ``(2 l - (L - 1)) * A_k`` with
``L = 2^kI`` (in-phase) or ``2^kQ`` (quadrature). Odd orders are therefore
rectangular (for example 512-QAM is 32 x 16), which keeps the slicer and the
soft metrics per axis.

A decision clamps each axis to the outer levels and rounds to the nearest odd
multiple of ``A_k``. QPSK (k = 2) uses ``A_2 = 16384``, so a QPSK point is
``(+-16384, +-16384)`` with bit value 1 mapped to the positive level.
