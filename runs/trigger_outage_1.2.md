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

## Slew limiter

The plan bounds the reference by one limiter over every reference step in any window of the sensor PLL's measuring time, with a tracking step started only when the window has room for its copy and walk steps only in the spare. Three versions were built. The third is in the design (d3b8979, pipelined in b339b0f and a3c32b3, with the refusal and the walk spacing of 85d480a).

| Version | Limit | Outcome |
|---|---|---|
| 1 | 18 reference steps of either sign in 2,560 tracking cycles | cannot carry the loop: at 200 ppm with 0.3 ns of jitter the loop takes about 40 steps in 20 us, 16.4 of them net; in `tracking-test` the window sat at 18 of 18, the request latency was off by up to 2.4 ns against 0.5 and the reference never aligned |
| 2 | the reference within 18 steps of every position of the last 2,560 cycles (225 ppm) | tracked within 0.32 ns, but the drift took 16.4 of the 18 steps, so a walk the drift's way got about one step in 20 us and `tb_trigger_outage` failed on the walk's return (seeds 3 and 6); its proof (PDR, a 48-cycle window) was undecided after 900 s |
| 3 | the positions of any 2,500 cycles (20 us) within 20 steps (5 ns, 250 ppm of 20 us); walk steps only to a span of 19 and at most one in 1,250 cycles | every case passes, proved by k-induction |

The second version had the right measure. A limiter that admits a step only from what has already happened must keep the span of every window, not only the net movement of whole windows, because a step stays in every window that ends in the next 20 us. Its fault was the limit: 225 ppm is the sum of the 200 ppm of tracking and the 25 ppm of the default walk, so it left the walk only the jitter's share. The third version takes the sensor's own figure (250 ppm over its 20 us) as the limit, on a window of exactly 2,500 cycles, and keeps one step of it for the tracking loop. At 200 ppm the loop takes 16 to 18 of the 20 steps, so a walk the drift's way still gets about two steps in 20 us, the rate of the default interval.

The limiter keeps one stack for each side of the present position, with the cycle at which each position was last left (`rtl/uplink/tracking_slew_side.v`). The oldest entry is always the next to expire, so only it is aged, in two registered stages. The room for a step is summed and compared in two more, which is safe because a step changes the span only in cycle 3 of its operation and no step starts before cycle 8. A copy of a tracking step starts only with room for it. A request with no room is refused at once, and the detector votes again. A walk step needs the spare, at most one in 1,250 cycles and no tracking request pending.

The refusal and the walk spacing came from the release run of ef52938, whose `tracking-test` failed in run 2 (-200 ppm, a walk interval of 64 cycles): the tracking edge fell 0.599 ns behind the bit edge 10 us after the walk ended. Two faults were found in turn. A request with no room was held, so a dither step the other way kept the detector waiting while the drift needed steps in its own direction. With the request refused, one setting of a sweep of 36 (+200 ppm, interval 64) still failed: the fast walk had filled the window in a burst, and the tracking then found no room for 3.6 us, until the burst's first positions expired.

```
185.4 REF later   later=1 earlier=19 serving=1 err=0.021
185.9 REFUSED   later later=0 earlier=20 err=-0.080
...
188.0 REFUSED   later later=0 earlier=20 err=-0.507
FAIL tracking edge more than 0.5 ns from the bit edge at 187993.000 ns
189.5 REF later   later=0 earlier=19 serving=1 err=-0.546
```

A span limit alone cannot keep a share for the tracking, because the tracking needs a rate, 16 steps in each window at 200 ppm, not a number of free steps at one time. The walk is therefore held to the spare rate as well, two steps in a window, the rate of the default interval. After both changes the 36 settings and a second sweep of 60 (jitter up to 0.5 ns, walk intervals 16, 64 and 1,250, outages up to 0.7 ms, 19 PLL start seeds) pass.

```
make ooc UNIT=tracking_steps FREQ=178       (seed 1; seeds 2 and 3 by the same nextpnr command)
first netlist, expiry aged in one cycle            81.2 MHz
expiry in two registered stages, room held         169.6, 175.8, 168.8 MHz
room summed and compared in two stages             212.4, 204.9, 197.7 MHz
with the refusal and the walk spacing (85d480a)    207.4, 218.0, 210.3 MHz
Info:           TRELLIS_COMB:     693/  83640     0%     (237 without the limiter)
Info:           TRELLIS_RAMW:      12/  10455     0%
```

### Proof

`formal/tracking_slew.sby` checks the bound at the PLL port of the step unit, every input free, with a window of 40 cycles and a limit of 2, so that three copies or five walk steps fit in a window. Its invariants tie both stacks to the harness's own history of positions, the expiry pipeline and the held room to the unit's state, and the counts to the operation cycle, at least 8 cycles apart. The first induction runs failed on states that the invariants did not yet exclude (an operation with `PHASESEL` 3, the `PHASESTEP` pulse out of step with its operation, an oldest entry aged past the window while its expiry waited), and each was answered by an invariant. A mutant that expires entries 8 cycles early could not be caught at this size, because three counts 16 cycles apart need more than the 32 cycles that remain, so the mutant expires them at half the window.

```
tracking_slew prove                   k-induction, depth 2, Yices 2      PASS  232 s
tracking_slew cover                   BMC 120 steps                      PASS   51 s  (walk at the limit, copy at the limit, copy held back)
tracking_slew mutant_copy_unchecked   ABC bmc3                           FAIL at step 59, window bound (as it must)
tracking_slew mutant_early_expiry     ABC bmc3                           FAIL at step 59, window bound (as it must)
```

### Simulation

`make tracking-test` checks the span at the PLL port over every 2,500-cycle window, independently of the limiter's internals, and a build with the limit raised to 200 steps and no walk spacing must fail on that check (with the spacing alone the walk kept the span within 20). Its walk wait limits now follow the spare. The check found a fault in the first pipelined version: the age of the oldest stamp was compared at 32 bits, so a stamp that had wrapped expired at once and the span reached 23.

```
run ppm 200 ... cut 0 ns: ... reference span within 20 steps over any 2,500 cycles, 209 reference steps counted
run ppm -200 ... cut 300000 ns: ... reference span within 20 steps over any 2,500 cycles, 529 reference steps counted
run ppm 200 ... cut 700000 ns: ... reference span within 16 steps over any 2,500 cycles, 2070 reference steps counted
tracking-test: the run with the slew limit raised failed as it must: FAIL reference moved 21 steps within 2,500 tracking cycles (to cycle 1834) at 15072.500 ns
```

`make tb-trigger-phases` passed on the RTL of b339b0f without its lint fixes and again on 85d480a: 90 runs, 1,546 triggers, spread 1.001 ns, smallest margin 0.825 ns, worst offset of the outage case 225 ppm, the same figures as release 1.2 without the limiter. The runs of the release commit are in `runs/release_1.2.md`.
