# Out-of-context timing of the frame path

The frame path `dfm_link` (final slicers, soft metrics, frame sync, deframers,
admission and the link byte merge, both streams), the acquisition sequencer
`acq_seq` and the core registers `core_regs` were synthesized and placed
alone. They have no variant parameter, so one run covers both images. The
target was 100 MHz, a third above the 75 MHz core clock.

```
yosys -p "read_slang rtl/core/rx_params_pkg.sv rtl/core/dfm_pkg.sv rtl/core/qam_slice.sv \
    rtl/core/soft_demap.sv rtl/core/fs_sync.sv rtl/core/dfm_stream.sv rtl/core/dfm_control.sv \
    rtl/core/merge_fifo.sv rtl/core/merge_link.sv rtl/core/dfm_link.sv --top dfm_link; \
    synth_ecp5 -nowidelut -top dfm_link -json dfm_link.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --json dfm_link.json \
    --freq 100 --placer heap --seed <n> --report report.json
```

## Placer

The static placer did not converge on `dfm_link`. After 13 minutes and more
than 10,000 iterations one of the six block RAMs still overlapped another, and
the run was stopped. Two more runs, with another seed and with later
netlists, stalled in the same way (a third of the RAMs overlapping) and were
stopped too. The heap placer
finished in about five minutes, so every figure below for `dfm_link` comes
from it. The two small units were placed with the static placer.

```
Info: overlap: COMB=0.7%, FF=0.0%, RAM=16.7%, MUL=0.0%
Info: iter=9968 steplen=1.764037 a=4986.989746 penalty=[9519.94, 9519.94, 9519.94, 9519.94]
```

## Timing closure of dfm_link

The first netlist reached 56.7 MHz. Each following run took the critical path
of the one before and moved work out of it.

1. The soft metrics folded two boundaries and scaled the result in one stage.
   The pipeline now folds one boundary per stage and scales in parallel. The
   decision latency grew from 4 to 8 clocks.
2. The descrambler stepped the scrambler k times in a loop, which Yosys built
   as ten multiplexers in series. The ten feedback bits all come from the
   current state, so k steps are now one shift. The deframer also got an input
   register.
3. The low-confidence flag compared 32-bit integers in the packing stage. The
   flags were moved into the scaling stages, which made that stage longer and
   the result worse (55.7 MHz).
4. The scaling shift is now decoded from the order by a case, the fold
   boundary is a constant per stage and axis, and the flags are taken from
   6-bit magnitudes in the packing stage.
5. The merge read the block RAM output (5 ns clock to output) straight into its
   read decision. The FIFO now moves the RAM output into a head register first.
6. The deframer's bit buffer had two shifters in series, steered by a count
   that was itself computed in the same cycle. New bits are now placed by the
   registered count and the buffer then moves up by a byte. The byte counters
   count down, so their tests are compares with constants.

The frame testbench passed after each change (187 passed, 0 failed), so none
of them changed a value.

```
Info:   clk-to-q  5.05  5.05 Source merge.fifo_1.memory.0.1.DOB8
ERROR: Max frequency for clock 'clk': 76.66 MHz (FAIL at 100.00 MHz)
...
Info: 3.12 ns logic, 6.90 ns routing
ERROR: Max frequency for clock 'clk': 99.81 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock 'clk': 100.27 MHz (PASS at 100.00 MHz)
```

After change 6 the critical path ran from the deframer's input register
through the index check to the bit buffer, with 69 % of its delay in routing.

The final netlist differs from change 6 in three ways: the packing stage of
the soft metrics and the delay line of `dfm_link` were rewritten so that
Icarus accepts them, a stream frame that loses a byte now drops the rest of
its bytes (a fault that the overflow test found), and the sequencer ignores
chain disagreements while it aligns. Three seeds of it reach 96.7 to 99.2 MHz.
Their critical paths all pass through the shared slicer `qam_slice`, which is
one combinational stage between two registers of the soft-metric pipeline.

```
Info:   clk-to-q  0.46  0.46 Source stream[1].demap.tag_order[0]
Info:                               rtl/core/qam_slice.sv:39.13-39.21
Info:      setup  0.00  10.19 Source stream[0].demap.bits[1]
Info: 3.24 ns logic, 6.94 ns routing
ERROR: Max frequency for clock 'clk': 98.15 MHz (FAIL at 100.00 MHz)
```

## Figures

