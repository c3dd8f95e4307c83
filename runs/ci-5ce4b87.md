# make test at commit 5ce4b87

`.ci/run` on a clean clone of commit `5ce4b87` with an empty HOME passed in
8 minutes 35 seconds of wall time (60 minutes of CPU) while place-and-route
runs shared the machine.

```
[test] tb-short PASS after 302 s
[test] tb-long PASS after 324 s
[test] core-long PASS after 432 s
MISS util-long: FAIL, listed: the long-hop image packs to about 59,000 LUTs against the 46,500 of the requirements (README known issue 2)
MISS util-short: FAIL, listed: the short-hop image exceeds the 46,500 LUTs of the requirements (README known issue 2)
19 passed, 0 failed
```

The top-level benches passed 334 checks (long-hop) and 322 (short-hop), with
`tb-long/top_order_long` as a listed miss: at 1024-QAM with four 300 Hz
oscillators no frame passes its FCS, in the bit-exact model too. The
planted-bug check caught all five active bugs (two in constraints and flow
settings, three in the RTL). The packed images hold 51,350 (long-hop) and
53,576 (short-hop) LUTs, 61 block RAMs and 88 and 132 multipliers.

## Again at commit cdc19d1

After the restart and gain-stage changes of the tracker and the local resets
of the shell, `.ci/run` on a clean clone of `cdc19d1` passed again in about
10 minutes: `19 passed, 0 failed`, with the same three listed misses, 334 and
322 top-level checks, and the packed images at 51,075 (long-hop) and 53,282
(short-hop) LUTs.
