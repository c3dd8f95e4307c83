Clock and reset plan
====================

The receive FPGA runs ten clocks. Two PLLs make six of them from the 25 MHz
board reference, the two ADCs deliver their own sample clocks, and the host
clocks the QSPI port. Only the ADC clocks differ between the images. Every
domain has its own reset, and every signal that passes between two clocks
goes through one of the crossings below, whose routed delay is checked after
every place and route.

Clocks
------

The global buffer of each clock is the one that the committed shell
placement fixes (``constraints/shell_placement.txt``). Each buffer drives one
primary clock net across the die.

=====================  ============================  ============  ===============  =====================================================
Clock                  Source                        MHz long /    Global buffer    Logic it clocks
                                                     short
=====================  ============================  ============  ===============  =====================================================
``ref_clk``            pin C25 (``URC_GPLL0T_IN``)   25            X123/Y46 RDCC1   reference of both PLLs, power-on counter, PLL lock
                                                                                    filters, domain reset sources, sticky loss flags
``adc0_clk``           ``adc0_dco``, pin H2          50 / 100      X3/Y46 LDCC0     chain 0 input cells (IDDRX1F), word packing, write
                       (``PCLKT6_0``)                                               side of its FIFO, clock activity counter
``adc1_clk``           ``adc1_dco``, pin H25         50 / 100      X123/Y46 RDCC2   the same for chain 1
                       (``PCLKT3_0``)
``core_clk``           PLL A CLKOP                   75            X123/Y46 RDCC3   ``rx_core``, read side of both ADC FIFOs and the I/Q
                                                                                    correction, write side of the link byte FIFO and of
                                                                                    the record FIFO, core side of the register crossing,
                                                                                    feedback of PLL A
``eth_clk``            PLL A CLKOS                   125           X123/Y46 RDCC6   read side of the link byte FIFO, delineator, frame
                                                                                    store, MAC transmit and the TXD and TX_CTL output
                                                                                    cells, MDIO master, MAC registers
``eth_clk90``          PLL A CLKOS2, 2.000 ns        125           X123/Y46 RDCC5   the TXC output cell only
                       after ``eth_clk``
``bus_clk``            PLL A CLKOS3                  50            X123/Y46 RDCC4   register bus, shell registers, bus side of the host
                                                                                    port, ADC clock monitors, read side of the read-back
                                                                                    FIFO
``sdram_clk``          PLL B CLKOP                   133.33        X67/Y0 TDCC0     capture engine, packer, SDRAM controller and its I/O
                                                                                    registers, write side of the read-back FIFO, feedback
                                                                                    of PLL B
``sdram_clk_shifted``  PLL B CLKOS, 2.812 ns         133.33        X67/Y0 TDCC5     the ``sdram_ck`` output cell only
                       after ``sdram_clk``
``qspi_sck``           pin N21 (``PCLKT2_0``)        up to 50,     X123/Y46 RDCC0   host port shift registers, opcode decoder and the
                                                     in bursts                      request holding registers
=====================  ============================  ============  ===============  =====================================================

The LPF files give nextpnr the frequency of every clock, the ADC clocks at
50 or 100 MHz as the image requires. The ADC clocks are unrelated to each
other and to ``ref_clk``, because each comes from its own outdoor unit, and
no other clock is derived from them. The TXC and ``sdram_ck`` output cells
have constant data inputs, so no data path enters ``eth_clk90`` or
``sdram_clk_shifted``.

PLL settings
------------

The shell section of the specification lists the divider and phase of every
PLL output. Both PLLs feed back from CLKOP, so the VCO runs at the reference
divided by CLKI_DIV and multiplied by CLKFB_DIV and the CLKOP divider. The
shell placement fixes both PLLs in the right-hand corners.

===  ==================  ========  =========  ==========  =========  =========
PLL  Placed at           CLKI_DIV  CLKFB_DIV  PFD         CLKOP_DIV  VCO
===  ==================  ========  =========  ==========  =========  =========
A    X124/Y94 (EHXPLL,   1         3          25 MHz      10         750 MHz
     lower right)
