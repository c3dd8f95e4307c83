Shell
-----

The shell (``rx_shell``) holds every pin of the device, both PLLs, the reset
and clock supervision, the ADC capture and I/Q correction, the QSPI host port
with the register bus, the MAC and the capture engine. It has no variant
parameter. The same netlist is used in both images, so every threshold that
depends on the ADC rate is either a register or works at 50 MHz and at
100 MHz. ``triller_top`` contains ``rx_shell`` and ``rx_core`` and passes
``SHORT_HOP`` to the core only.

Clocks
~~~~~~

Both PLLs take ``ref_clk`` (25 MHz on URC_GPLL0T_IN) and feed back from CLKOP.

===  ======  =====================  ======  ===  ======  ======  ==========
PLL  Output  Net                    MHz     DIV  CPHASE  FPHASE  Phase
===  ======  =====================  ======  ===  ======  ======  ==========
A    CLKOP   ``core_clk``           75      10   5       0       0
A    CLKOS   ``eth_clk``            125     6    5       0       0
A    CLKOS2  ``eth_clk90``          125     6    6       4       90 degrees
A    CLKOS3  ``bus_clk``            50      15   5       0       0
B    CLKOP   ``sdram_clk``          133.33  4    2       0       0
B    CLKOS   ``sdram_clk_shifted``  133.33  4    3       4       135 degrees
===  ======  =====================  ======  ===  ======  ======  ==========

PLL A runs its VCO at 750 MHz (CLKI_DIV 1, CLKFB_DIV 3) and PLL B at
533.33 MHz (CLKI_DIV 3, CLKFB_DIV 16). A phase step is one VCO period for
CPHASE and an eighth of it for FPHASE, counted from the CLKOP setting, so
CLKOS2 of PLL A lags by 1.5 VCO periods (2 ns) and CLKOS of PLL B by 1.5 VCO
periods (2.81 ns). The ADC clocks come from the DCO pairs (PCLKT6_0 and
PCLKT3_0) and are unrelated to the PLL clocks and to each other. ``qspi_sck``
runs only inside host transactions.

Resets
~~~~~~

Every domain has its own reset, asserted asynchronously and released two
clock edges after its source clears (``reset_sync``). The sources are
registered on ``ref_clk``, so a reset reaches its domain within three
``ref_clk`` cycles plus the synchronizers in the domain.

==========  ============================================================
Domain      The reset is held while
==========  ============================================================
ref         the power-on counter runs (256 ``ref_clk`` cycles)
core        ``reset_n`` is low, PLL A is not locked, or ``SOFT_RESET.CORE`` is set
eth         ``reset_n`` is low, PLL A is not locked, or ``SOFT_RESET.ETH`` is set
            and the frame on RGMII has ended (see below)
bus         ``reset_n`` is low, PLL A is not locked, or for 64 ``ref_clk`` cycles
            after a write of ``SOFT_RESET.BUS``
sdram       ``reset_n`` is low, PLL B is not locked, or ``SOFT_RESET.SDRAM`` is set
adc0, adc1  ``reset_n`` is low, ``SOFT_RESET.ADCn`` is set, or the clock
            monitor holds the domain
qspi        CS# is high
==========  ============================================================

A PLL counts as locked after its LOCK output has been high for 1,024
consecutive ``ref_clk`` cycles (41 us), and as unlocked as soon as LOCK is
seen low. Each domain waits only for the PLL that clocks it, so a lock loss
of PLL B leaves the core, Ethernet and the host port running.

The flags for a PLL lock loss and an ADC clock loss are sticky in the
``ref_clk`` domain. Only power-on and a write of 1 to the flag in ``FLAGS``
clear them, never ``reset_n`` or a domain reset. A loss in the same
``ref_clk`` cycle as its clear is kept. An ADC clock loss is flagged only
while the bus domain runs, because the monitors restart with it.

Each side of a crossing is reset by its own domain and cleared on its own
clock edges while the other domain is in reset, so both sides are flushed
together and no logic sees a reset of another domain between two edges of its
own clock. The clock and reset plan gives the rule and the crossings that
differ from it, among them the ADC activity counters, which are cleared only
at power-on, and the host port, which keeps its request state over a bus
reset (see below).

