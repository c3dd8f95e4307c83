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

==========================  =======================================  ==========================================
Function                    Arguments after the handle               Meaning
==========================  =======================================  ==========================================
``trm_create``              ``short_hop, order, channel, seed``      new scenario, returns the handle.
                                                                     ``channel`` 0 is the orthogonal
                                                                     line-of-sight matrix, 1 the non-ideal
                                                                     one. ``order`` is k. There is no handle
                                                                     before this call
``trm_destroy``                                                      frees the scenario
``trm_set_noise``           ``es_n0_db, linewidth_hz``               Es/N0 per stream at each receive chain,
                                                                     and the linewidth of each of the four
                                                                     oscillators
``trm_set_carrier_offset``  ``osc, hz``                              constant frequency offset of oscillator
                                                                     0 to 3 (transmit units 0 and 1, then
                                                                     receive chains 0 and 1)
``trm_set_clocks``          ``symbol_ppm, adc0_ppm, adc1_ppm,        remote symbol clock offset, ADC clock
                            ramp0, ramp1``                           offsets and their slow ramps in ppm per
                                                                     millisecond
``trm_set_adc_phase``       ``phase0, phase1``                       time of the first DCO edge of ADC 0 and
                                                                     1 after a far-end symbol instant, in
                                                                     symbols from 0 up to 1. At two samples
                                                                     per symbol, 1/4 symbol puts every sample
                                                                     half a sample from the instants
``trm_set_traffic``         ``min, max, pattern``                    customer frame lengths (64 to 2,000
                                                                     bytes) and payload pattern
                                                                     (``TRM_TRAFFIC_*``)
==========================  =======================================  ==========================================

Call the setters before the first ``trm_adc_next``. By default the scenario
runs at 40 dB Es/N0, 300 Hz linewidth, no clock offsets, both ADCs sampling on
the far-end symbol instants and random frames of 64 to 1,518 bytes.

Faults
------

=========================  ==================================  ==============================================
Function                   Arguments after the handle          Meaning
=========================  ==================================  ==============================================
``trm_fault_clock_stop``   ``chain, start_ps, length_ps,       the DCO of ``chain`` stops at ``start_ps``
                           phase_ps, ppm_step``                for ``length_ps``, then returns shifted by
                                                               ``phase_ps`` and with its offset changed by
                                                               ``ppm_step``. No samples are produced
                                                               meanwhile
``trm_fault_lost_cycles``  ``chain, at_ps, cycles``            ``cycles`` DCO edges after ``at_ps`` are
                                                               removed, together with their samples
``trm_fault_chain_delay``  ``chain, at_ps, symbols``           from ``at_ps`` on, ``chain`` receives the
                                                               signal ``symbols`` remote symbols late,
                                                               transmit phase noise included
``trm_fault_bit_errors``   ``frame, stream, count``            ``count`` payload bits of radio frame
                                                               ``frame`` (counted from 0) in ``stream`` are
                                                               inverted after the CRC is appended
=========================  ==================================  ==============================================

Transmit side and ADC pins
--------------------------

======================  ==================================  ==============================================
Function                Arguments after the handle          Meaning
======================  ==================================  ==============================================
``trm_adc_next``        ``chain, *i, *q, *edge``            next sample of ``chain`` as the 12-bit two's
                                                            complement pin codes (0 to 4095) and the time
                                                            of its DCO edge. Returns 1
``trm_sent_count``                                          customer frames sent so far
``trm_sent_length``     ``n``                               length of sent frame ``n``, FCS included
``trm_sent_byte``       ``n, offset``                       byte of sent frame ``n``, in sending order
======================  ==================================  ==============================================

The ADC back-off puts the complex RMS of the received signal at each ADC
12 dB below 2047 LSB, which gives 514 LSB complex RMS (363 LSB per axis). For
comparison, a full-scale sine on one axis has 1,448 LSB RMS.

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

