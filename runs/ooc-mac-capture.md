# Out-of-context timing of mac_top and capture_top

`tb/unit_macsdram/ooc.sh` synthesizes each module alone with Yosys
(`read_slang`, `synth_ecp5`) and places and routes it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1`.
Each clock is constrained about a third above its own frequency: core 100 MHz,
eth 165 MHz, sdram 175 MHz, bus 67 MHz. Out of context the ODDRX1F cells are
replaced by a fabric stand-in, the tristate pins become logic and the I/O
register attribute is dropped, because there are no pads.

Only seed 1 was run. Both modules miss their fast clock.

## Results

| Module | Clock | Target | First run | Last run |
|---|---|---|---|---|
| mac_top | core_clk | 100 MHz | 90.48 MHz, fail | 137.06 MHz, pass |
| mac_top | eth_clk | 165 MHz | 69.74 MHz, fail | 102.64 MHz, fail |
| capture_top | core_clk | 100 MHz | | 150.51 MHz, pass |
| capture_top | sdram_clk | 175 MHz | | 88.11 MHz, fail |
| capture_top | bus_clk | 67 MHz | | 128.72 MHz, pass |

| Module | DP16KD | Budget | LUT4 | Estimate | TRELLIS_FF |
|---|---|---|---|---|---|
| mac_top | 16 | 32 | 2,419 | 2,500 | 2,301 |
| capture_top | 6 | 32 | 1,326 | 3,500 | 1,049 |

The payload FIFO (32,768 x 9 bit) maps to 16 DP16KD. The record FIFO
(2,048 x 44 bit) and the read-back FIFO (512 x 32 bit) take the six of
capture_top.

## Causes and fixes

In the first mac_top run the Ethernet register read was the critical path.
It decoded a 32-bit Gray count in a chain of XORs, selected one of seven
counters and subtracted its base in one cycle:

    Info: Max frequency for clock  'eth_clk': 69.74 MHz (FAIL at 165.02 MHz)
    Info: Max frequency for clock 'core_clk': 90.48 MHz (FAIL at 100.00 MHz)

The decoded count is now registered in `mac_event_counter`, the read takes
one more cycle (answer two cycles after the strobe), and the write side of the
payload FIFO registers its decoded copy of the read pointer. The core clock
then passes with margin.

The Ethernet clock is now limited by the payload FIFO read. The path runs from
a DP16KD data output through the 16-way block select in LUTs to the next
register:

    Source fifo.memory.0.7.DOB4
    Sink   fifo.stage2_word_TRELLIS_FF_Q_4.DI

This is not fixed. Candidates are the EBR output register with the select
moved behind it, or a 1-bit-wide organisation that needs no select.

The SDRAM clock of capture_top is limited by the combinational request path:
the word count of the write queue, the row compare in the controller, the
accept and the queue pop form one cycle. This is not fixed. The request and
its address must be registered before the controller compares the row.

## Not checked

Other seeds were not run. The packing of the SDRAM registers into I/O cells
was not confirmed. A run of capture_top with pads but without a pin file
stopped with `IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used
with pin-constrained PIO`, which shows that nextpnr takes the `syn_useioff`
registers for I/O cells, but the packing needs a run with the pin file.