B    X125/Y4 (EHXPLL,    3         16         8.333 MHz   4          533.3 MHz
     upper right)
===  ==================  ========  =========  ==========  =========  =========

PLL A gives 750 / 10 = 75 MHz, 750 / 6 = 125 MHz twice and 750 / 15 =
50 MHz. PLL B gives 533.3 / 4 = 133.33 MHz twice. The lag of ``eth_clk90``
centres TXC on the data at the pins, and the lag of ``sdram_clk_shifted`` is
the one that the SDRAM budget of the external interface timing section
derives. The dynamic phase ports, the reset inputs and the standby inputs of
both PLLs are tied off, so the phases never move after configuration.

Clock-domain crossings
----------------------

Every crossing uses one of the primitives of the common primitives section
of the specification, apart from the link byte FIFO and the host port, which
have their own. The shell section and the MAC and capture engine section
list each crossing by signal.

==========================  ========================================  ==================================================
Kind                        Crossings                                 Rule
==========================  ========================================  ==================================================
Dual-clock FIFO with Gray   ADC words, adcN to core (512 x 48). Link  only the Gray-coded pointers pass synchronizers,
pointers (``async_fifo``,   bytes, core to eth (2,048 x 18). Capture  and the words cross through the FIFO RAM
``pay_link_fifo``)          records, core to sdram (2,048 x 44).
                            Read-back words, sdram to bus (512 x 32)
Register crossing           register accesses, bus to core, eth and   address, data and write flag are held in source
(``reg_crossing``)          sdram, and their answers back to bus      registers from the request until the answer, and
                                                                      only the request and answer toggles are
                                                                      synchronized
Toggle with held data       host requests, qspi_sck to bus, and       the data stay unchanged until the other side has
                            their answers, bus to qspi_sck. I/Q       taken them. The host port drops a request that
                            coefficient bundle, bus to core           meets an open one, and the core copies an I/Q
                                                                      bundle within 67 ns, while the next host
                                                                      transaction comes at least 400 ns later
Two-flop synchronizer       ADC activity bits, adcN to bus. FIFO      single bits, quasi-static levels and Gray counts
(``sync_bits``)             overflow bits, adcN to core. Core status  only. The record overflow count (Gray) takes three
                            and interrupt, chain and domain reset     flops
                            status, to bus. Flags and PLL locks, ref
                            to bus. Soft resets, monitor holds, flag
                            clear, bus to ref. Ethernet soft reset
                            request, ref to eth. Core reset status,
                            core to eth. ``armed``, sdram to core.
                            ``capturing``, sdram to bus. Record
                            overflow count, core to sdram. The other
                            domain's reset level into each side of
                            every FIFO and register crossing
Reset synchronizer          every domain reset, ref to each domain    asynchronous assertion, release on the second edge
(``reset_sync``)                                                      of the domain clock
==========================  ========================================  ==================================================

Every synchronizer input is a flop of its source domain. A decode of several
flops can pass through a value that it never holds (``capture_state`` going
from CAP_DRAIN to CAP_FLUSH passes CAP_RUN), and a synchronizer can take that
glitch. ``armed`` and ``capturing`` are therefore flops that are set with the
capture state, the clock monitor's hold is a flop, and the reset levels of
different domains are combined only after their synchronizers.

Resets of a crossing
~~~~~~~~~~~~~~~~~~~~

Each side of a FIFO or register crossing takes the reset of its own domain
asynchronously. The reset of the other domain reaches it as a level through
a two-flop synchronizer and clears it on an edge of its own clock. Logic that
reads a crossing side without taking the other domain's reset (the core's
link merge behind ``pay_ready``, the packer behind the record prefetch, the
core behind ``chain_valid``, the register bus behind the crossing's answer)
therefore sees that reset only at its own clock edges. A clear that fell
between two of its edges could be taken by some of its flops and missed by
others, and the split would last until its own reset.

