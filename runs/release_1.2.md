# Release 1.2

`make release` on a clean clone of commit 85d480a (`git clone`, an empty `build/`), 2026-12-23, beside other work on the machine. The target runs synthesis, the four seeds with every check, pack with the USERCODE, the placement picture, the production flash image, the whole-image field update, the full-size and trigger cases with the trigger phase runs, the Murphi models, the proofs, CI, the netlist smoke test with its self-test, and the unit counts with their self-test and the release 1.1 baseline, in five lanes side by side (`flow/release.sh`). Its last lines:

```
step                 result    seconds
synth                passed        281
tb-build             passed         27
model                passed        500
netlist              passed        708
pnr-seeds            passed       2335
pack                 passed          3
picture              passed          2
flash-image          passed          2
tb-full              FAILED       2654
tb-trigger           passed         59
tb-trigger-phases    passed        668
update-time          passed       4120
formal               passed        724
ci                   passed       2096
tb-netlist-smoke     passed        482
tb-netlist-selftest  passed        730
unit-count           passed        138
unit-count-selftest  passed        107
unit-count-previous  passed        113
release: commit 85d480a2d7d8926a763275870e615875f14b5b10, 6751 s, logs in build/release
18 passed, 1 failed
```

One step failed: `tb-full`, because `tb_full_link_down` misses its rate (known issue 1 of the README). Every figure below is from this run.

Two earlier runs of release 1.2 are superseded. The run of 6ae7a75 (`runs/release_1.2_6ae7a75.md`) had no slew limiter, and its `flash-image` failed on ecpmulti's layout. The run of ef52938 met every clock on all four seeds and passed `flash-image`, but its CI failed in `tracking-test` and `uplink-test`: the tracking edge fell behind the bit edge while the limiter had no room (`runs/trigger_outage_1.2.md`). 85d480a refuses a request with no room and spaces the walk steps.

## Place and route

`make pnr-seeds`, heap placer, the link and sensor regions, the uplink sample routes locked, the tracking clock at 133.33 MHz, no allow-fail or allow-unconstrained option. Seed 4 is the committed seed.

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed | seed 4 of 6ae7a75 |
|---|---|---|---|---|---|
| SRAM (150) | 165.1 | 143.2, fail | 163.9 | 164.2 | 159.7 |
| pixel (125) | 141.6 | 136.6 | 153.2 | 137.3 | 145.6 |
| packet (90) | 98.6 | 105.0 | 95.3 | 98.4 | 101.0 |
| sensor word (150) | 183.0 | 193.0 | 180.8 | 173.9 | 156.6 |
| link word (150) | 175.4 | 176.9 | 168.2 | 166.2 | 176.4 |
| uplink phase 0 (125) | 153.8 | 129.9 | 115.9, fail | 136.0 | 143.5 |
| tracking (133.3) | 177.7 | 151.5 | 169.5 | 176.6 | 163.2 |
| hold violations listed | 0 | 0 | 0 | 0 | 0 |
| largest crossing (ns of its bound) | 3.165 of 6.667 | 5.112 of 6.667 | 3.581 of 7.5 | 2.617 of 6.667 | 3.168 of 6.667 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 |
| flash CS#, D0, D1 and reboot registers in their I/O cells | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |

The committed seed and seed 1 meet every clock. Seed 2 misses the SRAM clock and seed 3 the uplink clock, neither in the tracking domain. On every seed every crossing is inside its bound and no crossing net is driven by a LUT. The same RTL less the refusal and the walk spacing (ef52938) met every clock on all four seeds, seed 4 at SRAM 155.5, uplink 134.0 and tracking 167.3 MHz. The worst paths:

```
seed 4  clock_sram      store.writer.queues[0].read_pointer_TRELLIS_FF_Q -> store.writer.queues[0].batch_left_TRELLIS_FF_Q, 6 LUT levels, 1.48 ns logic, 4.62 ns routing (store.writer)
seed 4  clock_uplink[0] clocks.link_start.state_TRELLIS_FF_Q_1 -> clocks.link_start.step_count_TRELLIS_FF_Q_3, 6 LUT levels, 1.48 ns logic, 5.88 ns routing (clocks)
seed 4  clock_tracking  uplink.tracking.trigger_unit.step_hold_TRELLIS_FF_Q -> uplink.tracking.steps.around_TRELLIS_FF_Q_4, 7 LUT levels, 1.66 ns logic, 4.01 ns routing (uplink)
seed 3  clock_uplink[0] clocks.link_start.state_TRELLIS_FF_Q -> clocks.link_start.step_count_TRELLIS_FF_Q_3, 6 LUT levels, 1.48 ns logic, 7.15 ns routing (clocks)
seed 2  clock_sram      uplink.records.frame_start_crossing.caught_up_seen_TRELLIS_FF_Q -> uplink.records.frame_start_crossing.request_toggle_TRELLIS_FF_Q, 2 LUT levels, 0.76 ns logic, 6.23 ns routing
```

