# Planted-bug row 7 and listed checks

Two checks of `make test` had been weakened. Row 7 of the planted-bug table
(an off-by-one in the loop of `rtl/core/rx_core.sv` that fills the soft-metric
words of the register view) was removed as a row whose line is gone. The line
was still there, but it stands twice in the file, and `plant()` reported such
a line as ambiguous under the verdict "gone". The listed miss
`tb-long/top_order_long` exempted every check of that case, and a time-out or
a missing summary as well, while its reason (no customer frame passes its FCS
at 1024-QAM with four 300 Hz oscillators) explains only four checks.

## Row 7

The row is back with a two-line anchor that starts on the `view[23]` line
above the loop. `plant()` now looks for the anchor in the whole file and
reports one that stands more than once as AMBIGUOUS, a failing verdict of its
own. The old script also planted such a line silently when the row's line
number happened to point at one of the copies. `scripts/mutate/test_run.py`
failed 8 of the 10 checks it reached on the old `run.py` and then stopped on
the missing `report()`:

```
FAIL plant_ambiguous_row1 "line 'for (int i = 0; i < 2; i++) begin' is ambiguous in view.sv"
FAIL plant_ambiguous_row5 None
FAIL mutant_ambiguous_row1 row 1 gone
FAIL mutant_ambiguous_row5 row 5 survived
```

No check read the words 0x137 to 0x13B, so the mutant would have survived.
`link_monitors` now reads them after its snapshot and compares them with the
model's bits and packed soft metrics of the same symbol
(`monitor_soft_words`). It passes in both images. It fails with
`+plant_read=138` (4 of 5 words) and with row 7 planted:

```
[1873050 ns] .... soft word 138 reads 00000000, model 10079fef
FAIL long/link_monitors monitor_soft_words 4 of 5 words equal to the model's symbol 20768
457 passed, 1 failed
[mutants] 7: rtl/core/rx_core.sv:564 off-by-one: CAUGHT, tb-long failed (exit 2) (472 s)
```

The mutants stage now waits for `tb-long`, whose verdict it reuses as the
clean baseline of row 7.

## Listed checks

`tests/known_misses.txt` lists the four checks that failed in `make tb-long`:
`rgmii_format`, `rgmii_frames`, `mac_counters` and `frame_gaps`. The other
12 checks of `top_order_long` passed. The tally is now `tb/top/tally.py`, and
`scripts/test_listed_misses.py` tests it and `scripts/test_summary.py` on
the inputs in `tests/cases/tally`. On the old bash tally (its functions cut out
of `tb/run_top.sh` behind the same arguments) it failed 7 of 11 tally tests.
The three summary tests failed there too, but only because the old summary
has no `--cases` option, so the old summary was run by hand on the new list.
The old tally passed a listed case that timed out or had another failing
check, and the old summary refused the check form:

```
FAIL tally_extra_failure_misses_case exit 0 (expected 1), misses 'lists the whole case'
FAIL tally_timed_out_misses_case exit 0 (expected 1), finds 'timed out after 1200 s'
FAIL tb-long/top_order_long/rgmii_format: listed as a miss but names no stage or case of make test
```

## Results

| Run | Before | After |
|---|---|---|
| `make tb-long` | 457 passed, 0 failed, case `top_order_long` listed | 458 passed, 0 failed, 4 listed checks |
| `make tb-short` | not run here | 446 passed, 0 failed |
| `make mutants` | not run here, 5 active rows | 6 active rows caught (`6 passed, 0 failed`) |
| `make test JOBS=4` | not run here, 24 stages | 25 stages passed, 0 failed, in 15.2 minutes |

`make test JOBS=4` ran in the working tree of the last commit, not in a
clean clone. Its mutants stage took 473 s after `tb-long`, because row 7 runs
the whole long-hop bench in a copy of the design, which makes that stage the
last one to finish. The standalone `make mutants JOBS=4` took 8.5 minutes,
with the clean baseline of `tb-long` run in a copy (424 s).
