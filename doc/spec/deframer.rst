Frame path and acquisition
--------------------------

The frame path turns the refined outputs of both streams into the link byte
stream. It is the module ``dfm_link``, which holds per stream a final slicer
with soft metrics (``soft_demap``), a frame sync (``fs_sync``) and a deframer
(``dfm_stream``), and for both streams the frame admission (``dfm_control``)
and the merge into one byte stream (``merge_link``). The acquisition
sequencer ``acq_seq`` restarts the receiver after a fault. Every port is in
the ``core_clk`` domain.

Both streams share one valid strobe and one symbol index, so every unit of
stream 0 works in the same cycle as its twin of stream 1. The frame sync
reads the refined outputs directly, and the deframer reads the decisions eight
cycles later. The header of a frame is therefore decoded before the first
payload symbol reaches the deframer, even at the densest pacing.

Ports
~~~~~

======================  ======  ====  ==========================================================
Port                    Width   Dir   Meaning
======================  ======  ====  ==========================================================
``clk``                 1       in    ``core_clk``
``rst_n``               1       in    core domain reset, asynchronous assert
``order``               4       in    modulation order k from the register, 2 to the top order
``sync_tolerance``      6       in    sync word bit errors that a good header may have
``low_threshold``       5       in    soft metric magnitude below which a bit is low confidence
``deliver``             1       in    level, the sequencer allows frames onto the byte stream
``drop_lock``           1       in    level, both frame syncs return to HUNT
``in_valid``            1       in    one refined symbol of both streams
``in_y``                2 x 36  in    refined output of stream i, ``{im, re}``, 2 x 18 bit
``in_index``            12      in    symbol index in the frame
``in_frame``            1       in    frame timing valid
``pay_valid``           1       out   one or two link bytes available, held until taken
``pay_data``            16      out   link bytes, the earlier one in bits 7:0
``pay_pair``            1       out   both bytes are valid. When low, only bits 7:0 are
``pay_break``           1       out   one-cycle strobe with ``pay_valid`` low, the stream is
                                      discontinuous before the next byte
``pay_ready``           1       in    the bytes are taken in a cycle with ``pay_valid`` high
``dec_valid``           1       out   decisions of both streams, eight cycles after ``in_valid``
``dec_y``               2 x 36  out   the refined output, delayed to meet its decision
``dec_point``           2 x 36  out   decided point, ``{im, re}``
``dec_bits``            2 x 10  out   symbol bits, right-aligned, first bit in time at k-1
``dec_llr``             2 x 50  out   soft metrics, bit j in time at ``[5j+4:5j]``
``dec_low``             2       out   at least one bit of the symbol is low confidence
``dec_index``           12      out   symbol index of the decisions
``dec_frame``           1       out   frame timing valid of the decisions
``locked``              2       out   frame sync of stream i in LOCK
``lock_lost``           2       out   one-cycle strobe, stream i left LOCK
``header_done``         2       out   one-cycle strobe, the header of stream i was evaluated
``header_good``         2       out   the last header of stream i passed, valid after
                                      ``header_done``
``header_mismatch``     2       out   with ``header_done``, a good header carries an order other
                                      than ``order``
``header_order``        4       out   current order of the last good header of stream 0
``header_next_order``   4       out   next order of the last good header of stream 0
``frame_counter``       16      out   frame counter of stream 0, carried on over a bad header
``crc_valid``           2       out   one-cycle strobe, the radio CRC-32 of stream i was checked
``crc_ok``              2       out   the CRC passed, with ``crc_valid``
``frame_accepted``      1       out   one-cycle strobe, a frame was admitted to the byte stream
``frame_refused``       1       out   one-cycle strobe, a frame with both streams locked was
                                      not admitted
``frame_no_room``       1       out   with ``frame_refused``, because a FIFO was full
``byte_dropped``        2       out   one-cycle strobe, the first byte of a frame of stream i
                                      that found its FIFO full
======================  ======  ====  ==========================================================

Final decisions and soft metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decisions come from ``qam_slice``, the slicer of the tracking loop, at the
register order. The soft metrics are the piecewise-linear max-log values of
the Gray mapping, computed per axis. With the axis value y, m bits on the
axis and the boundary distance ``D_i = 2^(15 - kI + m - i)``, the metrics of
the axis bits in time order are

* ``l_0 = y``
* ``l_i = D_i - |l_(i-1)|`` for i = 1 to m - 1.

