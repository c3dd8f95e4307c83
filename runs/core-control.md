# Control and configuration nets of the core

The long-hop image routed at commit `460cf33` reached 58.1 MHz on the core
clock against 75 MHz. Its worst core path started at a configuration register
of the core register block and crossed the die into the timing loop of
chain 0:

```
Info:   clk-to-q  0.46  0.46 Source core.registers.timing_kp_shift_TRELLIS_FF_Q_4.Q
Info:    routing  6.36  6.82 Net core.timing_kp_shift[2] (88,35) -> (119,80)
```

## Nets that span the die

The placement of that run gives, for every core net driven by a flip-flop,
the largest Manhattan distance in tiles from the driver to a sink. The table
lists the control, configuration and high fan-out nets of the core glue among
the longest. Nets inside the timing chains and the equalizer
(the correlator window and restart nets) were as long, and are left to those
units.

| Net | Fan-out | Span (tiles) | Readers |
|---|---:|---:|---|
| `events[6]` (frame refused) | 1 | 126 | event counter |
| `order` | 37 to 58 | 111 | frame path of both streams, equalizer, registers |
| `events[5]` (frame admitted) | 294 | 106 | deframers, event counter |
| `lms_shift` | 47 to 135 | 102 | equalizer path filters |
| `disagree` | 3 | 102 | event counter, sequencer |
| `tracker_est_shift`, `tracker_ki_shift` | 2 to 6 | 91 | tracker loop |
| `timing_kp_shift`, `timing_ki_shift` | 75 to 117 | 85 | timing loops of both chains |
| `ref_y` | 2 to 3 | 84 | frame path |
| `timing_restart` | 328 | 70 | both chains, alignment |
| `eq_in_valid` | 592 | 65 | equalizer path filters and loop |
| `tap_value`, `tap_select` | 16 | 68 | equalizer path filters |
| `sync_tolerance`, `low_threshold` | 3 to 21 | 64 | frame path |
| `hold_timing` | 5 | 57 | both chains |
| `hdr_threshold` | 23 | 55 | correlators of both chains |

The sequencer controls `hold_loops`, `train`, `drop_lock` and `deliver` were
decoded from the sequencer state, so their nets started at a LUT.

## Changes

Every change below keeps the values that the core computes from its
samples, and each names the latencies that it changes. The unit testbenches
and the top-level testbench passed after them.

1. Settings. The core copies the settings of each reading unit in two
   register stages of its own: the gains and threshold per timing chain, the
   order, gains, step size and initial taps for the equalizer, and the order
   and frame sync settings for the frame path. A write reaches the units two
   clocks later. The settings are specified to change only while their loops
   are idle, and no unit relies on the clock of a write, so no multicycle
   exception is needed. The copies carry `(* keep *)`, because Yosys
   otherwise merges equal flip-flops into one net again.
2. Sequencer controls. `acq_seq` now computes its next state first and gives
   every control as a flip-flop, together with its decode from the next state
   (`*_next`). The core registers a copy of each early decode beside every
   reader, so each copy changes in the same clock as before. The unit
   testbench compares the early decodes with the model's controls of the
   following clock.
3. Triggers. The chain faults, the chain disagreement and the frame lock are
   registered before the sequencer, so its next-state logic starts from local
   flip-flops. A trigger acts one clock later.
4. Frame admission. The merge FIFOs now keep their free count in a register
   and register the room flag from the next count, so the admission no longer
   waits for two subtractions and a comparison (the worst path of the
   unchanged core, see below). A new unit testbench (`tb_merge`) compares the
   flag with a queue model on every clock.
5. Chain alignment. The symbol buffers mark their block RAM `no_rw_check`,
   which removes the read-during-write bypass that Yosys added behind the
   read address (139 flip-flops and 73 LUTs per buffer). A read that meets a
   write is never used, because an entry becomes readable two cycles after
   its write and the head is read again in every clock. Verilator inverts
   such a read, so every bench that used one would fail. The address after a
   pop is kept in a register, so a late pop selects the next address without
   a carry chain.
6. Status. The status port is registered, so the shell synchronizes
   flip-flops instead of a decode. It follows the core a clock later.
7. Register block. The event counters live in distributed RAM with one shared
   adder. Each counter collects its events in a pending count and takes them
   into its word on its turn, one counter per clock, so a counter shows an
   event at most 18 clocks after it occurs. A read is answered two clocks after
   its strobe instead of one, and the view word is selected in the core, where
   the constant bits of the views are known. The register map is unchanged.
8. Soft metrics. The scaling of each metric rounds on six bits and takes the
   limits from bit tests of the halved metric. It was checked against the
   previous function for every 20-bit metric and every order (9,437,184
   values, none different).

## Area

Yosys figures of the out-of-context netlists (LUTs count a carry cell as two
and a 16x4 RAM as four).

