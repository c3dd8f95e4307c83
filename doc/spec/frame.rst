Frame format
------------

Both streams are framed together on one symbol clock. A frame holds 4,096
symbols per stream, numbered n = 0 to 4095, in 128 blocks of 32.

===================  ==========================  ==============================
Symbols              Field                       Content
===================  ==========================  ==============================
0 to 15              sync word                   QPSK, ``SYNC[i]``, per stream
16 to 47             training sequence           QPSK, ``TRAIN[i]``, per stream
48 to 63             header data                 QPSK, 32 bit, not scrambled
n >= 64, n mod 32=0  pilot (126 per frame)       QPSK, ``PILOT[i][n/32 - 2]``
other n >= 64        payload (3,906 per frame)   2^k-QAM, scrambled
===================  ==========================  ==============================

The header data word has these fields, MSB first in time. It is the same in
both streams, and stream i transmits it XORed with ``HMASK[i]`` so that the
two streams stay uncorrelated.

=========  =====  =========================================================
Bits       Width  Field
=========  =====  =========================================================
31:28      4      current order k (2 to 10)
27:24      4      next order k (equal to the current order in this release)
23:8       16     frame counter, incremented by one per frame, wrapping
7:0        8      header check, CRC-8 (polynomial 0x07, initial value 0)
                  over bits 31:8, MSB first
=========  =====  =========================================================

Payload field
~~~~~~~~~~~~~

The 3,906 payload symbols of one stream carry ``3906 k`` bits. With
``B_k = floor(3906 k / 8)`` whole bytes and ``P_k = 3906 k - 8 B_k`` pad bits,
the field holds, in order, ``N_k = B_k - 4`` payload bytes, the CRC-32 of
those bytes, and P_k zero pad bits. Bytes are sent MSB first. The CRC-32 is
the one of Ethernet and zlib (reflected polynomial 0x04C11DB7, initial and
final XOR 0xFFFFFFFF), sent least significant byte first.

====  ======  =======  =====  ======================================
k     B_k     N_k      P_k    Raw payload rate (both streams)
====  ======  =======  =====  ======================================
2     976     972      4      short-hop 189.8 Mb/s, long-hop 94.9
3     1464    1460     6
4     1953    1949     0
5     2441    2437     2
6     2929    2925     4
7     3417    3413     6
8     3906    3902     0      short-hop 762.1 Mb/s
9     4394    4390     2
10    4882    4878     4      long-hop 476.3 Mb/s
====  ======  =======  =====  ======================================

The rates count payload bytes only, ``2 x N_k x 8 / (4096 T)``.

Scrambler
~~~~~~~~~

Every payload bit (payload bytes, CRC and pad bits) is XORed with the output
of a 23-bit additive scrambler, ``x^23 + x^18 + 1``. The state is loaded with
``{1'b1, i[0], 5'b0, frame_counter[15:0]}`` before the first payload bit of
stream i, so each stream gets its own long sequence, and each step computes
``out = s[22]``, ``s = {s[21:0], s[22] ^ s[17]}``. Idle traffic, all-zero
customer frames and repeated headers therefore reach the adaptive loops as
random symbols on both streams.

Known sequences
~~~~~~~~~~~~~~~

``SYNC``, ``TRAIN``, ``PILOT`` and ``HMASK`` come from a 9-bit PRBS,
``x^9 + x^5 + 1``, stepped as ``out = s[8]``, ``s = {s[7:0], s[8] ^ s[4]}``,
two bits per QPSK symbol (the first is the in-phase bit). Each sequence of a
stream is one run of the PRBS with ``s`` loaded with the start state below,
so the first nine bits of a run are its start state, MSB first.

======================  ====  ==============  ==============
Sequence                Bits  Stream 0 start  Stream 1 start
======================  ====  ==============  ==============
``SYNC`` and ``TRAIN``  96    0x0AF           0x015
``PILOT``               252   0x1A3           0x05D
``HMASK``               32    0x0F1           0x13C
======================  ====  ==============  ==============

The first 32 bits of the 96-bit run give ``SYNC`` and the next 64 give
``TRAIN``. The 252 bits of ``PILOT`` give the 126 pilots in frame order. The
first bit of ``HMASK`` is bit 31, so the masks are 0x78FBA0D6 (stream 0) and
0x9E3EE835 (stream 1). The parameter generator ``scripts/gen_params.py``
writes the tables into ``rtl/core/rx_params_pkg.sv`` and
``model/include/rx_params.h``.

Link byte stream and encapsulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per frame, stream 0's N_k payload bytes come first and stream 1's follow. The
result is one continuous byte stream across frames. The customer's Ethernet
frames (destination address to FCS, 64 to 2,000 bytes) are carried in it in a
GFP-F style encapsulation:

=======  ======  ===========================================================
Bytes    Field   Content
=======  ======  ===========================================================
2        PLI     frame length in bytes, MSB first, 0 for an idle header
2        cHEC    CRC-16 (polynomial 0x1021, initial value 0) over the PLI,
                 MSB first
PLI      frame   the customer frame, FCS included
=======  ======  ===========================================================

An idle header is four zero bytes. A PLI of 1 to 63 or above 2,000 is a
header error. The receiver delineates as GFP does: in HUNT it tests every byte
position for a header with a correct cHEC, in PRESYNC it needs one more
correct header at the position the first one predicts, and in SYNC one cHEC
error or bad PLI returns it to HUNT. A break in the byte stream (lost frame
lock, a missing frame) also returns it to HUNT and aborts the frame in
progress.

The MAC stores each customer frame whole and checks its FCS. A frame that
fails, or is aborted, is dropped and counted. A frame starts on RGMII only
when it is complete, so transmit never underruns. The radio CRC-32 feeds the
link monitors and never discards data, because dropping whole radio frames
would lose 3 to 4 % of all customer frames at a BER of 1e-6.