The table says what a reset of one domain alone does, seen from outside.

======  =================================================================
Reset   Effect
======  =================================================================
core    The core restarts. Both ADC FIFOs and I/Q pipelines are flushed on
        both sides and ``chain_fault`` is raised until the reset ends.
        Host accesses to 0x100 to 0x1FF end at once with the error status.
        ``CORE_STATUS`` reads 0. The MAC and capture engine follow their own
        rules for a core reset.
eth     The MAC transmit side restarts after the frame on the wire. Accesses
        to 0x200 to 0x27F end with the error status. Nothing else changes.
sdram   The SDRAM controller restarts. Accesses to 0x280 to 0x2FF except
        0x2C1 end with the error status. Nothing else changes.
bus     Every shell register returns to its reset value, which also releases
        all soft resets and loads the default I/Q coefficients into both
        chains. The clock monitors restart and hold both ADC domains until
        their clocks have run for ``MONITOR_STABLE`` again, so both chains
        report a fault meanwhile. A host request in flight ends with the
        error status. The flags in ``ref_clk`` are kept.
adcN    Chain N restarts. Its FIFO is flushed on both sides and
        ``chain_fault[N]`` is raised until the reset ends. Its activity
        counter keeps running.
qspi    CS# high clears the host port's command state only.
======  =================================================================

A soft Ethernet reset waits for the end of the frame on RGMII, because a cut
frame reaches the link partner as a runt with a bad FCS, and the wait costs
at most one frame. When ``SOFT_RESET.ETH`` is set, the MAC starts no new
frame and reports idle once the frame in progress and its gap have been
sent. Only then is the domain reset. The wait is at most 16.2 us (a
2,000-byte frame with preamble and gap) plus a few ``ref_clk`` cycles.
Until the reset starts, the domain runs normally, its registers answer and
``RESET_STATUS`` shows it out of reset. A request is kept until it has been
served, so a bit cleared before the frame ends still resets the domain once.
A low ``reset_n`` and a lock loss of PLL A cannot wait for the frame,
because they take the clock or the whole shell, so they cut the frame on the
wire.

After power-on or the end of ``reset_n`` you must wait 20 us before the first
host transaction, so that the power-on reset of the host port has ended. Then
poll ``ID`` until it reads correctly with the done bit set. This covers the
PLL lock time, which the simulation model shortens. After a write of
``SOFT_RESET.BUS`` you must wait 5 us. An access to another domain that is in
reset is refused with the error status, so you can poll ``RESET_STATUS`` or
simply retry.

ADC capture
~~~~~~~~~~~

Each ADC sends one complex sample per DCO cycle on 12 LVDS pairs. Pairs 0 to
5 carry I and pairs 6 to 11 carry Q. Every pair goes through an IDDRX1F on
the DCO clock. Pair n of a channel carries bit 2n+1 of a sample to the rising
DCO edge and bit 2n to the following falling edge.

The ADC must place each DCO edge in the middle of its bit. The DCO reaches
the IDDRX1F cells through the primary clock network, and the data pins have
no such path, so every pair passes a DELAYG of 116 taps (about 2.9 ns) in its
I/O cell first. The same delay serves the 5 ns bit of the short-hop image and
the 10 ns bit of the long-hop image. The external interface timing section
derives the value, and the simulation models pass the data through at once,
because the testbenches leave out the clock network as well.

=========  ============  =============
Pair       Rising edge   Falling edge
=========  ============  =============
0 (6)      I1 (Q1)       I0 (Q0)
1 (7)      I3 (Q3)       I2 (Q2)
2 (8)      I5 (Q5)       I4 (Q4)
3 (9)      I7 (Q7)       I6 (Q6)
4 (10)     I9 (Q9)       I8 (Q8)
5 (11)     I11 (Q11)     I10 (Q10)
=========  ============  =============

The capture packs two consecutive samples into one word ``{q1,i1,q0,i0}``
(sample 0 first in time) and writes it into a 512-word FIFO on the ADC
clock. The first sample after a reset of the chain is sample 0 of the first
word. The FIFO is written at 25 or 50 Mword/s and read at up to 75 Mword/s,
so it stays nearly empty in normal operation. A word that finds the FIFO full
is dropped and sets the overflow bit in ``ADCn_CLOCK``.