| Unit | Before LUT4 | Before CCU2C | After LUT4 | After CCU2C | After DPR16X4 | Before LUTs | After LUTs |
|---|---:|---:|---:|---:|---:|---:|---:|
| `core_regs` | 2,159 | 265 | 570 | 73 | 16 | 2,689 | 780 |
| `rx_core` glue | 225 | 52 | 827 | 52 | 0 | 329 | 931 |
| `merge_fifo` (both) | 376 | 114 | 300 | 100 | 0 | 604 | 500 |
| `soft_demap` (one, with its slicer) | 910 | 353 | 873 | 258 | 0 | 1,616 | 1,389 |
| `align_buffer` (one) | 175 | 26 | 103 | 26 | 0 | 227 | 155 |

The view multiplexer moved from the register block into the core glue, which
explains most of the growth of the glue. The flip-flops of an alignment
buffer fell from 179 to 49. In all, the core glue, the register block, the
merge FIFOs, the soft metrics and the alignment buffers take about 2,000
LUTs fewer than before. The link units of each stream had no other saving
that was cheap: the deframer, the frame sync and the slicer are dominated by
their arithmetic.

## Out-of-context runs

```
make ooc UNIT=rx_core VARIANT=<long|short> FLOW=build/coretiming SEED=1
```

The target is 100 MHz, a third above the core clock. The runs shared the
machine with full-size place and route of both images.

| Netlist | Variant | Fmax (MHz) | Worst path |
|---|---|---:|---|
| before (committed core) | long | 59.18 | merge FIFO free count, room test, frame admission |
| changes 1 to 4, 6 and 7 | long | 66.04 | restart copy of chain 0, its symbol valid, alignment pop, buffer read address |
| changes 1 to 4, 6 and 7 | short | 61.68 | the same path |
| all changes | long | 71.54 | equalizer loop, phase queue slot to rotator operand |
| all changes | short | not routed | stopped after 69 router iterations with 1,536 overused wires |

After placement, nextpnr estimated 63.81 MHz for the short-hop core with all
changes and 65.79 MHz with changes 1 to 4, 6 and 7. Only one seed was run,
so the difference may be placement noise. The committed core failed first in
the frame path:

```
Info:   clk-to-q  0.46  0.46 Source link.merge.fifo_1.free_CCU2C_S1_5_B1_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:    routing  6.01  12.78 Net link.room[1] (84,14) -> (31,74)
Info: 3.68 ns logic, 13.22 ns routing
ERROR: Max frequency for clock 'clk': 59.18 MHz (FAIL at 100.00 MHz)
```

With the register stage of the room flag, the alignment took its place. The
restart copy of a chain sits beside that chain, whose symbol valid is the
chain's loop valid gated by the restart, and the alignment then decides a pop
and a new read address in the same clock:

```
Info:   clk-to-q  0.46  0.46 Source chain_restart_TRELLIS_FF_Q.Q
Info:    routing  2.46  2.92 Net chain_restart[0] (73,43) -> (84,51)
Info: 2.54 ns logic, 12.60 ns routing
ERROR: Max frequency for clock 'clk': 66.04 MHz (FAIL at 100.00 MHz)
```

Registering the inputs of the alignment removed that path but let one pair
leave after a realign, which the timing unit testbench rejected, so it was
taken back. The read bypass and the carry after the pop were removed
instead (change 5). The long-hop core then fails first inside the equalizer
loop, with no unit of the core glue on the worst path:

```
Info:   clk-to-q  0.46  0.46 Source equalizer.loop.valid_TRELLIS_FF_Q.Q
Info:    routing  3.01  13.91 Net equalizer.loop.g_rot[1].rotate.a_re[17] (55,61) -> (9,58)
Info: 1.77 ns logic, 12.21 ns routing
ERROR: Max frequency for clock 'clk': 71.54 MHz (FAIL at 100.00 MHz)
```

## Benches

| Bench | Result |
|---|---|
| frame unit testbench (`tb_frame`, `tb_acq`, `tb_merge`, `tb_regs`) | 267 passed, 0 failed |
| timing unit testbenches, both variants, with the alignment changes | 821,133 passed, 0 failed |
| top-level testbench, long-hop | 334 passed, 0 failed, `top_order_long` a listed miss as before |
| top-level testbench, short-hop | 322 passed, 0 failed |
| lint of both images (`verilator --lint-only -Wall`) | clean |

Each new check was seen to fail once on a planted fault: a pending count of
four bits (3 of 4 counter checks failed), an early decode taken from the
present state (all early-decode checks failed), a room flag at a free count
of three (1,534 wrong clocks in `tb_merge`) and a limit test one lower in
the scaling (differences in the exhaustive comparison). The exhaustive
comparison of the scaling was run once and is not part of the benches.

## Not run

No full image was placed and routed with these changes, so the routed core
clock of the image is not known. Every out-of-context run used seed 1 only,
the committed core was not timed for the short-hop variant, and the
short-hop run with all changes was stopped in routing, so its worst path is
not known. The
remaining long restart path (a chain's restart copy through the chain's
symbol valid into the alignment) needs the chain to register its symbol
valid, which is outside the core glue.
