Design review
=============

The plan was reviewed against the requirements before design work started, and
a second set of cases was worked through later. Each row gives the failing
case, its severity, the change made, and the test or run that covers it.
Every case named here runs in ``make test`` and passes at the landing commit,
except where the row says otherwise.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered loop of 10 to 14 clocks gives D of at least 4 (long-hop)
       and 8 (short-hop) symbols. With four 300 Hz oscillators the in-loop
       decisions alone floor far above a BER of 1e-6 at 1024-QAM and 256-QAM.
     - critical
     - A feed-forward refinement (delayed path outputs, fixed-lag smoother of
       the four path phases, second rotation, final slice) is part of the
       receiver. K and the smoother are set from the floating-point study.
       The loop runs at D = 5 and 9 symbols, one more than the least, so that
       it closes at 75 MHz.
     - Floating-point study and ``make ber``. Not met: neither receiver has
       a 1e-6 point with four 300 Hz oscillators (phase-noise budget section
       of the specification)
   * - R2
     - Under one operation per multiplier per symbol, a 25-tap matched filter
       and an 8-tap equalizer with LMS need more than the 156 multipliers of
       the device.
     - critical
     - Fixed-coefficient filters and the LMS update are built in the fabric.
       A per-unit multiplier budget with a 10 % reserve is part of the
       specification.
     - ``util-long`` and ``util-short`` in ``make test``. Multipliers 88 and
       132 against 140, block RAMs 61 against 208
   * - R3
     - The ADC activity counter was reset with the ADC domain it watches, so
       the monitor never saw the clock return.
     - critical
     - The counter runs on the ADC clock and is reset only at power-on.
     - Top-level cases ``adc_restart`` and ``adc_absent``, both images
   * - R4
     - Dropping a whole radio frame on a CRC failure loses 3 to 4 % of the
       customer frames at a BER of 1e-6.
     - major
     - Store and forward per customer frame with FCS check. The radio CRC only
       feeds the monitors.
     - Top-level case ``bit_errors``, both images
   * - R5
     - Two lost DCO cycles shift one chain by a symbol below the monitor's
       resolution, and nothing re-aligned.
     - major
     - Re-acquisition also starts on loss of frame lock and when the chains
       disagree on the header position.
     - Top-level case ``lost_cycles``, both images
   * - R6
     - A reset of one domain alone broke the crossings (frames sent again,
       register toggles replayed).
     - major
     - Each side of a crossing takes its own domain's reset, and the other
       domain's reset reaches it as a synchronized level that clears it on
       its own clock edge. The bus answers with an error while either end is
       in reset (row P2 replaced the earlier OR of both resets).
     - Top-level cases ``reset_core``, ``reset_eth``, ``reset_sdram``,
       ``reset_bus``, ``reset_adc0`` and ``reset_adc1``, both images
   * - R7
     - A QSPI reset released by SCK flops swallowed the first edges of the
       next transaction.
     - major
     - The QSPI logic is cleared asynchronously while CS# is high, and the
       host wait after reset is specified.
     - First QSPI transaction after each reset in the reset cases and
       ``board_reset``, single and quad mode
   * - R8
     - Holding every domain until both PLLs lock let an SDRAM PLL lock loss
       drop Ethernet and the host port.
     - major
     - Each domain waits only for its own PLL. Lock-loss and clock-loss flags
       are sticky in ``ref_clk``.
     - Top-level case ``sdram_pll_loss``, both images
   * - R9
     - Nothing in CI read the LPF frequencies or the place-and-route settings,
       so a core clock written as 7.5 MHz passed.
     - major
     - ``scripts/check_constraints.py`` checks both LPFs and the flow settings
       against the specification's tables.
     - Planted bugs 1 (a dropped pin constraint) and 2 (speed grade 8 in the
       flow settings), caught by ``check-constraints`` in ``make test``
   * - R10
     - 3,906 symbols of 10 bits are 4,882.5 bytes, so the byte layout was
       undefined at 1024-QAM (and at 128- and 512-QAM).
     - minor
     - Pad bits up to a whole byte per stream per frame for every order.
     - Model unit test of every order, top-level case
       ``top_order_long_no_phase_noise``. The case ``top_order_long`` at 300 Hz
       is a listed miss (R1)
   * - R11
     - The short-hop LUT estimates add up to exactly 46,500, with no margin.
     - not a fault
     - None. The figures are estimates and the device has about 83,640 LUTs.
     - Per-unit utilisation of ``util-long`` and ``util-short``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Payload was not scrambled. A long all-zero customer frame or idle
       traffic sends a short symbol cycle on both streams, so the timing
       detector and LMS see few transitions and the phase detectors cannot
       separate the paths.
     - major
     - A frame-synchronous additive scrambler (x^23 + x^18 + 1) covers the
       payload, CRC and pad bits, seeded per stream from the frame counter.
     - Model unit test of the scrambler, top-level cases ``zero_payload`` and
       ``idle_repeat``, both images
   * - S2
     - No unit measured the header position of each receive chain, so after
       an ADC restart the alignment had nothing to align to and the
       "chains disagree" trigger had no source.
     - major
     - A phase-insensitive correlator on each timing-recovery output finds the
       header of each chain before the alignment unit.
     - Top-level case ``adc_restarts``, both images
   * - S3
     - Raising CS# cleared a host write in the SCK domain before the bus
       domain had taken it.
     - major
     - CS# clears only the bit counter and command state. The request toggle,
       address and data are held until acknowledged.
     - Top-level case ``qspi_min_hold``, both images
   * - S4
     - A core-only reset flushed the Ethernet side of the payload FIFO while
       the MAC was in mid-frame.
     - major
     - A core-only reset discards only the uncommitted frame. The Ethernet
       side drains the committed frames before the pointers are reset.
     - Top-level case ``reset_core`` and the unit bench ``tb_mac``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In the long-hop image a multiplier shared by two operations per symbol
       needs two clocks per symbol, but a bound of symbols per window alone
       allows symbols in adjacent clocks.
     - major
     - The long-hop pacing rule also requires at least 2 clocks between
       symbols.
     - Unit bench ``tb/unit_eqtrk`` with the densest legal pacing, both
       images
   * - F2
     - A 32-bit SDRAM needs 57 pins, and no bank of the package has more than
       48 (bank 3 and bank 6 have 48, bank 1 has 40, bank 0 has 32).
     - minor
     - The SDRAM spans banks 0 and 1 (72 pins), both at 3.3 V.
     - ``scripts/check_constraints.py`` and ``scripts/gen_lpf.py --check``
   * - F3
     - An 8-bit payload port at 75 MHz carries 600 Mb/s, and the short-hop link
       stream is 762.1 Mb/s.
     - major
     - The payload port carries two bytes per clock, and delineation runs in
       the Ethernet domain at 125 MHz.
     - Unit benches ``tb/unit_frame`` (densest 256-QAM pacing) and
       ``tb_mac``, top-level case ``top_order_short``
   * - F4
     - The tracker rounded each path's update on its own, so the combination
       that the oscillator projection removes drifted (22 radio CRC errors
       against 4 in floating point in 3 ms at 64-QAM).
     - major
     - The update of path 11 is formed from the other three paths.
     - ``make model-test`` end-to-end cases, ``make ber``
   * - F5
     - The default taps assumed a timing-recovery level of 488 RMS against a
       measured 505, which put 1024-QAM 3 % off its grid and delivered no frame
       in ten radio frames.
     - major
     - The default taps are scaled to 505 RMS.
     - Top-level case ``top_order_long_no_phase_noise``

