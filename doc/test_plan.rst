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
time-out (``CASE_TIMEOUT``, 1,200 s) counts as failed. Logs and coverage data
are written to ``build/verif/long`` and ``build/verif/short``.

``make tb-coverage`` merges the coverage data of the last runs of both
images and prints the line coverage of every file under ``rtl/``. The
release target is 90 %, which ``tb/top/coverage_report.py --min 90``
enforces.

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
SDRAM model            on the SDRAM pins, checks command timing
Core probe             bound into ``rx_core``. It records the first words
                       taken on each chain, the link bytes offered on
                       ``pay_*``, the capture records, frame lock from the
                       ``status`` port, and the register handshake
=====================  ======================================================

The model is reached through DPI-C. The bench creates the scenario in the
model, pulls the ADC samples edge by edge, and at the end runs the bit-exact
receiver over the same samples. The core never sees the samples before its
ADC domains leave reset, so the bench finds the first words the core took
among the samples and starts the model receiver there.

Checks
------

============================  ===================================================================
Check                         Passes when
============================  ===================================================================
``first_access_*``            the first QSPI transaction after a reset is framed correctly: its
                              status byte has the upper nibble 0xA, and a done read without error
                              returns the ID
``host_ready_*``              polling ``ID`` after the wait of the host port section succeeds
``domain_access_after_*``     the first access to a domain after its reset returns the register's
                              reset value or the error status with 0xDEADDEAD
``first_cycle_access_*``      a read of the domain lands within one cycle of the end of its reset
                              and answers correctly (see below)
``clock_loss_flag_*``         the sticky ADC clock loss flag is set after a clock stop
``frame_lock_*``              STATUS bit 2 is set within the limit, seen on the ``status`` port and
                              then read over QSPI
``traffic_*``                 at least one new customer frame (three after a fault) arrives on
                              RGMII after the event
``rgmii_format``              every frame has seven preamble bytes and the SFD, no TX_ER, at least
                              12 idle bytes before it and a good FCS
``rgmii_frames``              every frame equals a sent frame, in sending order, none twice
``frame_gaps``                between its first and last delivered frame the design drops exactly
                              the frames that the model receiver drops
``link_bytes``                the bytes on ``pay_data`` equal the model's payload bytes, from the
                              first break onwards
``capture_records``           the capture records equal the model's refined outputs, rounded and
                              saturated to 9 bits, with the path index. The 6-bit tracker phase is
                              not compared
``model_alignment``           the first four words taken on each chain occur exactly once in the
                              samples, and the model receiver can start there
``model_receiver``            the model receiver has every unit and runs
``mac_counters``              the MAC's good-frame counter equals the frames seen on RGMII
``register_ports``            at the ``creg``, ``ereg`` and ``sreg`` ports every strobe is
                              answered once and in time (4 cycles core, 8 cycles eth and sdram),
                              and no strobe arrives while the domain is in reset
``sdram_timing``              the SDRAM model saw no command or timing violation
``watchdog``                  the scenario ends in time
============================  ===================================================================

A host write cannot end a domain reset within a read, because the read takes
about 1 us to reach its domain. For ``first_cycle_access_*`` the bench
therefore holds the domain reset by forcing the ``soft_reset`` port of
``shell_resets`` and releases it while a read of a register with a known
reset value (``VARIANT``, ``MAC_CONTROL`` or ``CAP_CONTROL``) is under way.
It measures the read latency and the release delay first, then sweeps the
release over twelve points 4 ns apart, and the register port probe records
how many cycles after the release each strobe arrives.

Besides the pins, the bench forces four groups of signals, each at a module
port:

=================================================  ==============================================
Forced signals                                     Purpose
=================================================  ==============================================
``chain_valid`` and ``chain_ready`` of ``rx_core``   input stalls, both low so that no word is lost
``pay_valid`` and ``pay_ready`` of ``rx_core``       payload stalls, both low for the same reason
``soft_reset`` of ``shell_resets``                   timed release for the first-cycle sweep
``pll_b_lock`` of ``shell_clocks``                   SDRAM PLL lock loss
=================================================  ==============================================

Scenarios that disturb the core or its inputs (resets, clock faults) set
``strict 0``. They keep every RGMII check but skip ``frame_gaps``,
``link_bytes`` and ``capture_records``, because the model receiver has no
view of a reset or of the words a flushed FIFO drops.

Scenarios
---------

======================  ========  ===============================================  ================
Scenario                Images    What it does                                     Covers
======================  ========  ===============================================  ================
``clean_link``          both      64-QAM at 36 dB Es/N0, ten frames                normal operation
``top_order_long``      long      1024-QAM with four pad bits per stream           R10
``top_order_short``     short     256-QAM                                          top order
``bit_errors``          both      four payload bits inverted in radio frame 6      R4
``zero_payload``        both      all-zero customer frames                         S1
``idle_repeat``         both      short repeated frames and idle fill at 16-QAM    S1
``drifting_clocks``     both      ADC clocks at +60 and -50 ppm with ramps,        symbol timing
                                  remote symbol clock at +45 ppm                   rules
``core_stall``          both      core inputs held off for 40 to 450 cycles, and   stalls
                                  ``pay_ready`` low for 12 and 24 cycles
``reset_core``          both      core reset alone while the MAC sends a frame,    R6, S4, R7
                                  twice, first access single then quad, with the
                                  first-cycle sweep
