Top-level test plan
===================

The top-level testbench drives the pins of ``triller_top`` in Verilator and
checks what comes out against the bit-exact model. It runs both images, one
scenario per simulation, and every scenario is a short parameter file in
``tests/cases/``. A scenario covers a few radio frames (a frame lasts
163.84 us long-hop and 81.92 us short-hop), so the whole set fits in the
continuous-integration budget.

Running it
----------

You run the long-hop and short-hop images with ``make tb-long`` and
``make tb-short``. Each target builds the model library, verilates
``tb_top`` with ``SHORT_HOP`` set, and runs every scenario whose
``variants`` line names the image, several at a time. You run single
scenarios with ``tb/run_top.sh long clean_link bit_errors``.

Every check prints one line that starts with ``PASS`` or ``FAIL``, followed
by the image, the scenario and the check name. The run ends with
``N passed, N failed`` and exits non-zero on any failure. A scenario that
does not build, crashes, ends without its summary line or runs into the
time-out (``CASE_TIMEOUT``, 1,200 s) counts as failed. A check that is
listed in ``tests/known_misses.txt`` by stage, scenario and check name (as
``tb-long/clean_link/rgmii_format``, for example) is reported as a miss and
does not fail the run, because its cause is a known issue. Every other check
of that scenario still counts, and so do a time-out, a missing summary line
and a summary that disagrees with the check lines. A listed check that passes
or does not run fails the run until you remove it from the list, and so does
an entry that names a whole scenario. ``tb/top/tally.py`` applies these rules
to the logs, and ``scripts/test_listed_misses.py`` tests it on the logs in
``tests/cases/tally``. Logs and coverage data are written to
``build/verif/long`` and ``build/verif/short``, or to the folder that
``TB_OUT`` names.

``make tb-coverage`` merges the coverage data of the last runs of both
images and prints the line coverage of every file under ``rtl/``, then the
total of each image alone and merged. The release target is 90 % of the
merged lines, which ``tb/top/coverage_report.py --min 90`` enforces. Each
image takes its name from the folder of its data files.

Testbench
---------

The testbench contains these models around ``triller_top``:

=====================  ======================================================
Model                  Behaviour
=====================  ======================================================
Reference clock        25 MHz on ``ref_clk``, board reset held for 1 us
ADC drivers            one per chain. Every DCO edge takes the next sample
                       and its edge time from the model, so ppm offsets,
                       ramps, stops and lost cycles come from the channel
                       model. Each bit is placed a quarter period ahead of
                       its DCO edge. The first bit of each pair goes with the
                       rising edge
QSPI host              single and quad mode at 50 MHz SCK, opcode always on
                       IO0. Every transaction uses the minimum CS# setup
                       and hold (10 ns), and a read that is not done is
                       completed with the result opcode. A dropped request
                       is repeated
RGMII monitor          decodes TXC, TX_CTL and TXD at both edges and strips
                       preamble and SFD
SDRAM model            on the SDRAM pins, checks command timing. Read data
                       returns 5.5 ns late, the clock to pad and both traces
                       of the SDRAM I/O budget, because the bench pins have
                       no delay
Core probe             bound into ``rx_core``. It records the first four
                       words taken on each chain, every link byte that the
                       shell takes (``pay_valid`` and ``pay_ready`` high,
                       bits 15:8 as a second byte when ``pay_pair`` is high)
                       with its break mark, every capture record, core
                       resets and frame lock from bit 2 of ``status``. It
                       counts every payload offer that is withdrawn or
                       changed before the shell takes it
Register port probes   bound into ``rx_core``, ``mac_top`` and
                       ``capture_top``. They record how many cycles after a
                       reset release the first strobe arrives and count
                       every handshake fault
Monitor probe          at the link monitor inputs of ``rx_core``. It counts
                       the symbols and phase detector updates that the
                       monitors took since the core reset, and notes the
                       counts at every core register read, at the snapshot
                       and over the histogram window
