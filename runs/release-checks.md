# Release checks: line coverage, netlist smoke test, four-state run

These are the three release items of the sign-off that concern simulation:
line coverage of the RTL by the top-level testbench, the testbench's smoke
test on the synthesized netlist, and a short four-state run in Icarus Verilog
with no unknown control output after reset. They were run on commit de06616,
taken from the repository into a separate folder so that edits in progress
could not reach the builds. Seven commits with RTL changes have landed since,
so the figures hold for de06616 and must be taken again on the release commit.
The machine was shared with four to eight place-and-route runs (load average
20 to 34 on 15 cores), and these checks used four processes, for a few minutes
five, so the wall times below are long.

| Target | Runs | Result at de06616 |
|---|---|---|
| `make coverage` | both top-level benches with line coverage, then the report | 90.2 % of 3,281 lines, passes the 90 % bar |
| `make netlist-smoke` | `clean_link` on each image netlist against the same bench on the RTL | long-hop image passes, 24 frames equal to the RTL; short-hop only as shell netlist with RTL core |
| `make four-state` | Icarus run of each image netlist, X and Z checks on every output pin | long-hop image passes, no X or Z on any output in 120 us; short-hop not run |

## Line coverage

`make coverage` runs `tb/run_top.sh` for both images into
`build/coverage/<variant>` with `--coverage-line` (four cases at a time by
default), then `make coverage-report` merges every case of both images and
fails below 90 %. The report needs one coverage file per case that the
scenario files list for the image, and fails on a missing, empty or
unreadable file, on a file without line points and on any line it cannot
parse.

A line counts as covered when one of the coverage points that span it was
reached, which is how `verilator_coverage` and lcov count lines. Verilator
writes statement blocks as line points and the bodies of `if` and `case`
branches as branch points, and both are counted. Points are merged over
instances, cases and images, and only files under `rtl/` count. The report
also prints the stricter figure in which every point on the line must have
been reached.

| Folder | Lines | Covered | Percent |
|---|---:|---:|---:|
| `rtl/common` | 93 | 93 | 100.0 % |
| `rtl/core` | 2,019 | 1,855 | 91.9 % |
| `rtl/shell` | 1,167 | 1,011 | 86.6 % |
| `rtl/top` | 2 | 2 | 100.0 % |
| Total | 3,281 | 2,961 | **90.2 %** |

```
coverage: read build/coverage/short/zero_payload.dat (2962 line points)
Total                                          3281   2961    90.2%
Lines on which every statement and branch ran: 2879 of 3281, 87.7%
coverage: PASS 90.2% of the RTL lines covered, at least 90.0%
```

The long-hop bench alone covers 89.8 % of its 3,263 lines and the short-hop
bench 89.7 % of 3,246, so the bar is met only by the merge and with 0.2 points
to spare. `verilator_coverage --write-info` on the same 41 files gives 2,968
of 3,281 lines (90.5 %), and the seven lines of difference were not traced.
The benches were run with `tb/run_top.sh` directly, one case at a time, which
is the command that `make coverage-run` issues, and `make coverage-report`
then read copies of their files. They passed as in CI (334 checks long-hop
with the listed miss `top_order_long`, 322 short-hop), and the failing case
still writes its coverage. A first version of the report read the line points
only, missed every branch body and gave 87.4 % of 1,765 lines.

### Largest missed areas

Most of the 320 missed lines sit in register blocks and in paths that no
scenario drives. Each row names the scenario that would cover it.

