# make test at commit be96989

`.ci/run` on a clean clone of commit `be96989` with an empty HOME and
`JOBS=8` passed in 16 minutes 28 seconds of wall time, while two full-size
place-and-route runs, a synthesis and several out-of-context runs shared the
machine.

```
[test] check-carry-trim PASS after 11 s
[test] unit-timing PASS after 643 s
[test] tb-short PASS after 768 s
[test] tb-long PASS after 800 s
[test] mutants PASS after 323 s
MISS model-test-phase-short: FAIL, listed: with D = 9 the short-hop 64-QAM case at 300 Hz loses frames to CRC errors, ...
22 passed, 0 failed
```

The top-level benches passed 334 checks (long-hop) and 322 (short-hop), with
`tb-long/top_order_long` still a listed miss. The planted-bug check caught
all five active bugs. The packed images hold 39,711 (long-hop) and 41,034
(short-hop) LUTs against the 46,500 of the requirements, 61 block RAMs, and 88
and 132 multipliers, so both size misses left the list. The short-hop
phase-noise case of the model test (64-QAM, 40 dB, 300 Hz) fails after the
loop delay went from 8 to 9 symbols: 4 of 43 radio frames have CRC errors
and 3 of 318 customer frames are dropped. It is listed.

## Again at commit 79cbb2f

After the release records and the README, which change no RTL, flow or
test, `.ci/run` on a clean clone of `79cbb2f` with an empty HOME and the
default job count passed in 10 minutes 16 seconds: `22 passed, 0 failed`,
with `model-test-phase-short` and `tb-long/top_order_long` listed.
