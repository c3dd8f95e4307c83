MAC and capture engine
----------------------

The shell carries two data paths of its own besides the ADC capture. The
payload path takes the link byte stream from the core, delineates the
customer's Ethernet frames, checks each frame's FCS, stores good frames whole
and sends them on RGMII. The capture path takes the core's 44-bit capture
records, packs them into 32-bit words and writes them into the SDR SDRAM,
from where you read them back through a register window.

Two modules hold these paths, and ``rx_shell`` instantiates both:

=================  =======================  =====================================
Module             Domains                  Contents
=================  =======================  =====================================
``mac_top``        core, eth                link byte FIFO, delineation, FCS check,
                                            frame store, MAC transmit, RGMII, MDIO,
                                            MAC registers
``capture_top``    core, sdram, bus         capture FIFO, packer, SDRAM
                                            controller, read-back FIFO, capture
                                            registers
=================  =======================  =====================================

Every reset input is asynchronous in assertion and synchronous in release in
its own domain, as delivered by ``reset_sync``. Inside both modules the
larger units (link byte FIFO, delineator, frame store, transmitter, capture
engine, packer, SDRAM controller) take their own copy of the domain reset
through a further ``reset_sync``, so that the placer can put each copy next to
its unit. A domain reset still asserts at once, and these units leave it two
clocks after the reset input. The register answer logic of both modules, the
MAC counters and the MDIO master take the reset input directly, so a strobe in
the first clock after a reset is answered. In those two clocks the SDRAM
controller is not ready, so an arm or a read-back start is refused and a
stop has nothing to end.

``mac_top`` ports
~~~~~~~~~~~~~~~~~

====================  =====  =====  ======  ==========================================
Port                  Width  Dir    Domain  Meaning
====================  =====  =====  ======  ==========================================
``core_clk``          1      in     core    75 MHz
``core_rst_n``        1      in     core    core domain reset
``pay_valid``         1      in     core    one or two link bytes available
``pay_data``          16     in     core    link bytes, the earlier one in bits 7:0
``pay_pair``          1      in     core    both bytes are valid, else only bits 7:0
``pay_break``         1      in     core    byte stream discontinuous before the
                                            next byte
``pay_ready``         1      out    core    the shell takes the transfer in this
                                            cycle when ``pay_valid`` is high
``eth_clk``           1      in     eth     125 MHz
``eth_clk90``         1      in     eth     125 MHz, 90 degrees after ``eth_clk``
``eth_rst_n``         1      in     eth     Ethernet domain reset
``reset_request``     1      in     eth     a soft reset waits, start no new frame
``reset_ready``       1      out    eth     no frame on the wire while a reset is
                                            requested
``rgmii_txc``         1      out    eth     transmit clock, from an ODDRX1F on
                                            ``eth_clk90``
``rgmii_txd``         4      out    eth     transmit data, ODDRX1F on ``eth_clk``,
                                            bits 3:0 on the rising edge and 7:4 on
                                            the falling edge
``rgmii_tx_ctl``      1      out    eth     TX_EN on the rising edge, TX_EN xor
                                            TX_ER on the falling edge, ODDRX1F
``phy_mdc``           1      out    eth     MDIO clock, 2.5 MHz at most
``phy_mdio``          1      inout  eth     MDIO data, released for the PHY's bits
``phy_rst_n``         1      out    eth     PHY reset, from a register bit
``xreg_wr``           1      in     eth     register write strobe, one cycle
``xreg_rd``           1      in     eth     register read strobe, one cycle
``xreg_addr``         7      in     eth     word address within 0x200 to 0x27F
``xreg_wdata``        32     in     eth     write data
``xreg_ack``          1      out    eth     one-cycle answer, 2 cycles after the
                                            strobe
``xreg_error``        1      out    eth     valid with ``xreg_ack``, the access was
                                            refused
``xreg_rdata``        32     out    eth     read data, valid with ``xreg_ack``
====================  =====  =====  ======  ==========================================

