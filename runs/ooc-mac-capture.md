# Out-of-context timing of mac_top and capture_top

`tb/unit_macsdram/ooc.sh` synthesizes each module alone with Yosys
(`read_slang`, `synth_ecp5`) and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static
--out-of-context` on seeds 1 to 4 side by side. Each clock is constrained
about a third above its own frequency: core 100 MHz, eth 165 MHz, sdram
175 MHz, bus 67 MHz. Out of context the ODDRX1F cells are replaced by a
fabric stand-in, the tristate pins become logic and the I/O register
attribute is dropped, because there are no pads.

## Results

Figures are the worst and best of seeds 1 to 4. "Before" is the design as it
stood with the 8-bit payload port: for capture_top rerun with
`--placer static` on four seeds, for mac_top the earlier seed-1 run.

| Module | Clock | Target | Before | After |
|---|---|---|---|---|
| mac_top | core_clk | 100 MHz | 137.1 MHz (seed 1) | 123.1 to 139.0 MHz |
| mac_top | eth_clk | 165 MHz | 102.6 MHz (seed 1) | 152.1 to 158.0 MHz, fail |
| capture_top | core_clk | 100 MHz | 127.5 to 146.4 MHz | 150.8 to 165.6 MHz |
| capture_top | sdram_clk | 175 MHz | 79.5 to 87.8 MHz | 118.3 to 125.8 MHz, fail |
| capture_top | bus_clk | 67 MHz | 132.5 to 145.1 MHz | 146.0 to 158.5 MHz |

| Module | DP16KD | Budget | LUT4 | Estimate | TRELLIS_FF |
|---|---|---|---|---|---|
| mac_top | 11 | 32 | 1,092 | 2,500 | 923 |
| capture_top | 6 | 32 | 1,098 | 3,500 | 1,134 |

## Causes and fixes

The Ethernet clock was limited by the read of the 32,768-entry payload FIFO,
a DP16KD data output through a 16-way block select. The store is now
16,384 entries held one bit per block (nine 16K x 1 blocks), so no select
follows the block RAM. Yosys had also put a read-during-write bypass LUT
behind each block, which `no_rw_check` removes, since the MAC never reads a
slot that is being written. The new link byte FIFO read first ran through the
empty flag, the unpacker and the pointer increment in one cycle (6.5 ns),
which a four-entry prefetch behind registered room removed.

The SDRAM clock was limited by the write request path: the word count of the
queue, the row compare, the accept and the queue pop in one cycle. The
request, its address and its length are now registered, with words counted as
promised at the accept. The controller compares the row one cycle ahead, the
packer starts from a held record instead of the block RAM output, and the
room for one more record is registered.

The Ethernet clock now stops at the block RAM. A DP16KD without its output
register needs 5.05 ns from clock to data at speed 7 (the Trellis timing
database gives 0.81 ns with `REGMODE` `OUTREG`), so every path from a block
RAM to a fabric register takes 6.1 to 6.6 ns once routed:

    clk-to-q  5.05  5.05 Source link_fifo.fifo.mem.0.1.DOB7
    routing   1.26  6.31 Net link_fifo.read_entry[16]

Yosys does not infer the output register, so 165 MHz needs DP16KD instances
with `REGMODE_B` set to `OUTREG` and a simulation model of DP16KD. This is
not done. The Ethernet clock meets its own 125 MHz with 22 % margin on every
seed out of context.

The SDRAM clock still misses its own 133.3 MHz. Its critical path now runs
inside `capture_pack`, from the stored bit count through the emit decision to
the shift that places the next record (7.9 to 8.5 ns):

    clk-to-q  0.46  0.46 Source write_wanted_..._TRELLIS_FF_Q.Q
    setup     0.00  7.95 Source packer.store_TRELLIS_FF_Q.DI

The shift amount must be taken from registered state, for example by
computing the bit count after the next emit one cycle ahead. This is not done.
Past that fix the block RAM limit above (about 160 MHz) applies here too.

## In context

The shell was placed and routed inside `triller_top` with
`constraints/long_hop.lpf` and a small stand-in core (under `build/` only),
seeds 1 and 2. The first run stopped at packing:

    ERROR: Failed to pack flipflop 'sdram_dq_$_TBUF__Y_E_LUT4_Z_D_TRELLIS_FF_Q'
           with 'syn_useioff' set into IOLOGIC.

Yosys had merged the 32 equal output-enable registers and the four equal mask
registers into one register each. Each of them is now written in its own kept
process, and the three registers of a DQ pin share one reset. The enable
still cannot sit in the I/O cell, because nextpnr inserts an inverter
(`$invert_T`) between an inferred tristate and its pin, so the enables stay in
the fabric (see the I/O timing budget in the specification).

The placement was then read from the JSON that nextpnr writes, counting the
SIOLOGIC cells of the SDRAM pins by their register modes:

| SDRAM pins | I/O cell | Count |
|---|---|---|
| CKE, RAS#, CAS#, WE#, BA, A, DQM | output register | 23 |
| DQ | output and input register | 32 |
| CK | ODDRX1F | 1 |
| CS# | none, the controller holds it low, so it is a constant | 1 |

No pad register of the controller was left in a slice. The same count holds
for the final RTL (seed 1).

| Clock | Constraint | Seed 1 | Seed 2 |
|---|---|---|---|
| sdram_clk | 133.3 MHz | 117.8 MHz, fail | 111.8 MHz, fail |
| eth_clk | 125 MHz | 129.4 MHz | 124.6 MHz, fail |
| core_clk | 75 MHz | 118.8 MHz | 114.7 MHz |
| bus_clk | 50 MHz | 114.5 MHz | 122.1 MHz |

In context the SDRAM clock fails on the packer path described above, and the
Ethernet clock fails on seed 2 on the read side of the link byte FIFO, where
the empty flag of `async_fifo` feeds its own pointer increment:

    clk-to-q  0.46  0.46 Source shell.mac.link_fifo.fifo.rd_gray_TRELLIS_FF_Q_7.Q

Neither is fixed. The link byte FIFO needs a read side with a registered
empty flag, which `async_fifo` does not have.

## Not checked

The core-clock figures of the in-context run are those of the stand-in core.
The DP16KD output register was not tried. The SDRAM I/O timing is a budget
from assumed figures only.

# Block RAM output registers and the packer pipeline

Both limits named above were taken on. The same out-of-context script
(`ooc.sh`, seeds 1 and 2) and the in-context build (`triller_top` with
`constraints/long_hop.lpf` and the stand-in core, seeds 1 and 2) were run
again. The in-context build now uses the real `triller_top`, whose payload
port is 16 bits wide.

## Causes and fixes

Every block RAM of the payload path is now a DP16KD instance (`block_ram`)
with `REGMODE_B` set to `OUTREG`, which replaces the fabric register that
followed the bare array output. The frame store keeps its nine 16K x 1
blocks, and the read pipeline keeps its length, because the output register
takes the place of the former second stage. Simulation uses a DP16KD model
among the testbench primitives, written for the modes used here only.

The link byte FIFO now has its own crossing in two 2,048 x 9 blocks. Its read
side keeps the empty flag and the incremented pointer in registers for both
outcomes of a read, so no flag feeds its own pointer increment. Entries
arrive two clocks after the read and queue for the unpacker, four at most. The
shared `async_fifo` got the same registered empty flag and precomputed
increment, which removes the same loop from the record FIFO of the capture
engine.

In `capture_pack` the record shift now takes bits 4:2 of the stored count
directly, since emitting a word removes 32 bits and leaves those bits alone.
The emit and take decisions use registered flags (count below 32, below 64,
empty), and the next count and its flags are selected from values formed
ahead. A random comparison against the previous packer (200,000 cycles,
70,838 records) gave identical words, and a wrong constant in the new flags
was caught by it.

The first in-context run then failed `sdram_clk` on the record overflow
count: the Gray decode in `mac_event_counter` was a chain through all 32
bits (nine LUT levels, 8.8 to 9.6 ns). Each bit is now decoded as its own
reduction. The free word count of the capture engine and the room of its word
queue are now formed for both outcomes of an accept or a pop, so the
controller's decision only selects.

The SDRAM memory clock lag was changed from 3.75 ns to 2.81 ns
(`CLKOS_CPHASE` 3, `CLKOS_FPHASE` 4). The I/O timing budget in the
specification shows the margins of both settings.

## Results

Out of context, worst and best of the seeds. "Before" is the result recorded
above (seeds 1 to 4).

| Module | Clock | Target | Before | After (seeds 1, 2) |
|---|---|---|---|---|
| mac_top | core_clk | 100 MHz | 123.1 to 139.0 MHz | 136.7, 140.0 MHz |
| mac_top | eth_clk | 165 MHz | 152.1 to 158.0 MHz | 166.2, 157.3 MHz, seed 2 fails |
| capture_top | core_clk | 100 MHz | 150.8 to 165.6 MHz | 157.6, 156.7 MHz |
| capture_top | sdram_clk | 175 MHz | 118.3 to 125.8 MHz | 128.7, 122.6 MHz, fail |
| capture_top | bus_clk | 67 MHz | 146.0 to 158.5 MHz | 158.1, 158.3 MHz |

| Module | DP16KD | LUT4 | TRELLIS_FF |
|---|---|---|---|
| mac_top | 11 | 1,130 | 940 |
| capture_top | 6 | 1,121 | 1,182 |

The capture engine went through three builds. Seeds 1 and 2 of
`sdram_clk` read 127.2 and 129.1 MHz with the packer fix alone, 115.6 and
123.7 MHz once the word queue room was registered after its adder, and 128.7
and 122.6 MHz with the room formed ahead.

In context, with the targets of the image:

| Clock | Target | Before (seeds 1, 2) | First run | Second run | Final |
|---|---|---|---|---|---|
| sdram_clk | 133.3 MHz | 117.8, 111.8 MHz | 114.1, 104.7 MHz | 123.8, 125.1 MHz | 124.3, 126.7 MHz, fail |
| eth_clk | 125 MHz | 129.4, 124.6 MHz | 139.2, 139.9 MHz | 137.1, 135.9 MHz | 146.1, 149.6 MHz |
| core_clk | 75 MHz | 118.8, 114.7 MHz | 115.0, 114.6 MHz | 115.4, 115.9 MHz | 110.7, 115.5 MHz |
| bus_clk | 50 MHz | 114.5, 122.1 MHz | 122.5, 121.4 MHz | 115.0, 121.9 MHz | 120.3, 112.3 MHz |

The Ethernet clock now meets 125 MHz on both seeds with at least 17 % to
spare. Its
limit, in context and out of context, is the header check of the delineator
(7 LUT levels, 6.7 to 6.9 ns in context), which also keeps seed 2 out of
context below 165 MHz.

The SDRAM clock still misses 133.3 MHz by about 0.5 ns. Two paths of similar
length remain, and neither goes through the packer shift any more:

| Seed | Path | Delay | Logic levels |
|---|---|---|---|
| 1 | read-back FIFO level, read-back request, controller bank register | 8.04 ns | 16 (two carry chains) |
| 2 | word queue room, take decision, packer store | 7.90 ns | 8 |

The first needs the read-back level compare formed a cycle ahead, which
changes how many bursts can be in flight against the 16-word margin of the
read-back FIFO, so it was left for a separate change with its own test. The
second needs the take decision registered, which costs one record of
throughput per emitted word unless the packer holds a second record.

## Not checked

nextpnr reports no hold analysis here, and the crossing delays were not
compared with the bounds of the crossing tables. The SDRAM I/O figures remain
a budget from assumed figures. The core clock figures are those of the
stand-in core. The short-hop LPF was not placed and routed.

# Registered take decision and read-back room

The two SDRAM clock limits named above were removed by registering the
decisions they ended in. Out of context `ooc.sh` was run on `capture_top`
alone (seeds 1 and 2, sdram 175 MHz), and in context the same `triller_top`
build with `constraints/long_hop.lpf` and the stand-in core (seeds 1 and 2).

## Causes and fixes

The take decision of the packer was formed from the held record, the
capture state, the memory room and the word queue room, and then steered all
76 bits of the store. The held record flag, the state condition and the room
for one more record are now formed as they will stand in the next cycle and
registered together as `record_offered`. The take decision is then one LUT of
registered inputs (offer, below 32, below 64, word queue room). The flush flag
of the packer is a register set and cleared with the `CAP_FLUSH` state. The
end of the flush no longer waits on `write_next`, because the word queue
cannot be popped while its count is 0.

The read-back request went through the Gray decode of the FIFO read pointer,
the level subtraction and the compare with 496 in one cycle. The level and
its compare are now registered, so the level seen at an accept is three
clocks old. The specification derives why the 16 words of room still cover
one burst in flight and the next. The write into the read-back FIFO is also
registered, because the full flag and pointer increment inside `async_fifo`
take most of a cycle by themselves.

The testbench now checks every cycle that the registered offer and flush flag
match the state they stand for, that the memory room matches the bits left,
that the word queue is never popped empty and that no read-back word finds
the FIFO full. It also requires the read-back level to reach the threshold
(peak 506 words as seen from the write side). Each check was seen to fail on
a mutated copy under `build/`: the room formed without the take, the
threshold raised to 510 (210 words dropped), the threshold lowered to 412,
the flush flag never set, and a controller that pops on every write beat.

## Results

Out of context, seeds 1 and 2. "Before" is the result of the previous section.

| Clock | Target | Before | After |
|---|---|---|---|
| core_clk | 100 MHz | 157.6, 156.7 MHz | 163.4, 160.3 MHz |
| sdram_clk | 175 MHz | 128.7, 122.6 MHz | 157.9, 164.3 MHz, fail |
| bus_clk | 67 MHz | 158.1, 158.3 MHz | 158.2, 156.0 MHz |

With the packer fix and the registered level alone, `sdram_clk` read 144.6
and 157.2 MHz. capture_top now takes 6 DP16KD, 1,151 LUT4 and 1,228
TRELLIS_FF (before 1,121 and 1,182).

In context, with the targets of the image:

| Clock | Target | Before | After |
|---|---|---|---|
| sdram_clk | 133.3 MHz | 124.3, 126.7 MHz, fail | 142.9, 144.8 MHz |
| eth_clk | 125 MHz | 146.1, 149.6 MHz | 146.7, 150.6 MHz |
| core_clk | 75 MHz | 110.7, 115.5 MHz | 107.9, 109.6 MHz |
| bus_clk | 50 MHz | 120.3, 112.3 MHz | 123.3, 122.1 MHz |

The SDRAM clock now meets 133.3 MHz on both seeds with 0.5 to 0.6 ns to
spare (7 to 9 %). Out of context the limits are the write side of the
read-back FIFO, where `wr_full` feeds the pointer increment inside
`async_fifo` (6.09 ns, seed 2), and the arm decode `pack_restart`, which
clears the packer and loads the capture counters (6.33 ns, seed 1). In
context the limit is the arm decode as well, from the address register of the
register crossing to the capture registers, mostly routing:

    clk-to-q  0.46  0.46 Source shell.regs.crossing[2].xing.held_addr_...Q
    setup     0.00  7.00 Source shell.capture.held_valid_next_..._TRELLIS_FF_CE_1.C
    1.52 ns logic, 5.48 ns routing

Reaching 175 MHz out of context needs a registered full flag on the write
side of `async_fifo` and an arm request registered for one clock. Neither is
done.

## Not checked

The capture path is cycle for cycle as before, which the flag checks above
confirm in the testbench only. The read-back now fills its FIFO up to three
clocks later than before, which the read-back data check covers. The short-hop
LPF was not placed and routed, and nextpnr gives no hold analysis.

# Local resets and registered decodes for the full image

The first routed long-hop image missed both shell clocks on routing across
the die, not on logic depth:

    eth_clk    10.67 ns  crossing[1] dst_addr, mac.mdio_start, MDIO register enables
                         1.29 ns logic, 9.38 ns routing
    sdram_clk  11.72 ns  resets.sdram_reset (101,62), LUT, controller.read_data LSR (98,2)
                         1.02 ns logic, 10.69 ns routing

The net delays of that report show the same pattern behind both: every large
unit of the two domains took its reset from the one flop in `shell_resets`
through a local inverter, and those nets needed 7.4 to 11.3 ns (controller
11.25, packer 8.61, link byte FIFO 8.12, frame store 7.96, delineator 7.70,
MDIO master 7.64, capture engine 7.42, transmitter 7.36). `bus_clk` has its
worst path on a register read decode (11.26 ns, 9.55 ns routing) but passes at
50 MHz with 8.7 ns to spare, so it was left alone.

## Causes and fixes

Each large unit now takes its own copy of the domain reset through a
`reset_sync` in `mac_top` or `capture_top` (link byte FIFO, delineator, frame
store, transmitter, capture engine with the overflow count, packer, SDRAM
controller). The copy asserts with the domain reset and releases two clocks
later, and the placer can put it next to its unit. The answer registers of
both modules, the MAC counters and the MDIO master stay on the domain reset,
so a strobe in the first clock after a reset is still answered. The
controller's `read_data`, the engine's `read_data_held` and the frame, divider
and bit index of the MDIO master lost their reset, because they are loaded
before use.

The MDIO start and the counter clear of the MAC are now registered one clock
after the strobe, so the crossing's address register no longer drives the
enables of about 70 MDIO and 288 counter flops. The command fields are still held
by the crossing at that point, and the MAC still answers two clocks after the
strobe.

Yosys merged equal `reset_sync` copies into one, which an in-context run
showed (two of the three SDRAM copies and two of the four Ethernet copies
were gone). The process in `reset_sync` is now kept. A two-copy test module
gave 4 flip-flops with the old file and 6 with the new one.

PLL A sits at EHXPLL_LR (X124/Y94) and PLL B at EHXPLL_UR (X125/Y4) in the
routed image. Both drive global clock nets, so their corner does not change
the fabric paths above. It was not changed.

## Results

In context (`triller_top`, `constraints/long_hop.lpf`, stand-in core, seeds 1
and 2, `--placer static`). "Before" is the RTL as committed, "interim" the
first version with local resets while Yosys still merged them.

| Clock | Target | Before | Interim | After |
|---|---|---|---|---|
| sdram_clk | 133.3 MHz | 137.6, 129.6 MHz, seed 2 fails | 140.7, 145.7 MHz | 153.4, 142.9 MHz |
| eth_clk | 125 MHz | 157.7, 158.7 MHz | 154.3, 152.8 MHz | 150.3, 156.8 MHz |
| bus_clk | 50 MHz | 116.1, 118.2 MHz | 118.7, 116.8 MHz | 110.5, 115.5 MHz |
| core_clk | 75 MHz | 115.9, 108.8 MHz | | 117.4, 115.1 MHz |

Before, the worst `sdram_clk` path on seed 1 was the domain reset into the
I/O registers of the DQ pins (7.27 ns, 6.50 ns routing). The domain reset net
drove 794 loads in the SDRAM domain and 863 in the Ethernet domain. After the
change it drives 41 and 414, and the longest reset net of either domain fell
from 7.1 ns to 4.1 ns. The limits are now logic paths: the arm decode into
the capture engine (6.5 and 7.0 ns), the frame store pointer into the
transmitter enable (6.4 and 6.7 ns) and the host address into the read-back
window (8.7 and 9.1 ns against 20 ns). The stand-in core leaves the shell far
more room than the full image, so the size of the gain in the full image is
not known from these runs.

The synthesis grew by 34 flip-flops (4,680 to 4,714) and shrank by 32 LUT4
(3,767 to 3,735).

## Not checked

The full image was not placed and routed again, so the routed figures of the
first long-hop image are not replaced by this run. The short-hop LPF was not
run. The arm decode of the capture engine is still combinational from the
crossing's address register; registering it moves the error answer against
the capture state and needs its own test. `make lint-long` on the working tree
fails on a warning in `rx_core.sv` that comes from core changes in progress.
With the committed core files and these shell files both lint targets are
clean.
