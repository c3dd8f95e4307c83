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

# Input delay on the ADC data and an earlier DQ enable

Both misses above are fixed in the shell. Every ADC data pair now passes a
DELAYG of 116 taps (`DEL_MODE` `USER_DEFINED`) in its I/O cell before the
IDDRX1F, which moves the data by about as much as the DCO loses in the primary
clock network. The SDRAM controller raises the DQ enables in the IDLE cycle
that accepts a write, one clock ahead of the WRITE command and its first beat.
The budget table gained the tap delay (assumed 20 to 30 ps) and the edge
counts `read_to_enable_edges` 12 and `enable_lead_edges` 1, and the script
reads the tap count of every data I/O cell from the routed netlist.

## Run

The short-hop image was built from a clone of b0f833a with both changes
(`make synth-short`, 7 min 49 s). The controller change renamed LUTs of the
shell, so the committed placement no longer fitted (20 cells of
`shell.capture.controller` missing or added, none of the ADC chains), and
`make shell-placement SEED=1` was run in the clone first. Its shell-only image
met every clock (core 90.08, sdram 145.73, eth 177.43 MHz). Then
`make pnr-short SEED=1` took 29 min with the regenerated placement file,
which was not committed:

```
| core_clk | 75.00 | 86.69 | 11.54 | 1.80 | PASS |
| eth_clk | 125.00 | 177.46 | 5.64 | 2.36 | PASS |
| sdram_clk | 133.33 | 146.50 | 6.83 | 0.67 | PASS |
Hold violations reported by nextpnr: 0.
[crossings] passed, 26 crossings within their bounds
```

The routed netlist has no DELAYG cell left, and the 24 ADC data IOLOGIC cells
carry `DELAY.DEL_VALUE` 116, which `image.config` holds as
`IOLOGICx.DELAY.DEL_VALUE 1110100` 24 times. ecppack packed the bitstream.
`scripts/report_io_timing.py --variant short --run build/flow/short/seed1`
passed every budget:

```
| data input delay, DELAYG taps | 116 | routed, DELAY.DEL_VALUE of the I/O cells |
| data input delay | 2.320 / 3.480 ns | routed taps times the assumed tap delay |
| tap delay the budget allows | 19.1 to 31.4 ps | derived |
| falling edge hold | 0.105 | PASS |
| first write beat setup, enable included | 0.664 | PASS |
| enable on after the memory releases DQ | 6.859 | PASS |
[io-timing] passed
```

The eight release runs of be96989 were worked out again with the new table,
on scratch copies of their `routed.json` whose ADC I/O cells were set to 116
taps. All eight passed. The ADC setup and hold rows do not depend on the
routing, and the SDRAM rows use the routed enable paths of those runs, which
had the enable at the WRITE edge. No long-hop image with the changes was
routed.

| Budget, smallest over the runs | Before, be96989 | After |
|---|---:|---:|
| ADC rising edge hold, long / short | 0.385 / **-2.115** | 2.705 / 0.205 |
| ADC falling edge hold, long / short | 0.285 / **-2.215** | 2.605 / 0.105 |
| ADC rising edge setup, long / short | 6.247 / 3.747 | 2.767 / 0.267 |
| ADC falling edge setup, long / short | 6.147 / 3.647 | 2.667 / 0.167 |
| SDRAM first write beat setup | **-2.901** | 0.664 |
| SDRAM enable on after the memory releases DQ | 14.441 | 6.859 |

