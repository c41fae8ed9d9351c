# Release 1.3

`make release` on a clean clone of commit 2dbaa8d (`git clone`, an empty `build/`), 2026-12-24, with no other run on the machine. The target runs the same steps as in release 1.2 (`flow/release.sh`), with the unit growth now counted against release 1.2. A first start of it stopped at once in `model` because `rumur` was not installed on this machine, and was restarted after `apt-get install rumur` on an empty `build/`. Its last lines:

```
step                 result    seconds
synth                passed        257
tb-build             passed         31
model                passed        483
netlist              passed        617
pnr-seeds            passed       2405
pack                 passed          3
picture              passed          4
flash-image          passed          3
tb-full              FAILED       2621
tb-trigger           passed         73
tb-trigger-phases    passed        816
update-time          passed       4469
formal               passed        592
ci                   passed       1939
tb-netlist-smoke     passed        395
tb-netlist-selftest  passed        658
unit-count           passed        120
unit-count-selftest  passed        106
unit-count-previous  passed        157
release: commit 2dbaa8de0e3d1714a18aca9b6835f1358b55a9ce, 7144 s, logs in build/release
18 passed, 1 failed
```

One step failed: `tb-full`, because `tb_full_link_down` misses its rate (known issue 1 of the README), as in release 1.2. Every figure below is from this run. The defects, their cases before and after the mends and the sign-off checks are in `runs/defects_1.3.md`.

## Place and route

`make pnr-seeds`, heap placer, the link and sensor regions, the uplink sample routes locked, the tracking clock at 133.33 MHz, no allow-fail or allow-unconstrained option, one synthesized netlist. Seed 4 is the committed seed. The crossing check now takes the synthesized netlist and refuses a phase-related pair with no bound.

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed | seed 4 of 85d480a |
|---|---|---|---|---|---|
| SRAM (150) | 171.7 | 152.9 | 151.2 | 152.9 | 164.2 |
| pixel (125) | 146.7 | 139.0 | 154.3 | 143.3 | 137.3 |
| packet (90) | 105.7 | 99.1 | 101.9 | 94.1 | 98.4 |
| sensor word (150) | 195.5 | 198.5 | 180.5 | 171.1 | 173.9 |
| link word (150) | 160.9 | 196.2 | 189.1 | 171.2 | 166.2 |
| uplink phase 0 (125) | 138.2 | 141.3 | 131.0 | 136.6 | 136.0 |
| tracking (133.3) | 177.3 | 169.0 | 184.2 | 163.3 | 176.6 |
| hold violations listed | 0 | 0 | 0 | 0 | 0 |
| largest crossing against its bound (ns) | 3.300 of 6.667 | 3.318 of 6.667 | 3.455 of 7.5 | 4.803 of 6.667 | 2.617 of 6.667 |
| reference to tracking toggle (7.5 ns) | 0.908 | 0.918 | 0.918 | 0.775 | not bounded apart |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells, each port | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 64 of 64 counted |
| flash CS#, D0, D1 and reboot registers in their I/O cells | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |

All four seeds meet every clock, and on every seed every crossing is inside its bound, none is driven by a LUT and every phase-related pair has its bound. The SRAM clock has the least to spare, on three different paths:

```
seed 2  clock_sram  store.writer.queues[0].read_pointer_TRELLIS_FF_Q -> store.writer.queues[0].idle_TRELLIS_FF_Q, 7 LUT levels, 1.66 ns logic, 4.89 ns routing (store.writer)
seed 3  clock_sram  store.registers.held_data_TRELLIS_FF_Q_5 -> store.registers.value_fits_TRELLIS_FF_Q, 4 LUT levels, 1.12 ns logic, 5.50 ns routing (store.registers)
seed 4  clock_sram  store.regions[7].engine.state_TRELLIS_FF_Q_2 -> store.regions[7].engine.state_TRELLIS_FF_Q_4, 5 LUT levels, 1.58 ns logic, 4.96 ns routing (store.regions[7])
seed 4  clock_pixel correction.map.list_memory.0.0 -> correction.map.store_held_TRELLIS_FF_Q_7, 0 LUT levels, 4.26 ns logic, 2.71 ns routing (correction)
seed 4  clock_sensor_word  sensor.core.pixel_fifo.write_pointer_gray_TRELLIS_FF_Q_4 -> sensor.core.pixel_fifo.memory.0.2, 5 LUT levels, 1.50 ns logic, 4.35 ns routing (sensor)
```