=========================  ==================================  ==============================================
Function                   Arguments after the handle          Meaning
=========================  ==================================  ==============================================
``trm_rx_start``           ``chain, sample``                   first sample of ``chain`` that the receiver
                                                               takes
``trm_rx_count``           ``probe``                           number of records in a probe
``trm_rx_field``           ``probe, n, field``                 field of record ``n``. Integer fields of the
                                                               bit-exact receiver are exact
``trm_rx_frames``                                              customer frames delivered (FCS good)
``trm_rx_frame_length``    ``n``                               length of delivered frame ``n``
``trm_rx_frame_byte``      ``n, offset``                       byte of delivered frame ``n``
``trm_rx_counter``         ``id``                              counter ``TRM_COUNT_*``
=========================  ==================================  ==============================================

======================  ====================================================================
Probe                   Fields of one record
======================  ====================================================================
``TRM_PROBE_TR0``       0 to 3 ``on`` and ``mid`` (re, im), 4 header hit, 5 ``sym_count``,
                        chain 0
``TRM_PROBE_TR1``       as ``TRM_PROBE_TR0``, chain 1
``TRM_PROBE_EQ_IN``     0 to 3 chain 0 ``on`` and ``mid``, 4 to 7 chain 1, 8 symbol index,
                        9 frame-timing flag
``TRM_PROBE_REFINED``   0 to 3 stream 0 and stream 1 refined outputs (re, im), 4 symbol
                        index, 5 frame-timing flag
``TRM_PROBE_DECISION``  0 and 1 symbol bits of streams 0 and 1, 2 to 5 decided points,
                        6 symbol index, 7 and 8 soft metrics of streams 0 and 1 packed
                        as the core's ``dec_llr`` (five bits each, first bit lowest)
``TRM_PROBE_PAYLOAD``   0 byte, 1 break before this byte
``TRM_PROBE_DETECTOR``  0 to 3 phase detector outputs of paths 00, 01, 10 and 11, 4 update
                        flag, 5 refined outputs so far. One record per tracker step
``TRM_PROBE_CRC``       0 stream, 1 radio CRC passed, 2 refined outputs so far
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

``trm_rx_run`` builds its receivers from ``RxSettings::defaults(short_hop,
order)``, which holds the reset values of the core registers and the default
taps of the order (see the core registers section). The core therefore
works out of reset with exactly the settings of the model, and a testbench
that compares the two writes only CONTROL (order, capture enable and
sequencer enable). If you change a reset value in ``core_regs``, change
``RxSettings`` with it, or every comparison with the model fails.

The model raises the timing-recovery output to the equalizer input scale
with ``input_shift`` and derives the initial tap from the matched-filter
output level ``MF_RMS``, both in the same way as the core (see the default
taps of the core registers).

The acquisition sequencer is clocked at 75 MHz from the DCO edge times. As in
the core, the equalizer and tracker restart at the first pair of a new
alignment and training ends at a frame start, so both are tied to the symbol
stream and the refined outputs, decisions and link bytes match the core bit
for bit after the first acquisition. A restart of timing recovery takes
effect at a clock, not at a sample. A reacquisition in mid-stream (after a
fault, a loss of lock or a chain disagreement) therefore starts from a
slightly different word in the model and in the core, and every output after
it can differ. Scenarios that cause one run with ``strict 0`` in the
top-level testbench.

A clock gap longer than the shell's ``MONITOR_STOP`` holds the chain in
reset until the clock has run for ``MONITOR_STABLE``, with the reset values
of those registers (``monitor_stop_us`` and ``monitor_stable_us``), and the
samples of that time are dropped.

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
streams. The correlation peak is 96 for the 48 symbols and 32 for the sync
word alone.

===================================  =================  ==================
Figure                               Value              Relative to peak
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
                      interface), the unit tests, the phase-noise study, the
                      first-frame study and the BER runner
``make model-test``   parameter check, the unit tests and the end-to-end
                      receiver tests, each ending with ``N passed, N failed``.
                      Fails on any failure
