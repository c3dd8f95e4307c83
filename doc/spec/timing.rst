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
Long-hop    4    10 clocks                              <= 10 clocks
Short-hop   8    10 clocks                              <= 10 clocks
==========  ===  ====================================  ==================

The shortest time follows from the densest pattern the pacing rule allows.
For the short-hop rule, symbols enter at clocks 0, 1, 2, 4, 5, 6, 8 and so on,
so symbol n + 8 enters at least 10 clocks after symbol n. For the long-hop
rule the pattern is 0, 2, 4, 8, 10, 12, 16, so symbol n + 4 enters at least
10 clocks after symbol n. The RTL loop latency is the number of clocks from
the cycle in which symbol n enters the rotators to the cycle in which its
update must be ready for symbol n + D. Both limits of the specification
(10 symbols long-hop, 16 symbols short-hop) are met with margin.

The LMS adaptation delay ``D_LMS`` is fixed in symbols in the same way and is
given in the parameter package. With these rules every output value depends
only on the input sample sequence and the register settings, never on the
cycle at which a sample arrived, so the RTL stays bit-exact to the model under
drifting clocks.
