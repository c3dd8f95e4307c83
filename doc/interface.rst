Interface
=========

This document lists what you see at the pins and registers of
``triller_top``. The same pins and the same register map serve both images.
Only the ADC clock frequency differs (50 MHz long-hop, 100 MHz short-hop).

Ports
-----

Every port has its ball, bank and I/O standard in the table below, which is
generated from the pin table that also generates both LPF files. Bank 6 and
bank 3 run at 2.5 V, banks 0, 1 and 2 at 3.3 V, and bank 7 at 2.5 V. An LVDS
port is the true pin of its pair, and the complement ball is listed beside
it. Every LVDS input uses the on-chip 100 ohm termination. The pin and bank
plan gives the reasons for this assignment, and the clock and reset plan the
clock and the reset behind every port.

.. include:: interface_pins.rst

==============================================================  ==============================================
Port group                                                      Behaviour
==============================================================  ==============================================
``adcN_dco``, ``adcN_data``                                     DDR data from ADC N with each DCO edge in the
                                                                middle of its bit, bit order in the ADC
                                                                capture section
``adcN_sclk``, ``adcN_sdio``, ``adcN_cs_n``, ``adcN_pdwn``      bit-banged from ``ADCn_CONTROL``
``sdram_*``                                                     32-bit SDR SDRAM, see the capture engine
                                                                section
``rgmii_*``, ``phy_*``                                          RGMII transmit and PHY management, see the
                                                                MAC section
``qspi_*``                                                      host port, see the host port section
``host_irq_n``                                                  low while an enabled interrupt is pending
``ref_clk``                                                     25 MHz reference for both PLLs
``reset_n``                                                     low resets every domain except the sticky
                                                                flags, the ADC activity counters and the
                                                                host port's request state
``led[3:0]``                                                    status, see the ``LED`` register
==============================================================  ==============================================

.. include:: regs/map.rst
.. include:: regs/shell.rst
.. include:: regs/core.rst
.. include:: regs/mac.rst
.. include:: regs/capture.rst

Requests that meet
------------------

The first table gives the outcome wherever two requests can meet on one
address or resource of the shell registers, the host port and the resets.
The second gives the cases of the core, the MAC, the capture engine and the
SDRAM that the register sections above leave open. Where two requests meet
within a few clocks and either can win, the table says that the order is
free and gives both outcomes.

=====================================================================  ===========================================================
Case                                                                   Outcome
=====================================================================  ===========================================================
Host access to a domain while that domain is in reset                  Refused at once with the error status and read data
                                                                       0xDEADDEAD. Nothing is written
Host access in the first cycles after a domain reset ends              Either refused with the error status or performed. The
                                                                       bus sees the end of the reset up to four bus cycles late,
                                                                       and the order is free within that window
Domain reset while a host access to it is in flight                    The access ends with the error status. A write may or may
                                                                       not have reached the register
Host sets ``SOFT_RESET.ETH`` while a frame is on RGMII                 The frame and its gap are sent whole, then the Ethernet
                                                                       domain is reset. No new frame starts meanwhile
Bus reset while a host request is in flight                            The request ends with the error status and is never
                                                                       replayed
Two host transactions back to back                                     Served in order. A transaction whose request meets an
                                                                       open previous request is not accepted and shows
                                                                       ``dropped`` in its status byte
CS# rises 10 ns after the last SCK edge of a write                     The write completes normally
Host writes an I/Q register while samples flow                         The correction is unchanged until the next commit
Host writes ``IQ_COMMIT`` while samples flow                           Every word is corrected with the whole old or the whole
                                                                       new set of its chain. The new set applies from the fifth
                                                                       core clock edge after the commit
Host clears a flag in the cycle a new loss is detected                 The flag stays set
Host writes ``SOFT_RESET.ADCn`` while the monitor holds the domain     The domain stays in reset until both release it
Host reads ``ADCn_CLOCK`` while the monitor changes state              The read returns the state before or after the change
Host reads ``CORE_STATUS`` while the core changes it                   Each bit is the value before or after the change. Bits
                                                                       that change together may be seen in different states
Host transaction while the bus domain is in reset                      Ends with the error status and read data 0xDEADDEAD. A
                                                                       write is not performed. While ``bus_clk`` itself is stopped
                                                                       no answer comes, and ``done`` stays low until the clock
                                                                       runs again
Host transaction in the first cycles after a bus reset ends            Either ends with the error status or is performed, and the
                                                                       order is free. The host port sees the end of the reset two
                                                                       bus cycles late, and the core, MAC and capture ranges are
                                                                       refused for two bus cycles more