``capture_top`` ports
~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ======  =======================================
Port                     Width  Dir    Domain  Meaning
=======================  =====  =====  ======  =======================================
``core_clk``             1      in     core    75 MHz
``core_rst_n``           1      in     core    core domain reset
``cap_valid``            1      in     core    capture record available
``cap_record``           44     in     core    capture record
``sdram_clk``            1      in     sdram   133.33 MHz controller clock (PLL B)
``sdram_clk_shifted``    1      in     sdram   133.33 MHz, phase-shifted copy for the
                                               memory clock pin
``sdram_rst_n``          1      in     sdram   SDRAM domain reset
``sdram_ck``             1      out    sdram   memory clock pin, ODDRX1F on
                                               ``sdram_clk_shifted``
``sdram_cke``            1      out    sdram   clock enable
``sdram_cs_n``           1      out    sdram   chip select
``sdram_ras_n``          1      out    sdram   row address strobe
``sdram_cas_n``          1      out    sdram   column address strobe
``sdram_we_n``           1      out    sdram   write enable
``sdram_ba``             2      out    sdram   bank address
``sdram_a``              13     out    sdram   row or column address
``sdram_dqm``            4      out    sdram   byte masks
``sdram_dq``             32     inout  sdram   data, driven only during writes
``xreg_wr``              1      in     sdram   register write strobe, one cycle
``xreg_rd``              1      in     sdram   register read strobe, one cycle
``xreg_addr``            7      in     sdram   word address within 0x280 to 0x2FF
``xreg_wdata``           32     in     sdram   write data
``xreg_ack``             1      out    sdram   one-cycle answer, 1 cycle after the
                                               strobe
``xreg_error``           1      out    sdram   valid with ``xreg_ack``, the access
                                               was refused
``xreg_rdata``           32     out    sdram   read data, valid with ``xreg_ack``
``bus_clk``              1      in     bus     50 MHz
``bus_rst_n``            1      in     bus     bus domain reset
``breg_wr``              1      in     bus     write strobe for ``RB_DATA``, one cycle
``breg_rd``              1      in     bus     read strobe for ``RB_DATA``, one cycle
``breg_ack``             1      out    bus     one-cycle answer, 1 cycle after the
                                               strobe
``breg_error``           1      out    bus     valid with ``breg_ack``, no word was
                                               available
``breg_rdata``           32     out    bus     read-back word, valid with ``breg_ack``
=======================  =====  =====  ======  =======================================

The register bus routes word address 0x2C1 (``RB_DATA``) to the ``breg``
port in the bus domain, and every other address from 0x280 to 0x2FF through
the register crossing to the ``xreg`` port. The read-back data therefore never
waits for a register crossing. The registers are described in the MAC
registers and capture registers sections.


Requests that meet on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================================  ==================================================
Case                                                              Outcome
================================================================  ==================================================
Host writes ``RB_ADDR`` while a capture is armed or running       Refused with the error status. The capture goes on
                                                                  undisturbed and the read-back FIFO stays empty
Host reads ``RB_DATA`` while a capture is armed or running        Refused with the error status and read data 0
Host reads ``RB_DATA`` when no word is ready                      Refused with the error status and read data 0
Host arms a capture while a read-back is running                  Allowed. The read-back stops, its FIFO is emptied,
                                                                  and the capture starts at once
Host arms a capture while one is running                          Refused with the error status
Host arms a capture before the SDRAM is initialized               Refused with the error status
================================================================  ==================================================

The MAC registers and capture registers sections give the outcome when a
counter is read or cleared while it counts.

Payload path
~~~~~~~~~~~~

The core hands over up to two link bytes per ``core_clk`` cycle. They enter
the link byte FIFO (``pay_link_fifo``), a Gray-pointer crossing of 2,048
entries of 18 bits in two block RAMs of 2,048 x 9. Each entry holds one
transfer, the two bytes, the pair flag and a break flag. A ``pay_break`` is
kept until the next entry and marks it. The Ethernet side unpacks the entries
into one byte per ``eth_clk`` cycle, which is 125 MB/s against the 95.3 MB/s
of the short-hop link stream.

