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

====================  ======  ====  ==========================================================
Port                  Width   Dir   Meaning
====================  ======  ====  ==========================================================
``clk``               1       in    ``core_clk``
``rst_n``             1       in    core domain reset, asynchronous assert
``order``             4       in    modulation order k from the register, 2 to the top order
``sync_tolerance``    6       in    sync word bit errors that a good header may have
``low_threshold``     5       in    soft metric magnitude below which a bit is low confidence
``deliver``           1       in    level, the sequencer allows frames onto the byte stream
``drop_lock``         1       in    level, both frame syncs return to HUNT
``in_valid``          1       in    one refined symbol of both streams
``in_y``              2 x 36  in    refined output of stream i, ``{im, re}``, 2 x 18 bit
``in_index``          12      in    symbol index in the frame
``in_frame``          1       in    frame timing valid
``pay_valid``         1       out   link byte available, held until taken
``pay_data``          8       out   link byte
``pay_break``         1       out   one-cycle strobe with ``pay_valid`` low, the stream is
                                    discontinuous before the next byte
``pay_ready``         1       in    the byte is taken in a cycle with ``pay_valid`` high
``dec_valid``         1       out   decisions of both streams, eight cycles after ``in_valid``
``dec_y``             2 x 36  out   the refined output, delayed to meet its decision
``dec_point``         2 x 36  out   decided point, ``{im, re}``
``dec_bits``          2 x 10  out   symbol bits, right-aligned, first bit in time at k-1
``dec_llr``           2 x 50  out   soft metrics, bit j in time at ``[5j+4:5j]``
``dec_low``           2       out   at least one bit of the symbol is low confidence
``dec_index``         12      out   symbol index of the decisions
``dec_frame``         1       out   frame timing valid of the decisions
``locked``            2       out   frame sync of stream i in LOCK
``lock_lost``         2       out   one-cycle strobe, stream i left LOCK
``header_done``       2       out   one-cycle strobe, the header of stream i was evaluated
``header_good``       2       out   the last header of stream i passed, valid after
                                    ``header_done``
``header_mismatch``   2       out   with ``header_done``, a good header carries an order other
                                    than ``order``
``header_order``      4       out   current order of the last good header of stream 0
``header_next_order`` 4       out   next order of the last good header of stream 0
``frame_counter``     16      out   frame counter of stream 0, carried on over a bad header
``crc_valid``         2       out   one-cycle strobe, the radio CRC-32 of stream i was checked
``crc_ok``            2       out   the CRC passed, with ``crc_valid``
``frame_accepted``    1       out   one-cycle strobe, a frame was admitted to the byte stream
``frame_refused``     1       out   one-cycle strobe, a frame with both streams locked was
                                    not admitted
``frame_no_room``     1       out   with ``frame_refused``, because a FIFO was full
``byte_dropped``      2       out   one-cycle strobe, the first byte of a frame of stream i
                                    that found its FIFO full
====================  ======  ====  ==========================================================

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
or narrow the sync check with ``sync_tolerance`` (FRAME_SYNC register). While in LOCK,
a bad header advances the frame counter by one, so the descrambler of that
frame still gets the right seed. A good header whose order differs from the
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
stream frame, and the frame ends with an abort flag. This happens only if you hold ``pay_ready`` low for longer
than the stall figures below allow.

The FIFO depths follow from the long-hop rate at 1024-QAM. Stream 0 is
forwarded as it arrives, so its FIFO only fills while stream 1 of the previous
frame is being sent. The table uses the peak pacing of 28.125 MBd and one byte
per clock out.

================================================  =============  =============
Figure                                            Stream 0       Stream 1
================================================  =============  =============
Bytes per frame (N_k at 1024-QAM)                 4,878          4,878
Arrival rate per stream                           0.47 B/clock   0.47 B/clock
Peak occupancy                                    2,210          4,880
Depth                                             4,096 (2 EBR)  8,192 (4 EBR)
Stall of ``pay_ready`` covered at the peak        54 us          94 us
================================================  =============  =============

