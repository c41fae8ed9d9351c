# Release 1.0

`make release` on a clean clone of commit 81413b6 (`git clone`, an empty `build/`), 2026-12-22, 3,412 s from start to end with three routes of another experiment beside it for about its first 25 minutes. The target runs synthesis, the four seeds with every check, pack, the placement picture, the full-size and trigger cases, the Murphi models, the proofs, CI and the netlist smoke test with its self-test, in four lanes side by side (`flow/release.sh`). Its last lines:

```
tb-full            FAILED       3199
tb-trigger         passed        135
formal             passed        815
ci                 passed       2018
tb-netlist-smoke   passed        668
tb-netlist-selftest passed        620
release: commit 81413b6b5237940fcc80eab5793a139467d12eca, 3412 s, logs in build/release
12 passed, 1 failed
```

The one failing step is `tb-full`, whose `tb_full_link_down` misses its rate. Every other figure below is from this run.

## Place and route

`make pnr-seeds`, heap placer, the link and sensor regions, the uplink sample routes locked, no allow-fail or allow-unconstrained option. Seed 4 is the committed seed.

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed |
|---|---|---|---|---|
| SRAM (150) | 152.0 | 151.6 | 145.2, fail | 165.2 |
| pixel (125) | 138.7 | 132.7 | 140.2 | 139.0 |
| packet (90) | 116.3 | 119.5 | 111.0 | 108.1 |
| sensor word (150) | 201.5 | 196.6 | 181.2 | 200.4 |
| link word (150) | 170.0 | 162.9 | 160.1 | 171.8 |
| uplink phase 0 (125) | 147.0 | 160.1 | 152.0 | 161.7 |
| tracking (125) | 169.7 | 170.2 | 173.0 | 188.0 |
| hold violations listed | 0 | 0 | 0 | 0 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 |
| wall time | 1,914 s | 2,316 s | 2,325 s | 2,219 s |

The committed seed and seeds 1 and 2 meet every clock. Seed 3 misses the SRAM clock on the writer's bank queue (`runs/pnr_closure.md`, section Four seeds of f1bde46). Every crossing of every seed is inside its bound, the largest 4.50 ns against 8 ns, and no crossing net is driven by a LUT. The figures equal those of the earlier run of the same netlist, because synthesis and nextpnr are deterministic. Utilization: 38,899 LUT4 (47%), 36,327 flip-flops, 105 of 208 block RAMs, 13 global clocks, 154 of 365 pins. `make pack` packed the bitstream of seed 4, and `make picture` drew `runs/placement_81413b6_seed4.png`.

## Full-size cases

`make tb-full`, 2048 x 2048 frames in Verilator, four frames each, the rate over three completion intervals against 63.68 frames/s (64 less 0.5%). Every region image of every case matched the reference model.

| Case | Intervals (ms) | Rate (frames/s) | Result |
|---|---|---|---|
| one full-frame region | 15.633, 15.633, 15.632 | 63.97 | pass |
| eight tiled regions | 15.633, 15.635, 15.624 | 63.98 | pass |
| SRAM worst layout | 15.632, 15.630, 15.639 | 63.96 | pass |
| link worst layout, link 3 down for good | 15.751, 15.637, 15.626 | 63.81 | pass |
| link 0 lost with the uplink, rejoined | 16.203, 15.064, 15.626 | 63.98 | pass |
| link 3 down for good | 16.405, 15.633, 15.629 | 62.94 | fail |
| slow sensor, must fail on its rate | 16.862, 16.862, 16.861 | 59.31 | fails as it must |

`tb_full_link_down` loses link 3 in frame 0's readout, so frame 1 is the first frame read entirely over seven links and completes 0.77 ms later than over eight. The two intervals after it are at 64.0 frames/s. No frame is dropped and no duplicate is delivered.

## Trigger

`make tb-trigger`, nine runs (four restarts with their own PLL start phases and oscillator offsets, resets, hold, outage, late grabber, residues): 173 triggers, latency at the sensor model's sampling edge 569.368 to 570.576 ns, spread 1.208 ns against 3.33 ns, smallest margin from a sampling edge 0.838 ns against 0.3 ns.

## Tests and proofs

| Step | Result |
|---|---|
| `make ci` | 66 passed, 0 failed, no known miss, 2,018 s beside the other lanes (synthesis was already built, so CI's route was the longest step, 2,016 s) |
| short top-level cases | 31 of 31 pass |
| line coverage | 95.4% (5,247 of 5,500 lines), at least 90% required by `tb-short` |
| four-state reset check (`xcheck`) | no unknown control output after reset; the injected unknown is caught on 2 outputs |
| planted faults | F02 to F08 caught, F01 listed as equivalent |
| `make netlist` | 16 passed, 0 failed (every netlist cell has a model, the netlist elaborates, cell unit tests) |
| `make tb-netlist-smoke` | 69 passed, 0 failed on the synthesized netlist; 7 checks of monitors inside the design print `not run on the netlist` |
| `make tb-netlist-selftest` | a DQ pin driven into the idle cycle after each write fails the SRAM pin check |
| `make formal` | 16 passed, 0 failed, every proof decided, 815 s |
| `make model` | every model run passes, every broken variant is caught or shown equivalent at its size, 579 s |

## Not met and not run

- `tb_full_link_down` misses its rate (62.94 against 63.68 frames/s).
- Seed 3 misses the SRAM clock (145.2 MHz). The release rule, the committed seed and one other, is met by three seeds.
- The frame store alone out of context is not a step of `make release`. Run afterwards on the same RTL, its SRAM domain reached 153.5 and 160.2 MHz against 200 (`runs/ooc_framebuffer.md`, runs 68 and 69).
- CI's own time on a fresh clone is not measured by this run, because its synthesis was shared with the route lane. A later CI run on a fresh clone of cc2042a (the same design and flow) with an empty home took 2,399 s, 66 passed, 0 failed, against the twenty-minute aim.
- Nothing was run on hardware. Hold is read from the violations that nextpnr lists, in a model without clock network delay, and every I/O budget rests on the assumed figures of *I/O timing*.
