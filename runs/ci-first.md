# First runs of make test

`make test` was run twice on the working tree while the RTL was still being
written, the second time through `.ci/run` with an empty `HOME` and a bare
`PATH` (`/usr/local/bin:/usr/bin:/bin`, so Python 3.13 from the system).

| Run | Machine load | Wall time | Stages passed | Stages failed |
|---|---:|---:|---:|---:|
| `make test JOBS=12` | about 45 | 50 min | 8 | 13 |
| `.ci/run` | about 25 | 16 min | 9 | 12 |

In the first run the tools shared the machine with several other full
builds. The core synthesis took 37 minutes per variant instead of the 4 to 8
minutes it takes on a quieter machine, and the top-level testbench took 14
minutes to fail its Verilator build. The wall time of a run is therefore set
by the testbench build and the core synthesis, which run side by side.

## Failures

Every failure of the second run came from the RTL and the model, none from
the flow. The stages that failed, with the first line of their cause:

| Stage | Cause |
|---|---|
| lint-long, lint-short | `PINNOTFOUND`, `triller_top` connects `pay_pair`, which `rx_core` does not have yet |
| tb-long, tb-short | the same port, seen by the Verilator build of the bench |
| synth-long, synth-short | the port check before the join: `pay_data` is 16 bits and `pay_pair` exists in the shell-to-core table, while `rx_core` still has 8 bits and no `pay_pair` |
| pack, util (both) | not run, because synthesis failed |
| model-test | 9 of 24 model tests failed (for example `no FCS drop or abort: 26 drops`) |
| mutants | row 6 could not be planted, its line in `rtl/core/eq_filter.sv` had been rewritten |

The first run also failed lint on `UNUSEDPARAM` warnings in the generated
parameter package. A waiver for that one file was added to `syn/lint.vlt`,
because the package carries the tables of every unit and the model. Lint then
stopped on a real `WIDTHEXPAND` warning in `rtl/core/mf_rrc.sv`, which was
left to its owner.

## Planted bugs

Following the table rules, row 6 was removed because its line is gone, and
one more line was drawn (row 7, seed 5). Row 4 was drawn earlier as a swap of
the two factors of a product, which is equivalent, so it stays listed as
equivalent and row 6 was drawn in its place. The swap operator now skips the
operands of commutative operators. The results of the second run:

| Row | Fault | Check | Result |
|---|---|---|---|
| 1 | `LOCATE` of `adc1_data[11]` dropped from the long-hop LPF | constraints | caught |
| 2 | `--speed 7` changed to `--speed 8` | constraints | caught |
| 3 | `c == 0` changed to `c == 1` in `mf_rrc` | unit-timing | caught (sample mismatches) |
| 5 | reset condition of `dfm_control` inverted | unit-frame | caught (34 checks failed) |
| 6 | operator change in `eq_filter` | unit-eqtrk | line gone, row removed |

Row 7 (`rx_core`, soft-metric register view) needs the top-level testbench,
which did not build in either run, so it is not yet known whether any test
reads those registers.

## Constraint check on the planted clock bug

With the core clock of the long-hop LPF written as 7.5 MHz in a copy of the
design, the constraint check stops with exit status 1:

```
[constraints] clocks in constraints/long_hop.lpf
  FAIL constraints/long_hop.lpf: core_clk (NET core_clk) is 7.5 MHz, expected 75
[constraints] FAILED with 1 errors
```

The same check also failed, as it should, with `--timing-allow-fail` added to
`RELEASE_FLAGS` and with `--lpf-allow-unconstrained` added to `PNR_FLAGS`.
On the unchanged design it passes in under a second.