``make ber``          BER curves and implementation loss of both variants (see
                      the phase-noise budget). Fails while a unit is missing,
                      while the loss target is not met, and when a curve
                      without phase noise misses 0.5 dB at 1e-6 at any of its
                      sampling phases
``make first-frame``  first admitted frame after acquisition at the reset
                      settings, short-hop 256-QAM at 40 dB and long-hop
                      1024-QAM at 46 dB without phase noise, 64 acquisitions
                      each (``FIRST_FRAME_RUNS``). Fails if a first frame in
                      TRACK fails its CRC or an acquisition never reaches TRACK
====================  ==========================================================

The BER runner (``build/model/ber``) gives run n of a point the same seed in
both arithmetics, so the bit-exact and the floating-point receiver see the
same ADC samples, and it prints the ratio of their errors over the runs that
both made. ``--clean-long``, ``--clean-short``, ``--noisy-long`` and
``--noisy-short`` take an Es/N0 grid as ``first:last:step`` in dB, and
``--threads``, ``--min-errors`` and ``--max-bits`` set the load and the end of
a point. The curves without phase noise run at the sampling phases of
``--phases`` (default ``0,0.125,0.25`` symbol, both ADCs alike), the curves
with phase noise at phase 0. Every phase sees the same symbols and noise. At
two samples per symbol the three defaults put the interpolator at mu = 0,
1/4 and 1/2. The kernel is symmetric about mu = 1/2, so they stand for the
whole range at a spacing of 1/4.

The unit tests cover the CRC-32, CRC-16 and CRC-8 check values and the CRC-32
residue, the scrambler start and recurrence, the PRBS recurrence of every
known sequence, Gray mapping for every order, every frame field and byte count
(including the 4 pad bits at 1024-QAM), the GFP round trip with FCS and header
errors, the AWGN level, the Wiener increment variance, ADC clock offsets,
lost DCO cycles, clock stops and the sampling phase (first DCO edges, and an
ADC half a symbol late matching one edge on). One test matched-filters the ADC samples at
known timing and fits the 2 x 2 channel. It must return the set Es/N0 within
0.7 dB. With no noise it shows the floor that the matched-filter self-ISI
and the ADC leave (50.5 dB), which must exceed 44 dB.

The tracker tests run the fast stage against the compensated loops of the
three phases that its offsets stand for, on random inputs, and they must
agree to 1e-6 of 2^-8 rad. They then run ``TrkLoop`` in both arithmetics on a
16-QAM stream pair through the orthogonal channel with four 300 Hz
oscillators at about 32 dB. Every decision must be right and equal in both
arithmetics, the angles must agree within 2 LSB and the path phases within
64 LSB of 16 bits. A common phase jump of 0.15 rad must reach the angles of
its stream within the path loop delay, and the path loop must take it over
later. A carrier offset of 30 kHz, shared out as below, must leave a mean
angle below 1 LSB on every path.

The end-to-end tests (``model/test/rx_test.cpp``) run the bit-exact receiver
through the C interface on five scenarios: long-hop 16-QAM at 40 dB without
phase noise, long-hop 16-QAM at 36 dB with four 300 Hz oscillators,
short-hop 64-QAM at 40 dB with four 300 Hz oscillators, and 256-QAM at 40 dB
without phase noise in both images with a carrier offset of 30 kHz. The
offset is shared out as 1/4, 2/4, 3/4 and 4/4 of it over transmit units 0
and 1 and receive chains 0 and 1. Each must lock exactly once, deframe at
least 8 radio frames without a radio CRC error from the lock on, deliver every
customer frame from the first delivered one on, in order and unchanged, with
no FCS drop or abort and no more frames missing at the end than three radio
frames hold, and fill every probe consistently with the counters.

Limits of the channel model
---------------------------

The transmit oscillators are stepped once per remote symbol and interpolated
linearly in between, so their phase is a Wiener process only on the symbol
grid. The ADC has no aperture jitter, DC offset or I/Q imbalance.
