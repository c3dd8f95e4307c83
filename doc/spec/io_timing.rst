External interface timing
-------------------------

Every external interface has a timing budget that sets the FPGA side of its
paths against the figures of the part at the other end. The FPGA side comes
from the routed image. nextpnr's detailed timing report gives the arrival of
every fabric path at its I/O cell, and the Trellis timing database of speed
grade 7 gives the I/O buffers and the I/O registers. Neither models the global
clock network, so the clock insertion and skew are assumed, like every figure
of the board and of the parts. ``scripts/report_io_timing.py`` works out all
budgets of one routed run and fails on a negative slack, a missing net or an
unparsed figure. ``make release`` runs it on every release run and writes
``io_timing.md`` beside the other reports of the run.

The assumed figures are kept in ``syn/io_budget.toml``, each with the kind of
document that must replace it once the board and its parts are chosen. The
clock insertion runs from the clock's input buffer or PLL output to the clock
pin of a register, and the skew of two clocks includes the PLL's phase error.
The figures shared by all interfaces are these:

=============================  =============  =========================================
Figure                         Value          Source it will come from
=============================  =============  =========================================
Clock insertion to a register  2.0 to 4.0 ns  FPGA family datasheet, external switching
                                              characteristics
Skew of two clocks of one PLL  0.3 ns         FPGA family datasheet, PLL and primary
                                              clock characteristics
Clock duty-cycle distortion    0.1 ns         FPGA family datasheet, primary clock
                                              characteristics
Trace delay, each way          0.4 to 0.6 ns  board layout report
Clock to data trace skew       0.1 ns         board layout report, length matching
=============================  =============  =========================================

