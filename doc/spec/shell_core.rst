Shell-to-core interface
-----------------------

The shell and the core meet at the ports of ``rx_core``. The interface is the
same in both images. Every signal is in the ``core_clk`` domain, and the shell
synchronizes everything it passes in.

====================  =====  ====  =====================================================
Port                  Width  Dir   Meaning
====================  =====  ====  =====================================================
``clk``               1      in    ``core_clk``, 75 MHz
``rst_n``             1      in    core domain reset, asynchronous assert, synchronous
                                   release
``chain_valid``       2      in    corrected word of chain j available
``chain_word``        2x48   in    corrected word ``{q1,i1,q0,i0}``, 4 x 12 bit
``chain_ready``       2      out   word taken when valid and ready are both high
``chain_fault``       2      in    ADC clock j lost or its domain in reset. The core
                                   freezes its loops, drops frame lock and restarts
                                   acquisition when the fault clears
``creg_wr``           1      in    register write strobe, one cycle
``creg_rd``           1      in    register read strobe, one cycle
``creg_addr``         8      in    word address within the core range
``creg_wdata``        32     in    write data
``creg_ack``          1      out   one-cycle answer to a read or write, at most 4
                                   cycles after the strobe
``creg_rdata``        32     out   read data, valid with ``creg_ack``
``pay_valid``         1      out   one or two link bytes available
``pay_data``          16     out   link bytes, the earlier one in bits 7:0
``pay_pair``          1      out   both bytes are valid. When low, only bits 7:0 are
``pay_break``         1      out   one-cycle strobe, the byte stream is discontinuous
                                   before the next byte
``pay_ready``         1      in    the shell can take a transfer. The core never drops
                                   a byte while ``pay_ready`` is high, and counts an
                                   overflow when it must drop one
``cap_valid``         1      out   capture record available
``cap_record``        44     out   capture record
``status``            16     out   core status bits for the supervisor
``irq``               1      out   core interrupt request, level
====================  =====  ====  =====================================================

The payload port carries two bytes per clock because the short-hop link
stream at 256-QAM (see the frame format) needs 1.27 bytes per ``core_clk``
cycle, more than one byte per clock can carry.

Capture record
~~~~~~~~~~~~~~

While capture is enabled (CONTROL bit 5), the core emits one 44-bit record
per refined symbol, in the clock after the refined output. Records therefore
start only at training, with the refined output of frame index 0 of the
trained alignment, because no pair reaches the equalizer before the restart
that starts training (see the acquisition sequencer). They stop at every
trigger of the sequencer and resume with the next training. At 50 MBd the
records carry 2.2 Gb/s.

=======  =====  ============================================================
Bits     Width  Field
=======  =====  ============================================================
43:35    9      stream 0 refined output, real, ``sat9(y >>> 7)`` with rounding
34:26    9      stream 0 refined output, imaginary
25:17    9      stream 1 refined output, real
16:8     9      stream 1 refined output, imaginary
7:6      2      path index p, the symbol index n mod 4 (paths 00, 01, 10, 11
                  as ``ij``)
5:0      6      tracker phase of path p, bits 15:10 of ``mon_phase``. It is the
                  phase of the newest in-loop symbol, about K symbols later
                  than the refined output of the same record
=======  =====  ============================================================
