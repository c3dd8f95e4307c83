MAC registers
-------------

The MAC and delineation registers sit at word addresses 0x200 to 0x27F in the
``eth_clk`` domain. Offsets below are added to 0x200. Every counter counts in
the ``eth_clk`` domain.

======  ===============  ====  ==========================================================
Offset  Name             Type  Contents
======  ===============  ====  ==========================================================
0x00    MAC_CONTROL      RW    bit 0 TX_ENABLE (reset 1), bit 1 PHY_RESET (reset 0,
                               drives ``phy_rst_n`` low while set)
0x01    MAC_STATUS       RW    bit 0 SENDING, bits 2:1 delineation state (0 HUNT,
                               1 PRESYNC, 2 SYNC), bit 3 BACKLOG (link bytes wait in the
                               link byte FIFO), bit 4 UNDERRUN (sticky, write 1 to clear),
                               bit 5 CORE_IN_RESET
0x02    COUNTER_CLEAR    W     write 1 to clear: bits 0 to 8 the counters 0x08 to 0x10
0x08    FRAMES_GOOD      R     frames committed with a good FCS
0x09    FRAMES_FCS       R     frames discarded for a bad FCS
0x0A    FRAMES_ABORTED   R     frames cut by a break or a core reset
0x0B    FRAMES_OVERSIZE  R     headers with a good cHEC and a PLI above 2,000
0x0C    FRAMES_OVERFLOW  R     frames dropped because the frame store was full
0x0D    HEADER_ERRORS    R     bad headers in PRESYNC or SYNC
0x0E    SYNC_LOSSES      R     returns from SYNC to HUNT
0x0F    FRAMES_SENT      R     frames sent on RGMII
0x10    CORE_RESETS      R     core domain resets seen by the Ethernet side
0x18    MDIO_COMMAND     W     bits 15:0 write data, 20:16 register, 25:21 PHY address,
                               bit 26 read. A write starts a transaction
0x19    MDIO_STATUS      R     bits 15:0 read data of the last read, bit 16 BUSY
======  ===============  ====  ==========================================================

Every counter is 32 bits wide and wraps. A core reset keeps the counters. An
Ethernet reset clears every register.

======================================  ===============================================
Case                                    Outcome
======================================  ===============================================
Counter read while it increments        The value before or after the increment
Counter clear while it increments       The counter restarts from the increment of
                                        the clearing cycle, so no count is lost
MDIO_COMMAND written while BUSY         Refused with the error status, the running
                                        transaction goes on
TX_ENABLE cleared while frames wait     The frame on the wire ends whole, the rest
                                        wait. Frames that find the store full are
                                        dropped and counted in FRAMES_OVERFLOW
======================================  ===============================================
