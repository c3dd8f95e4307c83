# triller-mimo receive FPGA

This repository holds the receive FPGA of a 2x2 line-of-sight MIMO microwave
backhaul modem. One SystemVerilog source builds two images for the
LFE5U-85F (CABGA554, speed grade 7):

| Image | Symbol rate per stream | Channel | Top order | ADC clock |
|---|---|---|---|---|
| Long-hop (`SHORT_HOP=0`) | 25 MBd | 28 MHz | 1024-QAM | 50 MHz |
| Short-hop (`SHORT_HOP=1`) | 50 MBd | 56 MHz | 256-QAM | 100 MHz |

Two 12-bit dual ADCs enter over DDR LVDS, one receive chain on each side of
the device. The core recovers timing on each chain, separates the two streams
in a 2x2 adaptive equalizer with four per-path rotators driven by a phase
tracker, refines the phases with a fixed-lag smoother, and deframes the
payload. The shell carries the customer's Ethernet frames out on RGMII, writes
commissioning captures to a 32-bit SDR SDRAM and serves a QSPI host port.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the receiver as built: formats, timing rules, frame format, units, clocks, resets, phase-noise budget |
| `doc/interface.rst` | every pin and register, and the outcome where requests meet |
| `doc/pin_plan.rst` | pin and bank plan: banks and their supplies, interfaces per bank, I/O settings, clock pins, the generated LPF files and their checks |
| `doc/clocks_resets.rst` | clock and reset plan: clocks, PLL settings, crossings with their routed bounds, resets, ports in reset, ADC clock stop |
| `doc/floorplan.rst` | floorplan: shell regions, the fixed shell placement and its check, where the core sits |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/test_plan.rst` | top-level testbench scenarios |
| `doc/model.rst` | the C++ reference model and its DPI-C interface |
| `runs/` | records of the runs that decided something |

## Building and testing

The tools are the ones of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog, g++ and Python 3.

```
make test              # CI: lint, model tests, unit and top-level testbenches,
                       # synthesis and packing of both images, pre-placement
                       # of both images, constraint, reset crossing,
                       # synchronizer input, carry-trim and
                       # planted-bug checks, tests of the check scripts,
                       # first-frame study of the model
