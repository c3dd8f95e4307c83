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
                       # synthesis and packing of both images, constraint,
                       # reset crossing, synchronizer input, carry-trim and
                       # planted-bug checks, tests of the check scripts
make ber               # implementation loss against the floating-point model
make pnr-long          # full place and route of one image (also pnr-short)
make release           # both images on four seeds, reports, shell placement check
make coverage          # line coverage of the top-level testbench, both images
make netlist-smoke     # a top-level case on the synthesized image netlists
make four-state        # Icarus run of the image netlists, no X or Z after reset
make shell-placement   # regenerate constraints/shell_placement.txt
make prove-trim        # formal proof that the carry trim keeps each image equal
make rates             # full-length rate and capture runs in Verilator
```

`make test` is what `.ci/run` calls. It prints one line per stage and ends
with `N passed, N failed`. Keep `build/` as a link to a folder outside the
checkout, because the full-size runs write several gigabytes. Every image
netlist passes through `scripts/trim_carry.py`, which removes the carry-chain
cells that nextpnr would otherwise add (`runs/carry-trim.md`).

## Status

Release 1.0 is commit 44ed9ad. The full-size runs and the release checks in
the table below were taken from a clean clone of that commit with the command
named in each row (`runs/release-44ed9ad.md`). The model figures come from the
model of e6b5b62, which later commits do not change, built in a working tree.
Later commits change the RTL without a new layout, so the full-size figures
below are those of 44ed9ad, not of the current tree. They replace the
Catmull-Rom interpolator of timing recovery by an o-MOMS-type cubic with its
prefilter folded into the matched filter (error of filter and kernel -53.6 dB
at the worst interpolation phase against -28.6 dB before, from
`scripts/gen_params.py`), reset the core's chain-fault copy to the
synchronizer's value, and hold the correlation metric of the last hit.
`make test` passed 24 stages at 72acd23 (run in the working tree before
landing), and the commits after it change documents only. The layout, the release checks and the loss figures
at sampling phases other than 0 have not been run on this tree (item 13).
Since the release of 878a6d6 the long-hop path error has a clock of its own
at an unchanged D = 6, the short-hop sine tables take their address from the
NCO registers, and the chain alignment reads both chains through a register
stage.

| Sign-off item | State | Figure and run |
|---|---|---|
| Top-level testbench, both images, real pins | met except four listed checks of `top_order_long` (item 1) | `make test`, 24 stages passed in 9.7 minutes (CI run of a clean clone of 30defd0) |
| RTL bit-exact to the model | met on every case without a mid-stream restart, and in the unit bench of the equalizer and tracker (72,157 checks per image, saturated box values included) | capture records and link bytes compared in `clean_link` and others |
| Implementation loss, no phase noise | met: 0.33 dB long-hop, 0.04 dB short-hop at 1e-6 | `make ber`, `runs/ber.md` |
| Implementation loss, four 300 Hz oscillators | **not met**: no 1e-6 point exists in floating point (item 1). On the short-hop floor of 2.4 to 3.4e-5 the bit-exact receiver makes 0.99 to 1.22 times the floating-point errors at seven points from 44 to 50 dB (5,000 to 10,000 errors per point). Long-hop error ratio 1.003 to 1.017 on its floor of 8e-2 | `runs/ber.md`, `runs/phase-study.md` |
| Loop delays | path loop D = 6 long-hop (limit 10) in 14 of 16 clocks, D = 13 short-hop (limit 16) in 15 of 17 clocks; fast stage dc = 3 / 4 symbols in 6 of 8 and 5 of 5 clocks | `doc/spec/timing.rst` |
| LUTs against the 46,500 of the requirements | met: 44,295 long-hop, 45,602 short-hop after packing | `make release`, `util.md` of seed 1 |
| Multipliers and block RAMs | 112 / 156 multipliers of the device's 156 (the fast stage takes the plan's reserve), 61 block RAMs | `make release` |
| Timing at full size, four seeds, no allow-fail option | met: the committed seed 1 and at least one other close every clock in both images with no hold violation. Core clock long-hop 80.71 / 81.99 / 82.69 / 84.65 MHz on seeds 1 to 4, short-hop 79.19 / stopped / 79.38 / 81.65 MHz (seed 2 was stopped unrouted after 2 hours 45 minutes, item 3) | `make release`, `runs/release-44ed9ad.md` |
| Clock crossings | 26 crossings listed, synchronized and inside their routed bounds in the seven routed runs; the closest is the register request from `bus_clk` to `core_clk`, 7.44 ns against 7.5 ns | `make release` (`crossings.md`) |
| Shell in fixed regions, same placement in both images | met: the shell cells sit on the placement file's BELs in the seven routed runs and on the same BELs in both images | `check-shell-placement` of `make release`, run again by hand without the stopped seed |
| External interface timing budgets | met in the seven routed runs; the smallest margins are the short-hop ADC falling-edge hold and setup (0.105 and 0.167 ns), which rest on assumed figures (item 6) | `make release`, `doc/spec/io_timing.rst` |
| Timing of each unit alone | **not met**: equalizer and tracker 87.37 / 91.26 MHz long-hop and 87.69 / 90.73 MHz short-hop out of context on seeds 1 / 2 at 013cea3, against about 100 MHz (item 3) | `make ooc UNIT=eq_tracker`, `runs/ooc-eq-tracker.md` |
| Line coverage of the RTL | met: 96.2 % merged, 95.8 % per image | `make coverage` |
| Netlist smoke test | met in both images: `clean_link` on each image netlist gives the same 24 frames as the RTL | `make netlist-smoke` |
| Four-state run (Icarus) | met in both images: no X or Z on any output in 270 us, past the SDRAM initialization and three refreshes (41 and 60 minutes) | `make four-state` |
| Carry trim proved equal to the untrimmed netlist | met in both images (194,246 and 208,683 points, 0 unproven); planted faults fail it | `make release` (`prove-trim`), `runs/trim-proof.md` |
| Full-length rates | met: 100 radio frames per image, customer rate 472.3 Mb/s long-hop and 760.2 Mb/s short-hop on RGMII, link payload 476.37 / 762.11 Mb/s; 64 MB capture at 2.2000 Gb/s in 0.244 s with 32,537 refreshes and read-back at start, middle and end; 10 Hz oscillators | `make rates` |
| Pin and bank plan, LPF and flow check, planted bugs | met | `make test` (`check-constraints`, `mutants`), `doc/pin_plan.rst` |

### Per-unit figures

Synthesis figures at commit 44ed9ad (`util.md` of the release runs), with a carry
cell counted as two LUTs and a distributed RAM as four, beside the estimates
of the requirements (for both units where there are two). The packed totals
above are lower than the sum, because the carry trim removes cells after
synthesis.

| Unit | LUTs long / short | Estimate | EBR | Multipliers long / short | Budget |
|---|---:|---:|---:|---:|---:|
| ADC capture, I/Q correction, crossing FIFO | 952 / 952 | 3,000 | 4 | 8 / 8 | 8 / 8 |
| Timing recovery and matched filter | 7,750 / 10,940 | 5,000 / 7,000 | 0 | 16 / 28 | 16 / 28 |
| 2x2 adaptive equalizer | 7,115 / 5,407 | 12,000 / 10,000 | 0 | 32 / 48 | 32 / 48 |
| Phase tracker, fast stage, rotators and refinement | 12,893 / 12,604 | 6,000 / 9,000 | 28 | 48 / 64 | 48 / 64 |
| Slicer, soft metrics, frame sync, deframer, CRC | 4,915 / 4,881 | 5,000 | 6 | 0 / 0 | 4 / 4 |
| Link monitors | 1,998 / 1,998 | 4,000 | 2 | 8 / 8 | 8 / 8 |
| Capture engine and SDRAM controller | 1,835 / 1,835 | 3,500 | 6 | 0 | 0 |
| Gigabit MAC with payload FIFOs | 1,609 / 1,609 | 2,500 | 11 | 0 | 0 |
| Host port, register bus, supervision | 1,327 / 1,327 | 2,500 | 0 | 0 | 0 |
| Core and shell glue | 2,597 / 2,589 | | 4 | 0 | |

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
   The short-hop image packs to 45,602 LUTs, 898 under the limit, and uses
   all 156 multipliers, so it has little room left for later changes. Timing
   recovery is also above its estimate (7,750 / 10,940 against 5,000 / 7,000
   for both chains).
3. **Timing margin.** At 44ed9ad the core clock closes on all four seeds
   of the long-hop image (80.71 to 84.65 MHz) and on seeds 1, 3 and 4 of the short-hop image
   (79.19 to 81.65 MHz). Short-hop seed 2 placed with the lowest estimate of
   the eight runs, and its router had not converged when it was stopped
   after 2 hours 45 minutes (82 arcs still overused). The
   short-hop worst paths run into and out of the fast stage's multipliers
   with 6.7 to 8.3 ns of routing, because the image uses all 156 and the placer
   has no choice of multiplier. The long-hop worst paths are now in the
   alignment buffers' read logic. At ba5d620 long-hop seed 2 missed at
   74.70 MHz on a route from a chain's symbol strobe into the alignment
   buffers across the device, which the register stage of 44ed9ad removed
   (`runs/release-44ed9ad.md`). The equalizer and tracker alone reach 87.37
   to 91.26 MHz out of context against the 100 MHz aim, limited by the NCO
   into the sine-table address (long-hop) and by the path filter and
   correction products (short-hop), and the long-hop path loop has no clock
   left for a table stage. The short-hop path error needed a clock of its
   own, which raised D from 11 to 13 symbols (within the limit of 16). The
   floating-point floor went from 2.3 to 2.5e-5 to 2.4 to 3.4e-5 with 5,000
   errors per point, close to the spread between neighbouring points
   (`runs/ber.md`). D = 12 would also leave room, but the NCO's two-term
   multiples rule it out.
4. **Sensitivity without phase noise.** The fast stage follows the noise of
   every symbol with its gain of 2^-1, so without phase noise the long-hop
   receiver needs 40.30 dB for 1e-6 against 39.28 dB before the redesign, and
   the short-hop 33.91 against 33.38 dB (floating point in both). The gains
   are fixed in the RTL.
5. **Carrier offset and acquisition.** The tracker is tested with a carrier
   offset of 30 kHz at 256-QAM (model test, both images) only; no range is
   specified. The first decision-directed radio frame after acquisition fails
   its CRC at 256-QAM and 40 dB, before and after the redesign. A hitless
   order change (a later requirement) is not built, and the review found that
   the equalizer would keep the old order's gain (design review row T6).
6. **ADC input delay.** Each ADC data pair passes a fixed delay of 116 taps
   to match the DCO's path through the clock network. The value rests on two
   assumed figures, a clock insertion of 2.0 to 4.0 ns and a tap of 20 to
   30 ps, and the short-hop margins are 0.1 to 0.27 ns. nextpnr does not time
   the delay element. The count must be recomputed from the device datasheet
   before a board is built.
7. **Reacquisition is not bit-exact.** After a restart in mid-stream the core
   and the model diverge, because the timing restart happens at a clock, not
   at a sample. Fault cases therefore compare frames, lock and counters only.
8. **Release checks.** The four-state run takes 41 (long-hop) and 60
   (short-hop) minutes on a shared machine and does not exercise capture,
   read-back, MDIO or clock faults. The 64 MB capture run took 49 minutes
   on the loaded machine of the release run, against an aim of 30. Some
   short-hop seeds spend hours in the router's last iterations, and the
   shell placement check of `make release` stops at a seed with no routed
   image without checking the rest. The full-length runs use 10 Hz oscillators,
   because the top orders deliver no frame at 300 Hz. The rate bench
   repeats about 50 lines of pin declarations of the top-level bench.
9. **Shell placement.** The placement file comes from a shell-only image with
   a stand-in core. The shell cells keep their BELs in both images, but their
   routing is not fixed. The placer's regions are one tile inside the checked
   boxes, because the static placer was seen to put a constrained cell one
   tile outside its region. A shell change needs `make shell-placement`.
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
    the slowest took 4.51 to 5.29 ns over the routed release runs of
    44ed9ad. The QSPI write data setup was 1.875, 1.345 and 1.396 ns in the
    release runs of be96989, 878a6d6 and 44ed9ad, because its input route
    through up to three LUTs is not fixed either. The MDIO read path was
    checked only against a released line. The crossing report sees only the worst path of
    each clock pair, so each pair is held to the smallest bound of the
    crossings it carries. The register requests from `bus_clk` to `eth_clk`
    and `core_clk` came within 0.18 and 0.06 ns of their 7.5 ns bounds in
    one release run each at 44ed9ad, against about 1.1 ns at be96989,
    because their routes cross the die from the host region. The equalizer's staggered tap load relies on the
    first symbol arriving at least two clocks after a restart, and the unit
    bench starts symbols three clocks after it.
13. **Open since 44ed9ad.** The tree is not laid out, so timing, crossings,
    shell placement, coverage, four-state and rate figures are those of
    44ed9ad. `make ber` and the top-level testbench still sample on the
    symbol instants only, so the new interpolator is checked by the
    generator's per-phase error and the bit-exact unit bench, not by BER at
    other phases. Not yet mended: a reset of one domain that clears flops
    read in another (the link byte FIFO's ready flag, the capture's record
    prefetch), the capture's armed flag decoded in front of its
    synchronizer, the eth_clk to bus_clk bound of 20 ns against the 8 ns
    rule, and the first frame after lock at the reset training time (item
    5). The header sweep of the timing unit bench scales its loop gains from
    shifts 2 and 12 at 500 LSB per axis, not from the reset values. The
    160 ns CS# high time after a crossing write is derived, not simulated.

The listed misses of `make test` are four checks of `tb-long/top_order_long`
(`rgmii_format`, `rgmii_frames`, `mac_counters` and `frame_gaps`), which fail
because no customer frame passes its FCS (item 1). The other 12 checks of
that case must pass.
