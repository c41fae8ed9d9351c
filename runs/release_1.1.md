# Release 1.1

`make release` on a clean clone of commit 0d7e035 (`git clone`, an empty `build/`), 2026-12-22, 2,670 s from start to end with nothing else running beside it. The target runs synthesis, the four seeds with every check, pack, the placement picture, the full-size and trigger cases, the Murphi models, the proofs, CI, the netlist smoke test with its self-test, and the budget of the change with its self-test, in four lanes side by side (`flow/release.sh`). Its last lines:

```
tb-full            FAILED       2472
tb-trigger         FAILED         73
formal             passed        585
ci                 passed       1585
tb-netlist-smoke   passed        480
tb-netlist-selftest passed        661
unit-count         passed        146
unit-count-selftest passed        118
release: commit 0d7e0350ba300b194e5b66bad2253a8f61dddc37, 2670 s, logs in build/release
13 passed, 2 failed
```

The two failing steps are release 1.0's: `tb-full`, whose `tb_full_link_down` misses its rate, and `tb-trigger`, which fails because its run of `tb_trigger_outage` fails, the case that CI lists as a known miss. Every other figure below is from this run.

## Place and route

`make pnr-seeds`, heap placer, the link and sensor regions, the uplink sample routes locked, the tracking clock at 133.33 MHz, no allow-fail or allow-unconstrained option. Seed 4 is the committed seed.

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed |
|---|---|---|---|---|
| SRAM (150) | 130.9, fail | 153.4 | 152.0 | 170.3 |
| pixel (125) | 143.1 | 146.3 | 144.7 | 140.4 |
| packet (90) | 85.8, fail | 103.3 | 109.1 | 108.0 |
| sensor word (150) | 173.7 | 186.0 | 167.7 | 180.6 |
| link word (150) | 188.0 | 167.3 | 167.1 | 158.4 |
| uplink phase 0 (125) | 119.6, fail | 138.4 | 141.7 | 147.3 |
| tracking (133.3) | 182.2 | 179.3 | 186.3 | 186.1 |
| hold violations listed | 0 | 0 | 0 | 0 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 |
| wall time | 1,923 s | 2,056 s | 1,886 s | 1,854 s |

The committed seed and seeds 2 and 3 meet every clock. Seed 1 misses three clocks, each on a path of 5 to 10 ns of routing:

```
clock_sram      store.writer.queues[0].write_pointer_TRELLIS_FF_Q -> store.writer.queues[0].batch_left_TRELLIS_FF_Q_1, 6 LUT levels, 1.48 ns logic, 6.16 ns routing (store.writer)
clock_packet    packets.leaf_reset_packet_framer.leaf_TRELLIS_FF_Q -> packets.framer.frame_in_flight_TRELLIS_FF_Q, 5 LUT levels, 1.58 ns logic, 10.08 ns routing (packets.framer to packets.leaf_reset_packet_framer)
clock_uplink[0] uplink.records.state_TRELLIS_FF_Q -> uplink.records.older_TRELLIS_FF_Q_11, 4 LUT levels, 1.12 ns logic, 7.25 ns routing (uplink)
```

Every crossing of every seed is inside its bound, the largest 4.48 ns against 7.5 ns (the symbol lock into the tracking domain), and no crossing net is driven by a LUT. The frame start crossing appears as SRAM to uplink (78 nets, 1.489 ns against 6.667 on seed 4), and the record ring has no fabric net between its clocks. The SRAM I/O checks found the output and forwarded clock registers of both banks clocked 0.150 ns after their PLL outputs on every seed. Utilization: 41,668 LUT4 (50%), 38,925 flip-flops, 106 of 208 block RAMs, 13 global clocks, 154 of 365 pins. `make pack` packed the bitstream of seed 4, and `make picture` drew `runs/placement_0d7e035_seed4.png`. The rounds that led to this netlist are in `runs/pnr_1.1.md`.

## Budget of the change

`make unit-count` synthesizes the design with the hierarchy kept and compares it with the release 1.0 baseline of `runs/unit_count_1.0.tsv`:

```
PASS: region engines and packet framer 15799 -> 17118 LUT4 (+8.35%, limit +10%), block RAM +1 (limit +1)
```

