# Clock offset range of the timing loops

The ADC clocks and the far end's symbol clock are free-running, so each
timing loop must pull in the offset between its ADC clock and the far-end
symbol clock. This record finds the range in which the reset loop gains
(proportional shift 2, integral shift 14) and the reset acquisition times
lock within 5 ms after power-up and then hold frame lock. The offset of a
chain below is its ADC clock against the far-end symbol clock, in ppm.

Each draw is a scenario file `tests/cases/clock_offset_*.scn`: 64-QAM at
36 dB Es/N0, four 300 Hz oscillators, the orthogonal channel, capture off, a
lock limit of 5,000 us (`lock_us`) and a `link_quality` event over eight
frames after TRACK (no radio CRC may fail, squared error at most -30 dB from
frame 5). The draws have no `variants` line, so `make test` never runs them.
They ran in both images with Verilator 5.046 on three jobs, on the tree of
commit 9e70871:

```
tb/run_top.sh long clock_offset_50 clock_offset_100 ... clock_offset_split
tb/run_top.sh short clock_offset_50 clock_offset_100 ... clock_offset_split
```

## Results

Lock is the time from the release of the board reset. Restarts and chain
disagreements are the core counters at lock (0x118, 0x11A).

| Draw | Chain 0 | Chain 1 | Long-hop lock | Restarts, disagreements | Short-hop lock | Restarts, disagreements |
|---|---:|---:|---|---|---|---|
| `clock_offset_50` | +50 | -50 | 936 us | 0, 0 | 361 us | 0, 0 |
| `clock_offset_100` | +100 | -100 | 936 us | 0, 0 | 361 us | 0, 0 |
| `clock_offset_150` | +150 | -150 | 936 us | 0, 0 | 361 us | 0, 0 |
| `clock_offset_200` | +200 | -200 | 936 us | 0, 0 | 361 us | 0, 0 |
| `clock_offset_200_a` | -200 | +200 | 772 us | 0, 1 | 361 us | 0, 1 |
| `clock_offset_250` | +250 | -250 | 936 us | 0, 2 | 443 us | 0, 1 |
| `clock_offset_250_a` | +250 | -250 | 772 us | 0, 2 | 852 us | 1, 3 |
| `clock_offset_250_b` | -250 | +250 | 936 us | 0, 2 | 361 us (CRC) | 0, 1 |
| `clock_offset_250_c` | +250 | +250 | 772 us | 0, 0 | 361 us (CRC) | 0, 0 |
| `clock_offset_250_d` | -250 | -250 | 936 us | 0, 0 | 443 us | 0, 0 |
| `clock_offset_same_sign` | +270 | +212 | 936 us | 0, 2 | 443 us (CRC) | 0, 0 |
| `clock_offset_300` | +300 | -300 | 1,755 us (model) | 1, 4 | 770 us | 1, 4 |
| `clock_offset_300_b` | -300 | +300 | 4,377 us | 4, 13 | 2,163 us | 4, 13 |
| `clock_offset_split` | +70 | -300 | 1,919 us (model) | 1, 5 | 361 us (CRC, lock lost) | 0, 2 |
| `clock_offset_350` | +350 | -350 | none | 5, 14 | none | 11, 32 |
| `clock_offset_400` | +400 | -400 | none | 5, 15 | none | 11, 31 |
| `clock_offset_500` | +500 | -500 | none | 5, 15 | none | 12, 26 |
| `clock_offset_1000` | +1,000 | -1,000 | none | 5, 17 | none | 11, 32 |

The far end runs at 0 ppm except in `_200_a` (+36), `_250_a` (-36), `_250_b`
(+25), `_250_d` (+40), `_300_b` (-20), `_same_sign` (+18, ADCs at +288 and
+230) and `_split` (+36, ADCs at +106 and -264). A row without a mark passed
every check. The marks are:

- CRC: the first frame after training failed its radio CRC on both streams
  (squared error -21.4 to -29.1 dB in that frame), and every later frame
  passed.
- lock lost: frame lock was lost once after the first lock and came back.
- model: the core locked, held lock and passed every CRC, but the bit-exact
  model, run on the same samples, delivered other bytes (`clock_offset_300`)
  or no frame at all (`clock_offset_split`) after the restart.

```
PASS long/clock_offset_250_b crc_after_training radio CRCs passed 9 and 9, failed 0 and 0 over 8 frames
FAIL short/clock_offset_250_b crc_after_training radio CRCs passed 9 and 9, failed 1 and 1 over 8 frames
.... link quality: radio CRCs passed/failed after each frame, streams 0 and 1 in turn: 0/1 0/1 1/1 1/1 2/1 ...
FAIL short/clock_offset_split no_lock_loss lock seen, 1 losses of frame lock after the first lock
FAIL long/clock_offset_350 frame_lock_power-on no lock within 5000 us, STATUS 00000218
.... acquisition power-on: 5 restarts, 0 time-outs, 14 chain disagreements so far
```

## Range

Up to 250 ppm either way on each chain, both images locked within 1 ms in
all ten draws, with at most one restart, and held frame lock. The chain
disagreements grow with the offset: none in the draws up to 200 ppm against
a far end at 0 ppm, 0 to 3 at 250 ppm, 2 to 13 at 300 ppm and 14 to 32 from
350 ppm. A disagreement from TRAIN on restarts the acquisition sequence, and
every restart clears the loop integrator. At 300 ppm the draws needed up to
four restarts (4.4 ms long-hop, close to the 5 ms limit), and from 350 ppm no
draw locked within 5 ms. The integrators (0x133, 0x134) were not read, so
the runs do not show how far each attempt pulled in.

In the short-hop image the first frame after training failed its radio CRC
in two of the five draws at 250 ppm, in `clock_offset_same_sign` (+270 and
+212) and in `clock_offset_split`, although frame lock held in all but the
last. No draw failed a CRC at 200 ppm or below, and the long-hop image
passed every CRC after training in every draw that locked.

Not run: other acquisition times or loop gains, offsets that change during
acquisition (ramps), other orders and Es/N0, more seeds per offset, and the
return to lock after a clock stop at large offsets.

## Repeat with two decision-directed training frames

The 18 draws ran again in both images on the RTL of 6bcc57e (tree of
9d9cfac), whose TRAIN state adds two decision-directed frames before frames
are admitted. Frame lock came at the same times as above, because the frame
syncs lock during TRAIN. Every draw up to 300 ppm passed every check in both
images, so the first-frame CRC failures of the short-hop draws at 250 ppm
and of `clock_offset_same_sign` are gone. `clock_offset_split` still fails
`frame_gaps` and `link_bytes` in the long-hop image (the model delivers no
frame after the restart) and `no_lock_loss` in the short-hop image (one loss
of frame lock). The draws from 350 ppm fail to lock within 5 ms as before.

```
tb-short: clock_offset_250_b done, 18 passed, 0 failed
tb-long: clock_offset_300_b done, 18 passed, 0 failed
FAIL long/clock_offset_split link_bytes too few bytes, rtl 53010, model 0
FAIL short/clock_offset_split no_lock_loss lock seen, 1 losses of frame lock after the first lock
FAIL short/clock_offset_350 frame_lock_power-on no lock within 5000 us, STATUS 00660438
```