A cell delay of the database has a fast and a slow corner. Each slack is
taken with every FPGA cell at one corner, at both corners, and the smaller
is given. Buffers of one I/O type are taken as equal on one die, so they
cancel where a clock and its data leave or enter through the same type. The
slacks and routed delays below are the worst of the eight release runs at
878a6d6, both images on seeds 1 to 4 (run record "Release runs at commit
878a6d6", ``runs/release-878a6d6.md``), which contain the input delay and the
earlier DQ enable. Short-hop seed 4 missed the core clock but was routed in
full, and its budgets count. The ADC table gives both images, long-hop
first, because their bit times differ. The other tables give the worst of
all eight runs. A negative slack is in bold.

ADC capture
~~~~~~~~~~~

Each data pair enters an IDDRX1F through a DELAYG in its I/O cell. The DCO
reaches the same cells through its PCLK pin, a global buffer and the primary
clock network. Both pass the same LVDS input buffer (0.47 ns), so the capture
edge moves against the data by the clock insertion less the input delay. The
budget assumes an ADC that places each DCO edge in the middle of its bit.

The delay is fixed at 116 taps (``DATA_DELAY_TAPS`` in ``adc_capture.sv``).
The script reads the count back from ``DELAY.DEL_VALUE`` of every data I/O
cell in the routed image. No datasheet on hand gives the delay of a tap, so it
is assumed at 20 to 30 ps (25 ps within 20 %), with no delay at 0 taps. The
data is then delayed by 2.32 to 3.48 ns.

The short-hop falling edge sets the count. Its hold needs a delay of at least
4.0 + 0.5 + 0.215 - 2.5 = 2.215 ns (the largest insertion, the margins and
the hold time, less half a bit), and its setup allows at most
2.5 + 2.0 - 0.5 - 0.353 = 3.647 ns. 116 taps keep both for any tap delay from
19.1 to 31.4 ps. The long-hop image has a 10 ns bit and passes with any delay
up to 6.1 ns, so one shell serves both images.

========================  ============================  ==============================  ==================
Check                     FPGA side                     External side (assumed)         Slack long / short
========================  ============================  ==============================  ==================
Setup, rising edge        IDDRX1F setup 0.353 ns,       DCO centred, half a bit         2.767 / 0.267 ns
                          insertion at least 2.0 ns,    (5.0 / 2.5 ns) less 0.3 ns
                          delay up to 3.48 ns           ADC skew and 0.1 ns board skew
Hold, rising edge         IDDRX1F hold 0.215 ns,        as above                        2.705 / 0.205 ns
                          insertion up to 4.0 ns,
                          delay at least 2.32 ns
Setup, falling edge       as rising, less 0.1 ns        as above                        2.667 / 0.167 ns
                          duty-cycle distortion
Hold, falling edge        as rising, less 0.1 ns        as above                        2.605 / 0.105 ns
                          duty-cycle distortion
IDDRX1F output to fabric  up to 4.08 ns routed                                          16.015 / 5.916 ns
========================  ============================  ==============================  ==================

The count rests on the assumed clock insertion, which is a planning figure.
A smaller insertion takes the same amount off the setup slack, and the
short-hop setup holds only for an insertion of at least 1.83 ns at the
slowest tap. nextpnr's preset for a centred input on a primary clock
(``DEL_MODE`` ``SCLK_CENTERED``) is 39 taps, about 1 ns, which points to a
smaller insertion than the one assumed. The count must therefore be worked
out again from the datasheet before the board is built, and a new count needs
a new bitstream. An ADC that aligns the DCO with its data transitions
(``adc_dco_phase`` 0) needs no delay at all, and 116 taps would break its
setup.

The ``DEL_MODE`` presets are not used. nextpnr turns a preset into a fixed
tap count, but Yosys passes the default ``DEL_VALUE`` of 0 along with it, and
nextpnr takes that as an override. A DELAYG in ``SCLK_CENTERED`` mode is
therefore built with 0 taps (``DELAY.DEL_VALUE 0000000`` in the configuration
of a test build).

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave through ODDRX1F cells on ``eth_clk`` and TXC through an
ODDRX1F on ``eth_clk90``, which PLL A runs 2.000 ns behind ``eth_clk``. Clock and data pass
the same cell type and the same LVCMOS25 buffer, so at the pins TXC follows
every data transition by 2.000 ns, less the skew of the two global clocks. The
PHY must have its own transmit clock delay switched off.

===========================  =============================  =======================  ========
Check                        FPGA side                      External side (assumed)  Slack
===========================  =============================  =======================  ========
Setup, TXC rising            TXC 2.000 ns after the data,   PHY setup 1.0 ns,        0.600 ns
                             clock skew 0.3 ns              trace skew 0.1 ns
Hold, TXC rising             next data 2.000 ns after TXC,  PHY hold 1.0 ns,         0.600 ns
                             clock skew 0.3 ns              trace skew 0.1 ns
Setup and hold, TXC falling  as rising, less 0.1 ns         as above                 0.500 ns
                             duty-cycle distortion
Fabric to ODDRX1F            up to 2.921 ns routed                                   4.949 ns
===========================  =============================  =======================  ========

QSPI host port
~~~~~~~~~~~~~~

SCK enters on PCLKT2_0 and drives a global clock. The host's bits pass up to
three LUTs on their way to fabric registers on the rising edge. Read data
leaves fabric registers on the falling edge, and each output enable passes the
inverter that nextpnr places before the T input of its buffer. The first
nibble after the dummy cycles is therefore the slowest, because its enable
turns on with it. The host's figures are assumed from the QSPI timing of a
host processor datasheet.

=============================  ===========================  =========================  ==========
Check                          FPGA side                    External side (assumed)    Slack
=============================  ===========================  =========================  ==========
Write data setup, 50 MHz       pad to SCK register up to    SCK low 9.0 ns (45 %),     1.345 ns
                               5.555 ns routed, insertion   host output valid 4.0 ns,
                               at least 2.0 ns              trace skew 0.1 ns
Write data hold, 50 MHz        pad to register taken as 0,  SCK high 9.0 ns,           4.632 ns
                               register hold 0.268 ns,      host output hold 0 ns
                               insertion up to 4.0 ns
CS# low to first SCK           pad to register up to        10 ns (host port           6.345 ns
                               5.555 ns, insertion at       section)
                               least 2.0 ns
Last SCK to CS# high           CS# to reset at least        10 ns (host port           7.053 ns
                               1.15 ns routed, insertion    section)
                               up to 4.0 ns
Read data setup, 25 MHz, edge  falling SCK at the host to   SCK low 18.0 ns,           3.363 ns
                               data at the host up to       host setup 2.0 ns
                               12.637 ns
Read data setup, 50 MHz, late  as above                     period 20.0 ns,            5.363 ns
                                                            host setup 2.0 ns
Read data hold, 50 MHz, late   falling SCK at the host to   host hold 1.0 ns           6.495 ns
                               data at the host at least
                               7.495 ns
Read answer, 24 dummy cycles   323.4 ns, see below                                     116.570 ns
=============================  ===========================  =========================  ==========