The engines and the framer are unchanged since 1246032, where the same figure was counted; the closure rounds changed the frame writer, the bank controllers, the tracking control and the crossing cells, which are outside the budget. Outside it the uplink unit grew from 4,326 to 5,525 LUT4 (+27.7%) and the frame writer with the buffer manager and region registers from 2,119 to 2,191 (+3.4%, with 104 fewer flip-flops than release 1.0 after the bank slots became one stage), and the whole design from 37,139 to 39,720 LUT4 (+6.9%) in this count. `make unit-count-selftest` recounted the baseline from 81413b6 and saw the check fail on a baseline with a smaller framer.

## Full-size cases

`make tb-full`, 2048 x 2048 frames in Verilator, four frames each, the rate over three completion intervals against 63.68 frames/s (64 less 0.5%). Every region image and every trailer of every case matched the reference model.

| Case | Intervals (ms) | Rate (frames/s) | Result |
|---|---|---|---|
| one full-frame region | 15.633, 15.633, 15.632 | 63.97 | pass |
| eight tiled regions | 15.633, 15.635, 15.624 | 63.98 | pass |
| SRAM worst layout | 15.635, 15.628, 15.633 | 63.97 | pass |
| link worst layout, link 3 down for good | 15.751, 15.628, 15.638 | 63.81 | pass |
| link 0 lost with the uplink, rejoined | 16.203, 15.064, 15.626 | 63.98 | pass |
| eight regions decimated by 1, 2, 4 and 8 with trailers, frames from triggers | 15.648, 15.642, 15.643 | 63.92 | pass |
| link worst layout with trailers, link 3 down for good | 15.763, 15.638, 15.627 | 63.79 | pass |
| link 3 down for good | 16.405, 15.633, 15.629 | 62.94 | fail |
| slow sensor, must fail on its rate | 16.862, 16.862, 16.861 | 59.31 | fails as it must |

`tb_full_link_down` fails as in release 1.0: link 3 is lost in frame 0's readout, so frame 1 is the first frame read entirely over seven links and completes 0.77 ms later than over eight. The two intervals after it are at 64.0 frames/s, and no frame is dropped.

## Trigger

`make tb-trigger`, nine runs: 176 triggers, latency at the sensor model's sampling edge 569.368 to 570.576 ns, spread 1.208 ns against 3.33 ns, smallest margin from a sampling edge 0.845 ns against 0.3 ns. The step fails because `tb_trigger_outage` itself fails 3 of its 147 checks (the sensor reference changes by 262 ppm over 20 us after the outage, against 250 ppm), the known miss of CI.

## Tests and proofs

| Step | Result |
|---|---|
| `make ci` | 81 passed, 0 failed, one known miss (`tb_trigger_outage`), 1,585 s beside the other lanes |
| short top-level cases | 42 of 43 pass, `tb_trigger_outage` the known miss |
| line coverage | 94.6% (5,740 of 6,066 lines), at least 90% required |
| four-state reset check (`xcheck`) | passed; no control output failed |
| planted faults | F02 to F08 caught, F01 listed as equivalent |
| `make netlist` | 16 passed, 0 failed |
| `make tb-netlist-smoke` | 72 passed, 0 failed on the synthesized netlist; 7 checks of monitors inside the design print `not run on the netlist` |
| `make tb-netlist-selftest` | a DQ pin driven into the idle cycle after each write fails the SRAM pin check, and nothing else fails |
| `make formal` | 18 passed, 0 failed, every proof decided, 585 s; the two new tasks prove the FIFO with a registered full flag and catch its flag set one entry late |
| `make model` | every model run passes, every broken variant is caught or shown equivalent at its size, 500 s |

## Not met and not run

- `tb_full_link_down` misses its rate (62.94 against 63.68 frames/s), as in release 1.0.
- `tb_trigger_outage` fails, so `make tb-trigger` fails (listed in `tests/known_misses.txt`).
- Seed 1 misses the SRAM, packet and uplink clocks. The release rule, the committed seed and one other, is met by three seeds.
- The out-of-context runs of the units are not steps of `make release`; the figures of `runs/ooc_*.md` are from earlier commits.
- CI's own time on a fresh clone with an empty home is not measured by this run, because its synthesis was shared with the route lane.
- Nothing was run on hardware. Hold is read from the violations that nextpnr lists, in a model without clock network delay, and every I/O budget rests on the assumed figures of *I/O timing*.
