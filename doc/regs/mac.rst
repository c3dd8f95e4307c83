MAC registers
-------------

The MAC and delineation registers sit at word addresses 0x200 to 0x27F in the
``eth_clk`` domain. Offsets below are added to 0x200. The counters marked
*core* count in the core domain and reach these registers as Gray codes, so a
read returns a value from at most four ``eth_clk`` cycles earlier.

======  ==============  ====  ==========================================================
Offset  Name            Type  Contents
======  ==============  ====  ==========================================================
0x00    MAC_CONTROL     RW    bit 0 TX_ENABLE (reset 1), bit 1 PHY_RESET (reset 0,
                              drives ``phy_rst_n`` low while set)
0x01    MAC_STATUS      RW    bit 0 SENDING, bits 2:1 delineation state (0 HUNT,
                              1 PRESYNC, 2 SYNC), bit 3 FLUSHING (payload FIFO flush in
                              progress), bit 4 UNDERRUN (sticky, write 1 to clear)
0x02    COUNTER_CLEAR   W     write 1 to clear: bits 0 to 6 the core counters 0x08 to
                              0x0E, bit 7 FRAMES_SENT, bit 8 FIFO_FLUSHES
0x08    FRAMES_GOOD     R     core: frames committed with a good FCS
0x09    FRAMES_FCS      R     core: frames discarded for a bad FCS
0x0A    FRAMES_ABORTED  R     core: frames cut by a break or a return to HUNT
0x0B    FRAMES_OVERSIZE R     core: headers with a good cHEC and a PLI above 2,000
0x0C    FRAMES_OVERFLOW R     core: frames dropped because the FIFO was full
0x0D    HEADER_ERRORS   R     core: bad headers in PRESYNC or SYNC
0x0E    SYNC_LOSSES     R     core: returns from SYNC to HUNT
0x0F    FRAMES_SENT     R     frames sent on RGMII
0x10    FIFO_FLUSHES    R     flushes after a core reset
0x18    MDIO_COMMAND    W     bits 15:0 write data, 20:16 register, 25:21 PHY address,
                              bit 26 read. A write starts a transaction
0x19    MDIO_STATUS     R     bits 15:0 read data of the last read, bit 16 BUSY
======  ==============  ====  ==========================================================

Every counter is 32 bits wide and wraps. A core reset clears the core
counters, and they read as 0 while the core domain is in reset. An Ethernet
reset clears every register.

======================================  ===============================================
Case                                    Outcome
======================================  ===============================================
Counter read while it increments        The value before or after the increment
Counter clear while it increments       The count at the clear becomes the new zero. An
                                        increment in the same cycle or later is read
                                        next time
MDIO_COMMAND written while BUSY         Refused with the error status, the running
                                        transaction goes on
MAC_STATUS read while the FIFO flushes  FLUSHING is 1 and TX_ENABLE is obeyed, so
                                        clearing TX_ENABLE stalls the flush
======================================  ===============================================
