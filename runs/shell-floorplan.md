# Shell timing and floorplan at full size

Both images were placed and routed with the shell in fixed regions and every
shell cell fixed to the BEL of `constraints/shell_placement.txt`. These are
first runs of the floorplan, so they used `--timing-allow-fail` to get the
reports of a run that misses timing:

```
make FLOW=<dir> VARIANT=<v> SEED=1 PNR_OUT=<dir>/<v>/fp1 \
    PNR_RUN_FLAGS="--85k --package CABGA554 --speed 7 --placer static --router router2 --timing-allow-fail" \
    place-route
```

The core netlists are those of commit `de06616` (the core RTL is unchanged up
to `dbaf1f8`), joined with the shell netlist of the working tree that holds
the changes below. The machine was shared with other place and route jobs
(load average 35 to 46 on 15 cores).

## Causes

The routed long-hop image at `460cf33` reached 102.2 MHz on `eth_clk` and
103.5 MHz on `sdram_clk`, and the run of `de06616` 111.0 and 93.1 MHz. Both
worst paths were logic-deep decisions taken in one clock:

    eth_clk    9.79 ns  frame store commit pointer, 15-bit compare, rd_frame_ready,
                        MAC start decision, transmitter enables (7 LUT levels)
    sdram_clk 10.74 ns  record_offered, record_take, record_read, record FIFO
                        read pointer and empty logic, FIFO block RAM address

Without a floorplan the placer also spread the shell across the die. In the
run of `de06616` the core-to-SDRAM crossing of the record FIFO took 7.51 ns
against its bound of 7.5 ns.

## Fixes

| Unit | Change |
|---|---|
| `pay_fifo` | The committed-frame compare is a register, so the MAC sees a commit one clock later |
| `capture_top` | A two-record prefetch between the record FIFO and the held record, read on the registered prefetch count alone |
| `capture_top` | The arm decode is registered, so the capture starts one clock after the accepted arm |
| `gfp_delineator` | The upper cHEC byte is compared one clock ahead, so only the arriving byte is compared in the header decision |
| `mac_top` | The counter index is taken from address bits, without a subtraction |
| floorplan | Five shell regions, and every shell cell fixed from the placement file in both images |

The unit testbench checks each registered flag against what it stands for:
a frame start only with a committed frame in the store, the early cHEC
compare against the byte pair, and at most two records in the prefetch. Each
check was seen to fail on a mutated copy under `build/`: the frame-ready flag
forced to 1 (frame started with no committed frame), the early compare taken
from the wrong cHEC register, and a prefetch read allowed at a count of two.

The floorplan needed five more fixes before it ran:

1. The packer joins a LUT and the flop that it feeds through DI into one
   slice. A LUT of the ADC clock monitor feeds a synchronizer of the reset
   block, so the two asked for different regions. `--placer heap` stopped
   with "Unable to find legal placement for cell
   'shell.chain[1].monitor.hold_LUT4_Z'", and the static placer was still
   legalising after five minutes and was stopped. Such clusters now take one region, or none where
   their shell cells disagree (two clusters).
2. With the register crossings and the reset block in the host region, the
   Ethernet reset ran from the MAC region to the host region and back
   (9.33 ns, 8.10 ns routing). Flops of the Ethernet and SDRAM clocks in the
   register block and the reset block, and the LUTs that feed them, now go
   to the region of their unit.
3. The packer pairs each constant LUT with one flop whose input is constant,
   and picks a different flop in each image (`$PACKER_VCC` with a host flop
   in the long-hop image, with a crossing reset flop in the short-hop image).
   The shell held the LUT site beside that flop, and a short-hop run in
   that state aborted during placement (its log was not kept, so the cause
   is not proven). `make shell-placement` now moves each of the 51 shell
   flops with a constant input that had a shell LUT beside it (25 of them)
   to an empty tile of its region, and the script puts the constant LUT
   beside whichever flop the packer picked. Feeding the constant through M
   was tried first, but in the shell-only image the constant LUT still sat
   in that flop's slice afterwards, so the packer's cluster remains.
4. The core's status outputs are LUTs that feed the shell's synchronizer
   flops through DI (`core.acquisition.drop_lock_LUT4_Z`,
   `core.acquisition.train_LUT4_Z`, and in the short-hop image also
   `core.core_status_LUT4_Z`). The stand-in core now drives every output from
   a LUT, which keeps those LUT sites free, and the script places the core
   LUT there.