The shell smoke test passed in the clone (21 passed, 0 failed), the ADC ramps
intact through the zero-delay DELAYG model. Of the top-level cases `clean_link`,
`capture_readback` and `drifting_clocks`, all passed in the short-hop image
(58 checks), and the first two in the long-hop image. There `capture_readback`
first failed 3 of 24 checks (read-back words differ from the SDRAM model's array). It passed all
24 on a copy of the tree taken 20 minutes later, both with these changes and
with the controller and capture of b0f833a, so the failure did not come from
them.

## The choice of the delay

nextpnr translates `DEL_MODE` into a fixed count (`SCLK_CENTERED` 39 taps),
but a test build with `read_slang` and `synth_ecp5` gave a DELAYG in
`SCLK_CENTERED` mode `DEL_VALUE` 0, because Yosys writes the default
parameter into the netlist and nextpnr lets it override the preset. The
configuration then held `DELAY.DEL_VALUE 0000000`, no delay at all. A
`USER_DEFINED` count of 116 came out as `1110100`. The count follows from the
short-hop falling edge, which needs 2.215 to 3.647 ns of delay with the
assumed insertion of 2.0 to 4.0 ns.

## Turnaround

`tb/unit_macsdram/tb_turnaround.sv` drives the controller alone against the
SDRAM model with the board delays of the capture test. It issues 40 reads,
each followed by a write and that by the next read, each accepted as early
as the controller allows, and checks the edge counts of the budget table at
the I/O registers and the data read back:

```
tb_turnaround: budget .../syn/io_budget.toml, read to enable 12, enable lead 1, write to read 5 edges
tb_turnaround: 328 words read back, shortest READ to enable 12 edges, shortest DQ release to read 5 edges, 41 write leads
tb_turnaround: 1 passed, 0 failed
```

It failed on three bad inputs. With `read_to_enable_edges` 13 it reported
`DQ enabled 12 edges after READ`. Without `enable_lead_edges` it stopped with
`lacks a turnaround count`. With the controller of b0f833a it reported
`DQ enabled 0 edges before WRITE` 41 times and a shortest turnaround of 13,
42 errors in all. All benches of `tb/unit_macsdram` passed with the new one
(`make -C tb/unit_macsdram`, three build jobs).

The bench waits four clocks after `ready` before its first request. A request
in the first cycle stopped the model with `tMRD`. The model refuses a command
two clocks after the MODE command, while the controller issues one then and
the controller section gives tMRD as 2 clocks.

## The check fails on bad inputs

- Short-hop seed 1 of be96989, which has no delay, with the new table: exit 1,
  `FAIL ADC 0 capture: rising edge hold misses by 2.115 ns`, the falling edge
  by 2.215 ns, and the same for ADC 1.
- A copy of a routed netlist with `DELAY.DEL_VALUE` of `adc1_data[7]` set to
  `DELAY0`: exit 1, `cannot parse DELAY.DEL_VALUE = 'DELAY0'`, and no ADC 1
  budget.

## Not checked

The tap delay is assumed, and nextpnr does not time the delay element. The
count depends on the assumed clock insertion, and the vendor's preset of
about 1 ns for this case points to a smaller insertion, for which 116 taps
would fail setup (below 1.83 ns). The long-hop image and the other three
seeds were not routed with the changes, and `make release`, the netlist smoke
test and the four-state run were not run. The QSPI host data setup of this run
(1.268 ns) is lower than over the release runs (1.875 ns), from other routing.

# Release runs at 878a6d6

The interface budgets of the eight release runs of 878a6d6 (run record
"Release runs at commit 878a6d6"), both images on seeds 1 to 4, were written
by `make release`, which runs for every run:

```
python3 scripts/report_io_timing.py --variant <v> --run build/flow/<v>/seed<N> \
    --out build/flow/<v>/seed<N>/io_timing.md
```

All eight passed. Short-hop seed 4 missed the core clock (72.79 MHz), but
nextpnr finished routing and the run has its `routed.json`, `report.json` and
`pnr.log`, so its budgets count. The runs contain the input delay and the
earlier DQ enable, and every ADC data I/O cell carries 116 taps. The script
was run again on the eight runs with `--json` into a scratch folder (44 s in
all), and its Markdown reports were identical to those of `make release`.

```
[io-timing] short image, build/flow/short/seed4/routed.json
| register read, last address edge to answer at the SCK synchronizer | 323.4 ns | derived, slowest through core_clk |
| read answer inside 24 dummy cycles | 116.570 | PASS |
[io-timing] passed
```

The table gives the smallest slack over the eight runs against the figure
that `doc/spec/io_timing.rst` gave before. At be96989 the ADC and SDRAM rows
of the document were the reworked figures of the section above, not those of
a routed release run.

| Budget | Before, be96989 | After, 878a6d6 | Run of the smallest |
|---|---:|---:|---|
| ADC IDDRX1F to fabric register, long / short | 15.968 / 5.927 | 16.015 / 5.916 | long 1, short 1 |
| RGMII fabric to ODDRX1F | 5.245 | 4.949 | short 1 |
| QSPI host data setup at 50 MHz | 1.875 | 1.345 | short 3 |
| QSPI CS# low to first SCK | 6.875 | 6.345 | short 3 |
| QSPI last SCK to CS# high | 7.270 | 7.053 | long 4 |
| QSPI read data setup at 25 MHz, edge sampling | 2.976 | 3.363 | short 3 |
| QSPI read data setup at 50 MHz, late sampling | 4.976 | 5.363 | short 3 |
| QSPI read data hold at 50 MHz, late sampling | 6.417 | 6.495 | long 1 and 4, short 2 |
| QSPI read answer inside 24 dummy cycles | 117.934 | 116.570 | short 4 |
| MDIO setup at the PHY | 236.361 | 236.214 | long 1 |
| MDIO hold at the PHY | 253.491 | 252.688 | short 3 |
| MDIO released before the PHY drives | 246.461 | 246.314 | long 1 |
| MDIO read data setup | 187.380 | 187.092 | short 3 |
| MDIO read data hold | 22.929 | 23.122 | long 2 |
| SDRAM command and write data hold | 3.732 | 3.731 | all |
| SDRAM enable on after the memory releases DQ | 6.859 | 7.408 | long 2, short 2 and 4 |
| SDRAM enable off before the memory drives DQ | 36.099 | 34.837 | short 2 |

The other budgets did not move: the four ADC edge checks (2.767 / 0.267,
2.705 / 0.205, 2.667 / 0.167 and 2.605 / 0.105 ns), RGMII setup and hold
(0.600 and 0.500 ns), the QSPI write data hold (4.632 ns), MDC (112.0 and
96.0 ns) and the SDRAM command setup, first write beat, read data setup and
hold (0.664, 0.664, 0.556 and 1.948 ns).

Every budget that moved rests on a routed path. Between the two commits the
shell placement was regenerated and the core redesigned, and the placement
fixes no route, so these paths differ from run to run. The largest moves are
the QSPI input path from `qspi_io[0]` to its SCK register (5.025 to 5.555 ns,
short-hop seed 3), the `bus_clk` to `core_clk` request of the read answer (6.3
to 7.4 ns, short-hop seed 4) and the slowest DQ enable, `sdram_dq[8]`, which
now reaches its I/O cell up to 5.59 ns and its pad up to 8.37 ns after the
clock edge (short-hop seed 2, against 7.11 ns before). That enable still
reaches the pad ahead of the first beat's data, so the first write beat keeps
0.664 ns.

The SDRAM command hold reads 3.731 ns in all eight reports of be96989 and of
878a6d6, while the document had 3.732 ns. It also gave the QSPI register hold
as 0.269 ns where the database figure that the script uses is 0.268 ns. Both
are corrected.

## Checks of the document

Every slack in the tables of `doc/spec/io_timing.rst` was compared by a
scratch script with the smallest slack of the eight JSON reports (31 rows,
ADC rows for each image). It found no difference, and 16 on the previous
text. `rst2html.py --halt=warning` (Docutils 0.19) rendered the document
and `doc/specification.rst`, which includes it, without a message. A copy
with text in a column margin of the read answer table stopped it with
`Malformed table`.

## Not checked

`make release` was not run again, and nothing was measured on hardware. The
assumed figures of `syn/io_budget.toml` were compared with the document and
left as they are. None has been checked against a datasheet or a board, and
the ADC rows still rest on the assumed clock insertion and tap delay. The
routed FPGA-side figures of the prose (for example the steps of the read
answer) were read from the reports and from the critical paths of
`report.json`, and were not checked by the scratch script. tLZ, taken as 0
in the SDRAM budget, is not in the budget table.
