# Saturated box values in the equalizer and tracker unit bench

Until this run the unit bench never drove a box value past its limit on a
symbol that updates the loops. A copy of the RTL whose fast error left a box
value below the lower limit unsaturated passed all 55,972 checks, so the
saturated branches of the fast error were checked only by their arithmetic.

The bench now ends with a section of impulses on the chains: one symbol in
four carries an impulse of 20,000 to 50,000 in random phase during a whole
frame of training, and one in eight during 3,000 decision-directed symbols
(order 8 long-hop, 6 short-hop). The impulses come from their own random
generator, so the earlier sections see the same symbols as before. The bench
counts updating symbols whose corrected sum lies past a box limit, by mode,
and fails if any count is zero.

`tb/unit_eqtrk/run.sh`, seed 1, at 013cea3 with the new bench:

| Figure | Long-hop | Short-hop |
|---|---:|---:|
| Checks, before / after | 55,972 / 72,157 | 55,972 / 72,157 |
| Failed | 0 | 0 |
| Updating symbols above the upper limit (training / decision directed) | 27 / 147 | 25 / 184 |
| Updating symbols below the lower limit | 16 / 184 | 17 / 181 |

Planted faults in a scratch copy of `trk_loop.sv` (one changed line in the
fast error each):

| Fault | Old bench | New bench, long-hop | New bench, short-hop |
|---|---|---|---|
| value below the lower limit left unsaturated | passes | 16,737 failed | 16,861 failed |
| value above the upper limit left unsaturated | passes | 18,023 failed | 18,412 failed |
| `+plant=1` | fails | 17,258 failed | 18,235 failed |

With the impulses turned off the new counts are all zero and the bench
fails with "box saturation never exercised". Seeds 2 to 5 pass in both
images with 10 to 22 saturated training symbols per limit. The training
counts are small because only known symbols update there. The raw box value
that feeds the path error also saturates in this section, but it is not
counted and no fault was planted there.