5. The packer's choice among several flops fed by one LUT also differs
   between images. In the long-hop image `shell.capture.capturing` was
   paired with a capture flop instead of its synchronizer, which the
   placement file puts in another tile, and routing stopped with "Failed to
   route arc 0.0 of net 'shell.capture.capturing', from X88/Y16/F0_SLICE to
   X88/Y15/DI2_SLICE". The script now feeds such a flop through M (six flops
   in the long-hop image, one in the short-hop image).

`make shell-placement` gives the same file on a second run from the same
netlist, so the committed file is reproducible.

## Shell-only image

The placement file comes from the shell-only image (shell netlist and a
registered stand-in core, short-hop constraints, seed 1). Its routed figures:

| Clock | Target MHz | MHz |
|---|---:|---:|
| eth_clk | 125 | 125.2 |
| sdram_clk | 133.33 | 137.7 |
| core_clk | 75 | 93.0 |
| bus_clk | 50 | 95.0 |
| adc0_clk, adc1_clk | 100 | 147.7, 143.8 |
| qspi_sck | 50 | 133.2 |

Earlier attempts gave 94.9 MHz on `eth_clk` (an earlier shell, with the
Ethernet side of the register crossing in the host region), 107.2 MHz (the
Ethernet reset round trip) and, with the constant inputs fed through M,
120.8 MHz. The last differs from the committed placement only through the
placer, and its worst path is the MAC counter read from the crossing's
address register, 8.28 ns with 6.99 ns of routing, through a select net that
fans out to every counter bit. The shell-only image has all 26 crossings
inside their bounds.

## Results

Routed figures on seed 1. "Before" is the long-hop image without a
floorplan at `460cf33` and at `de06616`, and for the short-hop image the
estimate after placement at `de06616`, whose routing had not finished.

| Image | Clock | Target MHz | 460cf33 | de06616 | Floorplan |
|---|---|---:|---:|---:|---:|
| long | eth_clk | 125 | 102.2 | 111.0 | 128.4 |
| long | sdram_clk | 133.33 | 103.5 | 93.1 | 140.3 |
| long | core_clk | 75 | 58.1 | 59.4 | 56.6 |
| long | bus_clk | 50 | 94.2 | 91.3 | 98.1 |
| short | eth_clk | 125 | | 104.8 (placed) | 133.3 |
| short | sdram_clk | 133.33 | | 85.0 (placed) | 131.4 |
| short | core_clk | 75 | | 58.3 (placed) | 63.8 |
| short | bus_clk | 50 | | | 92.6 |

Both images have no hold violation, and all 26 crossings are inside their
bounds in both. The closest are the register requests that cross the die
from the host region, bus to core (6.48 and 6.84 ns) and bus to Ethernet
(6.45 and 6.40 ns), against 7.5 ns. The core-to-SDRAM crossing of the record
FIFO fell from 7.51 ns to 3.94 ns (long-hop).

`make check-shell-placement FLOW=<flow> RELEASE_SEEDS=1` on both routed images:

```
[floorplan] <flow>/long/seed1/routed.json: same (0 moved, 0 missing, 0 extra of 10805)
[floorplan] <flow>/short/seed1/routed.json: same (0 moved, 0 missing, 0 extra of 10805)
[floorplan] shell placement check passed
```

With one shell flop moved in a copy of the long-hop image, the check
failed as it must:

```
[floorplan]   shell.capture.packer.store_TRELLIS_FF_Q_9 at X60/Y2/SLICEA.FF0, X80/Y11/SLICEA.FF0 in constraints/shell_placement.txt
[floorplan] <flow>/short/seed1/routed.json: DIFFERENT (1 moved, 0 missing, 0 extra of 10805)
[floorplan] shell placement check FAILED
```

A routed image that is missing also fails the check, and a placement file
with one entry removed stops the image run before placement ("shell cell
adc0_data[11]$tr_io$IOL has no entry in the placement file").

The short-hop SDRAM clock misses by 0.11 ns. Its worst path is the read of
the record FIFO, from the prefetch count through the read enable, the read
pointer logic of `async_fifo` and the block RAM address (7.61 ns, 6.34 ns of
routing). In the long-hop image the same read ends at the FIFO's empty flag
(7.13 ns, 0.37 ns to spare). The Ethernet clock has 0.21 and 0.50 ns to
spare, limited in both images by the delineator's header decision (7.79 and
7.50 ns, six LUT levels, 6.0 to 6.3 ns of routing). The core clock is far
off in both images and is not a shell path.

