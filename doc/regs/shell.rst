Shell registers
---------------

The shell registers sit at word addresses 0x000 to 0x0FF in the bus domain.
Every access answers in two bus cycles without error. Addresses not listed
read as zero and ignore writes. Reset values apply after a bus reset.

=======  ==================  ======  ============  ===================================================
Address  Name                Access  Reset         Contents
=======  ==================  ======  ============  ===================================================
0x000    ``ID``              RO      0x54524C52    identification
0x001    ``VERSION``         RO      0x00010000    shell version, major in bits 31:16
0x002    ``CORE_STATUS``     RO      0             bits 15:0 core ``status``, bit 16 core ``irq``
0x003    ``RESET_STATUS``    RO      see below     domains in reset and PLL locks
0x004    ``FLAGS``           RO/W1C  0             sticky loss flags, write 1 to clear
0x005    ``SOFT_RESET``      RW      0             per-domain soft resets
0x006    ``IRQ_ENABLE``      RW      0             interrupt enables, bits as in ``IRQ_STATUS``
0x007    ``IRQ_STATUS``      RO      0             interrupt sources
0x008    ``LED``             RW      0             LED control
0x009    ``SCRATCH``         RW      0             free for the host
0x010    ``ADC0_CLOCK``      RO      0             ADC 0 clock monitor
0x011    ``ADC1_CLOCK``      RO      0             ADC 1 clock monitor
0x012    ``MONITOR_STOP``    RW      100           bus cycles without activity before a clock is stopped
0x013    ``MONITOR_STABLE``  RW      1000          bus cycles of activity before a domain is released
0x018    ``ADC0_CONTROL``    RW      0x08          ADC 0 control pins
0x019    ``ADC1_CONTROL``    RW      0x08          ADC 1 control pins
0x020    ``IQ0_DC_I``        RW      0             chain 0 ``dc_i``, bits 11:0, two's complement
0x021    ``IQ0_DC_Q``        RW      0             chain 0 ``dc_q``, bits 11:0
0x022    ``IQ0_GAIN_Q``      RW      0x4000        chain 0 ``gain_q``, bits 15:0, 16384 is 1.0
0x023    ``IQ0_PHASE_Q``     RW      0             chain 0 ``phase_q``, bits 15:0
0x024    ``IQ1_DC_I``        RW      0             chain 1, as 0x020
0x025    ``IQ1_DC_Q``        RW      0             chain 1, as 0x021
0x026    ``IQ1_GAIN_Q``      RW      0x4000        chain 1, as 0x022
0x027    ``IQ1_PHASE_Q``     RW      0             chain 1, as 0x023
0x028    ``IQ_COMMIT``       WO      0             bit 0 commits the chain 0 values, bit 1 chain 1
=======  ==================  ======  ============  ===================================================

The I/Q registers read back sign-extended to 32 bits. They hold the values
written, which the correction uses only after a write of ``IQ_COMMIT`` with
the chain's bit set, so you write all four values of a chain and then commit
them. A commit of a chain whose values you have not changed leaves its
correction as it is. ``IQ_COMMIT`` reads as zero. ``MONITOR_STOP`` and
``MONITOR_STABLE`` use bits 19:0.

``RESET_STATUS``

====  ==================  =====================================================
Bit   Name                Meaning
====  ==================  =====================================================
0     ``CORE``            core domain in reset
1     ``ETH``             Ethernet domain in reset
2     ``SDRAM``           SDRAM domain in reset
3     ``CHAIN0``          chain 0 in reset (ADC 0 domain or its FIFO)
4     ``CHAIN1``          chain 1 in reset
8     ``PLL_A``           PLL A locked
9     ``PLL_B``           PLL B locked
====  ==================  =====================================================

``FLAGS`` and ``IRQ_STATUS``

====  ==================  =====================================================
Bit   Name                Meaning
====  ==================  =====================================================
0     ``PLL_A_LOST``      PLL A lost lock since the flag was cleared
1     ``PLL_B_LOST``      PLL B lost lock
2     ``ADC0_LOST``       the ADC 0 clock monitor declared the clock stopped
3     ``ADC1_LOST``       the ADC 1 clock monitor declared the clock stopped
4     ``CORE_IRQ``        core interrupt, level (``IRQ_STATUS`` only)
====  ==================  =====================================================

A clear takes a few ``ref_clk`` cycles to reach the flags, so a read right
after the clear can still show them. ``host_irq_n`` is low while any bit of
``IRQ_STATUS`` is set together with its enable.

``SOFT_RESET``

====  ==========  =============================================================
Bit   Name        Meaning
====  ==========  =============================================================
0     ``CORE``    hold the core domain in reset while set
1     ``ETH``     hold the Ethernet domain in reset while set, from the end
                  of the frame on RGMII
2     ``SDRAM``   hold the SDRAM domain in reset while set
3     ``ADC0``    hold the ADC 0 domain in reset while set
4     ``ADC1``    hold the ADC 1 domain in reset while set
8     ``BUS``     write 1 to reset the bus domain for 64 ``ref_clk`` cycles,
                  reads 0 afterwards
====  ==========  =============================================================

``LED``

====  ==========  =============================================================
Bit   Name        Meaning
====  ==========  =============================================================
3:0   ``VALUE``   LED states when ``MANUAL`` is set
8     ``MANUAL``  1 drives the LEDs from ``VALUE``. 0 shows PLL A lock (LED 0),
                  PLL B lock (LED 1), both ADC clocks running (LED 2) and core
                  status bit 0 (LED 3)
====  ==========  =============================================================

``ADC0_CLOCK`` and ``ADC1_CLOCK``

=====  ============  ==========================================================
Bit    Name          Meaning
=====  ============  ==========================================================
0      ``RUNNING``   the monitor sees the clock running
1      ``HOLD``      the monitor holds the ADC domain in reset
2      ``OVERFLOW``  a word was dropped at a full FIFO since the chain's last reset
31:16  ``RATE``      activity edges in 16,384 bus cycles, one per 8 DCO cycles
=====  ============  ==========================================================

``ADC0_CONTROL`` and ``ADC1_CONTROL``

====  ============  ===========================================================
Bit   Name          Meaning
====  ============  ===========================================================
0     ``SCLK``      level of the SPI clock pin
1     ``SDIO_OUT``  level driven on the SPI data pin
2     ``SDIO_OE``   1 drives the SPI data pin, 0 releases it
3     ``CS_N``      level of the SPI chip select pin, high after reset
4     ``PDWN``      level of the power-down pin
8     ``SDIO_IN``   level read from the SPI data pin (read only)
====  ============  ===========================================================

You bit-bang the ADC's SPI port through these bits, one host write per edge.
