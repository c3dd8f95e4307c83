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
make test              # CI: lint, model tests, unit and top-level testbenches,
                       # synthesis and packing of both images, constraint,
                       # carry-trim and planted-bug checks
make ber               # implementation loss against the floating-point model
make pnr-long          # full place and route of one image (also pnr-short)
make release           # both images on four seeds, reports, shell placement check
make coverage          # line coverage of the top-level testbench, both images
make netlist-smoke     # a top-level case on the synthesized image netlists
make four-state        # Icarus run of the image netlists, no X or Z after reset
make shell-placement   # regenerate constraints/shell_placement.txt
```

`make test` is what `.ci/run` calls. It prints one line per stage and ends
with `N passed, N failed`. Keep `build/` as a link to a folder outside the
checkout, because the full-size runs write several gigabytes. Every image
netlist passes through `scripts/trim_carry.py`, which removes the carry-chain
cells that nextpnr would otherwise add (`runs/carry-trim.md`).

## Status

The figures below come from the runs named with them. The RTL of both images
is complete: every unit of the plan is built, none is a stand-in. The RTL has
not changed since commit be96989, so the figures of that commit stand for the
head. `make test` passed at be96989 (`runs/ci-be96989.md`).

| Sign-off item | State | Figure and run |
|---|---|---|
| Top-level testbench, both images, real pins | met except the listed miss `top_order_long` (item 1): 334 and 322 checks pass | `make test` at be96989 |
| RTL bit-exact to the model | met on every case without a mid-stream restart | capture records and link bytes compared in `clean_link` and others |
| Implementation loss, no phase noise | 0.36 dB long-hop, 0.08 dB short-hop at 1e-6 | `runs/ber.md`, be96989 |
| Implementation loss, four 300 Hz oscillators | **not met**: no 1e-6 point exists | `runs/ber.md`, `runs/phase-study.md` |
| Loop delay D | 5 symbols long-hop (limit 10), 9 short-hop (limit 16), loop 11 clocks in both | `doc/spec/timing.rst` |
| LUTs against the 46,500 of the requirements | met: 39,711 long-hop, 41,034 short-hop after packing | `make test` at be96989 (`util-long`, `util-short`) |
| Multipliers and block RAMs against the budget | met: 88 / 132 multipliers against 140, 61 block RAMs | `make test` at be96989 |
| Timing at full size, seed 1 | met in both images: core 87.9 / 84.8, eth 170.8 / 168.4, sdram 155.0 / 157.7 MHz (long / short) | `runs/pnr-first.md`, be96989 |
| Hold, crossings bounded in routed delays | met: no hold violation, all 26 crossings inside their bounds in both images | `runs/pnr-first.md`, be96989 |
| Release runs, four seeds, no allow-fail option | met: all eight runs close every clock with no hold violation and every crossing inside its bound; core 75.9 to 87.9 MHz long-hop, 82.8 to 86.9 MHz short-hop | `runs/release-be96989.md`, be96989 |
| Shell in fixed regions, same placement in both images | met: 10,805 shell cells on the same BEL in both images | `runs/shell-floorplan.md`, `runs/release-be96989.md` |
| Timing of each unit alone | equalizer and tracker 84.5 to 92.3 MHz, timing recovery 105.8 to 115.9 MHz; the whole core 71.5 MHz long-hop at 251fa96, before the last equalizer and timing-recovery changes | `runs/ooc-*.md`, `runs/core-control.md` |
| Line coverage of the RTL | met narrowly: 90.2 % of 3,281 lines with both images merged (89.8 % and 89.7 % alone) | `make coverage`, `runs/release-checks.md`, de06616 |
| Netlist smoke test | met in both images: `clean_link` frames identical to the RTL run, carry trim included | `make netlist-smoke`, `runs/release-checks.md`, be96989 |
| Four-state run (Icarus) | long-hop met at de06616 (no X or Z on any output in 120 us); **no verdict at be96989**, the rerun after a compile fix did not finish | `runs/release-checks.md` |
| Pin and bank plan, LPF and flow check, planted bugs | met | `make test` (`check-constraints`, `mutants`) |

### Per-unit figures

Synthesis figures at commit be96989 (`util-long`, `util-short`), with a carry
cell counted as two LUTs and a distributed RAM as four, beside the estimates
of the requirements (for both units where there are two). The packed totals
above are lower than the sum, because the carry trim removes cells after
synthesis.

| Unit | LUTs long / short | Estimate | EBR | Multipliers long / short | Budget |
|---|---:|---:|---:|---:|---:|
| ADC capture, I/Q correction, crossing FIFO | 956 / 956 | 3,000 | 4 | 8 / 8 | 8 / 8 |
| Timing recovery and matched filter | 7,730 / 10,920 | 5,000 / 7,000 | 0 | 16 / 28 | 16 / 28 |
| 2x2 adaptive equalizer | 7,114 / 5,403 | 12,000 / 10,000 | 0 | 32 / 48 | 32 / 48 |
| Phase tracker, rotators and refinement | 8,523 / 8,218 | 6,000 / 9,000 | 28 | 24 / 40 | 28 / 40 |
| Slicer, soft metrics, frame sync, deframer, CRC | 4,890 / 4,883 | 5,000 | 6 | 0 / 0 | 4 / 4 |
| Link monitors | 1,997 / 1,997 | 4,000 | 2 | 8 / 8 | 8 / 8 |
| Capture engine and SDRAM controller | 1,830 / 1,830 | 3,500 | 6 | 0 | 0 |
| Gigabit MAC with payload FIFOs | 1,598 / 1,598 | 2,500 | 11 | 0 | 0 |
| Host port, register bus, supervision | 1,377 / 1,377 | 2,500 | 0 | 0 | 0 |
| Core and shell glue | 2,550 / 2,542 | | 4 | 0 | |

## Known issues

Each entry is also a listed miss in `tests/known_misses.txt` where a check
of `make test` stands for it.

1. **Phase noise.** With four 300 Hz oscillators neither the floating-point
   nor the bit-exact receiver reaches a BER of 1e-6 at the top orders. The
   floating-point receiver floors at about 1.3e-1 (1024-QAM, 25 MBd) and
   6.6e-3 (256-QAM, 50 MBd) at D = 5 and 9 (`runs/ber.md`, be96989). The
   in-loop phase error makes the tentative decisions fail so often that the
   decision-directed detector stops measuring the phase, and the feed-forward
   refinement cannot recover it. Three alternatives were tried (least-squares
   smoother, a second pass on refined decisions, the oscillator projection).
   Raising D by one symbol to close the loop at 75 MHz doubled the short-hop
   floor (3.5e-3 at D = 8). The 0.5 dB target at 1e-6 stays and is not met.
   `top_order_long` at 300 Hz therefore delivers no frame, and the short-hop
   64-QAM case of the model test at 300 Hz (`model-test-phase-short`) has CRC
   errors in 4 of 43 radio frames, as D = 8 already had on other seeds.
2. **Timing recovery above its estimate.** Each chain packs to 4,354
   (long-hop) and 6,165 (short-hop) comb cells against the requirements'
   2,500 and 3,500. The images are inside 46,500 LUTs because other units are
   below theirs. See `runs/ooc-timing.md`.
3. **Thin margins at full size.** The core clock keeps 1.2 to 2.0 ns of slack
   on seven of the eight release runs and 0.16 ns on long-hop seed 3
   (75.92 MHz). `sdram_clk` keeps at least 1.0 ns. The worst core paths are
   the alignment buffer read address and the deframer's merge FIFO fetch. Routing used router1, because router2 did not converge on the
   short-hop image before the floorplan (`runs/pnr-first.md`).
4. **Equalizer and tracker out of context** reach 84.5 to 92.3 MHz on two
   seeds per image, above the 75 MHz clock but below the 100 MHz aim. The
   remaining paths are wide fan-out nets (NCO enable, rotator operand select,
   tap load). See `runs/ooc-eq-tracker.md`.
5. **Reacquisition is not bit-exact.** After a restart in mid-stream the core
   and the model diverge, because the timing restart happens at a clock, not
   at a sample. Fault cases therefore compare frames, lock and counters only.
6. **Release checks incomplete.** The netlist smoke test ran only
   `clean_link` on each image netlist. The four-state run passed on the
   long-hop netlist of de06616 only. At be96989 it first failed to compile on
   the trimmed sum outputs, and its rerun after the fix did not finish before
   this landing. The run ends before the SDRAM power-up wait, and its
   flip-flop models start at their configuration value. Coverage (90.2 %, at
   de06616) clears its bar by 0.2 points and only with both images merged.
   The register sweeps, the capture read-back and MDIO are the largest
   uncovered areas. Icarus rejects some SystemVerilog of `qam_slice.sv`,
   `align_pace.sv` and `trk_loop.sv`, so the four-state run uses the netlist.
7. **Shell placement.** The placement file comes from a shell-only image with
   a stand-in core. The shell cells keep their BELs in both images, but their
   routing is not fixed. A shell change needs `make shell-placement`, which
   has no allow-fail option and passes `eth_clk` by 0.2 % in the shell-only
   image.
8. **Monitors.** The phase statistics run over blocks of 4,096 detector
   outputs, not over frames. The capture record's phase is about K symbols
   newer than the refined symbol beside it. Event counters show an event up
   to 18 clocks late.
9. **Alignment** absorbs at most about 200 symbols of skew between the chains,
   and its overflow behaviour is not tested.
10. **Smaller open points.** The short-hop equalizer has three taps per path,
    because four would exceed its 48-multiplier budget. The timing-recovery
    `freeze` input is not bit-exact at its first and last frozen symbol and no
    bench asserts it. The SDRAM and QSPI interface budgets rest on assumed
    figures, the 24 QSPI dummy cycles are derived on paper only, and the SDRAM
    data output enables stay in the fabric rather than in the I/O cells. The
    MDIO read path was checked only against a released line. The crossing
    report sees only the worst path of each clock pair, so each pair is held
    to the smallest bound of the crossings it carries. The equalizer's
    staggered tap load relies on the first symbol arriving at least two clocks
    after a restart, and the unit bench starts symbols three clocks after it.

The listed misses of `make test` at the landing commit are
`tb-long/top_order_long` and `model-test-phase-short` (item 1).