At 50 MHz the host cannot take read data at the rising edge that follows the
falling edge that launched it. The data reaches the host up to 12.6 ns after
that falling edge, so with the assumed host figures edge sampling works up to
30.7 MHz only. Above that the host must sample one full SCK period after the
launching edge, which is what the host port section means by sampling late in
the cycle.

The 24 dummy cycles follow from the read path. A read request starts at the
rising edge that takes the last address bit. The last dummy edge loads the
reply with the done bit from the second flop of the SCK answer synchronizer,
so the answer toggle must reach the first flop two edges earlier. With N dummy
cycles a read may therefore take N - 2 SCK periods. Each synchronizer costs up
to one cycle of its clock for the phase and two for the flops. A destination
answers within its limit from the specification (core 4 clocks, MAC 2, capture
engine 8). The core is the slowest destination:

==============================================  =========
Step                                            Time (ns)
==============================================  =========
Request toggle to the bus synchronizer, routed  1.653
Bus domain, request (5 cycles)                  100.000
Bus to core crossing, routed                    7.435
Core domain (8 cycles)                          106.667
Core to bus crossing, routed                    6.105
Bus domain, answer (5 cycles)                   100.000
Answer toggle to the SCK synchronizer, routed   1.570
Total, longest of the eight release runs        323.430
==============================================  =========

N = 2 + ceil(323.4 ns / 20 ns) = 19 cycles are needed at 50 MHz. The port has
24, which leave 116.6 ns, and the register path would allow SCK up to
68.0 MHz. An answer that comes later shows ``done`` low, and you fetch the
result with opcode 0x05.

MDIO
~~~~

MDC and MDIO come from fabric registers on ``eth_clk``. MDIO changes one clock
after MDC falls, and MDC rises 32 clocks after it falls. The master takes read
data at its MDC rising edge from the second flop of the MDIO synchronizer, so
the value it takes left the pin two clocks (16 ns) before MDC rises. The PHY's
figures are assumed from the management interface timing of an Ethernet PHY
datasheet.

============================  ============================  =======================  ==========
Check                         FPGA side                     External side (assumed)  Slack
============================  ============================  =======================  ==========
MDC period                    512 ns (125 MHz / 64)         at least 400 ns          112.0 ns
MDC high and low time         256 ns                        at least 160 ns          96.0 ns
MDIO setup at the PHY         MDIO changes one clock        setup 10 ns              236.214 ns
                              after MDC falls, 31 clocks
                              before it rises
MDIO hold at the PHY          MDIO changes 33 clocks        hold 10 ns               252.688 ns
                              after MDC rises
MDIO released before the PHY  enable off at the pad up      PHY drives from the      246.314 ns
                              to 5.946 ns after its edge    MDC rise, delay 0 ns
Read data setup               sampled 16 ns before the      PHY output delay up to   187.092 ns
                              MDC rise, pad to              300 ns, two traces
                              synchronizer 1.52 to 1.53 ns
Read data hold                as above                      PHY output delay at      23.122 ns
                                                            least 0 ns
============================  ============================  =======================  ==========

SDRAM
~~~~~

This budget replaces the one of the SDRAM controller section, which assumed
4.5 ns from clock to pad for every pin. CK leaves through an ODDRX1F on
``sdram_clk_shifted``, 2.812 ns (phi) after ``sdram_clk`` as PLL B is set. The
commands, addresses, masks and write data leave from output registers in
their I/O cells, and read data enters through input registers there.
``sdram_cs_n`` is tied low by synthesis, because every command has CS# low,
and has no timing. The memory figures are assumed from a 512 Mbit x32 SDR
SDRAM datasheet.

========================  ===========================  ==========================  =============
Check                     FPGA side                    External side (assumed)     Slack
========================  ===========================  ==========================  =============
Command and write setup   CK 2.812 ns later (phi),     tIS 1.5 ns,                 0.664 ns
                          ODDRX1F 0.865 ns against     trace skew 0.1 ns
                          output register 1.109 ns,
                          clock skew 0.3 ns
Command and write hold    as above                     tIH 0.8 ns                  3.731 ns
First write beat setup    enable at the pad up to      tIS 1.5 ns                  0.664 ns
                          8.373 ns after the edge
                          one clock ahead, data as
                          for every beat
Enable on after a read    first enable 12 edges after  tHZ 5.4 ns after CK         7.408 ns
                          the READ, at least 3.78 ns   edge 10
                          to the pad
