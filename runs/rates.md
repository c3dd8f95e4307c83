# Full-length rate runs at b0f833a

`make rates` runs three Verilator simulations of the whole `triller_top` at
its pins, outside CI: the long-hop image at 1024-QAM and the short-hop image
at 256-QAM, each for 100 radio frames of back-to-back customer frames, and a
short-hop capture that fills the 64 MB of SDRAM. They were run on commit
b0f833a (RTL as at be96989), taken from the repository into a separate folder
together with the rates bench, `tb/models/mdio_phy.sv` and the SDRAM model
with its `T_RETURN` parameter, so that the tracker changes in progress in the
working tree could not reach the builds. Each run used one simulation thread,
the capture one more for the model receiver, on a machine with a load
average of about 20 on 15 cores.

| Run | Result | Figure |
|---|---|---|
| `make rates-long` | 20 of 20 checks pass | link payload 476.37 Mb/s, customer 474.03 Mb/s on RGMII |
| `make rates-short` | 21 of 21 checks pass | link payload 762.11 Mb/s, customer 760.20 Mb/s on RGMII |
| `make rates-capture` | 25 of 25 checks pass | 2.2000 Gb/s, 64 MB in 0.2440 s, 32,537 refreshes, read-back equal to the model |

## Bench

`tb/rates/tb_rates.sv` carries the board of the top-level bench (ADC drivers,
QSPI host, RGMII monitor, SDRAM and PHY models, the core and register port
probes) and includes its host tasks and end-of-run checks, so the two rate
runs compare with the bit-exact model as CI does: every RGMII frame against
the sent frames, the dropped frames against the model's, every link byte after
the first break, and every capture record at the core port. On top of these
it measures the rates. The capture run compares the link bytes and the
capture records through a model receiver of its own, described below. The
scenarios are `tests/cases/rates_long.scn`, `rates_short.scn` and
`rates_capture.scn`. They have no `variants` line, so the top-level bench
never runs them.

A rate window opens two radio frames after the first customer frame on RGMII
and lasts `run_frames` (100) radio frames. The link payload rate counts the
bytes taken at the core's payload port, and the customer rate the frame bytes
(destination address to FCS) of the RGMII frames that end in the window.
The customer rate is compared with the link payload rate less the GFP headers
of the same frames (4 bytes each). Because the bytes arrive in the same
pattern in every radio frame, a window of whole frames is exact to within one
customer frame at each end, which is 0.2 to 0.3 % of the window. The bars are
0.1 % for the link payload rate and 0.5 % for the customer rate.

The capture run measures at the SDRAM pins with `tb/rates/sdram_meter.sv`,
which decodes every command at the edge that the memory samples. After the
memory is full, three blocks of 88 words (start, middle and end) are read over
QSPI in quad mode. They are compared with the SDRAM model's array, with the
records at the core port (phase field included) and with the model's records
(phase field excluded). The same blocks are also taken directly from the
SDRAM model's array and compared in the same way. The model receiver runs on
its own thread with a second scenario of the same settings and keeps only the
records and the link bytes, because the full probe store of the model needs
about 1 kB per symbol, 11 GB for this run. It takes only samples that the
bench has already driven, and a checksum shows that it took the same samples.

## Conditions

Four oscillators at 300 Hz deliver no frame at the top orders (README known
issue 1), so the runs use 10 Hz. A model-only survey over 100 radio frames,
run with a scratch driver that is not in the repository, decided the figures:

| Image and order | Es/N0 | Linewidth | Stream frames with CRC errors |
|---|---|---|---|
| long-hop 1024-QAM | 46 dB | 10 Hz | 0 of 186 |
| long-hop 1024-QAM | 46 dB | 30 Hz | 21 of 186 |
| long-hop 1024-QAM | 46 dB | 100 Hz | 186 of 186 |
| short-hop 256-QAM | 42 dB | 10 Hz | 2 of 188, both in the first frames after lock |
| short-hop 256-QAM | 40 dB | 100 Hz | 28 of 188 |
| short-hop 256-QAM | 40 dB | 300 Hz | 188 of 188 |