make ber               # implementation loss against the floating-point model
make pnr-long          # full place and route of one image (also pnr-short)
make release           # both images on four seeds, reports, shell placement check
make coverage          # line coverage of the top-level testbench, both images
make netlist-smoke     # a top-level case on the synthesized image netlists
make four-state        # Icarus run of the image netlists, no X or Z after reset
make shell-placement   # regenerate constraints/shell_placement.txt
make prove-trim        # formal proof that the carry trim keeps each image equal
make rates             # full-length rate and capture runs in Verilator
make first-frame       # first admitted frame after 64 acquisitions per image
```

`make test` is what `.ci/run` calls. It prints one line per stage and ends
with `N passed, N failed`. Keep `build/` as a link to a folder outside the
checkout, because the full-size runs write several gigabytes. Every image
netlist passes through `scripts/trim_carry.py`, which removes the carry-chain
cells that nextpnr would otherwise add (`runs/carry-trim.md`).

## Status

The full-size runs below come from a clean clone of commit 0537092, run with
`make release` (`runs/release-0537092.md`), which ended with status 1
because short-hop seed 2 was stopped unrouted (items 3 and 8). Against the release of 6bcc57e
its place-and-route inputs add only the placement region of the short-hop
fast stage (from a358eec); the image netlists of 6bcc57e and a358eec are
equal apart from source-location attributes, and no later commit changes
RTL or a synthesis setting. The netlist and RTL checks of the release
(four-state, netlist smoke, coverage, rates, trim proof) and the BER figures
therefore come from the clean clone of 6bcc57e (`runs/release-6bcc57e.md`),
the netlist smoke test from a clone of 9d9cfac whose bench waits for TRACK.
`make test` passed all 31 stages at 0537092 in 29.3 minutes on 6 jobs,
beside the release routing, in the working tree with only documents
uncommitted.

The tree since the release of 44ed9ad interpolates with an o-MOMS-type cubic
whose prefilter sits in the matched filter, clears every flop that another
domain reads on an edge of its own clock from a synchronized reset level,
feeds every synchronizer from a flop, trains the equalizer decision-directed
for two more frames before it admits frames, resets the core's chain-fault
copy to the shell's value, holds the correlation metric of the last hit and
keeps the short-hop fast stage in a placement region.

| Sign-off item | State | Figure and run |
|---|---|---|
| Top-level testbench, both images, real pins | met except four listed checks of `top_order_long` (item 1) | `make test` at 9afaa60 and 0537092, 559 and 547 checks passed |
| RTL bit-exact to the model | met on every case without a mid-stream restart, and in the unit bench of the equalizer and tracker | capture records and link bytes compared in `clean_link` and others |
| Implementation loss, no phase noise, at sampling phases 0, 1/8 and 1/4 symbol | met: 0.39 / 0.30 / 0.27 dB long-hop, 0.06 / 0.04 / 0.08 dB short-hop at 1e-6 | `make ber` and a long-hop run with 300 errors per point, `runs/ber.md` |
| Implementation loss, four 300 Hz oscillators | **not met**: no 1e-6 point exists in floating point (item 1). The short-hop bit-exact receiver reaches twice the floating-point floor (4.08e-5) 0.16 dB earlier than the floating-point one; long-hop error ratio 1.02 on its floor of 8e-2 | `runs/ber.md`, `runs/phase-study.md` |
| Loop delays | path loop D = 6 long-hop (limit 10) in 14 of 16 clocks, D = 13 short-hop (limit 16) in 15 of 17 clocks; fast stage dc = 3 / 4 symbols in 6 of 8 and 5 of 5 clocks | `doc/spec/timing.rst` |
| LUTs against the 46,500 of the requirements | met: 44,925 long-hop, 46,395 short-hop after packing | `make release`, `util.md` |
| Multipliers and block RAMs | 112 / 156 multipliers of the device's 156, 61 block RAMs | `make release` |
| Timing at full size, four seeds, no allow-fail option | met: every clock with hold on the committed seed and on at least one other in both images. Core clock long-hop 79.21 / 80.26 / 82.10 / 77.54 MHz, short-hop 83.67 / not routed / 83.36 / 79.69 MHz on seeds 1 to 4 (seed 2 not routed, item 3) | `make release`, `runs/release-0537092.md` |
| Clock crossings | 26 crossings listed, synchronized and inside their routed bounds in the seven routed runs; the closest is the register request from `bus_clk` to `core_clk`, 5.96 ns against 7.5 ns | `make release` (`crossings.md`), `doc/clocks_resets.rst` |
| Shell in fixed regions, same placement in both images | met: the 11,133 shell cells sit on the placement file's BELs in the seven routed runs and on the same BELs in both images; both packed images pass the pre-placement in `make test` | `scripts/shell_floorplan.py compare` by hand on the seven runs (item 8), `check-floorplan-long` and `-short` of `make test` |
| External interface timing budgets | met in the seven routed runs; the smallest margins are the short-hop ADC falling-edge hold and setup (0.105 and 0.167 ns), which rest on assumed figures (item 6) | `make release`, `doc/spec/io_timing.rst` |
| Timing of each unit alone | **not met**: equalizer and tracker 87.37 / 91.26 MHz long-hop and 87.69 / 90.73 MHz short-hop out of context at 013cea3, against about 100 MHz (item 3). Timing recovery 124.3 / 127.3 MHz long-hop and 107.9 / 108.0 MHz short-hop at 66fff42 | `make ooc`, `runs/ooc-eq-tracker.md`, `runs/ooc-interp.md` |
| Line coverage of the RTL | met: 96.3 % merged, 95.9 % per image | `make coverage` |
| Netlist smoke test | met in both images: `clean_link` on each image netlist gives the same 22 frames as the RTL, with the same end times (clone of 9d9cfac) | `make netlist-smoke` |
| Four-state run (Icarus) | met in both images: no X or Z on any output in 270 us, past the SDRAM initialization and three refreshes (31 and 43 minutes) | `make four-state` |
| Carry trim proved equal to the untrimmed netlist | met in both images (196,130 and 211,373 points proved) | `make release` (`prove-trim`), `runs/trim-proof.md` |
| Full-length rates | met: 100 radio frames per image, customer rate 472.34 Mb/s long-hop and 758.54 Mb/s short-hop on RGMII, link payload 476.37 / 762.11 Mb/s; 64 MB capture at 2.2000 Gb/s in 0.244 s with 32,537 refreshes and read-back at start, middle and end; 10 Hz oscillators | `make rates` |
| Pin and bank plan, LPF and flow check, reset crossing and synchronizer checks, planted bugs | met | `make test` (`check-constraints`, `check-resets`, `check-syncs`, `mutants`), `doc/pin_plan.rst` |

### Per-unit figures

Synthesis figures at commit 6bcc57e (`util.md` of the release runs), with a
carry cell counted as two LUTs and a distributed RAM as four, beside the
estimates of the requirements (for both units where there are two). The
packed totals above are lower than the sum, because the carry trim removes
cells after synthesis.

| Unit | LUTs long / short | Estimate | EBR | Multipliers long / short | Budget |
|---|---:|---:|---:|---:|---:|
| ADC capture, I/Q correction, crossing FIFO | 982 / 982 | 3,000 | 4 | 8 / 8 | 8 / 8 |
| Timing recovery and matched filter | 8,196 / 11,520 | 5,000 / 7,000 | 0 | 16 / 28 | 16 / 28 |
| 2x2 adaptive equalizer | 7,117 / 5,401 | 12,000 / 10,000 | 0 | 32 / 48 | 32 / 48 |
| Phase tracker, fast stage, rotators and refinement | 12,887 / 12,610 | 6,000 / 9,000 | 28 | 48 / 64 | 48 / 64 |
| Slicer, soft metrics, frame sync, deframer, CRC | 4,929 / 4,911 | 5,000 | 6 | 0 / 0 | 4 / 4 |
| Link monitors | 1,998 / 1,998 | 4,000 | 2 | 8 / 8 | 8 / 8 |
| Capture engine and SDRAM controller | 1,927 / 1,927 | 3,500 | 6 | 0 | 0 |
| Gigabit MAC with payload FIFOs | 1,612 / 1,612 | 2,500 | 11 | 0 | 0 |
| Host port, register bus, supervision | 1,349 / 1,349 | 2,500 | 0 | 0 | 0 |
| Core and shell glue | 2,606 / 2,599 | | 4 | 0 | |

## Known issues

Each entry is also a listed miss in `tests/known_misses.txt` where a check
of `make test` stands for it.

1. **Phase noise.** With four 300 Hz oscillators no receiver structure that
   was studied reaches a BER of 1e-6 in floating point at the top orders
   (`runs/phase-study.md`, and the loop structures and floor arithmetic of
   the phase-noise budget). The fast stage that was built takes the
   short-hop 256-QAM floor from 6.5e-3 to 2.4 to 3.4e-5 and the long-hop
   1024-QAM floor from 1.3e-1 to about 8e-2 (`runs/ber.md`). Its decisions
   still see a phase dc symbols old. At 256-QAM that leaves about
   2.8e-4 rad^2, above the 2.2e-4 at which tentative decisions stay useful,
   and at 1024-QAM one symbol of common phase alone is twice the 5e-5 that
   decisions need. The same short-hop structure crosses 1e-6 near 36 dB with
   150 Hz oscillators, and the long-hop needs about 50 Hz or less. The 0.5 dB
   target at 1e-6 stays and is not met. `top_order_long` at 300 Hz delivers
   no frame. On the short-hop floor the bit-exact receiver makes 0.99 to 1.22
   times the floating-point errors (1.22 at 48 dB with 10,000 errors, 1.39
   there with 5,000), about 8 % more on average. The runs do not separate a
   small fixed-point cost from the spread of error bursts.
2. **Area and multipliers.** The fast stage and the compensated loop cost
   about 5,000 LUTs per image, against about 600 in the study's estimate.
   The short-hop image packs to 46,395 LUTs, 105 under the limit, and uses
   all 156 multipliers, so it has no room left for later changes. Against
   44ed9ad the o-MOMS-type interpolator added 412 comb cells per short-hop
   chain (`runs/ooc-interp.md`) and the reset-crossing mends about 150.
   Timing recovery is above its estimate (8,196 / 11,520 against 5,000 /
   7,000 for both chains).
3. **Timing margin.** At 0537092 the core clock closes with 2.5 to 8.7 MHz
   to spare on the closing seeds (long-hop 77.54 to 82.10 MHz on all four,
   short-hop 79.69 to 83.67 MHz on seeds 1, 3 and 4). Short-hop seed 2 was
   still in the router's last iterations after more than three hours of
   routing (404,000 iterations, 26 wires overused) and was stopped, so it
   has no routed result. The long-hop worst paths run from the tracker's
   NCO accumulator or held angle into the sine table or a rotator multiplier
   (3.2 to 4.4 ns of logic, 8.5 to 9.4 ns of routing). The short-hop image
   keeps its fast stage (3,161 cells with its eight multipliers) in a core
   region around the middle multiplier row (`constraints/core_regions.csv`),
   because without it the image, which uses all 156 multipliers, had the
   fast-stage multipliers spread over three rows and closed on one seed of
   four at 6bcc57e (68.47 to 75.04 MHz). With the region its worst paths run
   through the chain alignment buffers (seed 1) and the link monitor's
   squared error (seeds 3 and 4), 8.0 to 8.7 ns of routing. The region's
   size and place were taken from one trial and not varied, and the
   long-hop image has none. The equalizer and tracker alone reach 87.37 to
   91.26 MHz out of context against the 100 MHz aim, and the long-hop path
   loop has no clock left for a table stage. The short-hop path error needed
   a clock of its own, which raised D from 11 to 13 symbols (within the
   limit of 16).
4. **Sensitivity without phase noise.** The fast stage follows the noise of
   every symbol with its gain of 2^-1, so without phase noise the long-hop
   receiver needs 40.43 dB for 1e-6 at sampling phase 0 against 39.28 dB
   before the redesign, and the short-hop 33.95 against 33.38 dB (floating
   point in both). The gains are fixed in the RTL. Phase 0 is the worst
   sampling phase of the long-hop image (loss 0.39 dB against 0.27 dB at a
   quarter symbol), and the long-hop bit-exact receiver makes 1.5 to 2.0
   times the floating-point errors at every phase, a fixed-point cost whose
   cause was not looked for.
5. **Clock offset, carrier offset and acquisition.** The reset gains lock
   within 5 ms and hold frame lock for ADC clocks up to 250 ppm from the far
   end (ten draws per image, `runs/clock-offset.md`). At 300 ppm lock takes
   up to four restarts (4.4 ms long-hop), and from 350 ppm no draw locks.
   In the draw with ADCs at +106 and -264 ppm the short-hop image lost frame
   lock once after the first lock. The draws are run by name and are not in
   CI. With both timing-loop shifts one lower, long-hop 1024-QAM
   at 46 dB loses later frames in 14 of 16 acquisitions, a timing-loop
   limit. The tracker is tested with a carrier offset of 30 kHz at 256-QAM
   (model test, both images) only; no range is specified. A hitless order
   change (a later requirement) is not built, and the review found that the
   equalizer would keep the old order's gain (design review row T6).
6. **ADC input delay.** Each ADC data pair passes a fixed delay of 116 taps
   to match the DCO's path through the clock network. The value rests on two
   assumed figures, a clock insertion of 2.0 to 4.0 ns and a tap of 20 to
   30 ps, and the short-hop margins are 0.1 to 0.27 ns. nextpnr does not time
   the delay element. The count must be recomputed from the device datasheet
   before a board is built.
7. **Reacquisition is not bit-exact.** After a restart in mid-stream the core
   and the model diverge, because the timing restart happens at a clock, not
   at a sample. Fault cases therefore compare frames, lock and counters only.
   In the long-hop clock-offset draw with ADCs at +106 and -264 ppm the
   model delivered no frame after the restart that the core took.
8. **Release checks.** The four-state run took 31 (long-hop) and 43
   (short-hop) minutes and the 64 MB capture run 23 minutes on the loaded
   machine of the release run. The four-state run does not exercise
   capture, read-back, MDIO or clock faults. Because short-hop seed 2
   was stopped unrouted at 0537092 (item 3), `make release` failed in its
   shell placement and interface steps on the missing image, and the shell
   comparison was run by hand on the seven routed runs. For a run that misses a clock the flow writes no crossing report
   or bitstream. The full-length runs use 10 Hz
   oscillators, because the top orders deliver no frame at 300 Hz. The rate
   bench repeats about 50 lines of pin declarations of the top-level bench.
9. **Shell placement.** The placement file comes from a shell-only image with
   a stand-in core. The shell cells keep their BELs in both images, but their
   routing is not fixed. The placer's regions are one tile inside the checked
   boxes, because the static placer was seen to put a constrained cell one
   tile outside its region. A shell change needs `make shell-placement`.
   A shell LUT that feeds a core flop directly cannot keep its fixed slice;
   the `check-floorplan` stages of `make test` find such a pair on the
   packed images, but they do not show which shell change caused it.
10. **Monitors.** The phase statistics run over blocks of 4,096 detector
    outputs, not over frames. The capture record's phase is about K symbols
    newer than the refined symbol beside it. Event counters show an event up
    to 18 clocks late. Clearing the MAC underrun flag in the clock of a new
    underrun loses that underrun.
11. **Alignment range.** The chain alignment pairs chains up to 184 symbols
    apart (7.4 us long-hop, 3.7 us short-hop) and never from 208 on. Beyond
    the range the link stays down, counts unpaired header pairs (0x132, IRQ
    cause 7) and retries every 1.01 / 0.75 ms until the skew returns
    (`chain_skew_limit`, `chain_skew_past`). A skew close to a whole frame
    pairs neighbouring frames and is not tested.
12. **Smaller open points.** The short-hop equalizer has three taps per path,
    because four would exceed its 48-multiplier budget. The SDRAM data output
    enables stay in the fabric rather than in the I/O cells, and rise a clock
    ahead of the first write beat instead. Their routes are not fixed, and
    the slowest took 4.12 to 4.81 ns over the routed release runs of
    0537092. The QSPI write data setup was 1.725 to 2.308 ns there, because
    its input route through up to three LUTs is not fixed either. The MDIO
    read path was checked only against a released line. The crossing report
    sees only the worst path of each clock pair, so each pair is held to the
    smallest bound of the crossings it carries. The register request from
    `bus_clk` to `core_clk` routed 5.76 to 5.96 ns against its 7.5 ns bound
    (7.44 ns at worst at 44ed9ad). The equalizer's staggered tap load relies
    on the first symbol arriving at least two clocks after a restart, and
    the unit bench starts symbols three clocks after it.
13. **Checks and testbench limits.** The reset crossing check
    (`check-resets`) is structural: it cannot see that a reader uses a value
    only when qualified, it does not count block RAM write ports or readers
    of a third clock as readers, and it treats a non-bitwise cell as
    passing any input to any output. The synchronizer input check finds
    synchronizers by the `sync_bits` module or a `*_sync` name only and
    accepts an inverter. The kinds of each crossing in `syn/signoff.toml`
    are written by hand. A register answer taken in the destination clock in
    which that domain's reset starts can arrive torn and without the error
    status, and a bus reset in the cycle of a start can let the access run in
    the target although the host gets the error status. An Ethernet reset
    now lets a few link bytes into the FIFO that the reset then empties.
    Several flops (the link FIFO's write side, the register crossings'
    toggles) have no reset and rely on their configuration value. The chain
    fault reaches the core one clock after the ADC read side clears. The
    planted-bug row 7 runs the whole long-hop testbench, which makes the
    `mutants` stage the last to finish; `monitor_soft_words` checks one
    held symbol per run. The top-level checks allow one radio CRC fewer
    than the frames counted, because a CRC arrives several hundred symbols
    after its frame, and the -46 dB limit of `mse_after_training` is chosen
    2.4 dB above the worst settled value seen. `expect_lock` does not itself
    bound the time to lock after a fault. Some long-hop cases carry fewer
    customer frames since the training time grew (`clean_link` 6). The
    header sweep of the timing unit bench scales its loop gains from shifts
    2 and 12 at 500 LSB per axis, not from the reset values. The 160 ns CS#
    high time after a crossing write is derived, not simulated.
The listed misses of `make test` are four checks of `tb-long/top_order_long`
(`rgmii_format`, `rgmii_frames`, `mac_counters` and `frame_gaps`), which fail
because no customer frame passes its FCS (item 1). The other 12 checks of
that case must pass.
