# Core area, first breakdown

The first full-size long-hop image packed to TRELLIS_COMB 82,921 of 83,640,
and the short-hop image did not place. This record shows where the core's
comb cells go and which changes bring both images under 54,000 comb cells
(65 % of the device), the figure at which they are expected to place and
route at 75 MHz.

Every figure below comes from one copy of the working tree's `rtl/`, taken
before the runs, so the RTL changes under way in the equalizer do not mix
into the comparison. That copy is already smaller than the netlist of the
first image run (core FF about 42,700 instead of about 54,000). Each netlist
was synthesized as in `syn/core.ys` and then packed alone:

```
yosys -p "read_slang -f core.f; hierarchy -top rx_core; synth_ecp5 -nowidelut -noflatten -top rx_core; ..."
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json core.json
```

## How nextpnr counts

The packer's "Total LUT4s" is LUT4 + 2 x CCU2C + 6 x DPR16X4 (four RAM LUTs
and two RAMW LUTs per 16 x 4 RAM). Every bit of an adder therefore costs one
comb cell, and a 16 x 4 distributed RAM costs six. The placed TRELLIS_COMB
count is higher again, by 12 % in the core (54,635 LUT4s, 61,205 comb) and
10.5 % in the first image (75,016 and 82,921). The extra cells are not carry
feed-outs (only 100 CCU2C of the core drive a signal outside their chain),
and flattening, which removed 4,666 flip-flops, left the extra count almost
unchanged. Their cause was not found. The estimates below add 12 % to a
saving in LUT4s to give comb cells.

## Synthesis settings

| Setting (long-hop unless named) | LUT4 | CCU2C | Total LUT4s | TRELLIS_COMB | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|
| `-nowidelut -noflatten` (flow today) | 28,185 | 12,853 | 54,635 | 61,205 | 42,677 | 20 | 80 |
| same, short-hop | 28,987 | 12,681 | 55,093 | 61,679 | 43,840 | 20 | 124 |
| `-nowidelut`, flattened | 26,107 | 12,861 | 52,573 | 59,115 | 38,011 | 20 | 80 |
| `-nowidelut -noflatten`, every reset synchronous | 21,382 | 12,877 | 47,880 | 54,484 | 42,709 | 20 | 80 |

Yosys 0.69 runs `synth_ecp5` as `synth_lattice`, which always maps with
`abc9`, so `-abc9` is accepted and changes nothing. A run with it was stopped
once this was seen. `share` is already part of the coarse script. Flattening
saves 2,090 comb cells and 4,666 flip-flops, because the hierarchy kept
outputs that nothing reads. Examples are the in-loop monitor delay lines of
`trk_loop` (about 1,000 flip-flops), which only testbench probes read, and
the 28-bit tag that every correlator tree in `hdr_corr` carries when only
one tree's copy is used (about 2,300 flip-flops).

The last row is an experiment, not a proposal as it stands. Every
`always_ff @(posedge clk or negedge rst_n)` in the copy was made synchronous.
It shows what the pattern "asynchronous reset plus synchronous `restart` or
`clear`" costs. An ECP5 flip-flop has one LSR input, so when it carries the
asynchronous reset the synchronous clear needs its own LUT4 in front of every
bit. A netlist scan of the first run's long-hop core found 6,696 such LUT4s
that do nothing but the clear, 4,707 of them in the equalizer. The
experiment removed 6,803 LUT4s (6,721 comb cells).

| Unit (long-hop) | Comb now | Comb, synchronous clear | Saved |
|---|---|---|---|
| `trk_refine` | 4,508 | 2,321 | 2,187 |
| `eq_filter` | 11,008 | 9,514 | 1,494 |
| `tr_chain`, each | 9,915 | 8,995 | 920 |
| `core_regs` | 2,580 | 2,065 | 515 |
| `trk_loop` | 7,752 | 7,374 | 378 |
| `mon_link`, each | about 1,010 | about 860 | about 150 |

Not run: `-dff`, `-widelut`, `-cmp2softlogic` (constant compares in plain
LUTs instead of carry chains, which could help the many saturation tests),
and the flattened short-hop core, which was stopped unfinished to free the
machine. `-widelut` cannot reduce comb cells, because a PFUMX joins two
LUT4s that are both still counted.

## Where the area goes

Comb cells are the limit. The core uses 51 % of the flip-flops and 20 of 208
block RAMs, so a delay line in flip-flops costs no comb cell and should stay
there unless it removes multiplexers. Long-hop core figures of the flow's
settings (Total LUT4s, FF):

| Unit | Comb | FF | Main consumers |
|---|---|---|---|
| `eq_filter` | 11,008 | 6,453 | 32 tap accumulators of 33 bits with saturation and a restart load, LMS increments built from two negations, two multiplexers and an adder per tap, 35-bit term and 36/37-bit sum adders, regressor history and initial taps with restart clears |
| `mf_rrc`, per chain | 4,099 | 4,858 | 4 adder trees (two samples, re and im) of 48 NAF terms each, 14 to 27 bits wide, one register level per adder level |
| `hdr_corr`, per chain | 3,277 | 4,354 | 8 parallel 24-term trees, 28-bit tag through all of them, window of 48 x 19 bits with restart clear |
| `trk_loop` | 7,752 | 4,321 | phase queue of D x 4 x 58 bits read through three D:1 multiplexers (232, 40 and 96 bits), restart clears of the queue; short-hop D = 8 makes it 8,605 comb |
| `trk_refine` | 4,508 | 3,081 | two 8-deep moving-sum histories of 4 x 26 bits with restart clears, a 32 x 157 store in 80 DPR16X4 (480 comb) |
| `core_regs` | 2,580 | 702 | 16 event counters of 32 bits with clear, 48-way 32-bit read-back |
| `tr_loop`, per chain | 2,444 | 1,725 | Farrow lanes, loop filter, restart clears |
| `soft_demap`, per stream | 1,615 | 881 | 20-bit metric folds and scaling per stage, tag delay lines |