PHY model              clause-22 management slave at address 1 on
                       ``phy_mdc`` and ``phy_mdio``, with registers 0 and 4
                       writable (reset 0x1140 and 0x01E1) and 1 to 3 read
                       only (0x796D, 0x2A5C, 0x9C31). It checks the
                       preamble of 32 ones, start, opcode and write
                       turnaround, that the master changes MDIO only while
                       MDC is low and releases it for the turnaround of a
                       read, and measures MDC. It answers 100 ns after the
                       rising MDC edge and returns to its reset values
                       while ``phy_rst_n`` is low
=====================  ======================================================

The model is reached through DPI-C. The bench creates the scenario in the
model, pulls the ADC samples edge by edge, and at the end runs the bit-exact
receiver over the same samples. The core never sees the samples before its
ADC domains leave reset, so the bench finds the first words the core took
among the samples and starts the model receiver there.

Checks
------

Every scenario runs the checks below that apply to its events. The checks
marked *strict* compare the core with the model receiver or rely on an
undisturbed link, and run only in scenarios with ``strict 1`` (the default).

=====================================  ============================================================
Check                                  Passes when
=====================================  ============================================================
``first_access_*``                     the first QSPI transaction after power-on or a reset is
                                       framed correctly: its status byte has the upper nibble 0xA,
                                       and a done read without error returns ``ID``
``host_ready_*``                       polling ``ID`` after the wait of the host port section
                                       succeeds
``frame_lock_*``                       STATUS bit 2 is set within the limit, seen on the ``status``
                                       port and then read over QSPI
``first_access_after_*_reset_*``       the first ``ID`` read after a domain's soft reset, in the
                                       mode of the event, returns ``ID`` without error
``domain_access_after_*_reset``        the first access to the domain returns the register's reset
                                       value, or the error status with 0xDEADDEAD
``first_cycle_access_*``               in the release sweep (see below) every read returns the
                                       reset value or the error status with 0xDEADDEAD, and at
                                       least one read that the register bus takes in its first
                                       cycle after the release returns the reset value
``traffic_after_*``                    after a core, Ethernet, SDRAM, bus or board reset, the
                                       register sweep or the header metric event, the sequencer
                                       reaches TRACK within 5 ms and a new customer frame arrives
                                       on RGMII within the next two frame times. The frame syncs
                                       can lock during training, before any frame is admitted, so
                                       the count starts at TRACK, not at frame lock
``clock_loss_flag_*``                  the sticky ADC clock loss flag is set after a clock stop
``timing_frozen_*``                    after a clock stop, both timing-loop integrators held their
                                       value in every clock of the freezes since the last such
                                       check, from 256 clocks after each freeze began, over at least
                                       1,000 clocks per chain
``unpaired_flag_*``                    after the chain skew passed the alignment range, the count of
                                       unpaired header pairs (0x132, bits 31:16) grew and IRQ_FLAGS
                                       bit 7 is set
``reacquisition_*``                    in the same span, the sequencer timed out at least the
                                       requested number of times (0x119)
``no_alignment_*``                     at its end, STATUS shows neither alignment nor frame lock
``traffic_*``                          three new customer frames arrive on RGMII within the limit
                                       after a fault
``rgmii_format``                       at least one frame arrives, and every frame has seven
                                       preamble bytes and the SFD, no TX_ER, at least 12 idle bytes
                                       before it and a good FCS. Only a frame that ends while the
                                       bench pulls ``reset_n`` may have a bad FCS
``rgmii_frames``                       every frame equals a sent frame, in sending order, none twice.
                                       A frame cut by ``reset_n`` must be the start of a sent frame
``mac_frames_sent``                    ``FRAMES_SENT`` equals the frames seen on RGMII, unless the
                                       Ethernet domain was reset
``mac_counters`` (strict)              ``FRAMES_GOOD`` equals the frames seen on RGMII and
                                       ``FRAMES_OVERFLOW`` is 0, read with the link stopped