The side that is cleared late can first see a pointer of the other side that
has jumped to zero. Its level synchronizer and the pointer synchronizer have
two flops each and the empty flag adds a third, so the clear comes no later
than the first read decided on such a pointer. A write side that is cleared
late can take a word or two that its clear then drops, together with the words
that the reset of the other side empties anyway. Logic behind a FIFO read side
uses the same level, so ``RB_DATA`` ends with the error status while the
read-back FIFO is cleared. A reset must last longer than the three clocks of
the late side, which every domain reset and the 32 ``sdram_clk`` cycles of a
read-back flush do.

Simulation takes a clear at one instant, so a split cannot show in it. The
unit testbenches of the MAC, the capture engine and the I/Q correction check
instead that ``pay_ready``, the record prefetch flags and the ADC chain's read
side change only at edges of their own clock while an Ethernet reset, a core
reset during a capture and a bus reset in mid-traffic pass.

These crossings differ on purpose:

* The write side of each ADC FIFO takes the AND of the ADC and core resets,
  because only synchronizers read it and the ADC clock may have stopped.
  The write side of the record FIFO and the record overflow count take the
  AND of the core and SDRAM resets for the same reason.
* The write side of the link byte FIFO has no asynchronous reset and follows
  the Ethernet reset alone, through its level, so that a core reset keeps the
  link bytes already taken. A core reset marks the next entry with a break.
* The toggles of a register crossing and the values they carry keep their
  configuration values and have no reset, so that a reset of one side never
  shows the other side a toggle. While either domain is in reset, both sides
  drop the access that is open and take the other side's toggle as seen.
* The ADC activity counters are cleared only at power-on, so that they
  restart by themselves when a clock returns.
* The host port's request state is cleared only at power-on, so that no
  request is replayed after a bus reset.

Routed bounds
~~~~~~~~~~~~~

nextpnr does not honour false paths, so every path between two clocks is
timed as an ordinary path and must stay below a bound. The bound is one
period of the faster clock for a synchronizer input and one period of the
destination clock for data held by a handshake or for a domain reset into
its ``reset_sync``. Each pair in ``syn/signoff.toml`` names the kinds that it
carries (``synchronizer``, ``held``, ``reset``), and
``scripts/check_constraints.py`` fails when the bound of a pair is looser
than the rule of its tightest kind, with each clock at the frequency of its
faster image. ``scripts/report_crossings.py``
runs after every place and route (``make pnr-long``, ``make pnr-short`` and
each run of ``make release``). It takes the worst routed path of each clock
pair from nextpnr's report and compares it with the bound of that pair in
``syn/signoff.toml``. It fails on a pair above its bound, on a pair that is
not listed, and on a listed pair that has no path in the routed design.
Because it sees only the worst path of each pair, a pair that carries
several crossings is held to the smallest of their bounds, and the ADC
clocks are taken at 100 MHz in both images.

The table gives the listed pairs with the longest routed delay of the seven
routed release runs at 0537092 (the crossing report of both images on seeds
1 to 4; short-hop seed 2 did not finish routing).

