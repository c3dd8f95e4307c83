Pin and bank plan
=================

Both images use the same 113 ports on 139 of the 259 user I/O balls of the
LFE5U-85F in the CABGA554 package. The requirements expect about 140. The
ports occupy six of the package's eight banks, and the supply of each bank
follows the board's rails: 2.5 V for the two ADC banks, 3.3 V for the two
SDRAM banks. The ball, bank and I/O standard of every port are listed in the
ports section of the interface document. This plan gives the reasons and the
rules behind that list.

Banks
-----

Coordinates are nextpnr tiles, with x from the left edge (0) to the right
edge (126) and y from the top edge (0) to the bottom edge (95), as in the
floorplan. The ball count of each bank and its place on the die are those of
the device database (``iodb.json`` of Project Trellis).

====  ========================  =====  ====  ====  ======  ===========================================
Bank  Place on the die          Balls  Used  Free  VCCIO   Interfaces
====  ========================  =====  ====  ====  ======  ===========================================
0     top edge, x 4 to 65       32     24    8     3.3 V   SDRAM clock, commands, CKE, DQ[15:0],
                                                           DQM[1:0]
1     top edge, x 69 to 121     40     33    7     3.3 V   SDRAM DQ[31:16], DQM[3:2], address, bank
                                                           address
2     right edge, y 11 to 44    32     13    19    3.3 V   QSPI host port, ``host_irq_n``,
                                                           ``ref_clk``, ``reset_n``, LEDs
3     right edge, y 47 to 92    48     30    18    2.5 V   ADC 1 (right receive chain)
4     bottom edge, x 107 to     14     0     14    free    none
      121
6     left edge, y 47 to 92     48     30    18    2.5 V   ADC 0 (left receive chain)
7     left edge, y 11 to 44     32     9     23    2.5 V   RGMII transmit, MDC, MDIO, PHY reset
8     bottom edge, x 4 to 18    13     0     13    free    none (configuration pins)
All                             259    139   120
====  ========================  =====  ====  ====  ======  ===========================================

Banks 4 and 8 carry no signal of the design, so their supply is set by the
rest of the board, bank 8 by the configuration flash.

Interfaces
----------

An LVDS port takes two balls, its true pin and the complement. The pin count
of each interface is checked on every run of ``make test``.

======================================  =====  =====  =====  ==========  ======================================
Interface                               Ports  Balls  Bank   Standard    Ports
======================================  =====  =====  =====  ==========  ======================================
ADC 0 data and DCO                      13     26     6      LVDS        ``adc0_dco``, ``adc0_data[11:0]``
ADC 0 serial control                    4      4      6      LVCMOS25    ``adc0_sclk``, ``adc0_sdio``,
                                                                         ``adc0_cs_n``, ``adc0_pdwn``
ADC 1 data and DCO                      13     26     3      LVDS        as ADC 0
ADC 1 serial control                    4      4      3      LVCMOS25    as ADC 0
SDRAM                                   57     57     0, 1   LVCMOS33    CK, CKE, CS#, RAS#, CAS#, WE#,
                                                                         BA[1:0], A[12:0], DQM[3:0], DQ[31:0]
RGMII transmit, MDC, MDIO, PHY reset    9      9      7      LVCMOS25    ``rgmii_*``, ``phy_*``
QSPI host port, interrupt               7      7      2      LVCMOS33    ``qspi_sck``, ``qspi_cs_n``,
                                                                         ``qspi_io[3:0]``, ``host_irq_n``
Reference clock, reset input, LEDs      6      6      2      LVCMOS33    ``ref_clk``, ``reset_n``, ``led[3:0]``
All                                     113    139
======================================  =====  =====  =====  ==========  ======================================

The 26 LVDS pairs are the 13 of each ADC: six pairs for I and six for Q, each
carrying two bits per DCO cycle, and the DCO pair. At 100 MHz (short-hop)
each pair runs at 200 Mb/s, so one ADC delivers 2.4 Gb/s of samples.

Receive chains
~~~~~~~~~~~~~~

ADC 0 enters bank 6 on the left edge and ADC 1 bank 3 on the right edge, as
the requirements ask. Only the left and right I/O tiles carry the LVDS input
with its on-chip differential termination (the ``DIFFRESISTOR`` setting exists
in the PICL and PICR tile data of the device database, not in the top and
bottom tiles), so only banks 2, 3, 6 and 7 can take the pairs without board
resistors. Banks 6 and 3 are the larger ones (48 balls) and leave banks 7 and
2 to Ethernet and the host. The LVDS inputs set the bank supply to 2.5 V, and
the serial control pins of each ADC use LVCMOS25 in the same bank.

Each DCO sits on the primary clock pair of its bank (``PCLKT6_0`` and
``PCLKT3_0``), so it reaches a global buffer without fabric routing. The two
banks are pinned as mirror images. Ball row letter and column n of a port in
bank 6 correspond to the same letter and column 27 - n in bank 3 (``H2`` and
``H25`` for the DCOs), and both span the same rows (y 47 to 92), so the board
can route the two chains alike. Each chain leaves 18 free balls in its bank.

SDRAM
~~~~~

A 32-bit SDR SDRAM needs 57 pins, and no bank of the package has more than
48 balls. The SDRAM therefore takes the two top banks, which lie side by side
along the top edge (x 6 to 119 for the pins used) and together hold 72
balls. Both run at 3.3 V as the board's SDRAM rail requires. The top banks
have no differential termination, so a single-ended bus loses nothing there.
Bank 0 holds the clock, the commands, CKE, the lower data half and its masks
(24 of 32 balls). Bank 1 holds the upper data half, its masks, the address
and the bank address (33 of 40 balls). ``sdram_ck`` sits on ``A12``, which
is a primary clock input (``PCLKT0_0``) used here as an ordinary output.