``core_no_overflow`` (strict)          the core refused no frame for lack of room (0x117) and
                                       withdrew no payload offer
``no_lock_loss`` (strict)              frame lock is reached and never lost afterwards
``model_alignment`` (strict)           the first four words taken on each chain occur exactly once
                                       in the samples, and the model receiver can start there
``model_receiver``                     the model receiver has every unit and runs
``frame_gaps`` (strict)                between its first and last delivered frame the design drops
                                       exactly the frames that the model receiver drops
``dropped_frames_counted`` (strict)    every frame missing on RGMII in that span is counted in
                                       ``FRAMES_FCS`` or ``FRAMES_ABORTED``
``link_bytes`` (strict)                the first 2,048 link bytes after the first break fit the
                                       model's byte stream at exactly one offset, and every later
                                       byte equals the model's
``capture_records`` (strict)           the capture records equal the model's refined outputs,
                                       rounded and saturated to 9 bits, with the path index. The
                                       6-bit tracker phase is not compared
``register_ports``                     at the ``creg`` port of ``rx_core`` and the ``xreg`` ports of
                                       ``mac_top`` and ``capture_top`` every strobe is answered
                                       exactly once and in time (4 cycles core, 8 cycles eth and
                                       sdram)
``sdram_timing``                       the SDRAM model saw no command or timing violation
``qspi_min_hold_*``                    a write with the minimum CS# hold and gap reads back
                                       correctly, in single and quad mode
``sdram_held_during_pll_loss``         while PLL B is out of lock, ``RESET_STATUS`` shows the SDRAM
                                       domain in reset and the core and Ethernet domains running
``host_during_sdram_pll_loss``         the host port reads ``ID`` during the lock loss
``ethernet_during_sdram_pll_loss``     customer frames keep arriving on RGMII during the lock loss,
                                       which starts once frames flow and lasts longer than a radio
                                       frame
``core_during_sdram_pll_loss``         the core is neither reset nor loses frame lock
``sdram_pll_flag_sticky``              ``FLAGS.PLL_B_LOST`` is still set after the lock returns
``sdram_back_after_pll_loss``          the SDRAM domain leaves reset with PLL B locked
``register_reset_*``                   every register of the shell, core, MAC and capture ranges
                                       reads its reset value, after power-on, a core, Ethernet or
                                       SDRAM reset as the range needs. IRQ_FLAGS reads 0 and no
                                       restart is counted (0x118)
``register_access_*``                  a read-write register reads back what was written in its
                                       fields (unlisted core fields read 0), a read-only register
                                       ignores writes, I/Q coefficients read back sign-extended,
                                       the order is clamped to 2 and the top order, a counter clear
                                       clears only the counters of its bits, and the requests of the
                                       capture table are refused or ignored as listed
``register_unused``                    unused addresses in every range and from 0x300 read 0 after
                                       a write of all ones
``register_pins``                      ``led``, the ADC SPI pins, ``phy_rst_n`` and ``host_irq_n``
                                       follow the registers that drive them
``register_domain_reset``              while the core, Ethernet or SDRAM domain is held by
                                       ``SOFT_RESET``, ``RESET_STATUS`` shows it, ``CORE_STATUS``
                                       reads 0 and accesses to the range end with the error status
                                       (``RB_DATA`` with data 0)
``register_flags_w1c``                 a stop time of 2 bus cycles sets both sticky ADC clock loss
                                       flags and holds the ADC domains. A write of 0 keeps a flag,
                                       a write of 1 clears only its own
``register_bus_reset``                 after ``SOFT_RESET.BUS`` every shell register is back at its
                                       reset value and the held core is released
``register_irq_core``                  a restart command sets IRQ_FLAGS bit 2 and counts a restart,
                                       the cause reaches ``CORE_STATUS`` bit 16, ``IRQ_STATUS`` and
                                       ``host_irq_n`` only while enabled, and a write of 1 clears it
