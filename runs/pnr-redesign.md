# Full-size place and route of the tracker redesign, seed 1

Both images were placed and routed once on seed 1 with the release flags and
no allow-fail option, from a snapshot whose RTL, model and constraints equal
commit 0976334 (the tracker redesign, with the shell changes and the
regenerated shell placement of 72ebb64 before it):

```
make synth-long synth-short
make pnr-long SEED=1
make pnr-short SEED=1
```

The long-hop image closes every clock. The short-hop image misses the core
clock by 0.27 ns and is over its LUT limit, so nextpnr ended with an error
there, after writing the routed netlist that the reports below read.

| Clock | Long-hop MHz | Short-hop MHz | Target MHz |
|---|---:|---:|---:|
| `core_clk` | 80.66 | **73.51** | 75 |
| `eth_clk` | 177.40 | 171.97 | 125 |
| `sdram_clk` | 161.21 | 160.31 | 133.33 |
| `bus_clk` | 100.31 | 100.20 | 50 |
| `adc0_clk` / `adc1_clk` | 163.69 / 153.14 | 163.67 / 153.66 | 50 / 100 |

| Check | Long-hop | Short-hop |
|---|---|---|
| Hold violations | 0 | 0 |
| Crossings inside their routed bounds | 26 of 26 | 26 of 26 |
| Interface budgets (`report_io_timing.py`) | pass | pass |
| Shell cells on the placement file's BEL | 10,943 of 10,943 | 10,943 of 10,943 |
| LUTs (TRELLIS_COMB) | 46,325 | **47,954** (limit 46,500) |
| Multipliers | 104 | 148 (of 156) |

The worst core path is the same in both images. It starts at the
registered decision order, runs through the slicer of stream 0 into the
carry chain of the path error and ends at the path detector multiplier
input. In the short-hop image it takes 2.92 ns of logic and 10.69 ns of
routing:

```
ERROR: Max frequency for clock '$glbnet$core_clk': 73.51 MHz (FAIL at 75.00 MHz)
Info:   clk-to-q  0.46  0.46 Source core.equalizer.loop.order_meas_TRELLIS_FF_Q_2.Q
Info:   ... core.equalizer.loop.g_slice[0].slice.d_im ...
Info:   ... core.equalizer.loop.f_im_..._CCU2C ...
Info: 2.92 ns logic, 10.69 ns routing
```

Out of context the same path limited the short-hop unit to 84.1 MHz, so the
full image takes back about 13 %. The path loop has no spare clock in the
short-hop image (13 clocks against the 14 that D = 11 symbols span, less the
operand read a clock ahead), so the path error cannot get its own clock
without D = 12. The long-hop path loop has three clocks in hand.

Not run: the three other seeds, the netlist smoke test and the four-state run
on these netlists, and `make release`.

## After the area cut of the tracker

The tracker was then cut for area without changing a value: the fast error
takes one carry chain per axis instead of parallel candidates, the 97/128
scaling moved into 8 multipliers, the in-flight step sums keep the sums
instead of the per-path steps, and the path steps are 18 bits wide. The unit
bench still passes 55,972 checks per image. `make test` on the same tree
passed 24 stages with no listed miss but `top_order_long`.

| Figure | Before (0976334) | After |
|---|---:|---:|
| LUTs (TRELLIS_COMB), long-hop | 46,325 | 44,520 |
| LUTs (TRELLIS_COMB), short-hop | 47,954 | 46,026 |
| Multipliers, long-hop / short-hop | 104 / 148 | 112 / 156 |
| Long-hop `core_clk`, seed 1 | 80.66 MHz | 83.17 MHz |
| Long-hop `sdram_clk` / `eth_clk` | 161.21 / 177.40 MHz | 153.66 / 176.52 MHz |

The long-hop image closes every clock on seed 1 with no hold violation, all
26 crossings inside their bounds, the interface budgets passing and the
shell on the placement file's BELs. The short-hop run of the same tree had not finished routing when this
record was written (placement estimate of the core clock 56.0 MHz against
60.1 MHz before the cut), so its result is not known.