A positive value favours a one. Each value is shifted right by ``13 - kI``
with rounding, which gives units of ``A_k / 4``, and saturated to 5 bits. The
in-phase bits come first, then the quadrature bits. A symbol is low
confidence when the magnitude of any of its k metrics is below
``low_threshold`` (default 2, half a step).

Frame sync
~~~~~~~~~~

Each stream has its own frame sync at the frame position given by
``in_index``. It slices the 16 sync symbols and the 16 header symbols as QPSK
(a zero value counts as positive), counts the bit errors of the sync word
against ``SYNC[i]``, removes ``HMASK[i]`` from the header word and checks its
CRC-8. A header is good when all 32 symbols arrived in the frame, the sync
word has at most ``sync_tolerance`` bit errors (default 4), the CRC-8 holds
and the current order is 2 to 10.

=========  =====================================================  =========
State      Leaves on                                              To
=========  =====================================================  =========
HUNT       a good header                                          CHECK
CHECK      a good header whose counter follows the last one       LOCK
CHECK      a bad header                                           HUNT
LOCK       the third bad header in a row                          HUNT
any        ``drop_lock``, or a symbol with ``in_frame`` low        HUNT
=========  =====================================================  =========

Lock therefore follows two good headers of consecutive frames. You can widen
or narrow the sync check with ``sync_tolerance`` (``FRAME_SYNC``). While in
LOCK, a bad header advances the frame counter by one, so the descrambler of
that frame still gets the right seed. A good header whose order differs from the
register raises ``header_mismatch``, and the frame is not admitted, because
the payload length of the two ends would differ.

Deframer
~~~~~~~~

A deframer is opened by the admission for one frame. It takes the payload
symbols (index 64 and above, except every 32nd) in order, XORs their k bits
with the scrambler, seeded with the frame counter as in the frame format, and
packs them MSB first into bytes. The first N_k bytes go to the stream FIFO
and through the CRC-32. The next four are the received CRC, least
significant byte first. The P_k pad bits are discarded with the frame. A
gap in the symbol index or a symbol with ``in_frame`` low closes the frame
early at that symbol, and so does a cancel from the admission. Every CRC
result is reported, and no byte is ever withheld because of it.

The bytes of a frame that closes early depend only on the symbols, never on
their timing. To keep it so, ``deliver`` reaches the admission eleven cycles
late (the decision latency, the deframer's input register and two cycles of
the frame sync). A loss of frame timing then always closes the frame at the
symbol that carried it before the sequencer's cancel arrives. A cancel that
starts from a chain fault or a host command closes the frame wherever the
deframer stands at that cycle.

Admission and merge
~~~~~~~~~~~~~~~~~~~

At each header the admission opens both deframers together, or neither. A
frame is admitted when the sequencer allows delivery, both streams are in
LOCK with the same frame counter, neither header has an order mismatch, both
deframers are idle and both FIFOs have room. A frame that was open at the
next header, or that lost lock, is closed as aborted.

Each deframer writes 9-bit entries into its own FIFO: the payload bytes, a
start mark when the frame opens and an end mark when it closes. The start mark
of stream 0 carries a break flag, which is set unless the previous admitted
frame directly precedes this one and ended whole in both streams. The end mark
carries an abort flag. The merge forwards stream 0's entries up to its end
mark, then stream 1's up to its end mark, and so on. It puts ``pay_break`` on
the byte stream before the next byte after every set break or abort flag.
After a reset the first byte is also preceded by a break.

A payload byte is written only while its FIFO has two free entries, so the end
mark always fits. A byte that finds no room is dropped with the rest of its
stream frame, and the frame ends with an abort flag. This happens only if
you hold ``pay_ready`` low for longer than the stall figures below allow.

Each stream FIFO keeps its entries in two banks, alternating on every
write, so the merge can take the two oldest entries in one clock. It forwards
two bytes per transfer (``pay_pair`` high) whenever the two oldest entries of
the stream it serves are both bytes, and one byte otherwise. A mark takes a
clock of its own and no transfer. The port then carries up to 150 MB/s, well
above the 95.3 MB/s (1.27 bytes per clock) that both streams need in the
short-hop image at 256-QAM.

The FIFO depths follow from the peak pacing of each image. Stream 0 is
forwarded as it arrives, so its FIFO only fills while stream 1 of the previous
frame is being sent. Stream 1 holds a whole stream frame before it is sent.