Host writes ``SOFT_RESET`` with ``BUS`` set                            The write ends without error, and then the bus domain is
                                                                       reset. Any other bit set in the same write resets its
                                                                       domain once, and the bus reset clears it, so that domain
                                                                       leaves reset without a further write
Host sets or clears a ``SOFT_RESET`` bit while another source holds    The domain leaves reset only when every source has released
the domain in reset                                                    it
Host sets ``SOFT_RESET.ETH`` and clears it before the frame on RGMII   The Ethernet domain is still reset once, after the frame
ends                                                                   and its gap
Host clears a loss flag while the PLL is still out of lock or the ADC  The flag clears and stays clear until the next loss,
clock still stopped                                                    because it records the event, not the state.
                                                                       ``RESET_STATUS`` and ``ADCn_CLOCK`` show the state
Host writes an I/Q register after ``IQ_COMMIT``, before the new set    The commit applies the values that the registers held at
applies                                                                the commit. The later write waits for the next commit
Host writes ``IQ_COMMIT`` while the chain or the core is in reset      The committed set applies from the first word after the
                                                                       reset
CS# rises before the last data bit of a write or the last address bit  No request is made. Nothing is written, and the result of
of a read                                                              the previous request is kept
Result read (opcode 0x05) while the last request is still open         The status byte shows ``done`` low, and the data are not
                                                                       valid. You repeat the result read until ``done`` is set
=====================================================================  ===========================================================

=====================================================================  ===========================================================
Case                                                                   Outcome
=====================================================================  ===========================================================
Host writes ``IRQ_FLAGS`` in the clock a new cause of the same bit is  The flag stays set
raised
Host clears the event counters (``COMMAND`` bit 1) while events occur  Every event whose strobe reaches the counter block in the
                                                                       clock of the write strobe or earlier is discarded, whether
                                                                       or not its counter shows it yet. Every later event is
                                                                       counted from zero. Seen from the pins, the order of a clear
                                                                       and an event a few clocks apart is free
Host writes ``COMMAND`` bit 0 while a fault, a chain disagreement or   The sequencer enters FREEZE once and counts one restart. In
a lock loss restarts acquisition                                       FREEZE, and with the sequencer disabled, the command is not
                                                                       counted
Host writes ``TAP_WRITE`` or ``CONTROL`` while the default taps are    Cannot happen. The load ends four core clocks after a reset
loaded                                                                 or a write of ``CONTROL``. The first strobe after a reset
                                                                       comes later, because the bus sees the end of the reset four
                                                                       bus cycles late, and the next strobe after a write comes at
                                                                       least 400 ns (30 core clocks) later
Host writes ``MAC_STATUS`` bit 4 in the clock the MAC records a new    The clear wins, and that underrun is not recorded. The MAC
underrun                                                               starts only complete frames, so an underrun is a design
                                                                       fault and never expected
Host writes ``MDIO_COMMAND`` in the clock the running transaction      The command is either started or refused with the error
ends                                                                   status, and the order is free. You repeat a refused command
Host reads ``MDIO_STATUS`` while ``BUSY`` is set                       Bits 15:0 hold the last read data, shifted by the bits of a
                                                                       running read received so far. They are valid once ``BUSY``
                                                                       is 0
Ethernet reset during an MDIO transaction                              The transaction is cut. MDC stops low, MDIO is released,
                                                                       and ``BUSY`` reads 0 once the domain is out of reset
Host writes ``CAP_CONTROL`` with ``ARM`` and ``STOP`` both set         With no capture running and the SDRAM ready, the capture
                                                                       starts and STOP is ignored. While a capture runs, the write
                                                                       ends with the error status because ARM is refused, and STOP
                                                                       still ends the capture if records are still being taken
Host writes ``STOP`` in the clock the memory fills                     The capture ends once, and MEMORY_FULL is set
A refresh falls due while capture bursts are written                   The burst in progress completes, and no further burst
                                                                       starts until the row is closed and refreshed, at most about
                                                                       30 clocks (225 ns). The words wait in the word queue and
                                                                       the record FIFO, which cover stalls of 36 us, so no record
                                                                       is lost
A refresh falls due during a read-back                                 The next read burst waits in the same way. A read of
                                                                       ``RB_DATA`` that finds no word meanwhile ends with the
                                                                       error status, and you read again
Capture writes and read-back on the SDRAM                              Never share the controller. No read burst starts while a
                                                                       capture is armed or ending, and an arm stops a running
                                                                       read-back
=====================================================================  ===========================================================