``reset_eth``           both      Ethernet reset alone in mid-frame, with the      R6, R7
                                  first-cycle sweep
``reset_bus``           both      bus reset alone, first access after the 5 us     R6, R7
                                  wait
``reset_sdram``         both      SDRAM reset alone, with the first-cycle sweep    R6, R7
``reset_adc0``          both      ADC 0 reset alone                                R6, R7
``reset_adc1``          both      ADC 1 reset alone, quad first                    R6, R7
``board_reset``         both      board reset in traffic, quad first at power-on   R7
``adc_restart``         both      ADC 0 clock stops for 150 us and returns         R3
                                  3.7 ns later and 8 ppm faster, lock in 5 ms
``adc_absent``          both      ADC 1 clock absent for the first 400 us          R3
``lost_cycles``         both      two DCO cycles of chain 1 removed, lock in 5 ms  R5
``adc_restarts``        both      two restarts of ADC 1, 2.5 ns and -12 ppm, then  S2
                                  7.1 ns and +20 ppm
``sdram_pll_loss``      both      SDRAM PLL out of lock for 40 us                  R8
``qspi_min_hold``       both      writes with the minimum CS# hold, read back in   S3
                                  single and quad mode
======================  ========  ===============================================  ================

Scenario files
--------------

A scenario file holds one setting per line, ``#`` starts a comment, and an
unknown key stops the run. Times of faults and events are given in radio
frames (``at_frame``) plus microseconds (``at_us``) from the start of the
simulation, so one file serves both images.

================  ================================================================
Key               Meaning
================  ================================================================
``title``         one line shown at the start
``variants``      ``long``, ``short`` or both
``order``         modulation order k, written to CONTROL
``seed``          model seed
``esn0_db``       Es/N0 per stream (default 40)
``linewidth_hz``  linewidth of each of the four oscillators (default 300)
``symbol_ppm``    remote symbol clock offset
``adc0_ppm``      ADC clock offsets, and ``adc0_ramp`` and ``adc1_ramp`` in ppm/ms
``traffic``       ``random``, ``zero``, ``repeat`` or ``mixed``, with ``min_length``
                  and ``max_length``
``run_frames``    length of the traffic window (default 10)
``lock_frames``   limit for the first frame lock (default 8)
``qspi_mode``     mode of the first access after power-on
``strict``        0 skips the comparisons with the model receiver
``capture``       0 leaves capture off and skips ``capture_records``
``fault``         ``clock_stop``, ``lost_cycles`` or ``bit_errors``, scheduled in the
                  model
``event``         ``reset``, ``pin_reset``, ``pll_unlock``, ``stall``, ``pay_stall``,
                  ``min_hold`` or ``expect_lock``, run by the bench
================  ================================================================

Planted fault
-------------

You can check that the bench fails on bad input with ``+plant_rgmii_byte``,
which flips bit 0 of byte 20 of the third RGMII frame before it reaches the
checks. ``rgmii_format`` (FCS) and ``rgmii_frames`` must then fail.

Status
------

Every scenario builds and runs against the design, and every one fails at
present, because the core does not reach frame lock (``STATUS`` stays at
0x218, sequencer in TIMING) and no customer frame reaches RGMII. The last
full long-hop run gave these results. The short-hop image and the scenarios
marked *planned* have not completed a run.

========================  =============  ==================================================
Scenario                  Checks         Failing checks
========================  =============  ==================================================
``clean_link``            10 of 16 pass  frame lock, RGMII checks, model comparisons
``bit_errors``            10 of 16 pass  as ``clean_link``
``zero_payload``          10 of 16 pass  as ``clean_link``
``idle_repeat``           10 of 16 pass  as ``clean_link``
``drifting_clocks``       10 of 16 pass  as ``clean_link``
``core_stall``            10 of 16 pass  as ``clean_link``
``top_order_long``        10 of 16 pass  as ``clean_link``
``qspi_min_hold``         16 of 22 pass  as ``clean_link``. All six minimum-hold writes
                                         read back correctly
``reset_bus``             10 of 17 pass  lock and traffic after each reset
``reset_adc0``            8 of 15 pass   lock and traffic after each reset
``board_reset``           7 of 12 pass   lock, and 175 SDRAM model errors (CKE held low
                                         by the controller in reset)
``adc_restart``           7 of 12 pass   lock and traffic within 5 ms. The clock loss
                                         flag is set
``adc_absent``            6 of 12 pass   lock and traffic within 5 ms
``lost_cycles``           6 of 11 pass   lock and traffic within 5 ms
``sdram_pll_loss``        no summary     the SDRAM model stopped the run (CKE low)
``adc_restarts``          *planned*      timed out before the current two-restart file
``reset_core``            *planned*      not completed with the first-cycle sweep
``reset_eth``             *planned*      not completed with the first-cycle sweep
``reset_sdram``           *planned*      not completed with the first-cycle sweep
``reset_adc1``            *planned*      not run
``top_order_short``       *planned*      not run
========================  =============  ==================================================

The bench was shown to fail on bad input by running ``clean_link`` with
``+plant_rgmii_byte`` against a stand-in top level that sends the model's
frames on RGMII. ``rgmii_format`` then reports one bad FCS and
``rgmii_frames`` one frame that matches no sent frame, while both pass
without the plant.