Every block RAM of the payload path is read through its output register
(``REGMODE_B`` ``OUTREG``), because the bare array output needs 5.05 ns from
the clock at speed 7 and the register 0.81 ns. A read therefore takes two
clocks. The read side of the link byte FIFO keeps its empty flag and its next
pointer in registers and holds up to four entries in flight or queued for the
unpacker, which still gives one entry per clock.

The delineator (``gfp_delineator``) runs on ``eth_clk`` and follows the
encapsulation of the link byte stream section. It checks the cHEC of every
byte position in HUNT, needs one more good header in PRESYNC, and delivers
frames only in SYNC. The cHEC is taken MSB first, like the PLI. A header
whose cHEC is right but whose PLI is above 2,000 is counted as oversize, and
any other bad header as a header error. Both return the delineator to HUNT,
and so does a byte that carries a break. The FCS residue is compared one
cycle after the last byte.

Each frame is written into the frame store (``pay_fifo``) while its CRC-32
runs. A good frame is committed, so its bytes and an end mark become visible
to the MAC. A bad or aborted frame is discarded by moving the write pointer
back to the last commit. A frame that finds the store full is dropped whole
and counted as an overflow, so the delineator keeps its lock. The store, the
delineator and the MAC share ``eth_clk``, so a commit needs no crossing.
The store compares its read and commit pointers in a register, so the MAC
sees a committed frame one clock after the commit.

The MAC starts a frame only when it is committed, so RGMII never underruns.
It sends 7 bytes of 0x55, the SFD 0xD5, the frame as stored with its FCS, and
then holds TX_EN low for exactly 12 byte times. TXD and TX_CTL leave through
ODDRX1F cells on ``eth_clk``, and TXC through an ODDRX1F on ``eth_clk90``,
which centres the clock on the data at the pins.

The MDIO master runs MDC at 125 MHz / 64 = 1.95 MHz. It drives MDIO while MDC
is low and samples read data at the rising edge of MDC. A write of
``MDIO_COMMAND`` starts the master one clock after the strobe, from a
registered decode, while the command fields are still held by the crossing.

Payload rates and depths
^^^^^^^^^^^^^^^^^^^^^^^^

``pay_ready`` is high whenever the link byte FIFO has room, so in normal
operation the core never holds a byte. The core emits its bytes in bursts.
In the worst case of the frame format, a whole short-hop radio frame of
payload (2 x 3,902 = 7,804 bytes) arrives at two bytes per clock, 150 MB/s,
for 3,902 clocks (52.0 us). The Ethernet side takes one byte per 8 ns, so
it removes 6,504 bytes meanwhile, and the FIFO peaks at 1,300 bytes, which is
650 entries. The 2,048 entries cover 3.1 such bursts back to back. A
long-hop radio frame at 1024-QAM (9,756 bytes) would peak at 813 entries.

The wire must drain faster than the link fills at every frame length. The
link carries L + 4 bytes per frame at 95.3 MB/s, and the wire needs L + 20
bytes at 125 MB/s.

============  ==================  ==================  ========
Frame (L)     Link time           Wire time           Margin
============  ==================  ==================  ========
64 bytes      0.714 us            0.672 us            5.8 %
1,518 bytes   15.97 us            12.30 us            23 %
2,000 bytes   21.03 us            16.16 us            23 %
============  ==================  ==================  ========

The frame store holds 16,384 entries of 9 bits (a byte and an end mark) in
nine EBR, one bit per block, so that the read needs no block select. During
the burst above, 64-byte frames arrive at 117.6 MB/s of frame bytes and leave
at 95.2 MB/s, so the store grows by at most 0.31 bytes per link byte, which
is 2,400 bytes for one radio frame. With the frame being written and the
frame being sent (2,000 bytes each) it must hold 6,400 bytes, so 16,384
entries leave a factor of 2.5. The payload path takes 11 of its 32 EBR.