I/Q correction
~~~~~~~~~~~~~~

The core side corrects both samples of a word in one clock with these
register values (two's complement, ``dc_i`` and ``dc_q`` 12 bit, ``gain_q``
and ``phase_q`` 16 bit):

.. code-block:: text

   di = i - dc_i                                   (13 bit, exact)
   dq = q - dc_q                                   (13 bit, exact)
   I' = sat12(di)
   Q' = sat12((gain_q * dq + phase_q * di + 8192) >> 14)

The shift is arithmetic, so the rounding is half up as in the data path
formats. ``gain_q`` is 16384 (1.0) and the other values 0 after reset, which
passes the samples through unchanged. The four products of a word take four
multipliers per chain. The output has three pipeline stages and stalls as a
whole when ``chain_ready`` is low.

The coefficients change as a set. A write to an I/Q register only stores the
value, and a write to ``IQ_COMMIT`` hands the stored values of the chains it
names to the correction as one bundle, with one toggle through a two-flop
synchronizer. The core side copies the whole bundle in one clock, and the
first pipeline stage takes the multiplier coefficients together with the DC
values, so every word is corrected with one set, old or new. The new set
applies to every word that the correction takes from the FIFO from the fifth
core clock edge after the bus clock edge of the commit. The bundle is held
stable for the copy, because the copy ends within five core clocks (67 ns)
and the next host transaction, which is the only thing that can change the
bundle, starts at least 400 ns later. A reset of the bus domain loads the
defaults into both the stored and the committed values, and a reset of the
core or of a chain loads the committed values again.

ADC clock monitor
~~~~~~~~~~~~~~~~~

A 3-bit counter on each DCO clock toggles an activity bit every 8 cycles.
It is cleared only at power-on, so it restarts by itself when the clock
returns while its domain is held in reset. The monitor in ``bus_clk`` sees an
edge of this bit every 160 ns at 50 MHz and every 80 ns at 100 MHz.

When no edge has been seen for ``MONITOR_STOP`` bus cycles (default 100,
2 us), the clock is declared stopped. The monitor then holds the ADC domain in
reset, which flushes both sides of the chain's FIFO and raises
``chain_fault``. When the clock has run for ``MONITOR_STABLE`` bus cycles
(default 1,000, 20 us) without such a gap, the domain is released. Both
defaults work at either ADC rate. The loss is reported within 2 us plus a few
``ref_clk`` cycles, and the release costs 20 us of the 5 ms that the core has
to regain frame lock. ``ADCn_CLOCK.RATE`` counts activity edges in 16,384 bus
cycles, so the ADC clock is ``RATE`` x 24.414 kHz (2,048 at 50 MHz).

A dropout of a few DCO cycles is shorter than ``MONITOR_STOP`` and is not
seen here. The core handles it through loss of frame lock.

Host port
~~~~~~~~~

The host port is an SPI slave in mode 0 with single and quad transfers. Data
is sampled on the rising SCK edge and driven on the falling edge, most
significant bit first. The opcode is always sent on IO0. In quad mode the
address, data and reply use IO3 to IO0, with IO3 carrying the most
significant bit of each nibble.

======  ===========  ================================================================
Opcode  Name         Sequence after the opcode
======  ===========  ================================================================
0x02    write        16-bit address, 32-bit data, single
0x32    write quad   16-bit address, 32-bit data, quad
0x0B    read         16-bit address, 24 dummy cycles, 32-bit data and status byte on IO1
0xEB    read quad    16-bit address, 24 dummy cycles, 32-bit data and status byte, quad
0x05    result       32-bit data and status byte of the last request on IO1, no new request
======  ===========  ================================================================

