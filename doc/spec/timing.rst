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

Tracker loop delay
~~~~~~~~~~~~~~~~~~

The tracker loop delay D is fixed in symbols. The phase update computed from
symbol n is applied exactly at symbol n + D, in the model and in the RTL.

==========  ===  ====================================  ==================
Variant     D    Shortest time of D symbols (pacing)   RTL loop latency
==========  ===  ====================================  ==================
Long-hop    5    12 clocks                              <= 11 clocks
Short-hop   9    12 clocks                              <= 11 clocks
==========  ===  ====================================  ==================

The shortest time follows from the densest pattern the pacing rule allows.
For the long-hop rule any four symbols span at least 8 clocks and
neighbours are at least 2 clocks apart, so symbol n + 2 enters at least 4
clocks after symbol n and symbol n + 5 at least 8 clocks after that
(pattern 0, 2, 4, 8, 10, 12). For the short-hop rule any four symbols span
at least 4 clocks, so symbol n + 6 enters at least 8 clocks after symbol n
and symbol n + 9 at least 12 clocks after (pattern 0, 1, 2, 4, 5, 6, 8, 9,
10, 12). The RTL loop
latency is the number of clocks from the cycle in which symbol n enters the
rotators to the cycle in which the phase of symbol n + D is written. The
rotator operands are read a clock ahead, so the latency must be at least a
clock shorter than the shortest time. Both limits of the specification
(10 symbols long-hop, 16 symbols short-hop) are met with margin.

D was raised by one symbol in each image (from 4 and 8) to give the loop
the clocks it needs for timing closure. At D = 4 and 8 the shortest
time is 10 clocks in both images, which leaves room for a loop of 9 clocks
with the operands read ahead.

The LMS adaptation delay ``D_LMS`` is fixed in symbols in the same way and is
given in the parameter package. With these rules every output value depends
only on the input sample sequence and the register settings, never on the
cycle at which a sample arrived, so the RTL stays bit-exact to the model under
drifting clocks.
