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