=============  =============  =======================================================  ========  ==========  =========
From           To             Carries                                                  Bound ns  Longest ns  Margin ns
=============  =============  =======================================================  ========  ==========  =========
``bus_clk``    ``core_clk``   register request, I/Q coefficients, bus reset            7.5       5.96        1.54
``eth_clk``    ``bus_clk``    register answer, reset status                            8.0       5.74        2.26
``ref_clk``    ``eth_clk``    domain reset                                             8.0       5.33        2.67
``core_clk``   ``adc0_clk``   FIFO read pointer, core reset                            10.0      7.16        2.84
``core_clk``   ``eth_clk``    link byte write pointer, core reset                      8.0       5.14        2.86
``bus_clk``    ``eth_clk``    register request, bus reset                              7.5       4.21        3.29
``ref_clk``    ``adc0_clk``   domain reset                                             10.0      6.30        3.70
``sdram_clk``  ``bus_clk``    read-back words, register answer, ``capturing``, resets  7.5       3.33        4.17
``sdram_clk``  ``core_clk``   record FIFO read pointer, ``armed``                      7.5       3.23        4.27
``bus_clk``    ``sdram_clk``  register request, read-back pointer, bus reset           7.5       2.96        4.54
``core_clk``   ``sdram_clk``  records, overflow count, core reset                      7.5       2.66        4.84
``adc0_clk``   ``bus_clk``    clock activity bit                                       10.0      4.83        5.17
``ref_clk``    ``sdram_clk``  domain reset                                             7.5       1.98        5.52
``core_clk``   ``adc1_clk``   FIFO read pointer, core reset                            10.0      3.91        6.09
``eth_clk``    ``core_clk``   link byte read pointer, eth reset                        8.0       1.58        6.42
``ref_clk``    ``adc1_clk``   domain reset                                             10.0      2.55        7.45
``core_clk``   ``bus_clk``    status, interrupt, register answer, reset status         13.3      5.14        8.16
``adc1_clk``   ``bus_clk``    clock activity bit                                       10.0      1.62        8.38
``adc1_clk``   ``core_clk``   FIFO words, overflow bit, ADC reset                      10.0      1.54        8.46
``adc0_clk``   ``core_clk``   FIFO words, overflow bit, ADC reset                      10.0      1.42        8.58
``ref_clk``    ``core_clk``   domain reset                                             13.3      2.18        11.12
``bus_clk``    ``ref_clk``    soft resets, monitor holds, clear                        20.0      5.22        14.78
``ref_clk``    ``bus_clk``    flags, PLL lock                                          20.0      3.60        16.40
``ref_clk``    ``qspi_sck``   power-on reset                                           20.0      3.37        16.63
``qspi_sck``   ``bus_clk``    host request, address, data                              20.0      1.86        18.14
``bus_clk``    ``qspi_sck``   answer toggle, result data                               20.0      1.57        18.43
=============  =============  =======================================================  ========  ==========  =========

The register request from the host region at the upper right to the core
is the closest. Three bounds of the table are tighter than the crossing table of
the MAC and capture engine section, which uses one period of the destination
clock for every row (``eth_clk`` to ``core_clk`` and ``sdram_clk`` to
``core_clk`` at 13.3 ns, ``sdram_clk`` to ``bus_clk`` at 20 ns). The check
uses the table above.

Netlist checks
~~~~~~~~~~~~~~

Two checks read the elaborated RTL of both images, written by
``syn/rtl.ys`` after ``proc`` and ``flatten``, so that every flop still
shows its clock and its asynchronous reset. They run in ``make test`` as
``check-resets`` and ``check-syncs``. The ``check-tests`` stage runs both of
them, and the bound rule above, on small cases in ``tests/cases`` that must
give exactly their planted findings.

``scripts/check_sync_inputs.py`` takes the first flop of every
``sync_bits`` and of every register whose name ends in ``_sync``. Its input
must come from one flop of another clock, a pin or the lock output of a PLL,
through wires or an inverter. The check fails on a decode of several bits,
because the decode can glitch while its inputs change and the synchronizer
can capture the glitch. It also fails on a flop of the synchronizer's own
clock, except the output of a ``reset_sync``, which asserts between clock
edges.

``scripts/check_reset_crossings.py`` follows the asynchronous clear of every
flop back through ``reset_sync`` copies to the reset roots that
``syn/signoff.toml`` lists. Any other flop found on the way counts as a
reset of its own clock. A flop that a reset of another domain clears
changes between two edges of its own clock, so every flop of that clock
that reads it must be cleared by the same reset. The check fails on each
reader that is not. Readers in ``sync_bits`` and readers of other clocks are
left out, because the synchronizer rules cover them, and so are the power-on
resets, which assert only from configuration. Memories and block RAM ports
are not counted as readers.

Resets
------