Tracker redesign review
-----------------------

The fast stage and the delay-compensated path loop were reviewed from the
requirements and their specification alone, before the RTL was finished. The
cases were worked through with a symbol-level model of the specified
arithmetic and with the bit-exact model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A carrier offset of 30 kHz at 256-QAM and 40 dB. The fast stage
       cancelled every step of the path loop, the integrator's included, so
       it lagged the offset by dc + 1 symbols of phase, and the compensated
       step pulled back half of the integrator's own steps. The short-hop
       image delivered 253 of 373 customer frames at 30 kHz and 1 at 50 kHz,
       the long-hop image 96 of 231 at 20 kHz.
     - critical
     - The NCO advances by the integrator first and steps towards the
       estimate extrapolated by D times the integrator. The fast stage takes
       the path loop's proportional steps only.
     - ``make model-test``: carrier ramp of the tracker unit and the 30 kHz
       receiver cases of both images
   * - T2
     - The short-hop image needs 148 of the 156 multipliers, above the 140
       that a 10 % reserve allows.
     - major
     - Accepted. The phase-noise study shows the need, and the reserve is
       taken down to 8 multipliers. The budget table gives the figure.
     - ``util-short`` of ``make test``
   * - T3
     - ``est_shift`` set the gain of the compensated path loop, so a host
       write of 0 gave a gain of 1 and a 256-QAM symbol error rate of 0.47.
     - minor
     - The NCO takes its own fixed shift of 1. ``est_shift`` weights only the
       refinement's estimate.
     - Unit bench ``tb/unit_eqtrk`` against the model
   * - T4
     - The register map still described a proportional gain field and the
       variant register did not report the fast stage's delay.
     - minor
     - ``TRACKER_LOOP[3:0]`` is unused and ``VARIANT`` reports dc.
     - Top-level register sweep
   * - T5
     - The widths of the fast update were not given. An overloaded known
       symbol together with a large path step needs 23 bits, and an update
       sized like its 20-bit measurement wraps and turns the angle's sign.
     - minor
     - The update sums are exact (23 bits), and the angle sums 24 bits, in
       both the model and the RTL.
     - Unit bench ``tb/unit_eqtrk`` against the model
   * - T6
     - A hitless order change from 16-QAM to 32-QAM leaves the equalizer at
       the old order's gain, 1.24 times too large for the new grid, so a
       quarter of the in-phase levels are decided wrongly at any SNR. The
       case predates the redesign.
     - major, for the hitless order change only
     - None yet. The hitless order change is not built, and the model has no
       order change to test it with (known issues).
     - Not covered
   * - T7
     - The decision row named the symbol count since the restart where the
       frame index was meant, which would slice the header of every later
       frame at the payload order.
     - minor
     - The decision row uses the frame index.
     - Unit bench ``tb/unit_eqtrk`` and every top-level case