Enable off before a read  enable off 5 edges before    tLZ 0 ns (a bound)          34.837 ns
                          the memory may drive
Read data setup           capture 4 clocks after the   tAC 5.4 ns,                 0.556 ns
                          command, input buffer        two traces up to 1.2 ns
                          1.055 ns, setup 0.378 ns
Read data hold            input hold 0.285 ns          tOH 2.7 ns,                 1.948 ns
                                                       two traces at least 0.8 ns
========================  ===========================  ==========================  =============

The output enables of DQ are fabric registers followed by the inverter that
nextpnr places before the T input. Over the eight release runs the slowest
reaches the pad 7.05 to 8.37 ns after its clock edge, too late for the setup
of a beat that leaves at the same edge. The controller therefore raises the
enables in the IDLE cycle that accepts a write, one edge ahead of the WRITE
command and its first beat (``enable_lead_edges`` in the budget table). The
enables then reach the pad at most 0.87 ns after that edge, ahead of the data
of the first beat, which therefore has the setup margin of every other beat.
At be96989, which raised them with the first beat, it missed tIS by 2.4 to
2.9 ns.

The earlier enable costs one clock of the read-to-write turnaround. A write
accepted right after a read turns the enables on 12 edges after the READ
(``read_to_enable_edges``), so the memory's release of DQ after edge 10 and
the fastest enable keep 7.408 ns between them, against 14.441 ns with the
enable at the WRITE. ``tb/unit_macsdram/tb_turnaround.sv`` reads the three
edge counts from the budget table and checks them against the controller,
with every write accepted as early as the controller allows after a read, and
every read as early as it allows after a write.

The I/O cell's tristate register would put the enable 0.9 ns after its edge,
but nextpnr packs a ``syn_useioff`` register there only when it drives the T
input of an explicit ``BB`` buffer, and in a pack-only test of that form the
output data register of the same pin then failed to pack. The enables
therefore stay in the fabric.

Release runs at 0537092
~~~~~~~~~~~~~~~~~~~~~~~

The shell and its placement did not change after 878a6d6, so the tables
above still describe the interfaces. The routed release runs at 0537092
(seven of eight; short-hop seed 2 did not finish routing) pass every
budget, and ``report_io_timing.py`` gives these worst slacks over the runs
where they differ from the tables by more than 0.01 ns:

====================================  ============  ============
Check                                 878a6d6       0537092
====================================  ============  ============
ADC IDDRX1F to fabric, long / short   16.015 /      16.146 /
                                      5.916 ns      6.146 ns
RGMII fabric to ODDRX1F               4.949 ns      4.854 ns
QSPI write data setup, 50 MHz         1.345 ns      1.725 ns
QSPI CS# low to first SCK             6.345 ns      6.725 ns
QSPI last SCK to CS# high             7.053 ns      7.070 ns
QSPI read data setup, 25 MHz, edge    3.363 ns      3.060 ns
QSPI read data setup, 50 MHz, late    5.363 ns      5.060 ns
QSPI read data hold, 50 MHz, late     6.495 ns      6.295 ns
QSPI read answer, 24 dummy cycles     116.570 ns    118.851 ns
MDIO setup at the PHY                 236.214 ns    236.064 ns
MDIO hold at the PHY                  252.688 ns    252.744 ns
MDIO released before the PHY          246.314 ns    246.164 ns
MDIO read data setup                  187.092 ns    187.139 ns
MDIO read data hold                   23.122 ns     22.927 ns
SDRAM enable on after a read          7.408 ns      6.915 ns
SDRAM enable off before a read        34.837 ns     35.621 ns
====================================  ============  ============

The slowest DQ enable reaches its pad at most 7.59 ns after its clock edge
over these runs (4.12 to 4.81 ns from its register to the I/O cell), against
8.37 ns at 878a6d6. The read answer needs at most 321.1 ns, and 19 of the 24
dummy cycles, as before.

Not covered
~~~~~~~~~~~

The database gives one buffer delay per I/O type, whatever the drive strength
and slew rate, so the SLOW pins (MDC, MDIO) are timed as if they were FAST.
Output switching noise, crosstalk and the loading of the board are not
included. Neither nextpnr nor the database times the DELAYG cells, so the
input delay rests on the assumed tap delay alone, and the clock network and
the delay line are taken at opposite extremes, although both slow down
together on a slow die. The ADC serial control pins, the PHY reset,
``host_irq_n``, the LEDs and the reset input are static or slow and have no
budget.