The worst pixel path of seed 4 is the defect list memory into the store's held quad, which the table writes now use while the scan runs. The largest crossing of seed 4 is the uplink reset of the event collector into the sensor side's synchronizer.

Utilization: 44,141 LUT4 (53%), 40,355 flip-flops, 107 of 208 block RAMs, 13 global clocks, 160 of 365 pins. `make pack` packed the bitstream of seed 4 with USERCODE 0x43580103 (1,313,102 bytes), and `make picture` drew `runs/placement_2dbaa8d_seed4.png`.

## Field update

`make flash-image` assembled the production image from the packed bitstream, used as both primary and golden image, and its layout check passed:

```
PASS: primary as packed at 0x000000, golden image at 0x800000, jump command at 0xffff00 to it
```

`make update-time` on the packed bitstream: 1,313,102 bytes, 5,130 pages, 21 sectors, 343,788 accesses at 14,700 acknowledges and events a second.

| Flash times | Written, compared and CRC-checked | With the reboot and the `VERSION` read | Wall time |
|---|---|---|---|
| typical | 27.558 s, against 60 s | 28.259 s | 1,815 s |
| maximum | 66.413 s | 67.114 s | 4,463 s |

The bitstream is 18,514 bytes longer than that of release 1.2, one sector and 73 pages more.

## Budget

`make unit-count` passed:

```
PASS: region engines and packet framer 15799 -> 17159 LUT4 (+8.61%, limit +10%), block RAM +1 (limit +1)
```

Against release 1.2 (`runs/unit_count_1.2.tsv`), the sensor receiver grew 3,812 -> 4,215 LUT4 (+10.6%) and 2,793 -> 3,071 flip-flops with the lane's training rules and the framer's close entry, the frame writer, buffer manager and region registers 2,237 -> 2,383 LUT4 (+6.5%) with the miss marks and counts, pixel correction 1,851 -> 1,860 (+0.5%), and the whole design 41,247 -> 41,792 LUT4 (+1.3%). `make unit-count-previous` and `make unit-count-selftest` passed.

## Full size

| Case | Frames/s |
|---|---|
| one full-frame region | 63.97 |
| eight tiled regions | 63.98 |
| SRAM worst layout | 63.96 |
| link worst layout, link 3 down | 63.80 |
| link 0 lost with the uplink | 63.97 |
| eight regions decimated by 1, 2, 4 and 8 with trailers | 63.92 |
| link worst layout with trailers, link 3 down | 63.81 |
| one link down from frame 0 (`tb_full_link_down`) | 62.94, fail |
| slow sensor | 59.31, fails as it must |

## Trigger latency

`make tb-trigger`: every run passes, 173 triggers over nine runs, latency 569.400 to 570.599 ns, spread 1.199 ns against 3.33 ns, smallest margin 0.810 ns. `make tb-trigger-phases`: 90 runs, none failed, 1,548 triggers, spread 0.999 ns, smallest margin 0.810 ns against 0.3 ns.

## Proofs, models, CI and the netlist

```
tracking_slew        prove                  544 s  passed
tracking_slew        cover                  114 s  passed
tracking_slew        mutant_copy_unchecked   214 s  passed (failure expected and seen)
tracking_slew        mutant_early_expiry    259 s  passed (failure expected and seen)
22 passed, 0 failed
```

`make model` passed (483 s). `make ci`: 101 passed, 0 failed, one known miss (`tb_flash_reboot`, 197 passed, 1 failed), 1,939 s, with the seven new cases of `runs/defects_1.3.md`, `flow-selftest` with the phase pair and the DQ enable in the fabric, `xcheck` with the flash pins watched, and the coverage check:

```
unit           lines  covered  percent
sensor           756      719    95.1%
pixel            687      652    94.9%
framebuffer      587      576    98.1%
packet          1257     1087    86.5%
total           6740     6412    95.1%
```

`make faults` caught F02 to F08, F02 on its line in the changed `pixel_correction.v` and F08 in the changed `sensor_pixel_output.v`. The netlist smoke test passed (78 passed, 0 failed) and its self-test caught the planted pad fault.

## Not run or not checked

Nothing was run on hardware. The image of `make flash-image` was checked by its layout checker, not written to a flash. The proof of the slew limit runs at a window of 40 cycles and a limit of 2, not at 2,500 and 20. No case sends pixel data that repeats a turn of the training word while a lane trains (README known issue 50).