Short-hop path error review
---------------------------

The short-hop path error was given a clock of its own, and the short-hop D
rose from 11 to 13. The change was reviewed from the requirements, its
specification and its RTL difference. The cases were worked clock by clock
at the densest and at sparse pacing, and two faults were planted in the new
stage to see the unit bench catch them (73,872 and 77,352 failing checks).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The phase of symbol n + D is written in clock 14 (short-hop) or 13
       (long-hop) of symbol n, and D symbols span at least 17 or 16 clocks,
       so the same-clock bypass of the phase queue can no longer take
       effect. A counting probe saw it never fire short-hop, and fire
       7,292 times long-hop with no load in the next clock. The short-hop
       path-step bypass of the fast stage never fired either.
     - minor
     - The phase-queue bypass is removed, and the path-step bypass is kept
       for the long-hop image only, where it is used. The timing rule asks
       for a path loop two clocks inside the D-symbol time.
     - Unit bench ``tb/unit_eqtrk``, which measures the phase 3 clocks and
       the short-hop path steps 2 clocks before their use
   * - P2
     - The specification, the phase-noise budget and the README still gave
       D = 11, a 13-clock short-hop loop and the path error in the decision
       clock, and the monitor port's latency of 12 clocks.
     - minor
     - The documents give D = 13, the 14-clock short-hop loop and the
       monitor latency of 12 (long-hop) and 13 (short-hop) clocks.
     - The unit bench's measured latencies
   * - P3
     - The figures behind the change were not recorded: the floor at
       D = 11, 12 and 13, the implementation loss at D = 13 and the
       full-size timing.
     - major
     - The phase-noise study and the BER record hold the D = 11, 12 and 13
       runs, and the release record the full-size timing.
     - ``make ber``, the release runs

Spare loop clocks
-----------------

