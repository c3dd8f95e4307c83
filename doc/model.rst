Reference model
===============

The reference model in ``model/`` contains a transmitter, a channel and the
receiver, all in C++. The receiver is one source built twice, with the
``Fixed`` policy (bit-exact to the RTL) and with the ``Float`` policy (the
floating-point receiver that the implementation loss is measured against).
Testbenches reach the model through the C interface in
``model/include/trm_api.h``, which you import with DPI-C.

Scenario
--------

A scenario holds one transmitter, one channel and the receiver state. You
create it, set its conditions, and then pull ADC samples one DCO edge at a
time. The transmitter generates frames on demand, so a scenario has no fixed
length. Every call takes the handle returned by ``trm_create`` (a
``chandle`` in SystemVerilog). Times are in picoseconds from the start of the
scenario.

==================================  ===========================================================
Function                            Meaning
==================================  ===========================================================
``trm_create(short_hop, order,      New scenario. ``channel`` 0 is the orthogonal
channel, seed)``                    line-of-sight matrix, 1 the non-ideal one. ``order`` is k
``trm_destroy(s)``                  Frees the scenario
``trm_set_noise(s, es_n0_db,        Es/N0 per stream at each receive chain, and the linewidth
linewidth_hz)``                     of each of the four oscillators
``trm_set_carrier_offset(s, osc,    Constant frequency offset of oscillator 0 to 3 (transmit
hz)``                               units 0 and 1, then receive chains 0 and 1)
``trm_set_clocks(s, symbol_ppm,     Remote symbol clock offset, ADC clock offsets and their
adc0_ppm, adc1_ppm, ramp0, ramp1)`` slow ramps in ppm per millisecond
``trm_set_traffic(s, min, max,      Customer frame lengths (64 to 2,000 bytes) and payload
pattern)``                          pattern (``TRM_TRAFFIC_*``)
==================================  ===========================================================

Call the setters before the first ``trm_adc_next``. By default the scenario
runs at 40 dB Es/N0, 300 Hz linewidth, no clock offsets and random frames of
64 to 1,518 bytes.

Faults
------

==========================================  =================================================
Function                                    Meaning
==========================================  =================================================
``trm_fault_clock_stop(s, chain, start_ps,  The DCO of ``chain`` stops at ``start_ps`` for
length_ps, phase_ps, ppm_step)``            ``length_ps``, then returns shifted by
                                            ``phase_ps`` and with its offset changed by
                                            ``ppm_step``. No samples are produced meanwhile
``trm_fault_lost_cycles(s, chain, at_ps,    ``cycles`` DCO edges after ``at_ps`` are
cycles)``                                   removed, together with their samples
``trm_fault_bit_errors(s, frame, stream,    ``count`` payload bits of radio frame ``frame``
count)``                                    (counted from 0) in ``stream`` are inverted
                                            after the CRC is appended
==========================================  =================================================

Transmit side and ADC pins
--------------------------

==========================================  =================================================
Function                                    Meaning
==========================================  =================================================
``trm_adc_next(s, chain, *i, *q, *edge)``   Next sample of ``chain`` as the 12-bit two's
                                            complement pin codes (0 to 4095) and the time of
                                            its DCO edge. Returns 1
``trm_sent_count(s)``                       Customer frames sent so far
``trm_sent_length(s, n)``,                  Length and bytes of sent frame ``n``, FCS
``trm_sent_byte(s, n, offset)``             included, in sending order
==========================================  =================================================

The ADC back-off puts the complex RMS of the received signal 12 dB below a
full-scale sine on one axis.

Receiver
--------

The receiver is assembled in ``model/src/receiver.cpp`` from the unit models
in ``model/rx``, one source instantiated with ``Fixed`` and with ``Float``.
Each chain packs two ADC samples into one corrected word, which passes the
matched filter, timing recovery and header correlator of ``TimingChain``.
``ChainAlign`` pairs the symbols of both chains, ``EqTracker`` equalizes,
tracks and refines them, and ``FrameLink`` slices, frames, deframes and
merges the refined symbols into the link byte stream. The GFP delineation and
FCS check of the transmitter model then deliver the customer frames.
``AcqSequencer`` drives the restarts, freezes and training exactly as in the
core.

The sample words enter at the I/Q correction defaults (DC 0, gain 16384,
phase 0), which pass the ADC codes unchanged.