``capture_refusals``                   during a capture ARM and ``RB_ADDR`` are refused, ``RB_DATA``
                                       is refused with data 0, and ``CAP_RECORDS`` grows
``capture_stop``, ``capture_arm``      after a stop CAPTURING falls and DONE is set,
                                       ``CAP_WORDS`` is ceil(44 ``CAP_RECORDS`` / 32), nothing
                                       overflowed, and a stop while idle changes nothing. An arm
                                       while a read-back runs is taken and clears DONE
``capture_readback_window``            a read-back from the last two words of memory gives two words
                                       and then refuses, a new ``RB_ADDR`` restarts the read-back,
                                       and the last word is padded with zeros
``capture_readback_model`` (strict)    the records read back through ``RB_DATA`` fit the model's
                                       records at exactly one place and equal them there, phase
                                       field excluded
``capture_readback_port`` (strict)     the same records equal those at the core port, phase field
                                       included
``monitor_histogram_clear_done``       the histogram clear ends (STATUS bits 13:12)
``monitor_words`` (strict)             pilot errors, radio CRCs passed and failed at a snapshot in
                                       mid-frame, the squared error of the last whole frame and the
                                       phase detector statistics of the last block, both streams,
                                       equal a model link monitor fed with the model's refined
                                       outputs, decisions, CRC results and detector outputs up to
                                       the symbol and update counts of each read
``monitor_soft_words`` (strict)        the symbol bits and soft metrics that the snapshot holds
                                       (0x137 to 0x13B) equal the model's decisions and metrics
                                       of the same symbol
``monitor_histogram`` (strict)         after a first window and a clear, every bin that the model
                                       fills over the second window, its neighbours and bins 0 and
                                       255 read as the model counts them
``crc_after_training``                 over a window of at least ``frames`` radio frames that starts
                                       in mid-frame after frame lock, no radio CRC of either stream
                                       fails and each stream passes at least ``frames`` - 1, read
                                       through two monitor snapshots. A CRC result arrives several
                                       hundred symbols after its frame ends, so the frame that ends
                                       last in the window can be missing
``mse_after_training``                 in the same window, the squared error word of each stream,
                                       read once per frame, gives at most ``max_mse_db`` from frame
                                       ``settle`` + 1 on. The value in dB is
                                       ``10 log10(mse_sum x 4096 / 3906 / Es)``, with ``Es`` the mean
                                       energy of the order's points on the constellation grid. A
                                       word of 0 fails
``mdio_frames``                        MDIO reads return the PHY registers, a write reaches the PHY
                                       and reads back, a command while BUSY is refused and the
                                       running read goes on, no PHY at an address reads 0xFFFF, and
                                       ``PHY_RESET`` resets the PHY through ``phy_rst_n``
``mdio_format``                        the PHY model saw 7 frames without a format or timing error
``mdio_clock``                         MDC runs at 512 ns within a frame, high and low at least
                                       160 ns
``reset_flags_*``                      with ``reset_flags 1``, IRQ_FLAGS reads 0 and the restart
                                       counter (0x118) reads 0 at the first core access after
                                       power-on, after a core reset that the bench adds before it
                                       sets up the receiver, and after every core or board reset
                                       event. The read comes within about 30 us of the core's
                                       release, long before TIMING ends
``header_metric_held``                 with the header threshold at 255 and the sequencer held in
                                       TIMING after a restart, ten reads of ``CORR_METRIC`` (0x135)
                                       about 1 us apart return the same value, which is the metric
                                       of the last hit of each chain before the restart (non-zero
                                       on both chains), and no hit occurs
``header_metric_timing_state``         the sequencer is still in TIMING after those reads
``header_metric_last_hit``             with the settings restored and frame lock regained, every
                                       read returns the metric of the last hit of each chain
``header_metric_after_reset``          right after a core reset every read returns the metric of
                                       the last hit since the reset, 0 while there was none
