# Out-of-context timing of rx_shell

## What was run

`rx_shell` was synthesized alone (`read_slang`, `synth_ecp5 -nowidelut`) and
placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1`.
Every clock was constrained about a third above its own frequency through a
pre-pack script (`ctx.addClock`), because an LPF in out-of-context mode asks
for pin locations.

Three substitutions were needed, and they limit what the run shows:

- `mac_top` and `capture_top` were replaced by port-only stand-ins. Their own
  logic is timed in the MAC and capture run record. The eth and sdram figures
  below therefore cover only the shell's register crossings.
- IDDRX1F cells were replaced by fabric flops, because nextpnr refuses an
  IDDRX1F whose input is not a top-level port ("D input must be connected
  only to a top level input").
- Tristate pads were turned into logic (`tribuf -formal`), because
  out-of-context mode has no I/O buffers.

## Results, seed 1

| Clock | Constraint (MHz) | Fmax (MHz) | Result |
|---|---|---|---|
| core_clk | 100.0 | 103.4 | pass |
| bus_clk | 66.7 | 128.1 | pass |
| adc0_dco | 133.3 | 148.4 | pass |
| adc1_dco | 133.3 | 147.8 | pass |
| qspi_sck | 66.7 | 120.0 | pass |
| ref_clk | 33.3 | 268.2 | pass |
| eth_clk (crossing only) | 166.7 | 1206 | pass |
| sdram_clk (crossing only) | 177.8 | 767 | pass |

Utilisation of the shell without the MAC and capture engine: 2,124 LUT and
carry cells, 2,119 flip-flops, 4 DP16KD (two per chain), 8 MULT18X18D, 2
EHXPLLL.

Seed 1 reported 29 hold violations, all inside `bus_clk` (for example
`host_wdata[6]` to `iq_coeffs`, -0.59 ns) with 2 ns of clock skew.
Out-of-context mode routes clocks on general wiring instead of the global
network, which causes that skew. The in-context run below, with global clocks,
has no hold violation. The seed 2 run did not finish within this session.

## In-context check with a stand-in core

`triller_top` with a small stand-in for `rx_core` and the real MAC and
capture modules was placed and routed with `constraints/long_hop.lpf`
(`--placer static --seed 1`). It checks the LPF and the PLL settings, not the
core. The capture controller's `syn_useioff` registers could not be packed
into I/O cells ("Failed to pack flipflop ... with 'syn_useioff' set into
IOLOGIC"), so that run used a copy of `sdram_ctrl.sv` without the attribute.

| Clock | Constraint (MHz) | Fmax (MHz) | Result |
|---|---|---|---|
| core_clk | 75 | 73.3 | fail, path in the MAC delineator into the payload FIFO |
| eth_clk | 125 | 66.7 | fail, MAC |
| sdram_clk | 133.33 | 74.0 | fail, capture engine |
| bus_clk | 50 | 115.6 | pass |
| adc0_dco, adc1_dco | 50 | 139.2, 140.1 | pass |
| qspi_sck | 50 | 154.0 | pass |
| ref_clk | 25 | 257.7 | pass |

With the `FREQUENCY NET` lines removed, nextpnr derived the PLL outputs
itself and found the intended values:

```
Info:     Derived frequency constraint of 133.3 MHz for net shell.sdram_clk
Info:     Derived frequency constraint of 133.3 MHz for net shell.sdram_clk_shifted
Info:     Derived frequency constraint of 75.0 MHz for net core_clk
Info:     Derived frequency constraint of 125.0 MHz for net shell.eth_clk
Info:     Derived frequency constraint of 125.0 MHz for net shell.eth_clk90
Info:     Derived frequency constraint of 50.0 MHz for net shell.bus_clk
```

## Not checked

The crossing delays have not been compared with the bounds of the crossing
table, hold was not checked in out-of-context mode, and the short-hop LPF
was not placed and routed.
