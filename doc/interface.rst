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
it. Every LVDS input uses the on-chip 100 ohm termination.

.. include:: interface_pins.rst

==============================================================  ==============================================
Port group                                                      Behaviour
==============================================================  ==============================================
``adcN_dco``, ``adcN_data``                                     DDR data from ADC N, bit order in the ADC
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
                                                                flags
``led[3:0]``                                                    status, see the ``LED`` register
==============================================================  ==============================================

.. include:: regs/map.rst
.. include:: regs/shell.rst
.. include:: regs/core.rst
.. include:: regs/mac.rst
.. include:: regs/capture.rst

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource of the shell. The MAC and capture sections give the cases inside
those units.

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
Host writes an I/Q register while samples flow                         The new value applies from a word a few core cycles
                                                                       later. One word can see a mix of old and new values
Host clears a flag in the cycle a new loss is detected                 The flag stays set
Host writes ``SOFT_RESET.ADCn`` while the monitor holds the domain     The domain stays in reset until both release it
Host reads ``ADCn_CLOCK`` while the monitor changes state              The read returns the state before or after the change
Host reads ``CORE_STATUS`` while the core changes it                   Each bit is the value before or after the change. Bits
                                                                       that change together may be seen in different states
=====================================================================  ===========================================================