The long-hop figures are for 1024-QAM at 28.125 MBd (0.47 bytes per clock
per stream), the short-hop figures for 256-QAM at 56.25 MBd (0.75 bytes per
clock per stream).

==========================================  =========  =========  =========  =========
Figure                                      Long-hop              Short-hop
                                            stream 0   stream 1   stream 0   stream 1
==========================================  =========  =========  =========  =========
Depth                                       4,096      8,192      4,096      8,192
Entries per frame (N_k and two marks)       4,880      4,880      3,904      3,904
Peak occupancy                              1,070      4,880      1,400      3,904
Stall of ``pay_ready`` covered at the peak  86 us      94 us      48 us      76 us
==========================================  =========  =========  =========  =========

The FIFOs take 2 EBR (stream 0) and 4 EBR (stream 1).

Stream 1 of a frame is sent at two bytes per clock, in 2,440 clocks
(long-hop) or 1,952 clocks (short-hop). Stream 0 of the next frame has then
received its bytes for that time less the header (171 or 85 clocks), which
gives its peak. A stall covered is the room left at the peak divided by the
arrival rate. The frame unit testbench runs 256-QAM at the densest short-hop
pacing, where the link stream averages 1.25 bytes per clock, and fails if a
byte is dropped.

Acquisition sequencer
~~~~~~~~~~~~~~~~~~~~~

The sequencer starts after reset in FREEZE and steps through the states below.
A time is counted in ticks of 1,024 clocks (13.65 us) from the entry into the
state. The training time is counted in frames at the equalizer input.

=========  ======================================  ================================  ==============
State      Units                                   Leaves on                         Default time
=========  ======================================  ================================  ==============
FREEZE     timing loops, equalizer and tracker     no chain fault                    none
           held, frame sync held in HUNT
TIMING     timing recovery restarted and running,  timing time over                  37 (18) ticks,
           equalizer and tracker held                                                0.51 (0.25) ms
ALIGN      chains re-aligned on the next header    ``aligned`` rising, or time over  37 ticks,
           pair                                    (back to FREEZE)                  0.51 ms
TRAIN      tracker restarted, equalizer updated    the frame start that follows      4 frames
           on the known symbols for two frames,    the training frames
           then decision-directed
LOCK       decision-directed, frames admitted      both streams in LOCK, or time     55 ticks,
                                                   over (back to FREEZE)             0.75 ms
TRACK      normal operation                        a trigger                         none
=========  ======================================  ================================  ==============

The equalizer and tracker restart and the end of training are tied to the
symbol stream, so that every equalizer and tracker output depends only on the
ADC samples, as the symbol timing rules require. The restart is sent in the
clock after ``aligned`` rises. The core registers the equalizer input once
more, so the restart always reaches the equalizer ahead of frame index 0 of
the new alignment, and training starts with that symbol. A frame start is a
symbol of index 0 with frame timing at the output of the chain alignment. The
first one after the restart is counted as frame 1, and the sequencer leaves
TRAIN at the frame start that follows ``train_frames`` frames. The equalizer
updates on the known symbols only (``train`` high) in frames 1 and 2, and on
every symbol from the start of frame 3, so the frames of TRAIN after the
second are decision-directed but not admitted. A ``train_frames`` of 2 or
less gives known-symbol training up to LOCK. The first ``aligned`` of ALIGN
that counts is a rising edge, because ``aligned`` can still be high from the
alignment of the TIMING state in the cycle of the ``realign`` strobe.

Pairs reach the equalizer only while the equalizer and tracker are not held,
that is from the restart that starts training until the next trigger. An
alignment made during TIMING, and the pairs still in the alignment buffers at
a realign, depend on clock timing, so the core drops them at the equalizer
input. The refined outputs, the frame path and the capture records therefore
start with frame index 0 of the trained alignment.

The sequencer drives the other units through these ports of ``acq_seq``.

====================  =====  ====  ==========================================================
Port                  Width  Dir   Meaning
====================  =====  ====  ==========================================================
``enable``            1      in    level, with it low the sequencer stays in TRACK
``restart``           1      in    one-cycle strobe, restart acquisition (host command)
``timing_ticks`` ...  4 x 8  in    state times of TIMING, ALIGN and LOCK in ticks, and
                                   ``train_frames``, the training time in frames