``trm_rx_run(s, arithmetic)`` runs the receiver (0 bit-exact, 1 floating
point) over every sample that ``trm_adc_next`` has returned so far. The
samples of both chains are taken in the order of their DCO edges, and each
call continues where the previous call of the same arithmetic stopped. It
returns 0, or -1 while a unit header is missing, in which case
``trm_rx_missing()`` names the missing headers. The query functions below
read the receiver of the most recent ``trm_rx_run`` call.

``trm_rx_start(s, chain, sample)`` makes the receiver begin at sample
``sample`` of ``chain`` (counted from 0), so that it sees the same words as a
core whose ADC domain left reset later. The sample and the one after it form
the first word. Call it before the first ``trm_rx_run``, otherwise it returns
-1.

==============================  ===========================================================
Function                        Meaning
==============================  ===========================================================
``trm_rx_start(s, chain,        First sample of ``chain`` that the receiver takes
sample)``
``trm_rx_count(s, probe)``      Number of records in a probe
``trm_rx_field(s, probe, n,     Field of record ``n``. Integer fields of the bit-exact
field)``                        receiver are exact
``trm_rx_frames(s)``,           Customer frames delivered (FCS good) and their bytes
``trm_rx_frame_length(s, n)``,
``trm_rx_frame_byte(s, n, o)``
``trm_rx_counter(s, id)``       Counter ``TRM_COUNT_*``
==============================  ===========================================================

======================  ====================================================================
Probe                   Fields of one record
======================  ====================================================================
``TRM_PROBE_TR0``,      0 to 3 ``on`` and ``mid`` (re, im), 4 header hit, 5 ``sym_count``
``TRM_PROBE_TR1``
``TRM_PROBE_EQ_IN``     0 to 3 chain 0 ``on`` and ``mid``, 4 to 7 chain 1, 8 symbol index,
                        9 frame-timing flag
``TRM_PROBE_REFINED``   0 to 3 stream 0 and stream 1 refined outputs (re, im), 4 symbol
                        index, 5 frame-timing flag
``TRM_PROBE_DECISION``  0 and 1 symbol bits of streams 0 and 1, 2 to 5 decided points,
                        6 symbol index
``TRM_PROBE_PAYLOAD``   0 byte, 1 break before this byte
======================  ====================================================================

The header hit of a timing probe is set on the record whose ``sym_count``
equals the hit's ``hit_count``. The decision probe holds the final
decisions on the refined output, one record per refined symbol.

===========================  =====================================================
Counter                      Counts
===========================  =====================================================
``TRM_COUNT_FRAME_LOCKS``    transitions into frame lock of both streams
``TRM_COUNT_RADIO_FRAMES``   radio frames deframed
``TRM_COUNT_CRC_ERRORS``     radio CRC-32 failures, per stream frame
``TRM_COUNT_PILOT_ERRORS``   pilots of the refined output decided wrongly
``TRM_COUNT_HEADER_ERRORS``  headers that failed, per stream
``TRM_COUNT_FCS_DROPS``      customer frames dropped for a bad FCS
``TRM_COUNT_ABORTS``         customer frames aborted by a break
``TRM_COUNT_PAYLOAD_BYTES``  link bytes delivered
===========================  =====================================================

Receiver settings
~~~~~~~~~~~~~~~~~

The receiver runs with the settings below, which a host writes into the core
registers after reset. Several differ from the register reset values, so a
testbench that compares the core with the model must write them too. The
initial taps are the inverse of the orthogonal line-of-sight matrix on the
on-time sample (tap 1), ``c`` on paths 00 and 11 and ``-jc`` on paths 01 and
10, with zero on the other taps. The tracker cannot supply the quarter turns
itself, because its projection holds ``theta_00 - theta_01 - theta_10 +
theta_11`` at its value after a restart. The value ``c`` scales the sum of
the two paths of a stream to the constellation grid of the order,
``c = 2^14 R_k / (sqrt(2) 2^3 488)``, where ``R_k`` is the RMS of the
constellation points and 488 is the RMS of the matched-filter output at the
ADC back-off of the channel model.

===========================  ===========  ======================  ==============
Setting                      Model        Register                Reset value
===========================  ===========  ======================  ==============
Timing proportional shift    2            TIMING_LOOP [4:0]       6
Timing integral shift        14           TIMING_LOOP [12:8]      16
Header correlator threshold  96           TIMING_LOOP [23:16]     48
Tracker proportional shift   4            TRACKER_LOOP [3:0]      4
Tracker integral shift       13           TRACKER_LOOP [12:8]     10
Phase estimate shift         1            TRACKER_LOOP [18:16]    0
LMS step shift               0            LMS_STEP                8
Initial taps, tap 1          see text     TAP_REAL, TAP_WRITE     0
Order                        scenario     CONTROL [3:0]           2
===========================  ===========  ======================  ==============