## Ranked changes

Savings are comb cells (placed) and flip-flops per image, long-hop / short-hop.
"Measured" means a synthesized and packed copy, "estimate" is counted from
the netlist or the RTL.

| # | File and change | Comb saved | FF saved | Timing | Model | Risk |
|---|---|---|---|---|---|---|
| 1 | All core units (owners eqtrk2, timing, frame). Drop the asynchronous reset from data registers that `restart` or `clear` also clears, and drive the LSR with `restart` OR a registered copy of reset. Keep the asynchronous reset on valid bits and state machines. | 6,700 / about 6,700 (measured long, short not run) | 0 | removes a LUT level before each register, adds LSR fan-out (register `restart` per unit) | none | low. Data registers then clear one clock after reset asserts, which the specification's reset rules must allow while the valid bits are cleared at once |
| 2 | `syn/core.ys`. Synthesize the image core flattened, and keep a separate `-noflatten` run only for the per-unit table | 2,090 / not measured | 4,666 / not measured | neutral | none | low. Per-unit figures move to a report-only run |
| 3 | `mf_rrc`, long-hop only. Run both samples of a word through one pair of trees on two clocks, and accept a word at most every second clock | about 4,500 / 0 (estimate, half of 2 x 4,099) | about 4,800 / 0 | one multiplexer level at the leaves | none | medium. The word rate is 1/3 per clock, 1/2 leaves 50 % margin over the 10 % rule. `in_ready` and the 16-word buffer must be rechecked |
| 4 | `trk_loop`. Hold the phase queue in DPR16X4 (one 232-bit copy for the rotators, 40-bit for the LMS signs, 96-bit for `theta_now`, 92 RAMs), with one written-since-restart bit per slot that forces the zero phase | about 1,100 / 3,400 (estimate) | 930 / 1,860 | the asynchronous RAM read replaces a 4:1 or 8:1 multiplexer; the long-hop bypass stays | none | medium. Same-cycle write and read must keep the bypass |
| 5 | `trk_refine`. Put `store_mem` (32 x 157) into 5 DP16KD; the read is already registered | about 480 / 480 (estimate) | 0 | none | none | low. Uses 5 of the 188 free EBR |
| 6 | `hdr_corr`, long-hop only. Share each tree between the stream 0 and stream 1 correlations on alternate clocks | about 1,900 / 0 (estimate) | about 1,700 / 0 | none | none | medium |
| 7 | `eq_filter`. Form `xr + xi` and `xr - xi` once per chain and tap, select per path, then negate in 17 bits as `(v ^ s) + s` | about 900 / 650 (estimate) | 0 | shorter | none if the 17-bit wrap of the present code is kept | low |
| 8 | `hdr_corr`. Carry the tag through one tree only | 0 | 2,300 / 2,300 (included in 2 if flattened) | none | none | low |
| 9 | `core_regs`. Sync clear of the counters is in 1. Shortening the counters to 16 bits would save about 290 more, but changes the register map | 290 | 256 | none | register map | low |

Changes 1 to 7 keep the arithmetic, so neither the model nor the
specification's arithmetic table changes. No change above alters a value.

## Where this leaves the images

The shell adds 5,671 LUT4s (Total LUT4s), about 6,350 comb cells at the
core's packing ratio, and is the same in both images.

| Step | Long-hop comb | Short-hop comb |
|---|---|---|
| Core now plus shell | 67,550 (81 %) | 68,030 (81 %) |
| after 1 | 60,830 | about 61,300 |
| after 2 | 58,740 | about 59,300 (long-hop saving assumed) |
| after 3 to 7 | about 49,900 (60 %) | about 54,800 (66 %) |

The long-hop image reaches the target with margin. The short-hop image stays
about 800 comb cells above 54,000 after every change listed, because it
cannot time-share its filters at 1.5 clocks per symbol and its tracker queue
is twice as deep. The next candidates there are `-cmp2softlogic` and the
saturation tests in `eq_filter`, `trk_loop` and `soft_demap`, which were not
measured.

Against the requirements' 46,500 LUTs, the flow's figure today is about
60,300 Total LUT4s long-hop and 60,800 short-hop (core and shell). After
changes 1 to 7 this becomes about 44,500 long-hop and about 48,900
short-hop, so the short-hop image would still exceed the requirement by
about 2,400.

## Not checked

The savings of changes 3 to 7 are estimates. The synchronous-clear run is an
upper bound that also made the control state synchronous. No modified
netlist was placed or routed. The short-hop flattened run was stopped unfinished and the short-hop
synchronous-clear run was never started, and the comb overhead of the packer over the LUT4
count is unexplained.