``lock_time_*``                        frame lock (STATUS bit 2) with the sequencer in TRACK is
                                       reached within 5 ms of the end of the core reset
``first_frames_*``                     after a snapshot in mid-frame at least the requested number
                                       of frames after TRACK, no radio CRC failed on either stream,
                                       each stream passed exactly one CRC fewer than the frames
                                       admitted (0x115), the frame still open being the difference,
                                       and the sequencer is in TRACK. The line shows the CRC results
                                       in order and the squared error of stream 0 at a snapshot in
                                       every frame after TRACK
``scenario``                           the scenario file loads and names only known events and
                                       domains
``watchdog``                           the scenario ends in time
=====================================  ============================================================

The register bus takes a domain as out of reset four bus cycles after the
domain's own release (see the register bus section of the shell), so the
first access that a host can make after a reset is the one that the bus
takes in that first cycle. Its strobe reaches the domain a few cycles later,
after the crossing's synchronizer. A host write cannot end a domain reset
within a read, because the read takes about 1 us to reach its domain. For
``first_cycle_access_*`` the bench therefore holds the domain reset by
forcing the ``soft_reset`` port of ``shell_resets`` and releases it while a
read of a register with a known reset value (``VARIANT``, ``MAC_CONTROL`` or
``CAP_CONTROL``) is under way. It measures the time from the start of the
read to the bus decision and from the release to the bus seeing the domain
up, then sweeps the release over 16 points from 40 ns before to 40 ns after
the decision, shifting every other read by one bus cycle against
``ref_clk``. A probe bound into ``shell_regs`` records in which cycle after
the release the bus took each read, and the register port probe how many
domain cycles after the release each strobe arrived.

Besides the pins, the bench forces four groups of signals, each at a module
port:

===================================================  ====================================================
Forced signals                                       Purpose
===================================================  ====================================================
``chain_valid`` and ``chain_ready`` of ``rx_core``   input stalls, both low so that no word is lost
``pay_ready`` of ``rx_core``                         payload stalls. The shell takes nothing and the
                                                     core holds its offer. At the end of every scenario
                                                     it stays low, so the MAC counters are read at rest
``soft_reset`` of ``shell_resets``                   timed release for the first-cycle sweep
``pll_b_lock`` of ``shell_clocks``                   SDRAM PLL lock loss. After the release the bench
                                                     writes the PLL model's ``LOCK`` from its state,
                                                     because Verilator keeps a released variable at its
                                                     forced value until its next assignment
===================================================  ====================================================

Every stall is forced and released at a falling edge of ``core_clk``, so no
flop of the core, the shell or the probes sees the forced and the free value
at one edge. ``pay_valid`` is never forced, because Verilator shares the net
with the output register of ``merge_link``, which would then see its own
offer withdrawn and lose bytes.