The header threshold of 48 lets the correlators fire on payload at every
order (about 60 false hits per 100 frames at 16-QAM and 40 dB), which
misaligns the chains. At 96 no false hit was seen. The timing and tracker
gains were chosen by BER runs of the assembled receiver.

The equalizer taps are 18 bits with 2^14 as unity, so a path gains at most
8. The timing-recovery output has the scale of the ADC codes (488 RMS), and
the equalizer would need a gain of about 27 per path. The model therefore
shifts the equalizer input left by 3 bits and saturates it to 16 bits
(``input_shift`` of ``RxSettings``). The core must do the same between
``align_pace`` and ``eq_tracker``, or the matched-filter scale must change.

The acquisition sequencer is clocked at 75 MHz from the DCO edge times, and
every symbol sees the sequencer state at the time its second sample arrived.
The model has no pipeline or pacing delay, so the symbol at which a restart
or a change of training takes effect can differ from the core by a few
symbols. Outputs that carry state across such a change (equalizer and
tracker) then differ slightly from the core, while the payload after lock
matches. A clock gap longer than 2 us holds the chain in reset until the
clock has run for 20 us, as the shell's monitor does with its reset values,
and the samples of that time are dropped.

Parameter generator
-------------------

``scripts/gen_params.py`` writes ``rtl/core/rx_params_pkg.sv`` and
``model/include/rx_params.h`` from one set of constants. Run it after you
change a constant, and run it with ``--check`` to confirm that the committed
files match (``make model-test`` does this first). ``--search`` repeats the
seed search for the sync and training sequences. In the SystemVerilog package
the tables are flat vectors read through functions such as
``sync_symbol(stream, n)`` and ``mf_coef(n)``, because Icarus accepts no
array parameters.

The 48 known symbols of each stream (sync word and training) were chosen for
low aperiodic correlation sidelobes and low cross-correlation between the
streams.

===================================  =================  ==================
Figure (peak 96 for 48 symbols,      Value              Relative to peak
32 for the sync word alone)
===================================  =================  ==================
Autocorrelation sidelobe, stream 0   16.1               -15.5 dB
Autocorrelation sidelobe, stream 1   17.2               -14.9 dB
Sync word sidelobe, stream 0         8.5                -11.5 dB
Sync word sidelobe, stream 1         14.0               -7.2 dB
Cross-correlation, 48 symbols        22.8               -12.5 dB
Cross-correlation, sync words        7.2                -12.9 dB
===================================  =================  ==================

Make targets
------------

====================  ==========================================================
Target                Result
====================  ==========================================================
``make model``        ``build/model/libtrm.a`` (transmitter, channel and the C
                      interface), the unit tests, the phase-noise study and the
                      BER runner
``make model-test``   parameter check, the unit tests and the end-to-end
                      receiver tests, each ending with ``N passed, N failed``.
                      Fails on any failure
``make ber``          BER curves and implementation loss of both variants (see
                      the phase-noise budget). Fails while a unit is missing
                      and while the loss target is not met
====================  ==========================================================

The unit tests cover the CRC-32, CRC-16 and CRC-8 check values and the CRC-32
residue, the scrambler start and recurrence, the PRBS recurrence of every
known sequence, Gray mapping for every order, every frame field and byte count
(including the 4 pad bits at 1024-QAM), the GFP round trip with FCS and header
errors, the AWGN level, the Wiener increment variance, ADC clock offsets,
lost DCO cycles and clock stops. One test matched-filters the ADC samples at
known timing and fits the 2 x 2 channel. It must return the set Es/N0 within
0.7 dB, and with no noise it shows the floor of the matched-filter self-ISI
and the ADC (about 49 dB).

The end-to-end tests (``model/test/rx_test.cpp``) run the bit-exact receiver
through the C interface on three scenarios: long-hop 16-QAM at 40 dB without
phase noise, long-hop 16-QAM at 36 dB with four 300 Hz oscillators, and
short-hop 64-QAM at 40 dB with four 300 Hz oscillators. Each must lock
exactly once, deframe at least 8 radio frames without a radio CRC error,
deliver every customer frame from the first delivered one on, in order and
unchanged, with no FCS drop or abort and no more frames missing at the end
than three radio frames hold, and fill every probe consistently with the
counters.

Limits of the channel model
---------------------------

The transmit oscillators are stepped once per remote symbol and interpolated
linearly in between, so their phase is a Wiener process only on the symbol
grid. The ADC has no aperture jitter, DC offset or I/Q imbalance.