``chain_fault``       2      in    from the shell
``chains_disagree``   1      in    ``disagree`` strobe of the chain alignment
``aligned``           1      in    level, the chain alignment holds frame timing
``frame_start``       1      in    a symbol of index 0 with frame timing leaves the chain
                                   alignment
``frame_locked``      1      in    both frame syncs in LOCK
``hold_timing``       1      out   freeze of both timing loops
``hold_loops``        1      out   freeze of the equalizer taps and the tracker
``timing_restart``    1      out   one-cycle strobe to both ``tr_chain`` and the alignment
``realign``           1      out   one-cycle strobe to the alignment
``train``             1      out   level, sequencer in frame 1 or 2 of TRAIN. The core ORs
                                   CONTROL bit 4 into the equalizer's training mode
``tracker_restart``   1      out   one-cycle strobe, restart of the equalizer and tracker,
                                   which reloads the initial taps
``drop_lock``         1      out   level, frame syncs held in HUNT
``deliver``           1      out   level, frames may be admitted
``state_code``        3      out   state, as in the core status register
``reacquire``         1      out   one-cycle strobe, a trigger restarted the sequence
``timeout``           1      out   one-cycle strobe, ALIGN or LOCK ran out of time
``*_next``            7      out   ``hold_timing``, ``hold_loops``, ``timing_restart``,
                                   ``train``, ``tracker_restart``, ``drop_lock`` and
                                   ``deliver`` of the next clock, decoded from the next state
====================  =====  ====  ==========================================================

Every control output is a flip-flop. Where a control reaches several units,
the core registers its own copy of the early decode beside every unit that
reads it (both timing chains, the alignment, the equalizer input, the
equalizer and the frame path), so each copy changes in the same clock as the
output it replaces. The core also registers the chain faults, the chain
disagreement and the frame lock before they reach the sequencer, so a
trigger acts one clock after its cause.

A trigger returns the sequencer to FREEZE from any state. The triggers are a
``chain_fault``, a ``disagree`` strobe from the chain alignment in TRAIN, LOCK
or TRACK, a loss of lock of either stream in TRACK, and the restart command.
Entering FREEZE closes any open frame as aborted, so the byte stream carries a
break before its next byte.

The return to frame lock after a clock fault is the sum of the shell's stable
time before it releases ``chain_fault`` (at most 0.1 ms), the timing time, at
most one frame for the header pair of the alignment, the training frames and
at most three frames for the two good headers of the lock. The frame syncs
already run during training, so the last term is often zero.

==========  ===================================================  =========
Variant     Sum with the defaults                                Total
==========  ===================================================  =========
Long-hop    0.1 + 0.51 + 0.16 + 4 x 0.164 + 3 x 0.164 ms          1.92 ms
Short-hop   0.1 + 0.25 + 0.08 + 4 x 0.082 + 3 x 0.082 ms          1.00 ms
==========  ===================================================  =========

Both are inside the 5 ms limit. A round that times out in LOCK costs at most
2.18 ms (long-hop), so one retry still fits (4.10 ms).

When the chains are skewed by more than the alignment absorbs (see the
alignment section), ``aligned`` never rises and every round ends with a
time-out in ALIGN, one round per 1.01 ms (long-hop) or 0.75 ms (short-hop)
with the defaults. The core counts the time-outs and the header pairs that
could not be paired (see the core registers), and it admits no frame
meanwhile. A skew that grows past the range while frames flow is seen at the
next header as a chain disagreement. Entering FREEZE closes the open frame as
aborted, so no frame decoded from the misaligned chains reaches RGMII. Once
the skew is back inside the range, the next round aligns and locks without a
host command.

The TIMING time (the short-hop value in parentheses) gives the timing loops
about 12,000 symbols in either image, because a timing loop can still slip a
symbol 10,000 symbols after its restart. A slip after the alignment shows as
a chain disagreement at the next header and costs a whole new acquisition.
The equalizer restarts from the initial taps, which the core loads for the
register order unless you write your own (see the core registers), so the
training starts close to the orthogonal channel. Updates on the known symbols
alone (174 of the 4,096 symbols of a frame) leave the squared error of the
first decision-directed frame 3 to 4 dB above its steady state even after
eight frames, and after two frames that frame fails its CRC in some
acquisitions at 256-QAM. With two decision-directed frames before LOCK, the
first admitted frame comes within 0.4 dB of the steady state in both images
at their top orders (run record "First admitted frame after acquisition").
Every further training frame costs 0.164 (0.082) ms.