Scenarios with ``strict 0`` disturb the core or its inputs (resets, clock
faults). They keep the RGMII, host and register checks but skip the checks
marked *strict*, because the model receiver has no view of a reset or of the
words a flushed FIFO drops, and a reacquisition in mid-stream is not
bit-exact to the model (see the reference model's receiver section).

Scenarios
---------

Unless a row says otherwise, a scenario runs 64-QAM at 40 dB Es/N0 with four
300 Hz oscillators and random customer frames of 64 to 1,518 bytes.

===================================  ========  =================================================  ================
Scenario                             Images    What it does                                       Covers
===================================  ========  =================================================  ================
``clean_link``                       both      36 dB, ten frames                                  normal operation
``top_order_short``                  short     256-QAM at 38 dB                                   top order
``top_order_long``                   long      1024-QAM at 42 dB with four pad bits per stream.   top order
                                               The phase-noise budget predicts that no customer
                                               frame gets through
``top_order_long_no_phase_noise``    long      as ``top_order_long`` with linewidth 0, so that    R10
                                               frames carry the pad bits through to RGMII
``top_order_long_phase_zero``        long      1024-QAM at 60 dB, linewidth 0, capture off,       sampling
                                               sampled on the far-end symbol instants.            phase
                                               ``link_quality`` over 10 frames, squared error
                                               judged from frame 5, limit -46 dB
``top_order_long_phase_eighth``      long      as ``top_order_long_phase_zero`` with both ADCs    sampling
                                               sampling 1/8 symbol later                          phase
``top_order_long_phase_quarter``     long      the same at 1/4 symbol, half a sample between      sampling
                                               the instants                                       phase
``top_order_short_phase_zero``,      short     the same cases at 256-QAM                          sampling
``_eighth``, ``_quarter``                                                                         phase
``bit_errors``                       both      three payload bits of stream 0 and one of stream   R4
                                               1 inverted in radio frame 6, at 36 dB
``zero_payload``                     both      all-zero customer frames                           S1
``idle_repeat``                      both      short repeated frames and idle fill at 16-QAM      S1
``drifting_clocks``                  both      ADC clocks at +60 and -50 ppm with ramps,          symbol timing
                                               remote symbol clock at +45 ppm                     rules
``core_stall``                       both      core inputs held off for 40 to 450 cycles, and     stalls
                                               ``pay_ready`` low for 12 and 24 cycles
``reset_core``                       both      core reset alone while the MAC sends a frame,      R6, S4, R7
                                               twice, first access single then quad, with the
                                               first-cycle sweep
``reset_eth``                        both      Ethernet reset alone in mid-frame, which waits     R6, R7
                                               for the frame to end, with the first-cycle sweep
``reset_bus``                        both      bus reset alone, first access after the 5 us       R6, R7
                                               wait
``reset_sdram``                      both      SDRAM reset alone, with the first-cycle sweep      R6, R7
``reset_adc0``                       both      ADC 0 reset alone                                  R6, R7
``reset_adc1``                       both      ADC 1 reset alone, quad first                      R6, R7
``board_reset``                      both      board reset in mid-frame, quad first at power-on   R7
``adc_restart``                      both      ADC 0 clock stops for 150 us and returns           R3
                                               3.7 ns later and 8 ppm faster, lock in 5 ms
``adc_absent``                       both      ADC 1 clock absent for the first 400 us            R3
``lost_cycles``                      both      two DCO cycles of chain 1 removed, lock in 5 ms    R5
``adc_restarts``                     both      two restarts of ADC 1, 2.5 ns and -12 ppm, then    S2
                                               7.1 ns and +20 ppm
``chain_skew_limit``                 both      chain 1 delayed by 184 symbols, the largest skew   alignment
                                               that the alignment absorbs                         range
``chain_skew_past``                  both      chain 1 delayed by 96 symbols, then by 232 for     alignment
                                               3 ms from frame 10, then by 96 again, lock in      range
                                               5 ms
``sdram_pll_loss``                   both      SDRAM PLL out of lock for 200 us in traffic,       R8
                                               capture off
``qspi_min_hold``                    both      writes with the minimum CS# hold, read back in     S3
                                               single and quad mode
``register_sweep``                   both      from the first customer frame on, every register   register map
                                               by its access type, with core, Ethernet, SDRAM
                                               and bus resets, capture off, then the receiver
                                               set up again
``capture_readback``                 both      the power-on capture stopped, a capture of about   capture engine
                                               4 us armed while a read-back runs and read back
                                               through ``RB_DATA``
``link_monitors``                    both      histogram windows on the quadrature axis, a        link monitors
                                               snapshot, every statistics word of both streams
                                               and the symbol and soft metrics it holds
``mdio``                             both      MDIO reads, a write, a command while busy, an      MDIO
                                               absent PHY and a PHY reset
``header_metric``                    both      QPSK, header threshold 255 with a TIMING time of   CORR_METRIC
                                               255 ticks after a restart, then the settings
                                               restored, then a core reset
``first_frame_short``                short     256-QAM at 40 dB without phase noise, CONTROL      sequencer
                                               0x48 and every other setting out of reset,         admission
                                               acquisitions at power-on and after five core
                                               resets, four frames after each lock
``first_frame_long``                 long      1024-QAM at 46 dB, as ``first_frame_short``        sequencer
                                                                                                  admission
===================================  ========  =================================================  ================

The draws of the clock offset range (``clock_offset_*.scn``, ADC clocks 50
to 1,000 ppm from the far end's symbol clock) have no ``variants`` line, so
``make tb-long`` and ``make tb-short`` skip them. You run them by name in
either image, for example ``tb/run_top.sh short clock_offset_250_b``. Each
has a lock limit of 5 ms and a ``link_quality`` event over eight frames.
Draws from 350 ppm do not lock, and some short-hop draws from 250 ppm lose
the CRC of the first frame after training (``runs/clock-offset.md``).

Scenario files
--------------

A scenario file holds one setting per line, ``#`` starts a comment, and an
unknown key stops the run. Times of faults and events are given in radio
frames (``at_frame``) plus microseconds (``at_us``) from the start of the
simulation, so one file serves both images.

==============================  ================================================================
Key                             Meaning
==============================  ================================================================
``title``                       one line shown at the start
``variants``                    ``long``, ``short`` or both
``order``                       modulation order k, written to CONTROL (default 6)
``channel``                     0 for the orthogonal line-of-sight matrix (default), 1 for the
                                non-ideal one
``seed``                        model seed
``esn0_db``                     Es/N0 per stream (default 40)
``linewidth_hz``                linewidth of each of the four oscillators (default 300)
``carrier_hz``                  carrier offset, shared out as 1/4, 2/4, 3/4 and 4/4 of the
                                value over oscillators 0 to 3
``symbol_ppm``                  remote symbol clock offset
``adc0_ppm``, ``adc1_ppm``      ADC clock offsets
``adc0_ramp``, ``adc1_ramp``    slow ramps of the ADC clock offsets in ppm/ms
``adc0_phase``, ``adc1_phase``  time of the first DCO edge after a far-end symbol instant, in
                                symbols from 0 up to 1 (default 0)
``chain_skew``                  path delay of chain 1 in symbols, or of chain 0 when negative
``traffic``                     ``random``, ``zero``, ``repeat`` or ``mixed``, with
                                ``min_length`` and ``max_length`` (default 64 and 1,518)
``run_frames``                  length of the traffic window (default 10)
``lock_frames``                 limit for the first frame lock (default 8)
``lock_us``                     the same limit in microseconds, which takes precedence
``qspi_mode``                   mode of the first access after power-on
``reset_flags``                 1 checks IRQ_FLAGS and the restart counter after every reset
``strict``                      0 skips the checks marked *strict*
``capture``                     0 leaves capture off and skips ``capture_records``
``fault``                       ``clock_stop``, ``lost_cycles``, ``bit_errors`` or
                                ``chain_delay`` (the path delay of a chain from then on),
                                scheduled in the model
``event``                       ``reset``, ``pin_reset``, ``pll_unlock``, ``stall``,
                                ``pay_stall``, ``min_hold``, ``expect_lock``, ``expect_unpaired``,
                                ``register_sweep``, ``capture_readback`` (``for_us``),
                                ``monitor`` (``window_us``, ``imag``), ``link_quality``
                                (``frames``, ``settle``, ``max_mse_db``), ``mdio``,
                                ``header_metric`` (``reads``) or ``first_frames`` (``label``,
                                ``reset``, ``frames``, ``limit_us``), run by the bench
==============================  ================================================================

Planted fault
-------------

You can check that the bench fails on bad input with ``+plant_rgmii_byte``,
which flips bit 0 of byte 20 of the third RGMII frame before it reaches the
checks. ``rgmii_format`` (FCS) and ``rgmii_frames`` must then fail, and so do
``frame_gaps`` and ``dropped_frames_counted``, because the flipped frame
counts as missing. In ``clean_link`` long-hop with the plant, ``rgmii_format``
reports one bad FCS, ``rgmii_frames`` one frame that matches no sent frame,
and the other 13 checks pass, while all 17 pass without it.

The register, capture, monitor and MDIO checks take ``+plant_read=ADDR``,
which flips bit 0 of every host read of the word address ADDR (hexadecimal).
Each of these long-hop runs fails only the checks named, and passes all of
them without the plant:

========================  ==========  ================================================================
Scenario                  ADDR        Failing checks
========================  ==========  ================================================================
``register_sweep``        009         ``register_reset_shell``, ``register_access_shell`` (4 of 107
                                      accesses), ``register_bus_reset``
``capture_readback``      2c1         ``capture_readback_memory`` (370 of 370 words),
                                      ``capture_readback_model``, ``capture_readback_port``, and the
                                      refusal, arm and window groups for their ``RB_DATA`` reads
``link_monitors``         123         ``monitor_words`` (13 of 14)
``link_monitors``         138         ``monitor_soft_words`` (4 of 5)
``link_monitors``         127         ``monitor_histogram`` (46 of 92 bins, those of stream 0)
``mdio``                  219         ``mdio_frames`` (7 of 14)
========================  ==========  ================================================================

Status
------

The table gives the checks passed of each scenario in the ``make test`` run
of commit 9afaa60 (stage logs ``tb-long`` and ``tb-short``). Every scenario
ran to its summary line and none timed out. Long-hop passed 559 checks,
short-hop 547. The only failures are the four listed misses of
``top_order_long`` (``rgmii_format``, ``rgmii_frames``, ``mac_counters`` and
``frame_gaps``): with four 300 Hz oscillators no customer frame passes its
FCS at 1024-QAM, in the core or in the model (README known issue 1).

=================================  ========  =========  ======================
Scenario                           Long-hop  Short-hop  Failing checks
=================================  ========  =========  ======================
``adc_absent``                     13 of 13  13 of 13
``adc_restart``                    13 of 13  13 of 13
``adc_restarts``                   17 of 17  17 of 17
``bit_errors``                     17 of 17  17 of 17
``board_reset``                    16 of 16  16 of 16
``capture_readback``               24 of 24  24 of 24
``chain_skew_limit``               17 of 17  17 of 17
``chain_skew_past``                14 of 14  14 of 14
``clean_link``                     17 of 17  17 of 17
``core_stall``                     17 of 17  17 of 17
``drifting_clocks``                17 of 17  17 of 17
``first_frame_long``               21 of 21
``first_frame_short``                        21 of 21
``header_metric``                  16 of 16  16 of 16
``idle_repeat``                    17 of 17  17 of 17
``link_monitors``                  21 of 21  21 of 21
``lost_cycles``                    11 of 11  11 of 11
``mdio``                           20 of 20  20 of 20
``qspi_min_hold``                  23 of 23  23 of 23
``register_sweep``                 25 of 25  25 of 25
``reset_adc0``                     15 of 15  15 of 15
``reset_adc1``                     15 of 15  15 of 15
``reset_bus``                      17 of 17  17 of 17
``reset_core``                     22 of 22  22 of 22
``reset_eth``                      16 of 16  16 of 16
``reset_sdram``                    16 of 16  16 of 16
``sdram_pll_loss``                 22 of 22  22 of 22
``top_order_long``                 12 of 16             the four listed misses
``top_order_long_no_phase_noise``  17 of 17
``top_order_long_phase_eighth``    18 of 18
``top_order_long_phase_quarter``   18 of 18
``top_order_long_phase_zero``      18 of 18
``top_order_short``                          17 of 17
``top_order_short_phase_eighth``             18 of 18
``top_order_short_phase_quarter``            18 of 18
``top_order_short_phase_zero``               18 of 18
``zero_payload``                   17 of 17  17 of 17
=================================  ========  =========  ======================
