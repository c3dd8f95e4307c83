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

## Not run or open

- The four-state verdict and the coverage figures are from de06616. At
  be96989 the netlist smoke test of both images passed and the four-state
  run did not finish.
- Only `clean_link` ran on a netlist. Resets, stalls, clock faults and
  drifting clocks were not run on any netlist.
- The coverage bar is met by 0.2 points, and only with both images merged.
  Each image alone is below 90 %. The stricter per-line figure is 87.7 %.
  The register sweep and capture read-back cases in the table above are the
  quickest way to a margin.
- 29 of the missed lines are constant functions that Verilator counts but no
  run can reach. They were not excluded, because that needs coverage
  pragmas in the RTL.
- The four-state run covers 120 us from power-on, which ends before the
  SDRAM controller leaves its 200 us power-up wait, so the SDRAM command pins
  were checked only in their idle state.
- The flip-flop model starts at its configuration value, and the DP16KD and
  MULT18X18D models start at zero, so the four-state run finds only unknown
  values that enter from outside the flip-flops or from undriven nets.
- The DP16KD model follows the bit layout that Yosys assumes for INITVAL and
  for mixed port widths. It was not compared with the device. A read of the
  word that the other port writes in the same cycle returns the old data.
- A flattened form of the netlist (cell models inlined by Yosys) was tried
  for Icarus to shorten its compile. It had not finished after 35 minutes of
  CPU, where the netlist of instances needs 26 to 33, and was dropped.