The rate runs use 1024-QAM at 46 dB and 256-QAM at 42 dB Es/N0, four
oscillators at 10 Hz, the orthogonal line-of-sight channel, no clock offsets,
and mixed customer frames (random, zero and repeated payloads) of 64 to 2,000
bytes.

## Rates

| Figure | Long-hop | Short-hop |
|---|---:|---:|
| Frame lock after the receiver is set up | 561 us | 150 us |
| Radio frames in the window | 100 (16.384 ms) | 100 (8.192 ms) |
| Link bytes at the core port | 975,600 | 780,400 |
| Link payload rate, measured | 476.37 Mb/s | 762.11 Mb/s |
| Link payload rate, frame format | 476.37 Mb/s | 762.11 Mb/s |
| Customer frames in the window, sent frames missing | 945, 0 | 760, 0 |
| GFP header share of those frames | 0.388 % | 0.389 % |
| Customer rate on RGMII, measured | 474.03 Mb/s | 760.20 Mb/s |
| Customer rate expected | 474.52 Mb/s | 759.14 Mb/s |
| Frames on RGMII in the run, FCS drops | 966, 1 | 777, 0 |
| Refused frames, MAC overflows | 0, 0 | 0, 0 |
| Link bytes and capture records equal to the model | 999,004 and 323,239 | 799,573 and 324,879 |

```
rate: 100 radio frames, 760 customer frames, 0 sent frames missing among them, 780400 link bytes at the core port
rate: link payload 762.11 Mb/s (nominal 762.11), customer 760.20 Mb/s on RGMII (759.14 expected with 0.389 % GFP headers)
PASS rate_requirement link payload 762.11 Mb/s against about 760 Mb/s
```

The requirements give about 760 Mb/s for the short-hop image after pilots and
framing. The frame format gives 2 x 3,902 bytes per 81.92 us, 762.11 Mb/s,
and the run measures exactly that at the core port. The long-hop run had one
frame dropped for a bad FCS outside the window, which the model receiver
drops too (`frame_gaps`, 0 differ).

## Capture fill

| Figure | Measured | Bar |
|---|---:|---:|
| Records, words written | 12,201,611, 16,777,216 | the whole 2^26 bytes |
| Write bursts, row activations | 2,097,152, 64,678 | |
| First and last write | 330 us, 244,361 us | |
| Write rate | 2.2000 Gb/s | 2.2 Gb/s |
| Fill time | 0.2440 s | 0.2440 s for 2^29 bits at 2.2 Gb/s |
| Refresh commands during the fill | 32,537 | at least 31,232 (one per 7.8125 us) |
| Gap between refresh commands | 7.425 to 7.605 us | 7.8125 us |
| Records overflowed | 0 | 0 |
| Records at the core port equal to the model | 12,245,990 | all |
| Link bytes equal to the model, RGMII frames | 23,306,249, 22,445 | all |
| Records read over QSPI equal to the model (start, middle, end) | 64, 63, 63 | all |

The requirements give about 0.23 s for the 64 MB. That is 64 x 10^6 bytes at
2.2 Gb/s (0.233 s). The 512 Mbit part holds 2^26 bytes, which take 0.244 s
at the same rate, as the capture engine section states. The write rate, the
external figure, is met exactly, so the fill time is checked against 2^29 bits
at 2.2 Gb/s.

## Read-back

The blocks read over QSPI equal the SDRAM model's array word for word, and
their 190 records equal the records at the core port, phase field included,
and the model's records (`fill_readback_memory`, `fill_readback_port`,
`fill_readback_model`). The blocks taken from the array directly agree too
(`fill_store_port`, `fill_store_model`).

A first capture run failed these three checks, with every read shifted by one
beat, while the blocks in the array were right:

```
fill: word 0 read 57b7fbea, in memory 03057a3e
fill: word 1 read bcbea070, in memory 57b7fbea
fill: word 7 read 1d2e27f7, in memory 1d2e27f7
FAIL fill_readback_memory 231 of 264 words read over QSPI differ from the SDRAM model's array
```

