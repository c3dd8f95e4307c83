Core registers
--------------

The core registers sit at word addresses 0x100 to 0x1FF and run on
``core_clk``. A write is answered one cycle after its strobe and a read two
cycles after. Fields not listed read as zero and ignore writes, and so do
unused addresses. A write to a read-only register is ignored.

Control and status
~~~~~~~~~~~~~~~~~~

=======  ============  ====  =======================================================  =========
Address  Name          Mode  Fields                                                   Reset
=======  ============  ====  =======================================================  =========
0x100    VARIANT       RO    [0] short-hop image, [15:8] tracker loop delay D,        variant
                             [23:16] LMS delay D_LMS, [31:24] fast-stage delay dc,
                             in symbols
0x101    CONTROL       RW    [3:0] order k, [4] training forced on, [5] capture       0x42
                             enable, [6] acquisition sequencer enable
0x102    COMMAND       WO    [0] restart acquisition, [1] clear the event counters,   
                             [2] monitor snapshot, [3] histogram clear
0x103    STATUS        RO    see below
0x104    IRQ_FLAGS     W1C   interrupt causes, see below                              0
0x105    IRQ_ENABLE    RW    [7:0] one enable per cause                               0
=======  ============  ====  =======================================================  =========

A written order below 2 is stored as 2, and one above the top order of the
image (10 long-hop, 8 short-hop) is stored as the top order. The order takes
effect for the next frame that is admitted, and the header of every frame is
checked against it. With the sequencer disabled (CONTROL bit 6 low) the core
stays in TRACK and never restarts by itself.

``irq`` is high while any flag of IRQ_FLAGS is set together with its enable.
Bits 15:0 of STATUS are also the ``status`` port of the core.

=======  ===================================================================
Bits     STATUS
=======  ===================================================================
1:0      frame sync of stream 1 and 0 in LOCK
2        frame lock, both streams in LOCK
3        chain alignment holds frame timing
6:4      sequencer state: 0 FREEZE, 1 TIMING, 2 ALIGN, 3 TRAIN, 4 LOCK, 5 TRACK
8:7      ``chain_fault`` of chain 1 and 0
9        equalizer and tracker held
10       equalizer trained on known symbols by the sequencer, frames 1 and 2 of
         TRAIN (CONTROL bit 4 is not shown)
13:12    histogram clear in progress, stream 1 and 0
19:16    current order of the last good header of stream 0
23:20    next order of that header
=======  ===================================================================

=====  =======================================================
Bit    IRQ_FLAGS cause
=====  =======================================================
0      a stream lost frame lock
1      both streams reached frame lock
2      the sequencer restarted acquisition
3      the sequencer timed out in ALIGN or LOCK
4      a header order differs from CONTROL
5      payload dropped for lack of room
6      the chains saw their headers at different indices
7      the chains reported headers too far apart to be paired
=====  =======================================================

Loop settings
~~~~~~~~~~~~~

Every gain is a power of two, given as a right shift.

=======  ============  ====  =======================================================  ===========
Address  Name          Mode  Fields                                                   Reset
=======  ============  ====  =======================================================  ===========
0x108    TIMING_LOOP   RW    [4:0] proportional shift, [12:8] integral shift,         0x00600E02
                             [23:16] header correlator threshold in 1/64 of the
                             window energy
0x109    TRACKER_LOOP  RW    [3:0] unused (reads as written), [12:8] integral         0x00010D04
                             shift, [18:16] phase estimate shift of the refinement
0x10A    LMS_STEP      RW    [4:0] LMS step shift                                     0
0x10B    FRAME_SYNC    RW    [5:0] sync word bit errors allowed in a good header,     0x0204
                             [12:8] low-confidence threshold in quarter steps
0x10C    ACQ_TIMES     RW    [7:0] TIMING, [15:8] ALIGN, [31:24] LOCK state times in  0x37042525
                             ticks of 1,024 clocks, [23:16] training frames           (long-hop)
                                                                                      0x37042512
                                                                                      (short-hop)
0x10D    MONITOR       RW    [0] histogram enable, [1] histogram of the quadrature    0
                             axis, [15:8] histogram bin read
0x10E    TAP_REAL      RW    [17:0] real part of an initial equalizer tap, 2^14 is    0
                             unity
0x10F    TAP_WRITE     RW    [17:0] imaginary part, [27:26] path ij, [25:24] tap.     0
                             A write stores the tap, which the equalizer loads on
                             its next restart, and ends the default taps
=======  ============  ====  =======================================================  ===========

The reset values are the settings of the reference model's receiver, so the
core works out of reset at QPSK without any host write. The timing recovery
section gives the reasons for the timing loop and threshold values, and the
acquisition sequencer section those for the state times. The tracker and LMS
values were chosen by BER runs of the assembled receiver.

