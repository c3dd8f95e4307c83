# Pre-placement check on the old chain-fault netlist

The stages `check-floorplan-long` and `check-floorplan-short` run the
shell and core pre-placement of a full-size run (`scripts/shell_floorplan.py`
with `FLOORPLAN_CHECK_ONLY=1`) on the packed image and stop before
placement.

On the netlists of a358eec both stages pass in about 20 seconds; the
short-hop run constrains 3,161 cells to the fast-stage region.

On the short-hop image netlist of 612cc54 (the commit before `chain_fault`
left the shell from a flop), with that commit's placement file and the
check's script of this change, the run stops with exit status 1:

```
error: core.core_status_TRELLIS_FF_Q_13 must share a slice with shell cell shell.chain[0].adc.read_clear_LUT4_Z, but X20/Y50/SLICEA.FF0 is taken
```

This is the pair that stopped the layout runs at that commit. The long-hop
netlist of 612cc54 was not built for this check.
