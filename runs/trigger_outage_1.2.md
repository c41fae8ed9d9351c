# Sensor reference slew after an uplink outage

`tb_trigger_outage` failed on release 1.1 for some start phases of the PLL models: after the 0.7 ms uplink outage the sensor reference moved by 262 ppm over 20 us against the 250 ppm that the sensor model's PLL follows. The run below is release 1.1 with `+pll_start_seed=1`, the uplink mended at 1867.0 us. Four seeds traced before the fix failed in the same way.

```
1867.750 us  detector enabled; first votes of both signs
1868.126 .. 1869.700 us  7 pull-in steps, earlier, not copied
1869.788 us  window end: early=1 late=1  -> converged
1869.804 us  locked=1      1869.812 us  following=1
1869.876 us  walk step, earlier (distance +70)
1869.948, 1870.259, 1870.579, 1870.899 us  pull-in steps, earlier, each copied to the reference
1870.988 us  sensor: reference -262 ppm from 25 MHz over 20 us
```

## Cause

When the uplink returned, the tracking edge lay about 13 steps (3.25 ns) from the bit edge, near the middle of a bit. The centre samples then fall on bit edges and vote either way, so the detector's first 256-cycle window held votes of both signs and declared lock with six pull-in steps still to go. From then on each remaining pull-in step, about one every 310 ns, was copied to the sensor reference, and the first walk step went the same way. Five steps in 1.1 us added 1.25 ns to the 4 ns that 20 us of free running at 200 ppm gives, which is 262 ppm.

The registered lock of e949fff is not the cause. A build with the lock taken straight, as in release 1.0, fails at the same instant (1870.988 us, -262 ppm) on seeds 1 to 3, with the lock seen 8 ns earlier.

## Fix

`tracking_detector.v` declares lock only after two windows in a row hold votes of both signs, and keeps it while each window has them. Inside a pull-in the votes have one sign, so the second window qualifies only when it holds the end of the pull-in, and lock comes after the last pull-in step. The worst reference offset of the outage case is now 225 ppm. Gaining lock takes one window (about 2 us) longer.

## Runs

`make tb-trigger-phases` runs `tb_trigger_outage` and the four restart cases over `+pll_start_seed` 1 to 16, 93 and 281, four runs at a time, with the latency taken at the sensor model's sampling edge. It was run as seeds 1 to 16 and then seeds 93 and 281 on the tree merged as a3d1477, beside other work.

| Run | Seeds | Closing line | Latency (ns) | Spread (ns) | Margin (ns) | Worst offset |
|---|---|---|---|---|---|---|
| outage | 1 to 16 less 3 and 11, 93, 281 | 147 passed, 0 failed | 570.045 to 570.593 | 0.548 | 0.825 | 225 ppm |
| outage | 3, 11 | 147 passed, 0 failed | 570.082 to 570.566 | 0.484 | 0.905 | 212 ppm |
| restart_1 | all 18 | 84 passed, 0 failed | 569.592 to 570.141 | 0.549 | 1.533 | |
| restart_2 | all 18 | 84 passed, 0 failed | 570.134 to 570.576 | 0.442 | 0.845 | |
| restart_3 | all 18 | 84 passed, 0 failed | 569.650 to 570.079 | 0.429 | 1.325 | |
| restart_4 | all 18 | 84 passed, 0 failed | 570.198 to 570.520 | 0.322 | 0.862 | |

```
tb-trigger-phases (seeds 1 to 16): 80 runs, 0 failed, 1,374 triggers, spread 1.001 ns, smallest margin 0.825 ns
tb-trigger: 9 of 9 runs pass, 172 triggers, spread 1.208 ns, smallest margin 0.845 ns
tracking-test: 5 of 5 PASS, the run with inverted steps caught
```

Seeds 1 to 16 reach only pixel PLL start phases 0 to 2; seeds 93 and 281 reach phases 4 and 3. The target was not run on a planted copy; the same runs on the release 1.1 RTL failed on 4 of 4 seeds, outside the target.

## Slew limiter not in the design

The plan bounds the reference by one limiter over every reference step in any window of the sensor PLL's measuring time, with a tracking step started only when the window has room for its copy. Two versions were built and neither is in the design.

A limit of 18 reference steps in 2,560 tracking cycles (20.48 us, 225 ppm) cannot carry the loop. At 200 ppm with 0.3 ns of uplink jitter the loop takes about 40 steps in 20 us, 16.4 of them net. In `tracking-test` at ±200 ppm the window sat at 18 of 18, the request latency was off by up to 2.4 ns against 0.5, and the reference never aligned.

A limit on net movement, the reference kept within 18 steps of every phase it had in the last 2,560 cycles, tracked within 0.32 ns. At 200 ppm the drift takes 16.4 of the 18 steps, so a walk in the drift's direction got about one step every 20 us. In `tb_trigger_outage` (seeds 3 and 6 of six run) the first walk took about 860 us to go from 25.7 to 37.4 ns, and the case failed on the reference's return to its phase. The limiter synthesized alone to 808 LUT4 against 180 for the step unit without it.

The proof of the step bound was written as a harness with a window bound, a tracking step followed by its copy, and three mutants. PDR at a 48-cycle window and 3 steps was undecided after 900 s, k-induction at 24 cycles failed its induction step because the harness did not tie `following` to the unit, and PDR at 32 cycles was stopped undecided. No mutant was run. Nothing in the design bounds the reference's offset by construction.