The core passes the order and every setting above through two register
stages beside each unit that reads it, so a write reaches the units two
clocks later. You must change the loop settings only while their loops are
idle, as the timing recovery and equalizer sections require.

Default taps
~~~~~~~~~~~~

After reset, and after every write of CONTROL, the core writes the initial
taps of the orthogonal line-of-sight inverse for the current order into the
equalizer. Paths 00 and 11 get ``c_k`` and paths 01 and 10 get ``-j c_k``, on
tap 1 (the on-time sample). Every other initial tap keeps its reset value of
0. Your first write of TAP_WRITE ends the default taps until the next reset,
so the taps you load are kept across order changes. The tracker cannot supply
the quarter turns of the cross paths itself, because its projection holds
``theta_00 - theta_01 - theta_10 + theta_11`` at its value after a restart.

The core shifts every timing-recovery sample left by 3 bits and saturates it
to 16 bits before the equalizer, because the matched filter leaves the ADC
scale and a tap reaches at most 8. The tap
``c_k = round(2^14 R_k / (sqrt(2) x 2^3 x 505))`` then scales the sum of the
two paths of a stream to the constellation grid, where ``R_k`` is the RMS of
the points of order k. The level of 505 LSB complex RMS is the
timing-recovery output measured in the model on the orthogonal channel (504
to 508 on both chains of both images), with about 514 LSB complex RMS (363
per axis) at each ADC. The default taps fit that ADC level only. A tap 3 %
too large moves the outer 1024-QAM points by about one decision distance, and
the decision-directed LMS then needs several frames to recover.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
k      2      3      4      5      6      7      8      9      10
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
c_k    66444  57543  74287  59892  76122  60465  76573  60608  76686
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Event counters
~~~~~~~~~~~~~~

Each counter is 32 bits wide, wraps, and is cleared by COMMAND bit 1. A
counter shows an event at most 18 clocks after it occurs.

=======  ===================================================================
Address  Counts
=======  ===================================================================
0x110    whole frames measured by the monitor of stream 0
0x111    bad headers of stream 0
0x112    bad headers of stream 1
0x113    good headers of stream 0 with an order other than CONTROL
0x114    good headers of stream 1 with an order other than CONTROL
0x115    frames admitted to the byte stream
0x116    frames not admitted although both streams were locked
0x117    frames refused for lack of room, and stream frames that lost a
         byte for it
0x118    restarts of the acquisition sequence
0x119    time-outs of the acquisition sequence
0x11A    chain disagreements
0x11B    losses of frame lock
0x11C    low-confidence symbols of stream 0, taken from every symbol of the
         stream, the known symbols included
0x11D    low-confidence symbols of stream 1, likewise
0x11E    whole frames measured by the monitor of stream 1
=======  ===================================================================

Every symbol is demapped at the order in CONTROL. Above QPSK the QPSK
symbols of the sync word, training sequence, header data and pilots lie on
decision boundaries, so the low-confidence counters grow in every frame at
any SNR.

Monitor and alignment views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link monitors update their words on a snapshot (COMMAND bit 2). The mean
square error is updated at the end of each whole frame. A snapshot also holds
the decisions and soft metrics of the next symbol, in the format of the frame
path's ``dec_bits`` and ``dec_llr``.

=========================  ===================================================================
Address                    Contents
=========================  ===================================================================
0x120 + 8i                 pilot symbol errors of stream i, 16 bit
0x121 + 8i                 radio CRCs passed, 16 bit
0x122 + 8i                 radio CRCs failed, 16 bit
0x123 + 8i                 squared error over the payload of the last whole frame
0x124 + 8i                 mean phase detector output of paths i1 (31:16) and i0 (15:0)
0x125 + 8i, 0x126 + 8i     mean square phase detector output of paths i0 and i1
0x127 + 8i                 histogram bin selected in MONITOR, 18 bit
0x130                      frame index of the last header of chain 1 (27:16) and chain 0
0x131                      symbols lost by the alignment buffer of chain 1 (31:16) and 0
0x132                      header pairs that the alignment could not pair (31:16) and chain
                           disagreements (15:0) counted by the alignment, 16 bit each
0x133, 0x134               timing frequency offset of chain 0 and 1, 22 bit, sign-extended
0x135                      correlation metric of the last header hit of chain 1 and 0, held
                           until the next hit, 0 after a core reset
0x136                      frame counter of stream 0
0x137                      symbol bits of stream 1 (25:16) and 0 (9:0) held by a snapshot
0x138, 0x139               soft metrics of stream 0 held by a snapshot, bits 31:0 and 49:32
0x13A, 0x13B               soft metrics of stream 1 held by a snapshot
=========================  ===================================================================
