# Equivalence proof of the carry trim

`scripts/trim_carry.py` rewrites the carry chains of every image netlist (see
`runs/carry-trim.md`). `make prove-trim` now proves each trimmed image netlist
equal to the join output that the trim read, which the synthesis rule keeps as
`image.untrimmed.json`. This record gives the method, the runs on both images
at commit b0f833a and the planted faults.

## Method

`scripts/prove_trim.py` cuts both netlists at every cell other than LUT4 and
CCU2C (flip-flops, block RAM, distributed RAM, multipliers, I/O registers,
tristate buffers, PLLs). The outputs of these cells and the top-level inputs
become free inputs, and their inputs and the top-level outputs become points
to prove, all named after cell and pin. The cut cells must be the same on both
sides in name, type, parameters and pin widths. Every net that a LUT4 or CCU2C
drives in both netlists is a point as well, matched by its net name. A
constant x read by a cell becomes a free input of its own, because the SAT
model of Yosys takes x as 0 and would accept an absorbed carry input that is
still used.

A point whose driving cells have the same type, parameters and inputs on both
sides is equal by structure. The other points, with the few cells between
them, go to Yosys (`equiv_make`, `equiv_simple`, `equiv_induct`,
`equiv_status`) with the LUT4 and CCU2C models of `lattice/cells_sim_ecp5.v`
from the Yosys data directory. An unproven point, a Yosys error or a run past
1,200 s fails the proof.

## Runs

Both images were synthesized in a clean clone at b0f833a
(`make -j2 synth-long synth-short`, 8 min 37 s), then proven with
`make prove-trim` (1 min 22 s for both).

| Image | CCU2C | Absorbed inputs | Sum LUT4s | Cut cells | Free inputs | Points | Equal by structure | Proven by SAT | Unproven | Time |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Long-hop | 7,763 | 999 | 527 | 34,637 | 42,280 | 177,705 | 175,180 | 2,525 | 0 | 38 s |
| Short-hop | 8,779 | 1,163 | 669 | 38,086 | 47,473 | 191,820 | 188,825 | 2,995 | 0 | 39 s |

Free inputs are the trimmed side's port bits, cut cell output bits and
undefined bits (69 + 40,359 + 1,852 long-hop, 69 + 45,384 + 2,020 short-hop).
The points are 44 top-level output bits, every cut cell input bit (133,463
and 145,634) and every matched net (44,198 and 46,142). The points left to SAT
are exactly the COUT and S1 of each absorbed cell and each rebuilt sum bit
(2 x 999 + 527 and 2 x 1,163 + 669).

```
[proof] 177705 points (44 output bits, 133463 cut cell input bits, 44198 nets): 175180 equal by structure, 2525 left to SAT
[proof] 2525 points to SAT: 2525 proven, 0 unproven; 38 s in all
[proof] PASS all 177705 points of the trimmed netlist proven equal to the untrimmed one
```

## Planted faults

`make prove-trim-plant-<image> PLANT=carry|input|sum` changes one rewritten
chain in a copy of the trimmed netlist and passes only if the proof fails.
All six runs failed the proof as required:

| Image | Planted fault | Unproven points | Time |
|---|---|---|---:|
| Long-hop | carry table bit 1 of `core.align.chain[0].distance_CCU2C_S1` flipped | its COUT, `distance[1]` | 73 s |
| Long-hop | A0 and B0 of the same cell swapped | its COUT, `distance[1]` | 72 s |
| Long-hop | sum table bit 1 of its `$sum0` LUT4 flipped | `distance[0]` | 74 s |
| Short-hop | carry table bit 1 of `core.align.chain[0].distance_CCU2C_S1_1` flipped | its COUT, `distance[1]` | 96 s |
| Short-hop | A0 and B0 of the same cell swapped | its COUT, `distance[1]` | 93 s |
| Short-hop | sum table bit 1 of its `$sum0` LUT4 flipped | `distance[0]` | 94 s |

`make check-carry-trim` (in `make test`) runs the same proof and the three
planted faults on `tests/cases/carry_registered.sv`, the chains of
`tests/cases/carry_chains.sv` between registers: 838 points, 19 of them by
SAT, each fault caught, 21 s for the whole stage with its simulation. Outside
the scripted faults, a flipped bit in an unrelated LUT4 and a flip-flop input
moved to another net were also refused on that case.

## First attempt

The first version handed the whole cut netlists to `equiv_make` and
`equiv_simple`, with a point at every cut pin only. On a development netlist
(the current shell joined with an older short-hop core, 46,323 LUT4 and CCU2C
cells) `equiv_simple` had proven about 120,000 of 181,477 points after
28 minutes, because each point is solved on its whole cone, and the run was
stopped. With `equiv_struct` ahead of it, tens of thousands of points stayed
open (47,274 with points at the cut pins, 66,216 with every net a point as
well), and both `equiv_simple` runs on them were stopped after more than
20 minutes. On the small case `equiv_struct` left 210 of 211 points open. The structural matching therefore moved into the script, and the
same development netlist then took 67 s (252,914 points, 4,688 by SAT).

## Not covered

The proof holds against the Yosys models of LUT4 and CCU2C, not the silicon.
It covers the trim step alone. Packing, placement and routing of the trimmed
netlist are not part of it, and the full-image proof does not run in CI.