Ethernet and host port
~~~~~~~~~~~~~~~~~~~~~~

RGMII transmit, MDC, MDIO and the PHY reset use bank 7 at the upper left,
next to the MAC region. The bank runs at 2.5 V, the signal level of RGMII.
The host side uses bank 2 at the upper right at 3.3 V, next to the host
region. ``qspi_sck`` enters on the primary clock pin ``PCLKT2_0``.
``ref_clk`` enters on ``URC_GPLL0T_IN``, the dedicated input of the PLL in
the upper right corner.

I/O settings
------------

Every setting is written in the pin table and repeated in the LPF files. A
setting that is not listed keeps the default of nextpnr.

=====================================  ==========  ===============================  ===========================================
Ports                                  Standard    Settings                         Reason
=====================================  ==========  ===============================  ===========================================
``adcN_dco``, ``adcN_data``            LVDS        ``DIFFRESISTOR=100``             100 ohm on-chip termination across each
                                                                                    pair, so the board needs no resistor
``adcN_sclk``, ``adcN_cs_n``,          LVCMOS25    ``SLEWRATE=SLOW``                static levels, bit-banged by host writes
``adcN_pdwn``
``adcN_sdio``                          LVCMOS25    ``SLEWRATE=SLOW``,               holds the line while neither side drives it
                                                   ``PULLMODE=UP``
``sdram_*``                            LVCMOS33    ``DRIVE=8``, ``SLEWRATE=FAST``   133.33 MHz bus, see the SDRAM interface
                                                                                    budget
``rgmii_txc``, ``rgmii_tx_ctl``,       LVCMOS25    ``SLEWRATE=FAST``                125 MHz DDR, see the RGMII budget
``rgmii_txd``
``phy_mdc``, ``phy_rst_n``             LVCMOS25    ``SLEWRATE=SLOW``                MDC runs below 2.5 MHz
``phy_mdio``                           LVCMOS25    ``SLEWRATE=SLOW``,               keeps MDIO high while it is released
                                                   ``PULLMODE=UP``
``ref_clk``                            LVCMOS33    ``PULLMODE=NONE``                driven by the board oscillator
``reset_n``                            LVCMOS33    ``PULLMODE=UP``                  an undriven input leaves the device out of
                                                                                    reset
``qspi_sck``                           LVCMOS33    ``PULLMODE=DOWN``                SCK stays low between transactions, as in
                                                                                    mode 0
``qspi_cs_n``                          LVCMOS33    ``PULLMODE=UP``                  the port stays idle without a host
``qspi_io[3:0]``                       LVCMOS33    ``DRIVE=8``, ``SLEWRATE=FAST``,  read data at up to 50 MHz, and a released
                                                   ``PULLMODE=UP``                  bus reads as ones
``led[3:0]``, ``host_irq_n``           LVCMOS33    ``DRIVE=4``, ``SLEWRATE=SLOW``   static levels
=====================================  ==========  ===============================  ===========================================

Clock pins
----------

=============  =========  ===================================  ==============================================
Port           Ball       Function in the device database      Use
=============  =========  ===================================  ==============================================
``adc0_dco``   H2, H1     ``PCLKT6_0``, ``PCLKC6_0``           ADC 0 clock, global buffer at the left edge
``adc1_dco``   H25, H26   ``PCLKT3_0``, ``PCLKC3_0``           ADC 1 clock, global buffer at the right edge
``qspi_sck``   N21        ``PCLKT2_0``                         host port clock, global buffer
``ref_clk``    C25        ``URC_GPLL0T_IN``                    reference of both PLLs and clock of the reset
                                                               block
``sdram_ck``   A12        ``PCLKT0_0``                         output only
=============  =========  ===================================  ==============================================

The clock and reset plan gives the global net of every clock.

Constraint files
----------------

``constraints/pins.csv`` is the one place where a pin is set. It holds one
row per port with its ball, bank, I/O standard, direction, dedicated
function, complement ball, clock frequency per image and settings.
``constraints/clocks.csv`` holds the frequency of every PLL output net.
``scripts/gen_lpf.py`` writes ``constraints/long_hop.lpf``,
``constraints/short_hop.lpf`` and the generated pin table of the interface
document from these two files. The two LPF files differ only in the frequency
of the ADC clock ports. You never edit an LPF file or the generated table by
hand.

Two scripts check the result:

* ``scripts/gen_lpf.py --check`` looks up every ball in the device database
  and fails on a ball that is not in the package, a bank or dedicated
  function that differs from the table, an LVDS port that is not on a true
  (A or C) pad or whose complement is not its partner, a ball used twice, and
  an LPF file or pin table that differs from what the table generates.
* ``scripts/check_constraints.py`` (``make check-constraints``, a stage of
  ``make test``) reads both LPF files against ``syn/signoff.toml`` and the
  device database. It fails on a port of ``triller_top`` without a location
  or I/O standard, a constraint without a port, a port outside the bank of
  its interface, an I/O standard whose voltage differs from its bank's VCCIO,
  a pin count per interface other than the plan's, a clock port off its
  dedicated pin, a clock frequency other than the plan's, two images on
  different pins, device or flow settings other than the sign-off ones, and
  a crossing bound looser than its rule (the routed bounds of the clock and
  reset plan).
  One of the planted bugs of ``make test`` removes a location from an LPF
  file, and this check must catch it.

``make test`` runs only the second script, so after you change
``constraints/pins.csv`` you run ``scripts/gen_lpf.py`` and then
``scripts/gen_lpf.py --check`` yourself. A pin change also moves I/O cells
that are listed in the shell placement, so you must run
``make shell-placement`` afterwards, as the floorplan describes.
