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
                       # carry-trim and planted-bug checks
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

The figures below come from the runs named with them. The RTL of both images
is complete: every unit of the plan is built, none is a stand-in. The phase
tracker was redesigned in this landing (a fast stage after the stream sum and
a delay-compensated path loop) and then cut for area. The tracker's area cut
is the last RTL change, and the figures of its commit (63a6224) stand for the
head and replace those of be96989 wherever a run was repeated. Figures of
0976334 are from the tracker before the cut, and a figure from an older
commit says so. `make test` passed on the tree of 63a6224 (24 stages, no miss
but `top_order_long`) in 13 minutes on a shared machine.

| Sign-off item | State | Figure and run |
|---|---|---|
| Top-level testbench, both images, real pins | met except the listed miss `top_order_long` (item 1) | `make test` at 63a6224 |
| RTL bit-exact to the model | met on every case without a mid-stream restart, and in the unit bench of the tracker (55,972 checks per image) | capture records and link bytes compared in `clean_link` and others |
| Implementation loss, no phase noise | met: 0.33 dB long-hop, 0.09 dB short-hop at 1e-6 | `runs/ber.md`, 0976334 |
| Implementation loss, four 300 Hz oscillators | **not met**: no 1e-6 point exists in floating point. The bit-exact receiver is within the spread of the floating-point one (-0.12 dB at twice the short-hop floor of 1.2e-5, error ratio 1.003 to 1.017 on the long-hop floor of 8e-2) | `runs/ber.md`, `runs/phase-study.md`, 0976334 |
| Loop delays | path loop D = 6 long-hop (limit 10), 11 short-hop (limit 16), 13 clocks; fast stage dc = 3 / 4 symbols, 5 clocks | `doc/spec/timing.rst` |
| LUTs against the 46,500 of the requirements | met: 44,520 long-hop, 46,026 short-hop after packing (47,954 short-hop before the area cut) | `make test` at 63a6224 (`util-long`, `util-short`) |
| Multipliers and block RAMs | 112 / 156 multipliers of the device's 156 (the fast stage takes the plan's reserve), 61 block RAMs | `make test` at 63a6224 |
| Timing at full size, seed 1, no allow-fail option | long-hop met at 63a6224: core 83.17, eth 176.5, sdram 153.7, bus 100.6 MHz, no hold violation, 26 crossings inside their bounds, I/O budgets pass. Short-hop **not met** at 0976334: core 73.51 MHz (0.27 ns short), every other clock met, no hold violation, 26 crossings inside their bounds, I/O budgets pass. The short-hop run at 63a6224 was still routing at this landing | `runs/pnr-redesign.md`, 0976334 |
| Release runs, four seeds | last met at be96989 (`runs/release-be96989.md`); not repeated at 0976334, because the short-hop image is over its LUT limit | |
| Shell in fixed regions, same placement in both images | placement regenerated for the shell changes of this landing; met: 10,943 shell cells on the same BEL in both images of `runs/pnr-redesign.md` | `runs/shell-floorplan.md` |
| External interface timing budgets | every budget passes on both seed 1 runs at 0976334; the ADC input delay rests on assumed figures (item 6) | `doc/spec/io_timing.rst`, `runs/io-timing.md` |
| Timing of each unit alone | equalizer and tracker 90.5 MHz long-hop, 84.1 MHz short-hop (aim 100 MHz) | `runs/ooc-eq-tracker.md` |
| Line coverage of the RTL | met: 96.1 % merged, 95.8 % per image, at b0f833a with the new host-side cases | `make coverage`, `runs/release-checks.md` |
| Netlist smoke test | met at be96989 only; not rerun | `runs/release-checks.md` |
| Four-state run (Icarus) | met in both images at 3d7bbc4: no X or Z on any output in 270 us, past the SDRAM initialization and three refreshes, also from X where a reset exists; not rerun at 0976334 | `make four-state`, `runs/release-checks.md` |
| Carry trim proved equal to the untrimmed netlist | met in both images at b0f833a (0 unproven points), planted faults fail it | `make prove-trim`, `runs/trim-proof.md` |
| Full-length rates | met: 100 radio frames per image (customer rate 474.0 / 760.2 Mb/s), 64 MB capture at 2.2000 Gb/s in 0.244 s, at b0f833a with 10 Hz oscillators | `make rates`, `runs/rates.md` |
| Pin and bank plan, LPF and flow check, planted bugs | met | `make test` (`check-constraints`, `mutants`), `doc/pin_plan.rst` |

### Per-unit figures

Synthesis figures at commit 63a6224 (`util-long`, `util-short`), with a carry
cell counted as two LUTs and a distributed RAM as four, beside the estimates
of the requirements (for both units where there are two). The packed totals
above are lower than the sum, because the carry trim removes cells after
synthesis.