| Area | Missed | What would cover it |
|---|---:|---|
| Core registers (`core_regs.sv`): writes of COMMAND, IRQ_ENABLE, the loop gains, LMS_STEP, the tap window, FRAME_SYNC, ACQ_TIMES and MONITOR, their read-back, and the default taps of orders 2 to 5, 7 and 9 | 63 | a register sweep that writes and reads back every core register, and a short link at each order from 2 to 10 |
| Shell registers (`shell_regs.sv`): read-back of FLAGS, IRQ, LED, ADC clock and control, monitor times and I/Q coefficients, and their writes | 54 | the same sweep over the shell registers, with I/Q coefficient writes while samples flow |
| Capture read-back (`capture_top.sv`): host stop, drain, RB_ADDR and RB_DATA reads, and the refused requests | 35 | a capture stopped by the host and read back through RB_DATA against the core's records, then an arm while armed and an RB_ADDR write during a capture |
| Matched filter (`mf_rrc.sv`) and parameter package | 35 | none for 29 lines, which are constant functions evaluated during elaboration; the output saturation (4 lines) needs an overdriven ADC input |
| MDIO master (`mdio_master.sv`) | 25 | an MDIO write and read against a PHY model that answers on MDIO |
| Link monitor (`mon_link.sv`): histogram clear and read, snapshot | 16 | monitor use through the core registers: enable, clear, read bins, snapshot |
| Frame sync (`fs_sync.sv`): CHECK with a counter jump, LOCK losing three headers in a row | 11 | header errors in consecutive frames and a frame counter that jumps |
| QSPI port (`qspi_port.sv`): power-on branch of the SCK-side registers, a request while one is open | 10 | the power-on branch cannot be reached, because `por_n` starts low and never falls; a transaction started before the last one is answered |
| MAC (`mac_top.sv`, counters): CONTROL and STATUS writes, counter clear | 12 | the register sweep over the MAC range |
| Sequencer (`acq_seq.sv`): sequencer disabled, timeouts | 9 | a case with CONTROL.acq_enable low, and one whose ALIGN runs out of time |

A register sweep over the core, shell and MAC ranges alone would add about
130 lines, or 4 points.

## Netlist smoke test

`make netlist-smoke-<variant>` writes the image netlist of `make synth-<variant>`
(after the carry-out trim) as Verilog with Yosys and runs `clean_link` on it
in Verilator, through the pins only. The same bench (`tb/netlist/tb_netlist.sv`)
is built on the RTL and run first as the reference. Each run must pass four
checks: the host port answers, the core reports frame lock, every RGMII frame
is well formed (preamble, no TX_ER, FCS, gap), and at least 10 frames arrive,
each a sent frame, in order and once. The two frame lists must then agree in
sent-frame index, length and FCS state, and the script prints the largest
difference in frame end time.

The netlist is simulated with the installed Yosys models of LUT4, TRELLIS_FF,
TRELLIS_DPR16X4, CCU2C and the tristate buffer, read where they lie. The
installed library declares DP16KD only as a black box and has no MULT18X18D
model, and the DP16KD model of `tb/primitives` covers only the two modes that
the shell instantiates. Two models were therefore written in `tb/netlist`. The
DP16KD model covers every width from 1 to 36 bits, byte enables, the three
write modes, output registers and INITVAL, with the bit layout that Yosys uses
when it computes INITVAL. The MULT18X18D model covers input, pipeline and
output registers on any clock and stops the run on the shift inputs. Both were
checked by hand in a small Icarus bench that is not kept (9-bit FIFO words, a
36-bit word with byte enables, signed products at full scale) before use. The
PLL and DDR cells use the models of `tb/primitives`, with the GSR parameter
removed from the DDR cells in the converted copy. The image netlists hold
these cell counts:

| Cells | Long-hop | Short-hop |
|---|---:|---:|
| LUT4 | 23,690 | 22,891 |
| TRELLIS_FF | 35,423 | 39,179 |
| CCU2C | 10,525 | 11,718 |
| DP16KD (36, 18, 9 and 1-bit modes) | 61 | 61 |
| MULT18X18D | 88 | 132 |
| TRELLIS_DPR16X4 | 161 | 161 |

| Run | Netlist | Frames | RTL run | Netlist run | Result |
|---|---|---:|---:|---:|---|
| long-hop, `SMOKE_NETLIST=shell` | shell netlist, core as RTL | 24 | 8.4 s | 27 s | PASS, frames identical, end times equal |
| short-hop, `SMOKE_NETLIST=shell` | shell netlist, core as RTL | 24 | 3.7 s | 15 s | PASS, frames identical, end times equal |
| long-hop | whole image netlist, trimmed | 24 | 8.4 s | 143 s | PASS, frames identical, end times equal |
| short-hop | whole image netlist, trimmed | | | | not run, see below |