The reset block (``shell_resets``) runs on ``ref_clk`` in the host region.
It counts out a power-on reset of 256 ``ref_clk`` cycles (10.24 us) from
configuration, synchronizes ``reset_n``, filters both PLL locks and registers
one reset source per domain. Each domain releases its reset through its own
``reset_sync``. The shell section of the specification lists what holds each
domain in reset.

==========  =====================  =====================================  ===========================================
Domain      Clock                  Released by                            Release after the source clears
==========  =====================  =====================================  ===========================================
ref         ``ref_clk``            power-on counter, then ``reset_n``     2 edges
                                   through ``pin_reset``
core        ``core_clk``           ``core_reset``                         at most 3 ``ref_clk`` cycles, then 2 edges
eth         ``eth_clk``            ``eth_base``, the soft-reset gate,     at most 3 ``ref_clk`` cycles, then 7 edges
                                   ``eth_reset``                          after a board reset or lock loss and 5
                                                                          after a soft reset, because of the gate
bus         ``bus_clk``            ``bus_reset`` (registers), and         at most 3 ``ref_clk`` cycles, then 2 edges
                                   ``bus_status`` for the host port
sdram       ``sdram_clk``          ``sdram_reset``                        at most 3 ``ref_clk`` cycles, then 2 edges
adc0, adc1  ``adcN_clk``           ``adc_reset[N].domain``                at most 3 ``ref_clk`` cycles, then 2 edges
                                                                          of a running ADC clock
qspi        ``qspi_sck``           CS# high, asynchronously, and the      none, because SCK runs only inside a
                                   power-on reset for the request state   transaction
==========  =====================  =====================================  ===========================================

The larger units of the MAC and the capture engine take a further copy of
their domain reset next to their logic and leave reset two edges later than
their domain. The crossings take their resets as the crossing section
describes. A status synchronizer takes the reset of its destination only, and
the status copy of each register crossing, which only a synchronizer reads,
takes the AND of both resets. A domain whose clock has stopped stays in reset
until the clock returns, because its synchronizer releases only on clock
edges.

Power-on, ``reset_n`` and the soft resets lead to these waits before the
first host transaction:

========================  ==========================================  ========================================
Event                     Reset length                                Host wait
========================  ==========================================  ========================================
Power-on                  10.24 us, then the PLL lock filter (41 us)  20 us, then poll ``ID``
``reset_n`` low           while low, then the PLL lock filter         20 us, then poll ``ID``
``SOFT_RESET.BUS``        64 ``ref_clk`` cycles (2.56 us) and the     5 us
                          request synchronizer
Any other soft reset      while the bit is set                        none, accesses to the domain end with
                                                                      the error status until it is out of reset
========================  ==========================================  ========================================

What a reset of one domain alone does is specified in the resets table of
the shell section, for the MAC and the capture engine in their own resets
tables, and for the core in the acquisition sequencer section. The
testbench resets each domain alone in mid-traffic and makes an access in the
first cycle after the reset ends (``reset_core``, ``reset_eth``,
``reset_bus``, ``reset_sdram``, ``reset_adc0`` and ``reset_adc1`` of the test
plan).

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The table
says how each port holds a transfer off.

================================  =============================  =============================================
Port                              Logic behind it                Held off by
================================  =============================  =============================================
``chain_valid``, ``chain_word``   ADC FIFO read side and I/Q     ``chain_valid`` low while the chain's read
(shell to core)                   correction                     side is in reset (ADC domain or core),
                                                                 ``chain_fault`` high
``pay_valid``, ``pay_ready``      link byte FIFO write side      ``pay_ready`` low while the core is in reset
(core to shell)                                                  and from the third core clock edge of an
                                                                 Ethernet reset, high from the third core
                                                                 clock edge after both have left it
``cap_valid``, ``cap_record``     record FIFO                    records are taken only while ``armed`` is
(core to shell)                                                  seen in the core domain, which is cleared
                                                                 while the core or the SDRAM domain is in reset