| Unit | LUTs long / short | Estimate | EBR | Multipliers long / short | Budget |
|---|---:|---:|---:|---:|---:|
| ADC capture, I/Q correction, crossing FIFO | 952 / 952 | 3,000 | 4 | 8 / 8 | 8 / 8 |
| Timing recovery and matched filter | 7,751 / 10,941 | 5,000 / 7,000 | 0 | 16 / 28 | 16 / 28 |
| 2x2 adaptive equalizer | 7,117 / 5,406 | 12,000 / 10,000 | 0 | 32 / 48 | 32 / 48 |
| Phase tracker, fast stage, rotators and refinement | 13,116 / 12,982 | 6,000 / 9,000 | 28 | 48 / 64 | 48 / 64 |
| Slicer, soft metrics, frame sync, deframer, CRC | 4,908 / 4,911 | 5,000 | 6 | 0 / 0 | 4 / 4 |
| Link monitors | 1,994 / 1,994 | 4,000 | 2 | 8 / 8 | 8 / 8 |
| Capture engine and SDRAM controller | 1,835 / 1,835 | 3,500 | 6 | 0 | 0 |
| Gigabit MAC with payload FIFOs | 1,609 / 1,609 | 2,500 | 11 | 0 | 0 |
| Host port, register bus, supervision | 1,327 / 1,327 | 2,500 | 0 | 0 | 0 |
| Core and shell glue | 2,607 / 2,606 | | 4 | 0 | |

## Known issues

Each entry is also a listed miss in `tests/known_misses.txt` where a check
of `make test` stands for it.

1. **Phase noise.** With four 300 Hz oscillators no receiver structure that
   was studied reaches a BER of 1e-6 in floating point at the top orders
   (`runs/phase-study.md`, and the loop structures and floor arithmetic of
   the phase-noise budget). The fast stage that was built takes the
   short-hop 256-QAM floor from 6.5e-3 to about 1.2e-5 and the long-hop
   1024-QAM floor from 1.3e-1 to about 8e-2 (`runs/ber.md`). Its decisions
   still see a phase dc symbols old. At 256-QAM that leaves about
   2.8e-4 rad^2, above the 2.2e-4 at which tentative decisions stay useful,
   and at 1024-QAM one symbol of common phase alone is twice the 5e-5 that
   decisions need. The same short-hop structure crosses 1e-6 near 36 dB with
   150 Hz oscillators, and the long-hop needs about 50 Hz or less. The 0.5 dB
   target at 1e-6 stays and is not met. `top_order_long` at 300 Hz delivers
   no frame. The short-hop 64-QAM model case at 300 Hz now passes.
2. **Area and multipliers.** The fast stage and the compensated loop cost
   about 5,000 LUTs per image after the area cut, against about 600 in the
   study's estimate. The short-hop image packs to 46,026 LUTs, 474 under the
   limit, and uses all 156 multipliers, so it has no room left for later
   changes. Timing recovery is also above its estimate (7,751 / 10,941
   against 5,000 / 7,000 for both chains). The unit bench never drives a
   saturated box value on a symbol that updates the loops, so the saturated
   branches of the fast error are checked by the arithmetic only.
3. **Full-size timing of the redesign.** On seed 1 the long-hop image closes
   every clock (core 83.17 MHz at 63a6224, 80.66 MHz before the area cut), and
   the short-hop core clock reached 73.51 MHz against 75 before the area cut
   (`runs/pnr-redesign.md`). The short-hop run after the cut had not finished
   routing at this landing, and its placement estimate was lower than before
   the cut (56.0 against 60.1 MHz). The worst path runs from the
   decision order through the slicer and the path error into the detector
   multipliers, with 10.7 of its 13.6 ns in routing. The short-hop path loop
   has no spare clock at D = 11. Only seed 1 was run. The equalizer and tracker
   alone reach 90.5 MHz (long-hop) and 84.1 MHz (short-hop) out of context
   against the 100 MHz aim; the worst paths are the NCO path-11 sum into the
   table address and the slicer and path error into the detector
   multipliers. The fast loop first had 4 clocks (dc = 2 / 3), which reached
   only 65 to 80 MHz out of context, so it has 5 clocks (dc = 3 / 4), which
   raises the short-hop floor from about 1e-5 to 1.2e-5.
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
8. **Release checks at older commits.** Coverage, the trim proof and the
   rate runs were taken at b0f833a, the four-state run at 3d7bbc4 and the
   netlist smoke test at be96989, so none of them includes the tracker
   redesign. The four-state run takes 48 (long-hop) and 70 (short-hop)
   minutes on a shared machine and does not exercise capture, read-back,
   MDIO or clock faults. The 64 MB capture run takes 41 minutes against an
   aim of 30. The full-length runs used 10 Hz oscillators, because the top
   orders deliver no frame at 300 Hz. The rate bench repeats about 50 lines
   of pin declarations of the top-level bench.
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
    ahead of the first write beat instead. Right after a core reset
    `IRQ_FLAGS` reads bit 2 set with one restart counted, which the
    interface description does not state. The MDIO read path was checked only
    against a released line. The crossing report sees only the worst path of
    each clock pair, so each pair is held to the smallest bound of the
    crossings it carries. The equalizer's staggered tap load relies on the
    first symbol arriving at least two clocks after a restart, and the unit
    bench starts symbols three clocks after it.

The listed miss of `make test` at the landing commit is
`tb-long/top_order_long` (item 1).
