# Carry-chain overhead of the packer

The packed images held about 6,000 more comb cells than the Total LUT4s that
nextpnr reports before packing (53,294 against 47,293 short-hop at commit
6c9970f). This record gives the cause and the netlist trim that removed it.

## Cause

A scan of the packed short-hop netlist (`nextpnr-ecp5 --pack-only --write`)
found 2,980 CCU2C cells named `$nextpnr_CCU2C_*`, two per carry chain, each
taking two comb cells:

| Inserted cell | Count | What drives it |
|---|---:|---|
| feed-in ahead of the chain | 1,495 | `$PACKER_GND` or `$PACKER_VCC` on A0 (1,453), a flip-flop or a split chain (42) |
| feed-out behind the chain | 1,485 | the last COUT, read by nothing in 1,403 chains |

Yosys maps every `$alu` of more than four bits with the chain's CIN tied to a
constant (0 for a sum, 1 for a difference) and leaves the COUT of the top cell
on a wire that nothing reads. nextpnr treats any connected CIN or COUT as a
signal to or from the fabric and legalises it with an extra cell. A 16-bit
adder alone showed the same (34 carry LUTs, 44 comb cells packed, 40 with
COUT set to `x`, 36 with CIN also disconnected).

## Fix

`scripts/trim_carry.py` rewrites the image netlist after the join and the
out-of-context netlists after synthesis:

- an unread COUT is set to `x`, so no feed-out is placed;
- a constant CIN is absorbed. The propagate LUT of the first half of the
  bottom cell is set to zero for the tied C0 and D0 inputs, which blocks the
  hardware carry-in, and its generate LUT (INIT0[3:0]) is set to the carry
  that the original half produced from A0, B0 and the constant. The sum bit of
  that half, when read, is rebuilt in a new LUT4 from A0 and B0. This is the
  same mechanism as nextpnr's own feed-in cell, moved into the chain.

`make check-carry-trim` (in `make test`) synthesizes
`tests/cases/carry_chains.sv` (sums, differences, odd widths, constant
operands, compares, a sum with a carry input), trims it, and simulates both
netlists in Icarus with the CCU2C and LUT4 models of Yosys on 4,000 vectors
with `!==`. The absorbed CIN is `x` in that simulation, so an absorbed cell
that still used it would show. The check then flips two bits of every
absorbed carry table and must see mismatches (18,456 in the run at commit
c1aff35). The whole image netlist has not been simulated after the trim.

## Figures

Pack-only runs of the same image netlists (`--85k --package CABGA554
--speed 7`, real LPF):

| Image | Untrimmed | COUT trimmed | COUT and CIN trimmed | Limit |
|---|---:|---:|---:|---:|
| Short-hop, TRELLIS_COMB | 53,294 | 50,488 | 48,432 | 46,500 |
| Long-hop, TRELLIS_COMB | 51,075 (commit cdc19d1) | not run | 46,751 | 46,500 |

The short-hop trim dropped 1,403 carry outputs and absorbed 1,451 carry
inputs, of which 846 needed a sum LUT4. No routed figure of a trimmed image
is in this record.