Utilization: 43,386 LUT4 (52%), 40,023 flip-flops, 107 of 208 block RAMs, 13 global clocks, 160 of 365 pins. `make pack` packed the bitstream of seed 4 with USERCODE 0x43580102 (1,294,588 bytes), and `make picture` drew `runs/placement_85d480a_seed4.png`.

## Field update

`make flash-image` assembled the production image from the packed bitstream, used as both primary and golden image, and its layout check passed:

```
PASS: primary as packed at 0x000000, golden image at 0x800000, jump command at 0xffff00 to it
```

`make update-time` on the packed bitstream: 1,294,588 bytes, 5,057 pages, 20 sectors, 338,894 accesses at 14,700 acknowledges and events a second.

| Flash times | Written, compared and CRC-checked | With the reboot and the `VERSION` read | Wall time |
|---|---|---|---|
| typical | 27.061 s, against 60 s | 27.762 s | 1,368 s |
| maximum | 64.065 s | 64.766 s | 4,114 s |

## Budget

`make unit-count` passed: region engines and packet framer 15,799 -> 17,175 LUT4 (+8.71% against 10%), block RAM +1. Against release 1.1 the uplink unit, which holds the tracking domain and its slew limiter, grew 5,525 -> 5,995 LUT4 (+8.5%, 5,657 in the run of 6ae7a75), and the whole design 39,720 -> 41,247 LUT4 (+3.8%). The flash controller is 962 LUT4, 577 FF and 1 block RAM. Every other unit is as in `runs/release_1.2_6ae7a75.md`. `make unit-count-previous` and `make unit-count-selftest` passed.

## Full size

| Case | Frames/s |
|---|---|
| one full-frame region | 63.97 |
| eight tiled regions | 63.98 |
| SRAM worst layout | 63.97 |
| link worst layout, link 3 down | 63.81 |
| link 0 lost with the uplink | 63.98 |
| eight regions decimated by 1, 2, 4 and 8 with trailers | 63.93 |
| link worst layout with trailers, link 3 down | 63.79 |
| one link down from frame 0 (`tb_full_link_down`) | 62.94, fail |
| slow sensor | 59.31, fails as it must |

## Trigger latency

`make tb-trigger`: every run passes, 172 triggers over nine runs, latency 569.368 to 570.576 ns, spread 1.208 ns against 3.33 ns, smallest margin 0.845 ns. `make tb-trigger-phases`: the outage and restart cases over `+pll_start_seed` 1 to 16, 93 and 281, 90 runs, none failed, 1,546 triggers, spread 1.001 ns, smallest margin 0.825 ns against 0.3 ns.

## Proofs, models, CI and the netlist

```
tracking_slew        prove                  724 s  passed
tracking_slew        cover                  138 s  passed
tracking_slew        mutant_copy_unchecked   257 s  passed (failure expected and seen)
tracking_slew        mutant_early_expiry    357 s  passed (failure expected and seen)
22 passed, 0 failed
```

`make model` passed (500 s). `make ci`: 94 passed, 0 failed, one known miss (`tb_flash_reboot`), 2,096 s, with `tracking-test` (the span at the PLL port within 20 steps on every run, the raised limit caught), `xcheck` and the coverage check:

```
unit           lines  covered  percent
packet          1257     1087    86.5%
uplink          2048     1998    97.6%
total           6630     6292    94.9%
```

The netlist smoke test passed (79 passed, 0 failed) and its self-test caught the planted pad fault.

## Not run or not checked

Nothing was run on hardware. The image of `make flash-image` was checked by its layout checker, not written to a flash. The proof of the slew limit runs at a window of 40 cycles and a limit of 2, not at 2,500 and 20.
