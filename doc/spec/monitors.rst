Link monitors
-------------

The core has one ``mon_link`` per stream. It watches the refined output of its
stream after the final decision, the radio CRC results of the deframer and the
tracker's phase detector outputs for the two paths of its stream (i0 and i1).
The parameter ``STREAM`` (0 or 1) selects the pilot sequence. Every port is in
the ``core_clk`` domain. The bit-exact model is ``LinkMonitor`` in
``model/rx``, with one call per symbol (``symbol``), per CRC result (``crc``),
per pair of phase detector outputs (``phase``) and per ``snapshot``.

Each monitor uses four multipliers (two for the squared error, two for the
phase statistics) and one block RAM for the histogram.

Squared error
~~~~~~~~~~~~~

For every payload symbol (index 64 or above and not a pilot) of a frame whose
symbols all arrive with ``sym_frame_valid`` high, the monitor adds
``er^2 + ei^2``, where ``er = sat18(y.re - d.re)`` and ``ei = sat18(y.im -
d.im)`` are the differences between the refined output y and its decision d.
At symbol 4095 it publishes

``mse_sum = min(rshr(sum, 12), 2^32 - 1)``

and pulses ``frame_done``. The sum covers the 3,906 payload symbols, so the
mean squared error per symbol is ``mse_sum * 4096 / 3906``. The sum restarts at
every symbol 0, and a frame in which ``sym_frame_valid`` drops yields no
result.

Pilot errors and CRC counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pilot (index 64 or above, a multiple of 32) counts as an error when the sign
of either axis of y differs from ``PILOT[STREAM][index/32 - 2]``. The radio CRC
results arrive as ``crc_valid`` strobes. The three running counters saturate at
65,535 and are never cleared except by reset. A ``snapshot`` strobe copies
them to ``pilot_errors``, ``crc_pass`` and ``crc_fail``, taking their values
before any event of the same cycle, so you read a consistent set.

Phase detector statistics
~~~~~~~~~~~~~~~~~~~~~~~~~

Every block of 4,096 ``pd_valid`` strobes gives, per path,

``pd_mean = rshr(sum of pd, 12)`` and ``pd_mean_square = rshr(sum of pd^2, 12)``

where pd is taken as a signed 16-bit value. The blocks are counted from reset
and are not tied to the frame.

Constellation histogram
~~~~~~~~~~~~~~~~~~~~~~~

While ``hist_enable`` is high, every symbol adds one to bin
``(axis >>> 10) + 128`` of 256, where the axis is the real or imaginary part of
y (``hist_imag``). The bins are 18 bits wide and saturate. Symbols count
whether or not frame timing is valid.

To read the histogram, you lower ``hist_enable``, present a bin number on
``hist_addr`` and take ``hist_data`` two cycles later. A ``hist_clear`` strobe
zeroes all bins in 256 cycles while ``hist_busy`` is high, and symbols that
arrive meanwhile are not counted.

Ports
~~~~~

====================  ======  ====  ==========================================================
Port                  Width   Dir   Meaning
====================  ======  ====  ==========================================================
``clk``               1       in    ``core_clk``
``rst_n``             1       in    core domain reset, asynchronous assert
``sym_valid``         1       in    one refined symbol of this stream
``sym_value``         36      in    refined output ``{im, re}``, 2 x 18 bit
``sym_decision``      36      in    final decision point of the same symbol, same cycle
``sym_index``         12      in    symbol index in the frame
``sym_frame_valid``   1       in    frame timing valid
``crc_valid``         1       in    one-cycle strobe, radio CRC-32 of a frame checked
``crc_ok``            1       in    the CRC passed, valid with ``crc_valid``
``pd_valid``          1       in    tracker phase detector outputs valid
``pd``                2 x 16  in    phase detector outputs of paths i0 (index 0) and i1
``hist_enable``       1       in    level, accumulate the histogram
``hist_imag``         1       in    histogram axis, 0 in-phase, 1 quadrature
``hist_clear``        1       in    one-cycle strobe, clear every bin
``hist_addr``         8       in    bin read while ``hist_enable`` is low
``hist_data``         18      out   bin count, two cycles after ``hist_addr``
``hist_busy``         1       out   clearing in progress
``snapshot``          1       in    one-cycle strobe, copy the running counters
``pilot_errors``      16      out   pilot symbol errors at the last snapshot
``crc_pass``          16      out   passed radio CRCs at the last snapshot
``crc_fail``          16      out   failed radio CRCs at the last snapshot
``mse_sum``           32      out   squared error over the payload of the last whole frame
``pd_mean``           2 x 16  out   mean phase detector output of the last block, per path
``pd_mean_square``    2 x 32  out   mean square phase detector output of the last block
``frame_done``        1       out   one-cycle strobe, ``mse_sum`` updated
====================  ======  ====  ==========================================================