```
[828720 ns] PASS frame_lock CORE_STATUS 0066043f after 566 us
[1638400 ns] PASS rgmii_format 24 frames, 0 malformed
[1638400 ns] PASS rgmii_frames 24 received (at least 10), 85 sent, 0 not sent, 0 out of order
- Verilator: $finish at 2ms; walltime 142.531 s; speed 11.789 us/s
24 frames from the RTL, 24 from the netlist
frames equal
largest end-time difference 0 ns
```

The long-hop image netlist, carry-out trim included, delivers the same 24
customer frames as the RTL, reports lock at the same poll and ends every
frame at the same time, so on this case the trim is harmless and the netlist behaves
as the RTL at the pins. The shell netlist is the same in both images, so the
two shell runs also check the DP16KD and MULT18X18D models in the shell's
modes and the bench itself, in a few minutes each.

The whole image is slow to build. Verilator writes about 180 MB of C++ for
the long-hop image in four compilation units, and the build took about 70
minutes of wall time on two to three jobs, two restarts of the C++ step
included, most of it in GCC on the largest unit (40 minutes of CPU). That build also passed `-O2` through `-CFLAGS`, which overrides the
lower optimisation that the script asks of the make flags. The script no
longer does so, and the effect on build and run time was not measured. The
long-hop netlist run was started by hand from that build with the commands
of the script, because the build had been restarted twice. The short-hop
image netlist was not built, for lack of time.

## Four-state run

Icarus Verilog still rejects constructs of `qam_slice.sv`, `align_pace.sv`
and `trk_loop.sv`, so the four-state run uses the image netlist of
`make synth-<variant>`, which also puts the netlist itself under four-state
simulation. `make four-state-<variant>` writes the netlist as Verilog, compiles
it with the installed LUT, flip-flop, carry and distributed RAM models and the
project's models of the other cells, and runs `tb/netlist/tb_four_state.sv`.

The bench releases the board reset after 1 us, runs both ADC clocks with
pseudo-random data on every pair (the chains and the core run, but no frame is
ever found), and reads ID over QSPI until the port answers, then writes and
reads back SCRATCH. Each output pin is checked for X and Z from the end of its
domain reset on: at the release, at every change and every microsecond. The
domain resets are read from the netlist by name, and a domain that never
leaves reset fails the run. Bidirectional pins have pull resistors in the
bench, so they read X only when the design drives X or fights the board.