Any other opcode is ignored until CS# rises. The status byte is
``{4'hA, 0, dropped, error, done}``. The constant upper nibble lets you tell a
live port from a floating bus. ``done`` is set when the last accepted request
has been answered, and ``error`` when it was refused (read data 0xDEADDEAD).
``dropped`` is set when the request of this transaction was not accepted
because the previous one was still open. You then repeat the transaction.

Twenty-four dummy cycles cover the slowest read at 50 MHz SCK. From the last
address edge a read takes at most 240 ns in the bus domain (request
synchronizer, dispatch, answer synchronizer and return), 120 ns in the core
domain (synchronizer, strobe, four-cycle answer, toggle) and three SCK cycles
(60 ns) to bring the answer back, 420 ns in all against 480 ns of dummy
cycles. The Ethernet and SDRAM domains are faster. A register that answers
later than its limit shows ``done`` low, and you fetch the result with opcode
0x05. The bus answers with the error status when a register crossing has not
answered within 32 bus cycles.

CS# clears the opcode, bit counter and shift registers asynchronously, so
the port needs no clock to recover and the first edge of every transaction is
the first opcode bit. The request toggle, address, data and write flag are
kept in holding registers that CS# does not clear, until the bus domain
acknowledges them. A write whose last data bit arrives on the final SCK edge
therefore completes even if CS# rises at once. While the bus domain is in
reset, every request is acknowledged with the error status, so no request
is left open and none is replayed when the reset ends.

==============================================================  =========
Host timing at 50 MHz SCK                                       Minimum
==============================================================  =========
CS# low to the first rising SCK edge                            10 ns
last rising SCK edge to CS# high                                10 ns
CS# high between transactions                                   20 ns
CS# high between a core, MAC or capture write and a quad read   160 ns
==============================================================  =========

A quad read makes its request at its 12th rising SCK edge, and it sees the
answer to the previous request through a two-flop synchronizer clocked by
SCK. That answer must therefore arrive before the 10th rising edge, 180 ns
after the first. A write through a register crossing is answered at most
360 ns after its last edge (the bus and core figures of the read budget
above). Hold, CS# high time and setup must cover the remaining 180 ns, which
gives the 160 ns in the table. A quad read that starts earlier may be
dropped, and you then repeat it. A single read or a write makes its request
late enough to follow a write at the minimum times. The output delay from
the falling SCK edge has not been measured, and above 25 MHz the host should
sample read data late in the cycle.

Register bus
~~~~~~~~~~~~

The bus runs on ``bus_clk`` and serves one access at a time. Word addresses
0x000 to 0x0FF are the shell registers and answer in two cycles. The core,
MAC and capture ranges go through their crossings. An access to a range whose
crossing has either side in reset ends at once with the error status and read
data 0xDEADDEAD, and so does an access while the crossing still waits for the
answer to a timed-out access. Addresses from 0x300 read as zero and ignore
writes.

The bus takes a domain as out of reset four bus cycles after the domain's
reset ends, because the crossing reset and its status copy each pass two
flops in ``bus_clk``. An access accepted in the first bus cycle after that
reaches the domain's port after the two-flop request synchronizer of the
crossing, whose destination side has left reset by then. A domain therefore
never sees a strobe in its first cycles out of reset, and the first access
that you can make is the one that the bus accepts in that first cycle.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing of the shell's own logic is listed here. The MAC and capture
crossings are listed in their own section. Since nextpnr does not honour
false paths, each routed path between the domains must stay below the bound,
which is one period of the faster clock for a synchronizer input and one
period of the destination clock for data held stable by a handshake.

====================  ====================================  ============================  ==========
From, to              Signals                               Mechanism                     Bound (ns)
====================  ====================================  ============================  ==========
adcN, core            FIFO pointers, words                  Gray pointers, FIFO RAM       10
core, adcN            FIFO read pointer                     Gray pointer                  10
adcN, bus             activity bit                          two-flop synchronizer         10
bus, core             I/Q coefficients                      toggle, values held stable    13.3
bus, core/eth/sdram   register request, address, data       toggle, values held stable    7.5
core/eth/sdram, bus   register answer, read data            toggle, values held stable    20
core, bus             core status, irq, chain reset status  two-flop synchronizers        13.3
eth, bus              Ethernet reset status                 two-flop synchronizer         8
sdram, bus            SDRAM reset status                    two-flop synchronizer         7.5
ref, bus              flags, PLL lock                       two-flop synchronizers        20
bus, ref              soft resets, monitor holds, clear     synchronizers, toggle         20
ref, eth              Ethernet soft reset request           two-flop synchronizer         8
qspi_sck, bus         host request, address, data           toggle, values held stable    20
bus, qspi_sck         answer toggle, result data            synchronizer, held stable     20
any, each domain      resets                                ``reset_sync``                one period
====================  ====================================  ============================  ==========


Common primitives
~~~~~~~~~~~~~~~~~

The modules in ``rtl/common`` are used for every clock crossing of the shell.
You use them in the same way in your own units.

``sync_bits`` is a plain flop chain for single bits and for buses whose bits
are independent or change one at a time (Gray counts, quasi-static levels).

=============  =====  ====  ===================================================
Port           Width  Dir   Meaning
=============  =====  ====  ===================================================
``clk``        1      in    destination clock
``rst_n``      1      in    asynchronous reset, loads ``RESET_VALUE``
``d``          WIDTH  in    signal from the source domain
``q``          WIDTH  out   synchronized signal, ``STAGES`` clocks later
=============  =====  ====  ===================================================

Parameters are ``WIDTH`` (1), ``STAGES`` (2) and ``RESET_VALUE`` (0).

``reset_sync`` makes a domain reset from an asynchronous source. The output
is asserted at once when ``arst_n`` falls and is released on the second rising
edge of ``clk`` after ``arst_n`` rises. The output is released only while the
clock runs, so a domain whose clock has stopped stays in reset. Its flops are
kept, so copies with the same source are never merged. You can therefore give
a large unit its own copy of a domain reset, and the placer puts it next to
the unit instead of routing one reset net across the die.

=============  =====  ====  ===================================================
Port           Width  Dir   Meaning
=============  =====  ====  ===================================================
``clk``        1      in    domain clock
``arst_n``     1      in    asynchronous reset source, active low
``rst_n``      1      out   domain reset, asynchronous assert, synchronous release
=============  =====  ====  ===================================================

``async_fifo`` is a dual-clock FIFO with Gray-coded pointers. ``DEPTH`` must
be a power of two, at least 4. The read side shows the oldest word ahead of
the read, so ``rd_data`` is valid whenever ``rd_empty`` is low and ``rd_en``
takes it. A write while full and a read while empty are ignored. The empty
flag is a register, so a word becomes visible three read clocks after the
write pointer that counts it changes. The memory is inferred as block RAM
(512 x 48 bit takes two EBR).

===============  ==========  ====  ============================================
Port             Width       Dir   Meaning
===============  ==========  ====  ============================================
``wr_clk``       1           in    write clock
``wr_rst_n``     1           in    write domain reset
``wr_clear``     1           in    empty the write side at this edge
``wr_en``        1           in    write ``wr_data`` when not full
``wr_data``      WIDTH       in    word to write
``wr_full``      1           out   no room, from the write side's view
``wr_level``     log2(D)+1   out   words stored, from the write side's view
``rd_clk``       1           in    read clock
``rd_rst_n``     1           in    read domain reset
``rd_clear``     1           in    empty the read side at this edge
``rd_en``        1           in    take ``rd_data`` when not empty
``rd_data``      WIDTH       out   oldest word, valid when ``rd_empty`` is low
``rd_empty``     1           out   no word, from the read side's view
``rd_level``     log2(D)+1   out   words stored, from the read side's view
===============  ==========  ====  ============================================

Both sides of a FIFO must be emptied together. Each side takes its own
domain reset, and the other domain's reset, synchronized as a level, drives
its clear. Logic that reads a side takes the same level:

.. code-block:: systemverilog

   reset_sync wr_reset (.clk(wr_clk), .arst_n(a_rst_n), .rst_n(wr_rst_n));
   reset_sync rd_reset (.clk(rd_clk), .arst_n(b_rst_n), .rst_n(rd_rst_n));
   sync_bits b_level (.clk(wr_clk), .rst_n(wr_rst_n), .d(b_rst_n), .q(b_up_at_wr));
   sync_bits a_level (.clk(rd_clk), .rst_n(rd_rst_n), .d(a_rst_n), .q(a_up_at_rd));
   // wr_clear = !b_up_at_wr, rd_clear = !a_up_at_rd

``reg_crossing`` carries one register access at a time from a source domain
to a destination domain with request and answer toggles. Address, write data
and write flag are held in source registers from the request until the
answer, and the read data and error bit are held in destination registers,
so only the toggles pass through synchronizers. Each side takes its own
domain reset, and the crossing synchronizes both resets into both clocks, so
each reset input must come from a ``reset_sync``. The toggles and the values
they carry have no reset. While either domain is in reset, both sides drop
the access in flight, and the source side then never raises ``src_done`` for
it, so the caller must watch the reset (``shell_regs`` does this and answers
with an error).

================  ==========  ====  ===========================================
Port              Width       Dir   Meaning
================  ==========  ====  ===========================================
``src_clk``       1           in    source clock
``src_rst_n``     1           in    source domain reset
``src_start``     1           in    start an access, taken when ``src_busy`` is low
``src_write``     1           in    1 for a write, 0 for a read
``src_addr``      ADDR_WIDTH  in    word address
``src_wdata``     DATA_WIDTH  in    write data
``src_busy``      1           out   an access is in flight
``src_done``      1           out   one-cycle strobe, the access has ended
``src_error``     1           out   error bit of the answer, valid with ``src_done``
``src_rdata``     DATA_WIDTH  out   read data, valid with ``src_done``
``dst_clk``       1           in    destination clock
``dst_rst_n``     1           in    destination domain reset
``dst_wr``        1           out   one-cycle write strobe
``dst_rd``        1           out   one-cycle read strobe
``dst_addr``      ADDR_WIDTH  out   word address, held until the next strobe
``dst_wdata``     DATA_WIDTH  out   write data, held until the next strobe
``dst_ack``       1           in    answer, one cycle, any number of cycles after the strobe
``dst_error``     1           in    the access is refused, valid with ``dst_ack``
``dst_rdata``     DATA_WIDTH  in    read data, valid with ``dst_ack``
================  ==========  ====  ===========================================

Register ports of the shell units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bus reaches the core, the Ethernet domain and the SDRAM domain
through one ``reg_crossing`` each. The core port is ``creg_*`` of the
shell-to-core interface. The MAC (``mac_top``, word addresses 0x200 to 0x27F)
and the capture engine (``capture_top``, 0x280 to 0x2FF) get an ``xreg_*``
port in their own clock domain, ``eth_clk`` and ``sdram_clk``. The read-back
data register of the capture engine (0x2C1) is the one exception. It is served
in the bus domain on the ``breg_*`` port of ``capture_top`` and answers within
one cycle.

===============  =====  ====  =================================================
Port             Width  Dir   Meaning
===============  =====  ====  =================================================
``xreg_wr``      1      in    one-cycle write strobe
``xreg_rd``      1      in    one-cycle read strobe
``xreg_addr``    7      in    word address within the unit's range
``xreg_wdata``   32     in    write data
``xreg_ack``     1      out   one-cycle answer, at most 8 cycles after the strobe
``xreg_error``   1      out   the access is refused, valid with ``xreg_ack``
``xreg_rdata``   32     out   read data, valid with ``xreg_ack``
===============  =====  ====  =================================================

Every strobe must be answered exactly once. A unit that answers late makes
the host read time out (see the host port section).

Floorplan
~~~~~~~~~

The shell is placed in five fixed regions next to its banks, and every shell
cell sits on the same BEL in both images, so one board qualification covers
both products. The core is placed around and inside the regions, in every
BEL that the shell leaves empty; only the fast stage of the short-hop phase
tracker keeps to a core region of its own (``constraints/core_regions.csv``,
described in the floorplan document). Coordinates are nextpnr tiles, with
x from the left edge (0) to the right edge (126) and y from the top edge (0)
to the bottom edge (95). Both corners are included.

======  ==========  ========  =====  ========================================  =========  =====  ===
Region  x           y         Bank   Contents                                  LUT sites  EBR    MUL
======  ==========  ========  =====  ========================================  =========  =====  ===
adc0    2 to 25     44 to 93  6      chain 0 (capture, FIFO, I/Q correction,   8,832      30     10
                                     clock monitor), ADC 0 domain resets
adc1    101 to 124  44 to 93  3      chain 1, ADC 1 domain resets              8,832      27     9
mac     2 to 35     2 to 24   7      ``mac_top``, Ethernet side of the         5,712      15     15
                                     register crossing and of the resets
sdram   36 to 98    2 to 24   0, 1   ``capture_top``, SDRAM side of the        10,584     27     27
                                     register crossing and of the resets
host    99 to 124   2 to 42   2      host port, register bus, clocks, the      7,904      10     20
                                     other resets
======  ==========  ========  =====  ========================================  =========  =====  ===

The picture shows the routed long-hop image, one dot per cell. The MAC
(magenta) sits at the upper left, the capture engine and SDRAM controller
(cyan) along the top, the host port and register bus (yellow green) at the
upper right, and the two ADC chains (red) at the left and right edges. The
core fills the rest.

.. image:: ../runs/img/shell-floorplan-long.png

Each region follows the pins of its bank along the die edge. The ADC pins of
banks 6 and 3 span y 47 to 92, so the ADC regions cover that height and
reach 24 columns in, which takes in three block RAM rows (y 46, 70 and 82)
and the multiplier row at y 58. The SDRAM pins span x 6 to 119 along the top
edge. The MAC region covers the bank 7 pins (y 14 to 20) at the upper left,
the host region the bank 2 pins (y 11 to 44) at the upper right, and the
SDRAM region the top edge between them. The three top regions reach down to
the first block RAM row (y 22), which holds the 11 blocks of the payload path
and the 6 of the capture path. Every region holds at least three times the
LUTs of its units, so the placer can keep the core's connections short.

The regions are listed in ``constraints/shell_regions.csv``. A cell takes
the region of its longest matching name prefix. An entry of the form
``prefix@clock`` matches only the flops of that clock and the LUTs that feed
them. This puts the destination side of the Ethernet and SDRAM register
crossings, and the Ethernet and SDRAM parts of the reset block, next to their
units, because their nets otherwise cross the die within one fast clock.
Cells that the packer joins into one slice cluster share one region. Where
the cells of a cluster belong to two regions (two LUT and flop pairs, where a
LUT of the ADC clock monitor feeds a synchronizer of the reset block), the
cluster is left free.

The shell placement is kept in ``constraints/shell_placement.txt``, which
``make shell-placement`` generates. It builds a shell-only image, the shell
netlist joined with a registered stand-in for ``rx_core``, places and routes
it in the regions with the short-hop constraints (the faster ADC clocks), and
writes the BEL of every shell cell. Carry cells that the packer adds are
named after the nearest named cell of their chain. Every place and route of
an image runs ``scripts/shell_floorplan.py`` before placement, which
constrains the shell cells to their regions and fixes each of them to its
BEL in the placement file. A shell cell without an entry, or an entry without
a cell, stops the run, so you must run ``make shell-placement`` again after
every change of the shell. The core netlist does not enter the placement file.

The packer puts a LUT into the slice of a flop that it feeds through DI.
Three such pairings are not the same in both images, and the script and the
placement file handle each of them.

* A LUT that feeds several flops is paired with one of them, and the choice
  can differ between images. Where the placement file puts the paired flop
  into another slice than its LUT, the script feeds the flop through its M
  input, which general routing reaches.
* Each constant LUT is paired with one flop that has a constant input, and
  the packer picks a different flop in each image. ``make shell-placement``
  therefore moves every shell flop with a constant input to a tile of its
  region that holds no other shell cell, and the script places the constant
  LUT beside whichever flop it is paired with.
* A core output that comes from a LUT and is sampled by a shell flop joins
  that flop's slice. The stand-in core drives every output from a LUT, so the
  placement file leaves those LUT sites free, and the script places the core
  LUT there. The core's status outputs are such LUTs today.

The opposite pairing has no fix: a shell LUT that feeds a core flop through
DI would need the core flop in the shell LUT's fixed slice, which the
placement file cannot reserve. A shell signal that reaches a core flop
directly therefore leaves the shell from a flop, and the
``check-floorplan`` stages of ``make test`` run this pre-placement on both
packed images to find such a pair before a layout run.

``make check-shell-placement``, part of ``make release``, compares the shell
cells of every routed image with the placement file, and the two images of
the committed seed with each other. It fails when any shell cell is missing,
added or on another BEL.
