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
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/test_plan.rst` | top-level testbench scenarios |
| `doc/model.rst` | the C++ reference model and its DPI-C interface |
| `runs/` | records of the runs that decided something |

## Building and testing

The tools are the ones of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog, g++ and Python 3.

```
make test        # CI: lint, model tests, unit and top-level testbenches,
                 # synthesis and packing of both images, constraint and
                 # planted-bug checks
make ber         # implementation loss against the floating-point model
make pnr-long    # full place and route of one image (also pnr-short)
make release     # both images on four seeds, reports, bitstreams
```

`make test` is what `.ci/run` calls. It prints one line per stage and ends
with `N passed, N failed`. Keep `build/` as a link to a folder outside the
checkout, because the full-size runs write several gigabytes.

## Status

The figures below come from the runs named with them. `make test` last
passed at commit cdc19d1 (`runs/ci-5ce4b87.md`). The RTL of both
images is complete: every unit of the plan is built, none is a stand-in.

| Sign-off item | State | Figure and run |
|---|---|---|
| Top-level testbench, both images, real pins | met except the listed miss `top_order_long` (item 1): 334 and 322 checks pass | `make test` at commit cdc19d1 |
| RTL bit-exact to the model | met on every case without a mid-stream restart | capture records and link bytes compared in `clean_link` and others |
| Implementation loss, no phase noise | 0.40 dB long-hop, 0.02 dB short-hop at 1e-6 | `runs/ber.md`, commit 52e1224 |
| Implementation loss, four 300 Hz oscillators | **not met**: no 1e-6 point exists | `runs/ber.md`, `runs/phase-study.md` |
| Loop delay D | 4 symbols long-hop (limit 10), 8 short-hop (limit 16) | `doc/spec/timing.rst`, loop 10 and 9 clocks |
| Synthesis and packing, both images | met | `make test` |
| LUTs against the 46,500 of the requirements | **not met**: 51,075 long-hop, 53,282 short-hop after packing | `make test` at commit cdc19d1 (`util-long`, `util-short`) |
| Multipliers and block RAMs against the budget | met: 88 / 132 multipliers against 140, 61 block RAMs | `make test` at commit cdc19d1 |
| Place and route at full size | long-hop placed, routed and packed three times; short-hop placed, routing not converged in time | `runs/pnr-first.md` |
| Timing at full size | **not met**: core 58.1, eth 102.2, sdram 103.5 MHz against 75, 125, 133.33 (long-hop, seed 1, commit 460cf33) | `runs/pnr-first.md` |
| Timing of each unit alone | shell, MAC, capture, timing recovery and deframer above their clocks with margin; equalizer and tracker 69.8 to 76.2 MHz, **below 75 on two of four runs** | `runs/ooc-*.md` |
| Hold, crossings bounded in routed delays | met on all three long-hop runs: no hold violation, all 26 listed crossings inside their bounds | `runs/pnr-first.md` |
| Pin and bank plan, LPF and flow check, planted bugs | met | `make test` (`check-constraints`, `mutants`) |
| Release runs (four seeds, coverage, netlist smoke test, four-state run) | not run | |


### Per-unit figures

Synthesis figures at commit 5ce4b87 (`util-long`, `util-short`), with a carry
cell counted as two LUTs and a distributed RAM as four, beside the estimates
of the requirements (for both units where there are two):

| Unit | LUTs long / short | Estimate | EBR | Multipliers long / short | Budget |
|---|---:|---:|---:|---:|---:|
| ADC capture, I/Q correction, crossing FIFO | 956 / 956 | 3,000 | 4 | 8 / 8 | 8 / 8 |
| Timing recovery and matched filter | 12,770 / 16,508 | 5,000 / 7,000 | 0 | 16 / 28 | 16 / 28 |
| 2x2 adaptive equalizer | 6,623 / 4,904 | 12,000 / 10,000 | 0 | 32 / 48 | 32 / 48 |
| Phase tracker, rotators and refinement | 8,860 / 8,464 | 6,000 / 9,000 | 28 | 24 / 40 | 28 / 40 |
| Slicer, soft metrics, frame sync, deframer, CRC | 5,690 / 5,664 | 5,000 | 6 | 0 / 0 | 4 / 4 |
| Link monitors | 1,998 / 1,998 | 4,000 | 2 | 8 / 8 | 8 / 8 |
| Capture engine and SDRAM controller | 1,741 / 1,741 | 3,500 | 6 | 0 | 0 |
| Gigabit MAC with payload FIFOs | 1,644 / 1,644 | 2,500 | 11 | 0 | 0 |
| Host port, register bus, supervision | 1,377 / 1,377 | 2,500 | 0 | 0 | 0 |
| Core and shell glue | 3,988 / 3,957 | | 4 | 0 | |

## Known issues

Each entry is also a listed miss in `tests/known_misses.txt` where a check
of `make test` stands for it.

1. **Phase noise.** With four 300 Hz oscillators neither the floating-point
   nor the bit-exact receiver reaches a BER of 1e-6 at the top orders. The
   floating-point receiver floors at about 1.3e-1 (1024-QAM, 25 MBd) and
   3.5e-3 (256-QAM, 50 MBd). The in-loop phase error of about
   (D + 1/mu) q = 1.2e-3 rad^2 makes the tentative decisions fail so often
   that the decision-directed detector stops measuring the phase, and the
   feed-forward refinement cannot recover it. Three alternatives were tried
   (least-squares smoother, a second pass on refined decisions, the
   oscillator projection). The best figures are 8.2e-2 and 2.6e-3 at 44 dB.
   The 0.5 dB target at 1e-6 stays and is not met. `top_order_long` at
   300 Hz therefore delivers no frame. See the phase-noise budget section.
2. **Size.** The images pack to 51,075 (long-hop) and 53,282 (short-hop)
   LUTs against the 46,500 of the requirements (`util-long`, `util-short`).
   Timing recovery with its shift-and-add matched filter (12,770 against
   5,000 for both chains) is most of the excess. The ranked cuts are
   in `runs/area-first.md`.
3. **Timing at full size.** The routed long-hop image of commit 460cf33
   reaches 58.1 MHz on `core_clk`, 102.2 MHz on `eth_clk` and 103.5 MHz on
   `sdram_clk` (61.0, 115.5 and 88.1 MHz at b1fb8f0). The worst core paths
   are control and configuration nets spread across the die (sequencer
   restarts, then the timing-loop gain register), the worst SDRAM path the
   capture engine's arm and take decisions. The shell
   regions of the floorplan and the shared shell placement are not in place,
   and the short-hop image has no routed figure yet.
4. **Equalizer and tracker out of context** reach 69.8 to 76.2 MHz on two
   seeds per image, below the 75 MHz core clock on two of four runs and far
   from the 100 MHz aim. The exact update of path 11, which removed a
   rounding drift of the tracker, lengthened the loop's gain stage; the shift
   is now split across two stages and the worst path has moved to the
   projection sum. See `runs/ooc-eq-tracker.md`.
5. **Reacquisition is not bit-exact.** After a restart in mid-stream the core
   and the model diverge, because the timing restart happens at a clock, not
   at a sample. Fault cases therefore compare frames, lock and counters only.
6. **Release runs not done**: four seeds, line coverage, the netlist smoke
   test, the Icarus four-state run (Icarus rejects some constructs of
   `qam_slice.sv`, `align_pace.sv` and `trk_loop.sv`), and the shell placement
   comparison between the images.
7. **Monitors.** The phase statistics run over blocks of 4,096 detector
   outputs, not over frames. The capture record's phase is about K symbols
   newer than the refined symbol beside it.
8. **Alignment** absorbs at most about 200 symbols of skew between the chains,
   and its overflow behaviour is not tested.
9. **Smaller open points.** The short-hop equalizer has three taps per path,
   because four would exceed its 48-multiplier budget. The timing-recovery
   `freeze` input is not bit-exact at its first and last frozen symbol and no
   bench asserts it. The SDRAM and QSPI interface budgets rest on assumed
   figures, the 24 QSPI dummy cycles are derived on paper only, and the SDRAM
   data output enables stay in the fabric rather than in the I/O cells. The
   MDIO read path was checked only against a released line. The crossing
   report sees only the worst path of each clock pair, so each pair is held
   to the smallest bound of the crossings it carries.

The listed misses of `make test` at the landing commit are `util-long`,
`util-short` (item 2) and `tb-long/top_order_long` (item 1).