| Unit | Netlist | Placer, seed | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| dfm_link | first | heap, 1 | 56.73 | 3,909 | 1,345 | 1,537 | 6 | 0 |
| dfm_link | change 1 | heap, 1 | 56.67 | 3,482 | 1,379 | 2,514 | 6 | 0 |
| dfm_link | change 2 | heap, 1 | 70.47 | not kept | | | 6 | 0 |
| dfm_link | change 3 | heap, 1 | 55.67 | not kept | | | 6 | 0 |
| dfm_link | change 4 | heap, 1 | 76.66 | 3,107 | 887 | 2,502 | 6 | 0 |
| dfm_link | change 5 | heap, 1 | 92.79 | 3,093 | 880 | 2,522 | 6 | 0 |
| dfm_link | change 6 | heap, 1 | 99.81 | 3,107 | 884 | 2,551 | 6 | 0 |
| dfm_link | change 6 | heap, 2 | 100.27 | 3,107 | 884 | 2,551 | 6 | 0 |
| dfm_link | final | heap, 1 | 98.15 | 3,238 | 876 | 2,551 | 6 | 0 |
| dfm_link | final | heap, 2 | 96.66 | 3,238 | 876 | 2,551 | 6 | 0 |
| dfm_link | final | heap, 3 | 99.24 | 3,238 | 876 | 2,551 | 6 | 0 |
| acq_seq | final | static, 1 | 166.94 | 60 | 25 | 26 | 0 | 0 |
| core_regs | final | static, 1 | 158.28 | 2,069 | 256 | 702 | 0 | 0 |

The cell counts are from the Yosys statistics. Each CCU2C holds two LUT4s of
carry logic, so the frame path of both streams takes about 5,000 LUTs against
the estimate of 2 x 2,500 for slicers, soft metrics, frame sync, deframers and
CRC. The six block RAMs are the two merge FIFOs (2 and 4).

## Whole core, both variants

`rx_core` was synthesized for both variants with all units of the core, with
the hierarchy kept so the cells can be counted per unit. The primitive black
boxes come from the Yosys ECP5 library, as in the flow.

```
yosys -p "read_slang -D SYNTHESIS -v <yosys datdir>/lattice/cells_bb_ecp5.v <rtl/core files> \
    --keep-hierarchy --top rx_core -G SHORT_HOP=<0|1>; \
    synth_ecp5 -nowidelut -noflatten -top rx_core; stat"
```

Both variants synthesized without error. LUTs count each CCU2C as two.

| Unit | LUTs long-hop | LUTs short-hop | FF long / short | EBR | MULT18X18D long / short |
|---|---|---|---|---|---|
| tr_chain (each of 2) | 9,756 | 10,445 | 11,490 / 12,627 | 0 | 8 / 14 |
| align_pace | 832 | 824 | 693 / 689 | 4 | 0 |
| eq_tracker | 23,641 | 22,617 | 13,686 / 13,170 | 8 | 56 / 88 |
| dfm_link | 5,142 | 5,122 | 3,108 | 6 | 0 |
| mon_link (each of 2) | 1,017 | 1,005 | 961 | 1 | 4 |
| core_regs | 2,579 | 2,577 | 702 | 0 | 0 |
| acq_seq | 115 | 115 | 26 | 0 | 0 |
| rx_core glue | 203 | 203 | 167 | 0 | 0 |
| Total | 54,049 | 54,361 | 43,284 / 45,038 | 20 | 80 / 124 |

The other units were taken as they stood in the working tree at the time of
the run, and they are still changing.

The LUT column leaves out the 124 distributed RAM cells (TRELLIS_DPR16X4) of
the equalizer and the timing recovery. With the
hierarchy kept, `dfm_link` comes out about 150 LUTs larger than in the flat
run above. The core alone exceeds the 46,500 LUTs of the requirements for the
whole image, mainly in the equalizer and the timing recovery. The multipliers
fit the budget of the specification in both variants (80 of 88 and 124 of 128
for the core).

## Open points

- The three seeds of the final `dfm_link` netlist miss 100 MHz by 1 to 3 %.
  They clear the 75 MHz core clock by 29 % or more. The slicer on their
  critical path belongs to the equalizer's unit and is shared with its loop.
- The static placer, which the rest of the flow uses, was not made to converge
  on this unit.
- `core_regs` was timed with its 32 view words as ports. In the core they come
  from the monitors and the alignment, so their paths are timed only in the
  full image.