Resets
^^^^^^

The pointers of the link byte FIFO follow the Ethernet reset only, on both
sides. The write side has no asynchronous reset and is cleared on a core
clock edge from the synchronized Ethernet reset. ``pay_ready`` takes the core
reset and falls with that level, so the core sees the Ethernet reset only at
its own clock edges. A core reset leaves every entry that was written before
it, and the first entry after it carries a break.

===================  ==========================================================
Reset                Outcome
===================  ==========================================================
core domain alone    ``pay_ready`` falls. Every link byte that the shell took
                     before the reset is still delineated, so every frame that
                     was complete is sent whole. The frame that the reset cut
                     is aborted at the break and counted in ``FRAMES_ABORTED``.
                     The delineator then starts in HUNT. ``pay_ready`` rises two
                     core clocks after the reset ends. The counters are kept,
                     and ``CORE_RESETS`` counts the reset.
eth domain alone     A soft reset starts once the frame on the wire and its gap
                     have been sent, and the MAC starts no new frame meanwhile.
                     The link byte FIFO is then emptied on both sides and the
                     frame store is cleared, so every frame still in the shell
                     is lost and none is sent twice. ``pay_ready`` is low until
                     the FIFO has restarted. Every register returns to its reset
                     value.
both                 Both sides start empty.
===================  ==========================================================

Only a low ``reset_n`` or a lock loss of PLL A cuts the frame on the wire,
because neither can wait. That frame fails its FCS at the link partner.
Every other frame on RGMII is whole and correct across any reset.

The sampling register behind ``pay_valid`` has no core reset, because a core
reset can clear ``pay_valid`` at any moment and the pointers must not see a
half-taken transfer. That register can go metastable once at the reset and
resolves within the cycle. A byte it takes then belongs to the frame that the
break aborts.

Crossings
^^^^^^^^^

Since nextpnr does not honour false paths, each routed path between the
domains must stay below the bound, which is one period of the destination
clock.

====================  ======================================  ============================  ==========
From, to              Signals                                 Mechanism                     Bound (ns)
====================  ======================================  ============================  ==========
core, eth             link byte FIFO write pointer, entries   Gray pointer, FIFO RAM        8
eth, core             link byte FIFO read pointer             Gray pointer                  13.3
eth, core             Ethernet reset level                    two-flop synchronizer         13.3
core, eth             core reset as a status level            two-flop synchronizer         8
core, sdram           record FIFO pointers, records           Gray pointers, FIFO RAM       7.5
sdram, core           record FIFO read pointer, ``armed``     Gray pointer, synchronizer    13.3
core, sdram           record overflow count                   Gray count, three flops       7.5
core, sdram           core reset level                        two-flop synchronizer         7.5
sdram, bus            read-back FIFO pointers, words          Gray pointers, FIFO RAM       20
bus, sdram            read-back FIFO read pointer             Gray pointer                  7.5
sdram, bus            ``capturing``                           two-flop synchronizer         20
sdram, bus            read-back FIFO reset and flush level    two-flop synchronizer         20
bus, sdram            bus reset level                         two-flop synchronizer         7.5
====================  ======================================  ============================  ==========

Capture path
~~~~~~~~~~~~

While a capture is armed, every ``cap_valid`` record enters a 2,048-record
FIFO on ``core_clk``. An accepted arm starts the capture one ``sdram_clk``
cycle after its strobe. The SDRAM side reads the FIFO into a two-record
prefetch ahead of the packer. The read is decided from the prefetch count
alone, so it never waits for the packer's take decision. The packer turns
the records into 32-bit words, eight records into eleven words, least
significant bit first. Record n takes
bits 44n to 44n + 43 of the word stream, and word m holds bits 32m to
32m + 31. The last word of a capture is padded with zeros.