| Domain reset in the netlist | Control outputs | Data outputs, also checked |
|---|---|---|
| `shell.bus_rst_n` | `led[3:0]`, `host_irq_n`, `adcN_sclk`, `adcN_cs_n`, `adcN_pdwn`, `adcN_sdio`, `qspi_io[3:0]` (the output enables show as X on the pin) | |
| `shell.eth_rst_n` | `rgmii_txc`, `rgmii_tx_ctl`, `phy_mdc`, `phy_mdio`, `phy_rst_n` | `rgmii_txd[3:0]` |
| `shell.sdram_rst_n` | `sdram_ck`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm[3:0]`, `sdram_dq` enables | `sdram_ba`, `sdram_a` |

The installed flip-flop model starts at its set or reset value, as the device
does after configuration, so unknown values can only come from the bench's
inputs, the memories and multipliers, the PLL and DDR models, or a cell that
lacks that value. The check therefore shows that no control output depends
on such a source after reset. It does not show that the design would come
up from arbitrary flip-flop contents.

The long-hop run passed. The domains leave reset about 51 us after power-on,
so the 120 us cover about 5,100 core, 8,500 Ethernet, 3,400 bus and 9,100
SDRAM clocks after the release. The host reads on the netlist returned the
right ID and SCRATCH value.

```
[53290 ns] .... ID read 54524c52, status a1
[57280 ns] .... scratch read c3a55a3c, status a1
[100000 ns] .... resets bus 1 eth 1 sdram 1 core 1, checks 342/24400/26044, unknown 0
PASS four_state 382 checks of bus pins, 34440 of eth pins, 36750 of sdram pins, 0 unknown or failed
four-state-long: finished after 1719 s, exit 0
```

| Step | Long-hop |
|---|---|
| Conversion with Yosys | about 30 s |
| Icarus compile (`ivl`) | about 30 minutes, 27 to 33 minutes of CPU, 2.6 GB |
| Run of 120 us | 29 minutes |

The short-hop netlist was not run, for lack of time. The flip-flop model
`TRELLIS_FF_UNRESET` in `tb/netlist` exists only for the planted fault below.

## Failures seen on purpose

Each check was made to fail once on a bad input:

| Check | Bad input | Result |
|---|---|---|
| coverage report | one of the 41 files emptied | `coverage: FAIL build/coverage/short/clean_link.dat is empty` |
| coverage report | the same file removed | `coverage: FAIL build/coverage/short/clean_link.dat is missing` |
| coverage report | a file cut mid-line | `coverage: FAIL ...clean_link.dat.cut:16: unparsed line` |
| coverage report | `COVERAGE_MIN=95` | `coverage: FAIL 90.2% of the RTL lines covered, below 95.0%` |
| netlist smoke | `SMOKE_PLUSARGS=+plant_rgmii_byte` on the long-hop shell run, one byte of the third frame flipped in the netlist run | `FAIL netlist rgmii_format 24 frames, 1 malformed`, `FAIL the bench fails on the netlist` |
| four-state | first build run for 10 us only, before any domain leaves reset | `FAIL four_state a domain never left reset: bus 0, eth 0, sdram 0 releases` |
| four-state | `FOUR_STATE_PLANT=adc0_sclk`, the flip-flop behind `adc0_sclk` (`shell.regs.adc_sclk_TRELLIS_FF_Q`) swapped for one without configuration value or reset in a copy of the long-hop netlist | `bus pins unknown: ...00111x10101011` (the X is `adc0_sclk`), `FAIL four_state ... 171 unknown or failed` |

## Netlist smoke test at commit be96989

`make netlist-smoke-long` and `make netlist-smoke-short` on a clean clone of
commit `be96989`, whose image netlists carry the whole carry trim (unread
carry outputs dropped and constant carry inputs absorbed, 1,163 of them in the
short-hop image). Both images deliver the same frames as the RTL run:

```
netlist-long: PASS 24 frames equal to the RTL run, largest end-time difference 0 ns
netlist-short: PASS 24 frames equal to the RTL run, largest end-time difference 0 ns
```

Each took about 17.5 minutes, most of it to Verilate the netlist. The
netlist runs took 131 s (long-hop) and 78 s (short-hop) against 9 s for the
RTL.

## Four-state run at commit be96989

`make four-state-long four-state-short` on the same clone first failed to
compile in Icarus: the absorbed carry inputs leave the sum output of each
chain's first cell tied to `x`, and the bench opened only the trimmed carry
outputs.

```
image.v:36015: error: Output port expression must support a continuous assignment.
four-state-short: FAIL Icarus could not compile the netlist
```

Both netlist scripts now leave the sum outputs open too (commit c6a07f3).
The rerun of both images compiled and was still running when this record
was written (the long-hop run at 40 us of 120 us with no unknown value so
far), so no four-state verdict exists for be96989.

## Four-state run past the SDRAM initialization

The four-state run now lasts 270 us, which covers the SDRAM controller's
200 us power-up wait, its initialization and the first refreshes after it.
The netlist of cell instances needed 25 minutes to compile in Icarus and
about 9 s per simulated microsecond, so the netlist is now simulated in a
flat form, and the bench checks the SDRAM command sequence.

### Where the time went

Each form was compiled with `iverilog -v` on a long-hop image netlist of the
same RTL (synthesized at 79cbb2f), and the slow phases were sampled with
`perf`. The run speeds are for the first 30 or 60 us, on a machine with a
load average of 10 to 20.

| Netlist form for Icarus | Compile | Run | Where the time goes |
|---|---|---|---|
| Cell instances with the installed models (before) | 24.7 min, of which elaboration 1,372 s | 60 us in 547 s | generate blocks of the TRELLIS_FF model, elaborated once per instance (`PGenerate::elaborate_sig`, 99 % of the samples) |
| One flat module, one always block per flip-flop | stopped after 4 min of elaboration | | each new event is looked up among all earlier events of the scope (`NetScope::find_event`) |
| The same, always blocks merged per event list (214 blocks) | stopped after 4 min of code generation | | each signal reference is looked up among the 150,000 signals of the scope (`dll_target::find_signal`) |
| Flat gates, flip-flops as small behavioural modules | 4.0 min | 30 us in 148 s | the process of every flip-flop wakes at every clock edge |
| Flat gates, flip-flops as sequential primitives (kept) | 28 to 34 s | 60 us in 238 s | the clock fan-out, since 30,540 flip-flops on the core clock receive both edges (about three quarters of the samples in primitive input dispatch and net fan-out) |

In the kept form, written by `tb/netlist/run_four_state.sh`, Yosys maps every
LUT4 and CCU2C to the gates of the installed model (the LUT keeps its mux
tree, so an unknown select still passes a value on which both halves agree),
maps every TRELLIS_FF to one of the ten sequential primitives of
`tb/netlist/four_state_cells.v` and writes one flat module. Block RAM,
multipliers, distributed RAM, PLLs and DDR cells keep their models. The
primitives follow the installed TRELLIS_FF model with one exception: a clock
that passes through X holds the state. The only such change is at time 0,
when an inverted clock rises from X. Whether the model loads the data there
depends on the order in which Icarus starts its processes, and the device
loads nothing at configuration. The outputs of the primitives change 1 ps
after the clock edge, so that a flip-flop on the same clock samples the old
value.

Before every image run, the script passes a sample of every flip-flop mode
(sync and async, set and reset, four enable modes, both clock and reset
polarities, reset tied off), eight LUTs and four carry cells through the
same map, and compares the flat form with the installed models in Icarus.
One input changes at a time to 0, 1, X or Z (the clocks to 0 or 1), and
every output must agree after each change, Z read as X:

```
PASS four_state_cells 20000 steps, 1760000 compares, 0 mismatches
```

### Start values

The device loads every flip-flop with its configuration value (REGSET) when
it is configured, so the flip-flops start from that value. This is the
physical case, and it is the verdict. `FOUR_STATE_START=x` starts every
flip-flop that has a set or reset input unknown instead, so that each must be
made known by its own reset. The flip-flops without a reset input keep their
configuration value in both modes, because nothing else can make them known
and the design relies on it (the power-on counter of `shell_resets.sv` has
no reset by design). The netlist carries no other initial value, since
synthesis turns each into the configuration value.

| Flip-flops | Long-hop | Short-hop | Start, default | Start, `FOUR_STATE_START=x` |
|---|---:|---:|---|---|
| Asynchronous set or reset | 8,481 | 8,047 | configuration value | X |
| Synchronous set or reset | 5,364 | 5,480 | configuration value | X |
| Reset tied off | 20,399 | 24,110 | configuration value | configuration value |

The DP16KD and MULT18X18D models start at zero in both modes.

### SDRAM sequence

The bench decodes the command pins at each rising edge of `sdram_ck` while
CKE is high and checks the sequence of the SDRAM controller section of the
specification: NOP or deselect for at least 200 us after CKE rises, a precharge of all
banks, eight refreshes, the mode register set to `0x033` on bank 0, and then
refresh only, since no capture is started. It checks tRP, tRFC and tMRD after
each command and fails when a refresh interval exceeds tREFI (7.8125 us). At
the end the run fails unless the initialization finished and at least one
refresh followed it. The script parses the verdict line and the SDRAM line
and fails on a missing or unparsed line, a missing `$finish`, a crash, a
time-out, an unknown output, a sequence error, a refresh count other than
eight during the initialization or none after it.

### Results

Both images come from `make synth-long` and `make synth-short` at 3d7bbc4 (the
RTL and synthesis scripts are those of be96989), copied out of `build/flow`
before the runs (SHA-256 7fa29195... long-hop, 448eec84... short-hop). Each run was started as
`FOUR_STATE_IMAGE=<copy> FOUR_STATE_OUT=<folder> tb/netlist/run_four_state.sh <variant>`,
which is what `make four-state-<variant>` runs on `build/flow`. The machine
had a load average of 15 to 22, and three runs shared it. An RTL change after
3d7bbc4 needs a new run.

| Run | Start | Convert | Compile | Run of 270 us | Wall time | Simulated | Refreshes after the initialization | Verdict |
|---|---|---:|---:|---:|---:|---:|---:|---|
| long-hop | configuration value | 95 s | 29 s | 2,738 s | 48 min | 270 us | 3 | PASS |
| short-hop | configuration value | 118 s | 39 s | 3,959 s | 69 min | 270 us | 3 | PASS |
| long-hop | `FOUR_STATE_START=x` | 126 s | 39 s | 2,681 s | 48 min | 270 us | 3 | PASS |
| short-hop | `FOUR_STATE_START=x` | 107 s | 40 s | 4,068 s | 71 min | 270 us | 3 | PASS |

All four runs report the same figures at the pins. Every domain leaves reset
at about 51 us, the host reads the right ID and SCRATCH value, CKE rises at
51.4 us, the precharge of all banks follows 200.017 us later, and the mode
register is set at 252.0 us after eight refreshes. Refreshes follow at 253.9,
261.4 and 268.9 us, 7.5 us apart. No output pin shows X or Z after its domain
reset in any of the runs.

```
[53290 ns] .... ID read 54524c52, status a1
[57280 ns] .... scratch read c3a55a3c, status a1
[251397 ns] .... SDRAM precharge all 200.017 us after CKE rose
[252020 ns] .... SDRAM mode register 0033 after 8 refreshes
[253895 ns] .... SDRAM refresh 1 after the initialization, 1950 ns after the last refresh
[261395 ns] .... SDRAM refresh 2 after the initialization, 7500 ns after the last refresh
[268895 ns] .... SDRAM refresh 3 after the initialization, 7500 ns after the last refresh
sdram_sequence wait 200017 ns, 8 initialization refreshes, mode set at 252020 ns, 3 refreshes after it, longest interval 7500 ns, 0 errors
PASS four_state 682 checks of bus pins, 109740 of eth pins, 117102 of sdram pins, 0 unknown or failed
four-state-short: PASS at 270 us, no unknown output in 682/109740/117102 checks (bus/eth/sdram), SDRAM initialized at 252 us after a 200 us wait, 3 refreshes after it, longest interval 7500 ns
```

The short-hop runs are the slower ones, because the ADC clocks run at
100 MHz and the image carries 132 multipliers and 37,637 flip-flops
(long-hop 88 and 34,244). The first short-hop run used a time-out of 3,600 s
and was stopped by it after 240 us with no unknown value so far, so the
script's default time-out is now 7,200 s. With three runs side by side at
this load, an image takes 48 or 69 minutes, so the aim of well under an hour
per image is not met. Over the same first 60 us, at a load average of 10
to 15, the flat form ran 2.3 times as fast as the instance form (238 s against 547 s),
and it compiles in half a minute instead of 25.

### Failures seen on purpose

Each check was made to fail once on a bad input:

| Check | Bad input | Result |
|---|---|---|
| flat cell map | one row of the synchronous tables changed, a load of 1 giving X, in a copy of `four_state_cells.v` compiled with the cell check by hand | `FAIL four_state_cells 20000 steps, 1760000 compares, 93974 mismatches` |
| unknown control output, bench | `FOUR_STATE_PLUSARGS=+plant_unknown_us=100`, which forces `sdram_cs_n` to X for 100 ns at 100 us (long-hop, 270 us) | `sdram control pins unknown: ...1x1111111`, `SDRAM unknown command, command x111`, `FAIL four_state ... 40 unknown or failed` |
| unknown control output, netlist | `FOUR_STATE_PLANT=adc0_sclk FOUR_STATE_US=60`, the flip-flop behind `adc0_sclk` swapped for one without configuration value or reset (long-hop) | `[51380 ns] .... bus pins unknown: ...1x10101011`, `FAIL four_state ... 131 unknown or failed` |
| domains and SDRAM sequence | `FOUR_STATE_US=20` (long-hop), which ends before any domain leaves reset | `FAIL four_state a domain never left reset`, `FAIL four_state the SDRAM did not reach its first refresh after the initialization` |
| time-out | the first short-hop run with a time-out of 3,600 s | `four-state-short: FAIL the run timed out after 3600 s` |

The planted SDRAM fault also shows that the failure counter takes sequence
errors: of its 40 failures, 13 are commands decoded as unknown.

## Not run or open

- The coverage figures are from de06616. The netlist smoke test of both
  images passed at be96989, and the four-state run of both images at 3d7bbc4
  (see above).
- Only `clean_link` ran on a netlist. Resets, stalls, clock faults and
  drifting clocks were not run on any netlist.
- The coverage bar is met by 0.2 points, and only with both images merged.
  Each image alone is below 90 %. The stricter per-line figure is 87.7 %.
  The register sweep and capture read-back cases in the table above are the
  quickest way to a margin.
- 29 of the missed lines are constant functions that Verilator counts but no
  run can reach. They were not excluded, because that needs coverage
  pragmas in the RTL.
- The four-state run covers 270 us from power-on, the SDRAM initialization
  and three refreshes, but no capture, read-back, MDIO access, soft reset or
  clock fault. The SDRAM data pins were checked only while released.
- With the default start, the flip-flops start at their configuration value
  and the DP16KD and MULT18X18D models at zero, so the four-state run finds
  only unknown values that enter from outside the flip-flops or from undriven
  nets. `FOUR_STATE_START=x` also makes every flip-flop with a reset input
  depend on that reset. Neither start shows that the flip-flops without a
  reset input come up from arbitrary contents.
- The flip-flop primitives of the four-state run hold their state when a
  clock passes through X, where the installed model may load the data. No
  clock of the design passes through X after time 0, and the cell check
  drives its clocks with 0 and 1 only.
- The DP16KD model follows the bit layout that Yosys assumes for INITVAL and
  for mixed port widths. It was not compared with the device. A read of the
  word that the other port writes in the same cycle returns the old data.
- A flattened form of the netlist (cell models inlined by Yosys) was tried
  for Icarus to shorten its compile. It had not finished after 35 minutes of
  CPU, where the netlist of instances needs 26 to 33, and was dropped. The
  flat form with flip-flop primitives replaced both (see above).

## Line coverage with the host-side scenarios

Four scenarios now drive the host-side functions that the coverage table
above named as the largest misses: `register_sweep` (every register by its
access type, with core, Ethernet, SDRAM and bus resets), `capture_readback`
(a short capture read back through `RB_DATA` and compared with the model and
the core port), `link_monitors` (every monitor word and the histogram
against a model link monitor) and `mdio` (reads and writes against a
clause-22 PHY model). The coverage report now prints each image alone as
well as merged, and the 90 % bar applies to the merged figure.

The run used a separate folder holding commit b0f833a plus the uncommitted
changes of this work only: the bench files (`tb/top/tb_host.svh`,
`tb_checks.svh`, `tb_model.cpp`, `tb_top.sv`, `coverage_report.py`), the PHY
model, the four scenario files, the model's detector and radio CRC probes
(`model/src/receiver.*`, `api.cpp`, `trm_api.h`) and the SDRAM model with
its read return delay. Other edits in progress in the working tree (tracker,
timing freeze, chain skew, rate benches) were left out, so the figures hold
for that state and must be taken again once those land.

```
make coverage RELEASE_TB_JOBS=4
tb-long: 1 listed misses: tb-long/top_order_long
423 passed, 0 failed
411 passed, 0 failed
Image                                         Lines    Hit  Percent
long                                           3524   3375    95.8%  at or above the bar
short                                          3511   3363    95.8%  at or above the bar
merged                                         3550   3413    96.1%
coverage: PASS 96.1% of the RTL lines covered with the images merged, at least 90.0%
```

It took 24 minutes of wall time on four jobs. After it, the sweep's unused
shell address 0x028 was replaced by 0x02F, because a register is planned
there, and two unread counters left the PHY model. The four scenarios were
run again on that state and passed all 89 checks in each image. The same
data without the four
new scenarios gives the figure before them, at the same RTL:

| Lines covered | Without the new scenarios | With them |
|---|---:|---:|
| Long-hop alone | 3,170 of 3,524, 90.0 % | 3,375 of 3,524, 95.8 % |
| Short-hop alone | 3,156 of 3,511, 89.9 % | 3,363 of 3,511, 95.8 % |
| Merged | 3,208 of 3,550, 90.4 % | 3,413 of 3,550, 96.1 % |
| Every statement and branch of the line ran (merged) | | 3,352, 94.4 % |

| File | Missed without | Missed with |
|---|---:|---:|
| `core_regs.sv` | 63 of 184 | 9 |
| `shell_regs.sv` | 54 of 143 | 9 |
| `capture_top.sv` | 35 of 176 | 0 |
| `mdio_master.sv` | 25 of 40 | 0 |
| `mon_link.sv` | 16 of 132 | 2 |
| `mac_top.sv` | 10 of 66 | 0 |

The files with the most missed lines are now `mf_rrc.sv` (28, constant
functions evaluated during elaboration and the output saturation),
`hdr_corr.sv` (24), `trk_loop.sv` (13), `fs_sync.sv` (11), `qspi_port.sv`
(10, the power-on branch and a request that meets an open one), and
`core_regs.sv` and `shell_regs.sv` (9 each). In `core_regs.sv` the nine are
the default-tap function, which reports no hit although CONTROL is written
with orders 2, 5, 6 and the top order. In `shell_regs.sv` they are the
time-outs of a register crossing and of the read-back window, a domain that
enters reset while its access waits, and the default state.

### Faults found on the way

The capture read-back first returned the memory word after the one asked
for, and repeated the seventh word of every burst. The memory held the right
words. The SDRAM model applies its read return delay through delayed
assignments, and Verilator reads the right side of such an assignment when
it fires, not when it is made. With the 5.5 ns return the delay passes the
next clock, so each beat took the data of the next. The model now keeps a
copy of each beat in its own process, and `tb_capture` of the unit bench
still passes with it. The bench also had no return delay at all before
this, so the core sampled read data between beats.

Right after a core reset, `IRQ_FLAGS` read 0x4 with one restart counted in
0x118, against a reset value of 0. The shell raises `chain_fault` until the
core reset ends, and the sequencer takes the fault that it still sees as a
trigger, so the specification's own rules allow it. The sweep accepts
exactly that combination, and the interface document does not say it.

### Failures seen on purpose

| Check | Bad input | Result |
|---|---|---|
| register, capture, monitor and MDIO checks | `+plant_read=ADDR`, bit 0 of every read of one address flipped, five long-hop runs | each run fails only the checks of that address, listed in the test plan |
| PHY model format checks | a throwaway bench driving the PHY model with a 31-bit preamble, a data change while MDC is high, a write turnaround of 11 and opcode 11 | one error for each bad frame, none for a good read (register 2 read as 2a5c) |
| coverage report | `--min 97` | `coverage: FAIL 96.1% of the RTL lines covered with the images merged, below 97.0%`, both images marked below the bar |
| coverage report | a data file that does not exist | `coverage: FAIL build/coverage/short/missing.dat is missing` |

### Not run or open

- The figures are for b0f833a with this work only, not for the working tree
  with the other changes in progress.
- The histogram is compared on the quadrature axis only, and the CRC-failed
  and histogram saturation paths of the monitors are not driven.
- `MEMORY_FULL` and a capture to the end of memory are not run at the top
  level, only in the unit bench `tb_capture`.
