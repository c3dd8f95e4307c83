Symbol timing rules
-------------------

Symbols arrive at the remote transmitter's rate, which is not locked to
``core_clk``. Every unit must sustain the nominal symbol rate plus at least
10 %. The chain-alignment unit paces the equalizer input so that the
equalizer never sees more symbols than the following rule allows.

==========  ====================================================  =============
Variant     Pacing rule at the equalizer input                    Peak rate
==========  ====================================================  =============
Long-hop    at least 2 clocks between symbols, and at most        28.1 MBd
            3 symbols in any 8 consecutive clocks                 (+12.5 %)
Short-hop   at most 3 symbols in any 4 consecutive clocks         56.25 MBd
                                                                  (+12.5 %)
==========  ====================================================  =============

In the short-hop image each multiplier does at most one operation per symbol.
In the long-hop image a multiplier can be shared by two operations per symbol,
which the 2-clock spacing allows, but never by three.

Tracker loop delays
~~~~~~~~~~~~~~~~~~~

The tracker loop delay D, the fast-stage delay dc and the LMS delay D_LMS are
fixed in symbols. The phase update computed from symbol n is applied exactly
at symbol n + D, the fast-stage angles computed from symbol n exactly at
symbol n + dc, and the tap update from symbol n before the path filters run
on symbol n + D_LMS, in the model and in the RTL. All three are given in the
parameter package (``TRACK_DELAY``, ``FAST_DELAY``, ``LMS_DELAY``).

==========  ========  ====================  ================================  ==================
Variant     Loop      Delay (symbols)       Shortest time of that many        RTL loop latency
                                            symbols (pacing)
==========  ========  ====================  ================================  ==================
Long-hop    path      D = 6                 16 clocks                         14 clocks
Long-hop    fast      dc = 3                8 clocks                          6 clocks
Long-hop    LMS       D_LMS = 8             20 clocks                         17 clocks
Short-hop   path      D = 13                17 clocks                         15 clocks
Short-hop   fast      dc = 4                5 clocks                          5 clocks
Short-hop   LMS       D_LMS = 13            17 clocks                         15 clocks
==========  ========  ====================  ================================  ==================

The shortest time follows from the densest pattern the pacing rule allows.
For the long-hop rule neighbours are at least 2 clocks apart and any four
symbols span at least 8 clocks, so the densest pattern is 0, 2, 4, 8, 10,
12, 16, 18, 20, 24. Symbol n + 3 enters at least 8 clocks after symbol n,
symbol n + 6 at least 16 and symbol n + 8 at least 20. For the short-hop rule
any four symbols span at least 4 clocks, so the densest pattern is 0, 1, 2,
4, 5, 6, 8 and so on. Symbol n + 4 enters at least 5 clocks after symbol n,
and symbol n + 13 at least 17.

The path loop latency is the number of clocks from the cycle in which symbol
n loads the rotator operands to the cycle in which the phase of symbol n + D
is written. The rotator operands are read from the phase queue a clock
ahead, with no bypass, so it must be at least two clocks shorter than the
shortest time. The fast loop latency is
counted from the cycle in which symbol n takes its angles into their register
to the cycle in which the angles of symbol n + dc are formed, and may equal
the shortest time. The LMS latency is counted from the cycle in which
symbol n enters the path filters to the cycle in which its signs are
written, and must leave a clock before symbol n + D_LMS enters. Both limits
of the specification (10 symbols long-hop, 16 symbols short-hop) are met.

The path loop was 13 clocks long in both images when the fast stage came in,
because the fast stage adds the correction products ahead of the slicer, the
estimate ``z`` of the delay-compensated update needs its own stage ahead of
the NCO, and the slicer feeds both detectors from one clock later. The path
error then took a clock of its own after the decision in both images, for
timing. In the short-hop image D rose from 11 to 13 to cover it, and the
sine tables take their address from the NCO registers a clock later, which
makes 15 clocks. The long-hop image keeps D = 6 at 14 clocks, because its
fast stage reads the path steps a clock later, which the spare clocks of
its fast loop allow. D was 5 and 9 symbols with the 11-clock loop before
the fast stage, and 4 and 8 in the first design. The LMS error is taken
after the fast stage and one clock later than before, which raised D_LMS
from 7 and 12. The fast stage needs 5 clocks for its loop of correction
products, corrected sums, error, detector products and update, and dc is the
smallest number of symbols that always spans them (3 long-hop, 4 short-hop).
The long-hop fast detectors also register their products, which takes the
long-hop fast loop to 6 of its 8 clocks. A 4-clock loop at dc = 2 and 3 did
not close at the clock margin that the design aims at.

With these rules every output value depends only on the input sample
sequence and the register settings, never on the cycle at which a sample
arrived, so the RTL stays bit-exact to the model under drifting clocks.