The long-hop path error was given a clock of its own with D = 6 kept, the
long-hop fast detectors register their products, and the short-hop sine
tables take their address a clock after the NCO. No separate review of the
change was held. The rows below were found while the unit bench was
extended after it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The long-hop monitor outputs now leave 13 clocks after the rotator
       load, and the port table still gave 12.
     - minor
     - The port table gives 13 clocks in both images. The monitor and
       capture consumers follow ``mon_valid`` and do not count clocks.
     - The unit bench's measured monitor delay, and the top-level cases
       that compare capture records with the model
   * - L2
     - No updating symbol in the unit bench had a box value past its limit,
       so a fast error that left such a value unsaturated passed every
       check.
     - major
     - A section of impulses on the chains drives both limits in training
       and decision-directed mode, and the bench fails if a limit is never
       reached.
     - Unit bench ``tb/unit_eqtrk``, with two planted faults
       (``runs/eqtrk-box-saturation.md``)

Faults found at the pins after the release
------------------------------------------

These cases were worked through on the released design of 44ed9ad. The
changes were laid out together in one release run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the ADC samples a quarter symbol off the symbol instants, the
       Catmull-Rom interpolator left -31 dB of error, and every radio CRC of
       1024-QAM and 256-QAM failed. The channel model sampled on the symbol
       instants only, so no run saw it.
     - critical
     - An o-MOMS-type cubic kernel with its prefilter folded into the
       matched filter (error of filter and kernel -53.6 dB at the worst
       phase). The channel model places the first ADC clock edge at a chosen
       fraction of a symbol.
     - Top-level cases ``top_order_long_phase_eighth``,
       ``top_order_long_phase_quarter`` and their short-hop twins (fail with
       the old kernel), ``make ber`` at three sampling phases
   * - P2
     - An Ethernet reset cleared the link FIFO's ready flag between two core
       edges, and a core reset cleared the capture's record prefetch between
       two SDRAM edges, so a pop or a take could split across their loads.
       Register crossings, the ADC read side and the read-back FIFO had the
       same pattern.
     - major
     - Flops read by another domain are cleared on an edge of their own
       clock from a synchronized level of the other domain's reset.
     - ``check-resets`` (55 registers listed on the old design), edge
       checks in ``tb_mac``, ``tb_capture`` and ``tb_iq``
   * - P3
     - The capture's armed flag was decoded from the binary state in front of
       its synchronizer, so the step from DRAIN to FLUSH could pulse it and
       write one record after the drain.
     - major
     - Every synchronizer takes a flop of its source domain.
     - ``check-syncs`` (three inputs listed on the old design)
   * - P4
     - The first frame admitted after lock could fail its CRC, because two
       frames of known-symbol training left the equalizer 11.6 dB from its
       steady state at 256-QAM.
     - major
     - TRAIN trains on known symbols for two frames and decision-directed
       for two more (training time 4 out of reset).
     - Stage ``first-frame`` (4 of 64 first frames lost on the old design),
       top-level cases ``first_frame_short`` and ``first_frame_long``
   * - P5
     - A core reset set IRQ_FLAGS bit 2 and counted one restart, because the
       core's copy of the chain fault reset to 0 and the shell's to 1.
     - minor
     - The copy resets to 1.
     - ``reset_flags`` checks in ``reset_core``, ``board_reset`` and
       ``adc_absent``
   * - P6
     - CORR_METRIC followed the correlator instead of holding the last hit.
     - minor
     - The metric is loaded with a hit only.
     - Top-level case ``header_metric``
   * - P7
     - The eth_clk to bus_clk crossing was bounded at 20 ns although it
       carries the Ethernet reset status into a synchronizer (8 ns rule).
     - minor
     - Bound 8 ns. Each crossing names its kinds, and the constraint check
       holds its bound to the tightest kind.
     - ``check-constraints``
   * - P8
     - The reset-crossing mend made ``chain_fault`` an inverter of a
       synchronized level, so a shell LUT fed two core flops directly and
       the fixed shell placement could not give it their slice. Every
       layout run stopped before placement.
     - major
     - ``chain_fault`` leaves the shell from the read side's reset flop.
     - Stages ``check-floorplan-long`` and ``check-floorplan-short`` run
       the pre-placement on both packed images; on the short-hop netlist of
       the old design it stops on ``core_status`` and the shell's read-side
       clear