The placement picture of the long-hop image is `runs/img/shell-floorplan-long.png`,
and that of the shell-only image `runs/img/shell-only-placement.png`.

## Out of context

`tb/unit_macsdram/ooc.sh` on seeds 1 and 2, each clock a third above its
own frequency. "Before" is the RTL of `dbaf1f8`, run in the same session.

| Module | Clock | Target | Before | After |
|---|---|---|---|---|
| mac_top | eth_clk | 165 MHz | 170.0, 161.1 MHz | 166.2, 164.3 MHz |
| mac_top | core_clk | 100 MHz | 142.4, 144.8 MHz | 137.0, 135.2 MHz |
| capture_top | sdram_clk | 175 MHz | 150.3, 155.6 MHz | 153.3, 154.3 MHz |
| capture_top | core_clk | 100 MHz | 160.1, 154.4 MHz | 164.5, 146.9 MHz |

Out of context the change is within the noise of the seeds, because the two
named paths were long only once the full image spread them. Neither shell
clock reaches a third of margin on both seeds. The Ethernet clock now stops at the delineator's header decision (6.09 ns,
4.57 ns of routing). The SDRAM clock stops inside `async_fifo`: the record
FIFO's block RAM output without its output register (5.05 ns clock to data)
into the prefetch, and the read-back FIFO's full flag into its write pointer.
Both need an output register and a registered full flag in `async_fifo`.

## Not checked

Only seed 1 was run, and with `--timing-allow-fail`, so neither image is a
release run. The core clock fails in both images, and the short-hop SDRAM
clock by 0.11 ns, so neither image meets timing.

The shell placement comes from a shell-only image with a stand-in core, and
its own timing passes by 0.2 % on `eth_clk` (125.2 MHz). A change of the shell
that moves this placement can fail `make shell-placement`, which has no
allow-fail option. A registered counter select in `mac_top` (index
registered, counter read in the answer cycle, same answer time), aimed at the
counter read path above, passed the unit testbench but was never placed and
routed, and is not part of this change.

The figures of the shell-only image were taken before the 25 flops with a
constant input were moved, so they do not time the committed placement. The
two images do.

The region and the BEL of each shell cell are the same in both images, but
the routing of the shell is not, so the shell's timing differs between them
(`eth_clk` 128.4 and 133.3 MHz). The two LUT and flop pairs that span two
regions and the 25 flops moved for the constant LUTs are placed by the
file, not by their region. The core's status outputs reach the shell's
synchronizers from LUTs, not flops. The I/O timing budgets were not
recomputed, since the I/O cells did not move.

## Regenerated placement after the shell changes of the tracker-redesign landing

The shell changed in three places: the I/Q coefficient set now changes on a
commit register, the SDRAM data output enable rises a clock ahead of the
first write beat, and every ADC data pair passes a DELAYG of 116 taps before
its IDDRX1F. The placement file was regenerated with `make shell-placement`.

The first two attempts failed the region check of the extract step, each on
one reset-synchronizer cell placed in row 43, one tile outside its region
(host ends at row 42, the ADC regions start at row 44):

```
[floorplan] error: shell.resets.adc_reset[1].domain.arst_n_LUT4_D at X105/Y43/SLICED.K0 outside adc1   (seed 1)
[floorplan] error: shell.resets.sync_running.stage_TRELLIS_FF_Q at X108/Y43/SLICEA.FF0 outside host    (seed 2, with the ADC delay)
```

The pre-place step now gives nextpnr each box one tile inside its edges,
while the extract and compare steps still check the boxes of
`constraints/shell_regions.csv`. With that, seed 2 and seed 1 both passed,
and the committed file comes from seed 1. The shell-only image (stand-in
core, short-hop constraints) then closes every clock with more margin than
the previous file:

| Clock | Previous file | Seed 1, inset regions |
|---|---:|---:|
| `eth_clk` | 125.2 MHz | 175.9 MHz |
| `sdram_clk` | | 161.0 MHz |
| `bus_clk` | | 99.8 MHz |
| `adc0_dco` / `adc1_dco` | | 162.0 / 154.0 MHz |

Not checked: whether the inset alone or the changed netlist removed the
leak, since only these three runs were made.
