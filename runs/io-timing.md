# External interface timing at commit be96989

The interface budgets of `doc/spec/io_timing.rst` were worked out on the eight
release runs of `runs/release-be96989.md` (both images, seeds 1 to 4), from
their `routed.json`, `report.json` and `pnr.log`, which were read and not
changed. The cell figures come from the Trellis timing database of speed grade
7, and the assumed figures from `syn/io_budget.toml`:

```
python3 scripts/report_io_timing.py --variant <long|short> --run build/flow/<variant>/seed<n> \
    --out io_timing.md --json io_timing.json
```

The eight runs took 57 s in all. This is the loop that `make release` now runs
after the shell placement check. Every run fails, with one miss in each
long-hop run and five in each short-hop run:

```
[io-timing] long image, build/flow/long/seed1/routed.json
  FAIL SDRAM: first write beat setup, enable included misses by 2.634 ns
[io-timing] FAILED with 1 errors
[io-timing] short image, build/flow/short/seed2/routed.json
  FAIL ADC 0 capture: rising edge hold misses by 2.115 ns
  FAIL ADC 0 capture: falling edge hold misses by 2.215 ns
  FAIL ADC 1 capture: rising edge hold misses by 2.115 ns
  FAIL ADC 1 capture: falling edge hold misses by 2.215 ns
  FAIL SDRAM: first write beat setup, enable included misses by 2.901 ns
[io-timing] FAILED with 5 errors
```

## Figures

Smallest slack over the four seeds of each image, with the seed that gave it
("all" where every seed gave the same figure):

| Interface | Budget | Long-hop ns (seed) | Short-hop ns (seed) |
|---|---|---:|---:|
| ADC 0 and 1 capture | rising edge setup | 6.247 (all) | 3.747 (all) |
| ADC 0 and 1 capture | rising edge hold | 0.385 (all) | **-2.115 (all)** |
| ADC 0 and 1 capture | falling edge setup | 6.147 (all) | 3.647 (all) |
| ADC 0 and 1 capture | falling edge hold | 0.285 (all) | **-2.215 (all)** |
| ADC 0 and 1 capture | IDDRX1F to fabric register | 15.968 (2, ADC 1) | 5.968 (2, ADC 1) |
| RGMII transmit | TXC rising edge, setup at the PHY | 0.600 (all) | 0.600 (all) |
| RGMII transmit | TXC rising edge, hold at the PHY | 0.600 (all) | 0.600 (all) |
| RGMII transmit | TXC falling edge, setup at the PHY | 0.500 (all) | 0.500 (all) |
| RGMII transmit | TXC falling edge, hold at the PHY | 0.500 (all) | 0.500 (all) |
| RGMII transmit | fabric to ODDRX1F | 5.245 (all) | 5.245 (all) |
| QSPI host port | host data setup at 50 MHz | 2.125 (1) | 1.875 (1) |
| QSPI host port | host data hold at 50 MHz | 4.632 (all) | 4.632 (all) |
| QSPI host port | CS# low to first SCK, reset recovery | 7.125 (1) | 6.875 (1) |
| QSPI host port | last SCK to CS# high, reset removal | 7.270 (4) | 7.305 (4) |
| QSPI host port | read data at 25 MHz, edge sampling, setup | 2.976 (3) | 3.478 (3) |
| QSPI host port | read data at 25 MHz, edge sampling, hold | 24.417 (3) | 24.417 (3) |
| QSPI host port | read data at 50 MHz, late sampling, setup | 4.976 (3) | 5.478 (3) |
| QSPI host port | read data at 50 MHz, late sampling, hold | 6.417 (3) | 6.417 (3) |
| QSPI host port | read answer inside 24 dummy cycles | 117.934 (2) | 118.161 (2) |
| MDIO | MDC period | 112.000 (all) | 112.000 (all) |
| MDIO | MDC high and low time | 96.000 (all) | 96.000 (all) |
| MDIO | MDIO setup at the PHY | 236.434 (4) | 236.361 (2) |
| MDIO | MDIO hold at the PHY | 253.491 (1) | 253.508 (1) |
| MDIO | MDIO released before the PHY drives | 246.534 (4) | 246.461 (2) |
| MDIO | read data setup at the sample point | 187.635 (2) | 187.380 (1) |
| MDIO | read data hold at the sample point | 22.929 (1) | 22.929 (3) |
| SDRAM | command and write data setup | 0.664 (all) | 0.664 (all) |
| SDRAM | command and write data hold | 3.732 (all) | 3.732 (all) |
| SDRAM | first write beat setup, enable included | **-2.635 (1)** | **-2.901 (2)** |
| SDRAM | enable on after the memory releases DQ | 14.441 (all) | 14.441 (all) |
| SDRAM | enable off before the memory drives DQ | 36.365 (1) | 36.099 (2) |
| SDRAM | read data setup at the input register | 0.556 (all) | 0.556 (all) |
| SDRAM | read data hold at the input register | 1.948 (all) | 1.948 (all) |