``creg_*``, ``xreg_*``            core, MAC and capture          no strobe while the destination side of the
                                  registers                      register crossing is in reset, and the bus
                                                                 ends the host access with the error status
                                                                 and 0xDEADDEAD
``RB_DATA`` (0x2C1)               read-back FIFO                 error status with data 0 while the FIFO is
                                                                 empty, which it is in any SDRAM or bus reset
                                                                 and while a read-back restarts
QSPI transaction                  register bus                   error status with 0xDEADDEAD while the bus
                                                                 domain is in reset
ADC data pairs                    capture and FIFO write side    no word is written while the ADC domain or the
                                                                 core is in reset
RGMII transmit                    MAC transmitter                TX_CTL and TXD low while the Ethernet domain
                                                                 is in reset. TXC keeps running
MDC, MDIO                         MDIO master                    MDC low and MDIO released
SDRAM pins                        SDRAM controller               CKE low, NOP, DQM high and DQ released from
                                                                 the next ``sdram_clk`` edge
ADC control pins, LEDs,           shell registers                reset values while the bus domain is in reset:
``host_irq_n``                                                   CS# high, SCLK and PDWN low, SDIO released,
                                                                 LEDs off, ``host_irq_n`` high
``phy_rst_n``                     ``MAC_CONTROL.PHY_RESET``      high (PHY released) while the Ethernet domain
                                                                 is in reset
================================  =============================  =============================================

ADC clock stop
--------------

An ADC clock stops when an outdoor-unit cable fails. The image then flags
the loss, freezes the loops and keeps Ethernet and the host port running,
because none of their clocks comes from an ADC.

1. The activity counter of the chain stops toggling. The clock monitor in
   ``bus_clk`` declares the clock stopped after ``MONITOR_STOP`` bus cycles
   without an activity edge, as the ADC clock monitor section of the
   specification describes.
2. The monitor holds the ADC domain in reset. Both sides of the chain's FIFO
   are flushed, and ``chain_fault`` rises in the core.
3. The reset block sets ``ADCn_LOST`` in ``FLAGS``. The flag drives
   ``host_irq_n`` low when its enable is set, and it stays set until you
   clear it.
4. The core's acquisition sequencer enters FREEZE. The timing loops, the
   equalizer taps and the tracker hold their values, frame lock is dropped,
   and the open frame is closed as aborted, so the MAC sends only the
   customer frames that were complete.
5. When the clock returns, its activity counter restarts by itself, since it
   is cleared only at power-on. After ``MONITOR_STABLE`` bus cycles of
   activity the monitor releases the domain.
6. ``chain_fault`` falls and the sequencer reacquires without a reset and
   without a host write. The acquisition sequencer section sums the return to
   frame lock to 1.59 ms (long-hop) and 0.84 ms (short-hop) with the default
   settings, against the 5 ms limit.

Activity edges arrive every 8 DCO cycles, so every 8 bus cycles at 50 MHz and
every 4 at 100 MHz. The default ``MONITOR_STOP`` of 100 cycles (2.0 us) is
12.5 and 25 such intervals, and it declares a clock stopped only when the DCO
runs below 4 MHz (8 DCO cycles in 2 us). From the stop to the flag and the
freeze it takes at most one activity interval, ``MONITOR_STOP`` and a few
synchronizer cycles, and the default ``MONITOR_STABLE`` of 1,000 cycles
(20 us) is 0.4 % of the 5 ms limit. A dropout shorter than ``MONITOR_STOP`` is not
seen by the monitor. The core then loses frame lock or sees the chains
disagree and reacquires in the same way. The testbench covers a stop of
150 us, a clock absent from power-on and two DCO cycles removed
(``adc_restart``, ``adc_absent``, ``lost_cycles`` and ``adc_restarts`` of the
test plan).

A lock loss of PLL B resets the SDRAM domain only. A lock loss of PLL A
resets the core, Ethernet and bus domains and cuts the frame on RGMII,
because their clocks can no longer be trusted. Both are flagged in ``FLAGS``
like an ADC clock loss.
