Register map
------------

The host reaches 32-bit registers by word address over the QSPI port. The
address space is split by clock domain.

===============  ==========  ================================================
Word addresses   Domain      Contents
===============  ==========  ================================================
0x000 to 0x0FF   bus         identification, supervision, resets, flags,
                             ADC control, I/Q correction
0x100 to 0x1FF   core        receiver control and status, link monitors
0x200 to 0x27F   eth         MAC, delineation and frame counters
0x280 to 0x2FF   sdram       capture engine and SDRAM read-back
===============  ==========  ================================================

An access to a domain whose reset is asserted, or whose far end of the
crossing is in reset, ends at once with the error status and read data
0xDEADDEAD. Unused addresses read as zero and ignore writes.