The QSPI read path from the last address edge to the answer at the SCK
synchronizer takes 321.7 to 322.1 ns, so 19 dummy cycles are needed at 50 MHz
against the 24 built, and SCK could run at up to 68.3 MHz on that path. With
the assumed host figures, read data sampled at the next rising edge works up
to 30.0 MHz (long-hop seed 3).

## Causes

The short-hop ADC hold miss does not depend on the routing. The IDDRX1F cells
take the data straight from the pad, while the DCO reaches them through the
primary clock network, whose insertion (assumed 2.0 to 4.0 ns) nextpnr does
not model. With the DCO centred in a 5 ns bit, the data is valid for 2.1 ns
after the edge. With `adc_dco_phase` set to 0 (DCO aligned with the data) in a
scratch copy of the budget table, short-hop seed 1 passes the ADC budgets
with 1.147 ns of setup and 0.285 ns of hold. That run was a check of the
remedy and not a change of the assumption.

The SDRAM first write beat misses because the DQ output enables sit in the
fabric and pass the LUT that nextpnr inserts before the T input. The slowest
enable reaches its I/O cell 3.83 to 4.33 ns after the clock edge and the pad
6.62 to 7.11 ns after it, while CK reaches its pad 6.11 ns after the edge at
the slow corner. The controller raises the enables with the WRITE command and
the first beat. The routing of the enable paths differs between seeds (the
shell placement fixes their cells, not their wires), hence the spread from
-2.41 to -2.90 ns. An enable in the I/O cell's tristate register would leave
0.53 ns, a figure worked out from the database, not routed.

Neither miss was fixed here, since both need a change of the shell and a new
shell placement. `doc/spec/io_timing.rst` says what each fix takes.

## The check fails on bad inputs

- A copy of the long-hop seed 1 `routed.json` with the net `phy_mdio$TRELLIS_IO_IN`
  removed: exit 1, `FAIL MDIO: the net on phy_mdio$tr_io.O is missing from the
  routed netlist`, and no MDIO budget.
- `tests/cases/io_budget_tight.toml`, the budget table with a PHY that needs
  1.8 ns of RGMII setup, on long-hop seed 1: exit 1, `FAIL RGMII transmit: TXC
  rising edge, setup at the PHY misses by 0.200 ns` and the falling edge by
  0.300 ns, besides the SDRAM miss.
- The budget table with two figures written as `"0.3 ns"`: exit 1, `assumed
  figure clock_skew needs a number and a source`, and no budget is worked out.

## Not checked

Nothing was measured on hardware. The clock insertion and skew of the primary
clock network, the I/O buffer delay for each drive strength and slew rate,
output switching noise and board loading are not modelled and were not
checked. The shortest input paths of the QSPI port through LUTs are not in
nextpnr's report and are taken as zero. The SIOLOGIC cells of the SDRAM banks
are timed with the database's IOLOGIC figures. `make release` itself was not
run again. Its new loop was run on the eight release runs through a scratch
makefile holding the same recipe lines.