The fault was in the SDRAM model. So that the controller can read at all, the
model adds the board round trip of the interface budget to its read data
(`T_RETURN`, 5.5 ns: 4.5 ns clock to pad and 0.5 ns of trace each way), which
puts beat 0 at the pins from 28.7 to 33.5 ns after the command leaves its I/O
register, around the 30.0 ns edge at which the input register takes it. The
first version used intra-assignment delays of up to 10.9 ns, longer than a
clock, and Verilator evaluates the right-hand side of such an assignment when
it fires, by which time the next beat had replaced it. Each beat therefore
showed the next beat's data and the last beat of a burst repeated. The model
now gives each beat a process of its own that keeps its data and mask, and the
run was repeated. In `sdram_ctrl`, `read_pending` starts in the cycle before
the command reaches its I/O register, so `read_valid` comes with the sample of
the fourth clock, as the budget has it. With zero-delay pins (`T_RETURN` 0, as
in the top-level bench) the 30.0 ns edge falls between two beats, where the
model drives X.

| Capture run | `fill_readback_memory` | Records read over QSPI equal to the model |
|---|---|---|
| first, `T_RETURN` by delayed assignments | 231 of 264 words differ | 0 of 190 |
| repeated, one process per beat | 0 of 264 words differ | 190 of 190 |

## Run times

| Run | Build (jobs) | Run | Simulated | Speed |
|---|---:|---:|---:|---:|
| `rates-long` | 397 s (2) | 149 s | 18 ms | 122 us/s |
| `rates-short` | 391 s (2) | 86 s | 9 ms | 105 us/s |
| `rates-capture` | 356 s (2) | 2,466 s | 245 ms | 94 us/s |

The capture run took 41 minutes after its build, 47 minutes in all, and
4.5 GB of memory, against the aim of about 30 minutes. The first capture run
took 2,710 s with builds beside it. A profile of the running simulation shows
where the time goes:

```
18.83%  Vtb_rates___024root___eval_act
10.52%  Vtb_rates___024root___eval_triggers_vec__act
 4.99%  Vtb_rates___024root___eval_nba
 4.02%  Vtb_rates___024root___nba_sequent__TOP__0
 3.31%  trm::Channel::pulse
```

By a count of the clock edges the bench has about 1,300 time steps per
microsecond (two ADC clocks at four events per cycle, `eth_clk` and its 90
degree copy, `sdram_clk` and its shifted copy, the core and bus clocks), and
Verilator evaluates its 300 or so triggers at every one of them, while the
logic that a step runs is small. These were tried on the short-hop bench:

| Setting | Speed | Outcome |
|---|---:|---|
| one thread, `-O3` | 104 to 110 us/s | kept |
| four threads (`--threads 4`) | 73 us/s | slower, 46 % of the time in the workers' wait loop |
| profile-guided build (gcc `-fprofile-use`, long-hop) | 117 against 118 us/s | no gain, removed |
| ADC data moved with nonblocking assignments at the DCO edges, two events per cycle | about 110 us/s | no gain, and the core never locked, which points to the IDDR models taking the new bits; removed |
| top-level bench with coverage, `-O2` (long-hop, for comparison) | 77 us/s | |

## Planted fault

`make rates-short RATES_PLUSARGS=+plant_pay_stall=4000` holds `pay_ready` low
for 4,000 of the 6,144 core cycles of every radio frame in the window, as a
shell that takes the link bytes too slowly would. The rate checks fail:

```
FAIL core_no_overflow 100 frames refused for lack of room, 0 transfers offered without pay_ready
rate: link payload 417.38 Mb/s (nominal 762.11), customer 170.27 Mb/s on RGMII (758.63 expected with 0.457 % GFP headers)
FAIL rate_link_payload 417.38 Mb/s against 762.11 Mb/s, within 0.1 %
FAIL rate_customer 170.27 Mb/s on RGMII against 758.63 Mb/s, within 0.5 %
FAIL rate_requirement link payload 417.38 Mb/s against about 760 Mb/s
```

`frame_gaps`, `dropped_frames_counted` and `link_bytes` fail with them, 14
checks pass and 7 fail. The `+rate_bar=` option, which raises every bar by a
factor, was not run.

## Not run or not met

* The capture run takes 41 minutes, not about 30.
* Nothing ran at 300 Hz, and the rates at 10 Hz say nothing about the
  tracker's phase-noise margin.
* The runs are of b0f833a. The tracker changes in the working tree at the time
  were not run.
* Two Verilator threads and `+rate_bar=` were not tried.
