# First admitted frame after acquisition

The sequencer left TRAIN after two frames in which the equalizer updated on
the known symbols only (48 of sync word and training sequence and 126 pilots,
174 of the 4,096 symbols). LOCK admitted the next frame, whose
decision-directed updates were still converging, so at 256-QAM the first
admitted frame failed its CRC in some acquisitions at an Es/N0 where every
later frame passed.

Training now keeps the known-symbol mode for frames 1 and 2 of TRAIN only,
and the equalizer updates on every symbol in the rest of TRAIN while no
frame is admitted. The training time out of reset goes from 2 to 4 frames
(ACQ_TIMES 0x37042525 long-hop, 0x37042512 short-hop). A training time of 2
gives exactly the old sequence, which is how the "before" column below was
taken.

## Runs

`build/model/first_frame IMAGE ORDER ES_N0 TRAIN N` acquires N times from
power-up in the bit-exact model, sampling on the symbol instants with the
orthogonal channel, no phase noise and no clock offset, seeds 1 to N. It
reports the first radio frame whose CRC arrives in TRACK with both streams
locked, and the monitor's whole-frame squared error of stream 0. The steady
state is frame 6 on after that one. `make first-frame` runs the two "after"
rows at the top orders with 64 acquisitions, and `make test` runs it as
the stage `first-frame` (about 35 s for the short-hop image and 36 s for the
long-hop image on a loaded machine).

| Image, order, Es/N0 | Training | First frames lost | Later frames lost | TRACK after | Squared error, first frame | Steady state |
|---|---|---:|---:|---:|---:|---:|
| short-hop, 256-QAM, 40 dB | 2 known (before) | 4 of 64 | 0 of 704 | 410 us | 1,056,102 | 72,742 |
| short-hop, 256-QAM, 40 dB | 2 known + 2 decided | 0 of 64 | 0 of 704 | 574 us | 78,838 | 72,185 |
| short-hop, 256-QAM, 36 dB | 2 known (before) | 1 of 64 | 0 of 704 | 410 us | 1,025,635 | 168,343 |
| short-hop, 256-QAM, 36 dB | 2 known + 2 decided | 0 of 64 | 0 of 704 | 574 us | 175,827 | 167,777 |
| long-hop, 1024-QAM, 46 dB | 2 known (before) | 0 of 32 | 0 of 288 | 983 us | 147,911 | 24,995 |
| long-hop, 1024-QAM, 46 dB | 2 known + 2 decided | 0 of 32 | 0 of 288 | 1,311 us | 26,486 | 24,948 |
| long-hop, 1024-QAM, 44 dB | 2 known (before) | 0 of 32 | 0 of 288 | 983 us | 162,061 | 34,246 |
| long-hop, 1024-QAM, 44 dB | 2 known + 2 decided | 0 of 32 | 0 of 288 | 1,311 us | 36,078 | 34,218 |

The first admitted frame now lies 0.38 dB (short-hop, 40 dB) and 0.26 dB
(long-hop, 46 dB) above the steady state, against 11.6 and 7.7 dB before.
The study exits with an error on the "before" setting at 40 dB
(`first_frame short 8 40 2 64`, 4 first frames lost).

## Longer known-symbol training

The smaller change, a longer training time in known-symbol mode alone, was
run first in a scratch copy of the model whose training mode stayed on for
the whole of TRAIN, with 32 acquisitions each:

| Image, Es/N0 | Known frames | First frames lost | Squared error, first frame | Steady state |
|---|---:|---:|---:|---:|
| short-hop, 40 dB | 4 | 0 | 162,815 | 73,654 |
| short-hop, 40 dB | 8 | 0 | 143,419 | 73,534 |
| long-hop, 46 dB | 4 | 0 | 85,758 | 25,028 |
| long-hop, 46 dB | 8 | 0 | 63,937 | 25,249 |

The known symbols alone leave the first decision-directed frame 2.9 to
5.4 dB above the steady state, so every added frame buys little. With eight
frames at 36 dB (24 acquisitions) one first frame was still lost. Two
decision-directed frames do better than six more known-symbol frames and
cost two frames of acquisition time.

## Top-level scenarios

The longer TRAIN state broke three scenarios of the top-level bench in both
images. Frame lock comes during TRAIN, two frames before TRACK, and the
traffic checks after a reset and after the register sweep waited only two
frame times from the lock. board_reset and register_sweep also ran their
events before the first customer frame of the power-up acquisition and ended
before the link came back, so they saw no frame at all. The checks now wait
for TRACK, and the events start at frame 10. After the change:

| Case | Long-hop | Short-hop |
|---|---|---|
| board_reset | 12 of 12 | 12 of 12 |
| reset_core | 18 of 18 | 18 of 18 |
| register_sweep | 25 of 25 | 25 of 25 |

From frame lock to TRACK took 322 us long-hop and 160 us short-hop in those
runs. In the full long-hop run mdio and qspi_min_hold then received no
customer frame, because their 8 and 9 frame windows ended before the first
one left RGMII. They run 12 frames now. `make test JOBS=4` at e7f37d7 passed
24 stages, with 457 checks long-hop (the listed miss `top_order_long`
unchanged) and 445 short-hop. Several long-hop cases of 10 frames now carry
only 5 to 7 customer frames (`clean_link` 6, `lost_cycles` 5).

## Not covered

The top-level bench has no case yet that checks the first admitted frame at
the top order. With both timing-loop shifts one lower (1 and 13, the scratch
copy, 16 acquisitions), long-hop 1024-QAM at 46 dB loses later frames in 14
of 16 acquisitions with either training, so the first frame there says
nothing about training and was not used.