The words are written from word address 0 upwards in bursts of eight. A
capture ends on a host stop or when the next record would not fit in the
64 MB. After a stop the engine waits for the core side to see it, writes the
records that are still in the FIFO, and writes the last partial word. At the
end of memory the remaining records are dropped. ``CAP_RECORDS`` then counts
exactly the records in memory, and ``CAP_WORDS`` the words written. A full
memory holds 12,201,611 records, which takes 0.244 s at 50 MBd.

Word address a maps to column a[8:0], bank a[10:9] and row a[23:11]. The
controller keeps one row open and chains bursts in that row without a gap.

SDRAM throughput
^^^^^^^^^^^^^^^^

The capture writes 2.2 Gb/s (68.75 Mwords/s) against a peak of
133.33 Mwords/s (4.27 Gb/s).

===========================  ==========================  ===========
Overhead                     Cost                        Share
===========================  ==========================  ===========
Row change every 512 words   10 clocks without data      1.9 %
Refresh every 1,000 clocks   about 20 clocks             2.0 %
Host read-back               refused during a capture    0
===========================  ==========================  ===========

About 96 % of the peak remains, 4.1 Gb/s, which exceeds the 2.98 Gb/s usable
that the requirements assume. The capture uses 54 % of it.

The longest stall is a refresh that falls on a row change, about 30 clocks
(225 ns). At the peak pacing rate of 56.25 M records/s, 13 records arrive in
that time. A burst waits for eight words, and the word queue holds 32. The
record FIFO of 2,048 records therefore covers stalls of 36 us.

Read-back
^^^^^^^^^

When you write ``RB_ADDR``, the engine empties the read-back FIFO of 512
words and reads the memory in bursts of eight, starting with the burst that
holds the start address and dropping the words ahead of it. The words wait in
the FIFO until you read them through ``RB_DATA``.

A burst is requested only while the FIFO level is at most 496 words. The
level and its compare are registered to keep them off the request path, so
the level seen at an accept is three clocks old. The 16 words of room cover
that delay. Read bursts are accepted at least 13 clocks apart, and the words
of a burst are counted in the level at most 17 clocks after its accept. A
stale level can therefore miss one earlier burst at most, and 496 + 8 + 8
words fit the FIFO exactly. The testbench checks that no word finds the FIFO
full and that the level reaches the threshold. A change of the read latency
or of the turnaround in the controller must be checked against these figures.

SDRAM controller
^^^^^^^^^^^^^^^^

After ``sdram_rst_n`` the controller waits 200 us with CKE high, precharges
all banks, runs eight refresh commands and sets the mode register to burst
length 8, sequential, CAS latency 3, burst writes. Refresh commands are issued
every 1,000 clocks (7.5 us) between bursts, so 8,192 of them take 61.4 ms.

The figures below are typical of a 512 Mbit x32 SDR SDRAM at 133 MHz. Every
one of them is assumed until the board's part is chosen.

=========  ===========  ==============  ==============
Figure     Assumed      Controller      Model default
=========  ===========  ==============  ==============
tRCD       20 ns        4 clocks        20 ns
tRP        20 ns        3 clocks        20 ns
tRFC       70 ns        10 clocks       70 ns
tRAS       45 ns        7 clocks        45 ns
tRC        67.5 ns      10 clocks       67.5 ns
tWR        15 ns        4 clocks        15 ns
tMRD       2 clocks     2 clocks        2 clocks
tREFI      7.8125 us    7.5 us          7.8125 us
tAC (CL3)  5.4 ns                       5.4 ns
tOH        2.7 ns                       2.7 ns
tIS, tIH   1.5, 0.8 ns                  1.5, 0.8 ns
power-up   100 us       200 us          100 us
=========  ===========  ==============  ==============

Every SDRAM output and DQ input comes from a register with the
``syn_useioff`` attribute, one register per pin, so that nextpnr places each
in its I/O cell. The memory clock leaves through an ODDRX1F on
``sdram_clk_shifted``. The pin registers take ``sdram_rst_n`` at the next
``sdram_clk`` edge, so that a reset moves CKE (low), the command (NOP) and
the masks (high) only at clock edges and never breaks tIS at the memory.