The port carries at most one byte per clock, 75 MB/s. Both streams together
need 95.4 MB/s in the short-hop image at 256-QAM (762.1 Mb/s), so that image
overflows at 128-QAM and above. The short-hop figure of the requirements
cannot pass this interface as specified. The fix is a port of two bytes per
clock between core and shell.

Acquisition sequencer
~~~~~~~~~~~~~~~~~~~~~

The sequencer starts after reset in FREEZE and steps through the states below.
A time is counted in ticks of 1,024 clocks (13.65 us) and is kept to within
one tick.

=========  ======================================  ================================  ==============
State      Units                                   Leaves on                         Default time
=========  ======================================  ================================  ==============
FREEZE     timing loops, equalizer and tracker     no chain fault                    none
           held, frame sync held in HUNT
TIMING     timing recovery restarted and running,  timing time over                  37 ticks,
           equalizer and tracker held                                                0.51 ms
ALIGN      chains re-aligned on the next header    ``aligned`` after the first tick  37 ticks,
           pair                                    or time over (back to FREEZE)     0.51 ms
TRAIN      equalizer in training mode on the       training time over                110 ticks,
           known symbols, tracker restarted                                          1.50 ms
LOCK       decision-directed, frames admitted      both streams in LOCK, or time     55 ticks,
                                                   over (back to FREEZE)             0.75 ms
TRACK      normal operation                        a trigger                         none
=========  ======================================  ================================  ==============

The sequencer drives the other units through these ports of ``acq_seq``.

====================  =====  ====  ==========================================================
Port                  Width  Dir   Meaning
====================  =====  ====  ==========================================================
``enable``            1      in    level, with it low the sequencer stays in TRACK
``restart``           1      in    one-cycle strobe, restart acquisition (host command)
``timing_ticks`` ...  4 x 8  in    state times of TIMING, ALIGN, TRAIN and LOCK in ticks
``chain_fault``       2      in    from the shell
``chains_disagree``   1      in    ``disagree`` strobe of the chain alignment
``aligned``           1      in    level, the chain alignment holds frame timing
``frame_locked``      1      in    both frame syncs in LOCK
``hold_timing``       1      out   freeze of both timing loops
``hold_loops``        1      out   freeze of the equalizer taps and the tracker
``timing_restart``    1      out   one-cycle strobe to both ``tr_chain`` and the alignment
``realign``           1      out   one-cycle strobe to the alignment
``train``             1      out   level, equalizer training mode
``tracker_restart``   1      out   one-cycle strobe, restart of the equalizer and tracker,
                                   which reloads the initial taps
``drop_lock``         1      out   level, frame syncs held in HUNT
``deliver``           1      out   level, frames may be admitted
``state_code``        3      out   state, as in the core status register
``reacquire``         1      out   one-cycle strobe, a trigger restarted the sequence
``timeout``           1      out   one-cycle strobe, ALIGN or LOCK ran out of time
====================  =====  ====  ==========================================================

A trigger returns the sequencer to FREEZE from any state. The triggers are a
``chain_fault``, a ``disagree`` strobe from the chain alignment in TRAIN, LOCK
or TRACK, a loss of lock of either stream in TRACK, and the restart command.
Entering FREEZE closes any open frame as aborted, so the byte stream carries a
break before its next byte.

The return to frame lock after a clock fault is the sum of the shell's stable
time before it releases ``chain_fault`` (at most 0.1 ms), the timing time, at
most one frame for the header pair of the alignment, the training time and at
most three frames for the two good headers of the lock. With the defaults and
long-hop frames of 164 us, this is 0.1 + 0.51 + 0.16 + 1.50 + 0.49 = 2.76 ms,
inside the 5 ms limit. A retry after a time-out costs another round, so a
single retry still fits only if the first round failed in ALIGN.

The TIMING and TRAIN times are register defaults, not measured convergence
times of the timing loop and the equalizer. The equalizer restarts from the
initial taps of the TAP registers, so you must load taps that the training
can start from. The clock-fault tests of the top level decide whether the
defaults hold.
