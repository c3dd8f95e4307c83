# make ber, first run

```
make ber
ber: checking receiver units in model/rx
ber: FAILED, every unit is present but the end-to-end assembly is not written
```

The unit models of timing recovery, equalizer and tracker, slicer and deframer are present in model/rx, but they are not yet joined into one receiver that runs on the scenario's ADC samples. No implementation-loss figure exists yet.

The floating-point symbol-level study (see the phase-study record) shows that the floating-point receiver floors at about 8e-2 (long-hop, 1024-QAM) and 2.6e-3 (short-hop, 256-QAM) with four 300 Hz oscillators, so the loss at 1e-6 cannot be measured against it even once the assembly exists.