I/O timing budget
^^^^^^^^^^^^^^^^^

The memory clock leaves PLL B as ``sdram_clk_shifted`` with ``CLKOS_CPHASE``
3 and ``CLKOS_FPHASE`` 4 against ``CLKOP_CPHASE`` 2, a lag φ of one and a half
VCO periods (2.81 ns). nextpnr does not time I/O, so the budget rests on the
figures below. Every one marked as assumed must be replaced by the board's
and the memory's own figures when they are known.

======================================  ============  ========
Figure                                  Value         Source
======================================  ============  ========
Clock to pad, every output and ``CK``   4.5 ns        assumed
Trace, each way                         0.5 ns        assumed
tAC, tOH (CL3)                          5.4, 2.7 ns   assumed
tIS, tIH                                1.5, 0.8 ns   assumed
Memory clock lag φ                      2.81 ns       PLL B
======================================  ============  ========

A command launched at 0 reaches the memory at 5.0 ns and the memory clock at
φ + 5.0 ns. Beat 0 of a read is valid at the FPGA pins from φ + 25.9 ns (two
clocks and tAC after the command edge, plus the trace) to φ + 30.7 ns (three
clocks and tOH), and the I/O register takes it at 30.0 ns, four clocks after
the command leaves its I/O register (``READ_CAPTURE``).

=======================  =============  ============  =================  ============
Path                     Limit          φ = 1.88 ns   φ = 2.81 ns        φ = 3.75 ns
                                                      (as built)
=======================  =============  ============  =================  ============
command and write setup  φ - tIS        0.38 ns       1.31 ns            2.25 ns
command and write hold   7.5 - φ - tIH  4.83 ns       3.89 ns            2.95 ns
read data setup          4.1 - φ        2.23 ns       1.29 ns            0.35 ns
read data hold           φ + 0.7        2.58 ns       3.51 ns            4.45 ns
=======================  =============  ============  =================  ============

The step of PLL B is an eighth of a VCO period (0.23 ns), and 2.81 ns is the
setting that leaves the most on the smaller of the two setup margins. Half a
clock (3.75 ns) would leave only 0.35 ns of read setup. Note that the margins
do not include the setup and hold of the FPGA's input register or the delay
of its input buffer, which nextpnr does not report either. A change of the
clock phase or of the board delays moves these windows and must be checked
against the same figures.

Every SDRAM output and every DQ input comes from a register in its I/O cell.
The output enables of DQ are fabric registers, one per pin, because nextpnr
inserts an inverter between an inferred tristate buffer and the pin, which
keeps the enable register out of the I/O cell. That path reaches the pad up
to about 7 ns after its clock edge, too late for the setup of a beat that
leaves with the enable. The controller therefore turns the enables on in the
IDLE cycle that accepts a write, one clock ahead of the WRITE command and its
first beat, so the first beat keeps the setup margin of the others. A write
accepted right after a read turns the enables on 12 clocks after the READ
command. The memory drives its last beat up to clock 10 and must release DQ
within tHZ after it. The external interface timing section gives both
margins.

Capture resets
^^^^^^^^^^^^^^

=====================  ========================================================
Reset                  Outcome
=====================  ========================================================
core domain alone      The record FIFO is emptied on both sides. A capture in
                       progress goes on with the records that follow.
                       ``CAP_OVERFLOW`` restarts from 0
sdram domain alone     Capture, read-back and SDRAM controller restart, and the
                       SDRAM is initialized again. The record and read-back
                       FIFOs are emptied. Memory contents are kept only if
                       refresh resumes within 64 ms
bus domain alone       The read-back FIFO is emptied, and the words in it are
                       lost. The window goes on with later words, so you write
                       ``RB_ADDR`` again to read from a known address
=====================  ========================================================
