Capture registers
-----------------

The capture and SDRAM registers sit at word addresses 0x280 to 0x2FF.
Offsets below are added to 0x280. Every register is in the ``sdram_clk``
domain except ``RB_DATA``, which the register bus serves in the ``bus_clk``
domain.

======  ============  ====  ============================================================
Offset  Name          Type  Contents
======  ============  ====  ============================================================
0x00    CAP_CONTROL   RW    write bit 0 ARM to start a capture at word 0, write bit 1
                            STOP to end it. Reads bit 0, set while records are taken
0x01    CAP_STATUS    R     bit 0 SDRAM_READY, bit 1 CAPTURING (armed or writing the
                            last records), bit 2 DONE, bit 3 MEMORY_FULL, bit 4
                            READBACK
0x02    CAP_RECORDS   R     records written since the last arm
0x03    CAP_WORDS     R     words written since the last arm
0x04    CAP_OVERFLOW  R     records lost to a full record FIFO since the last arm
0x40    RB_ADDR       RW    write a word address (bits 23:0) to start a read-back from
                            it. Reads the last start address
0x41    RB_DATA       R     next read-back word. Each read moves on by one word
======  ============  ====  ============================================================

A read of ``RB_DATA`` answers at once from the read-back FIFO, which the
controller keeps filled from ``RB_ADDR`` upwards. The first word is ready
about 1 us after ``RB_ADDR`` is written. The read-back stops at the last word
of memory. Arming a capture clears ``CAP_RECORDS``, ``CAP_WORDS`` and
``CAP_OVERFLOW`` and clears DONE and MEMORY_FULL.

==========================================  ============================================
Case                                        Outcome
==========================================  ============================================
ARM while CAPTURING or before SDRAM_READY   Refused with the error status
STOP while not capturing                    Ignored
RB_ADDR written while CAPTURING             Refused with the error status
RB_DATA read while CAPTURING                Refused with the error status, data 0
RB_DATA read with no word ready             Refused with the error status, data 0. Read
                                            again later
ARM while a read-back runs                  The read-back stops and its FIFO is emptied
RB_ADDR written while a read-back runs      The read-back restarts at the new address
Counter read while a capture runs           The value of the cycle of the read
==========================================  ============================================
