# Release 1.4

`make release` on a clean clone of commit 694aebe (`git clone`, an empty `build/`), 2026-12-24. The target runs the same steps as in release 1.3 (`flow/release.sh`), with the unit growth now counted against release 1.3. The first minutes overlapped the pack route of a `make ci` run by hand on the same commit, and the wall times below include that load. Its last lines:

```
step                 result    seconds
synth                passed        302
tb-build             passed         30
model                passed        528
netlist              passed        936
pnr-seeds            passed       3183
pack                 passed          2
picture              passed          3
flash-image          passed          2
tb-full              FAILED       2854
tb-trigger           passed         78
tb-trigger-phases    passed        770
update-time          passed       4454
formal               passed        558
ci                   passed       2149
tb-netlist-smoke     passed        796
tb-netlist-selftest  passed        521
unit-count           passed        159
unit-count-selftest  passed        137
unit-count-previous  passed        120
release: commit 694aebe73abe62702164df30625b283bb7fcc1ba, 7959 s, logs in build/release
18 passed, 1 failed
```

One step failed: `tb-full`, because `tb_full_link_down` misses its rate (known issue 1 of the README), as in releases 1.2 and 1.3. Every figure below is from this run. The defects, their cases before and after the mends and the out-of-context figures are in `runs/defects_1.4.md`.

## Place and route

`make pnr-seeds`, heap placer, the link and sensor regions, the uplink sample routes locked, the tracking clock at 133.33 MHz, no allow-fail or allow-unconstrained option, one synthesized netlist. Seed 4 is the committed seed.

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed | seed 4 of 2dbaa8d |
|---|---|---|---|---|---|
| SRAM (150) | 174.0 | 172.3 | 171.6 | 158.7 | 152.9 |
| pixel (125) | 143.7 | 141.2 | 143.2 | 139.4 | 143.3 |
| packet (90) | 94.8 | 95.9 | 95.2 | 107.8 | 94.1 |
| sensor word (150) | 187.8 | 209.1 | 146.4, miss | 205.5 | 171.1 |
| link word (150) | 166.6 | 173.9 | 184.9 | 169.1 | 171.2 |
| uplink phase 0 (125) | 148.6 | 159.0 | 139.3 | 149.7 | 136.6 |
| tracking (133.3) | 171.4 | 158.7 | 169.4 | 176.8 | 163.3 |
| hold violations listed | 0 | 0 | 0 | 0 | 0 |
| largest crossing against its bound (ns) | 4.142 of 6.667 | 3.446 of 8.0 | 3.368 of 6.667 | 3.248 of 8.0 | 4.803 of 6.667 |
| reference to tracking toggle (7.5 ns) | 0.937 | 0.927 | 0.941 | 0.971 | 0.775 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells, each port | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 |
| flash CS#, D0, D1 and reboot registers in their I/O cells | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| run time (s) | 2,398 | 2,232 | 2,031 | 3,124 | |

The committed seed 4 and seeds 1 and 2 meet every clock. Seed 3 misses the sensor word clock by 0.25 ns on the receiver's pixel FIFO, from its write pointer through the full compare into the write of its memory, with 5.33 ns of routing (README known issue 55). On every seed every crossing is inside its bound, none is driven by a LUT and every phase-related pair has its bound.

```
seed 3  clock_sensor_word  sensor.core.pixel_fifo.write_pointer_TRELLIS_FF_Q -> sensor.core.pixel_fifo.memory.0.0, 5 LUT levels, 1.50 ns logic, 5.33 ns routing (sensor)
seed 4  clock_sensor_word  sensor.core.lanes[7].receiver.history_TRELLIS_FF_Q_8 -> sensor.core.lanes[7].receiver.pattern_match_TRELLIS_FF_Q, 5 LUT levels, 1.30 ns logic, 3.57 ns routing (sensor)
seed 4  clock_pixel        correction.map.merge_held_TRELLIS_FF_Q_27 -> correction.map.search_alive_TRELLIS_FF_Q, 7 LUT levels, 1.66 ns logic, 5.52 ns routing (correction)
seed 2  clock_pixel        correction.p0_line_TRELLIS_FF_Q_6 -> correction.map.even_lines.memory.0.0, 5 LUT levels, 1.47 ns logic, 5.61 ns routing (correction)
seed 4  clock_sram         store.side_a.bank.word_TRELLIS_FF_Q -> store.side_a.bank.port.data_stage[0]_TRELLIS_FF_Q_5, 3 LUT levels, 0.94 ns logic, 5.36 ns routing (store.side_a)
```

The pixel clock is now set on every seed by the line-0 merge of the defect map or the lookup address of its even bitmap, with 5.3 to 5.6 ns of routing. Seed 4 took 3,124 s, most of it in router1 (2,230 s), after the other three had ended.

Utilization: 47,253 LUT4 (56%), 41,924 flip-flops, 107 of 208 block RAMs, 13 global clocks, 160 of 365 pins. `make pack` packed the bitstream of seed 4 with USERCODE 0x43580104 (1,349,691 bytes), and `make picture` drew `runs/placement_694aebe_seed4.png`.

## Field update

`make flash-image` assembled the production image from the packed bitstream, used as both primary and golden image, and its layout check passed:

```
PASS: primary as packed at 0x000000, golden image at 0x800000, jump command at 0xffff00 to it
```

`make update-time` on the packed bitstream: 1,349,691 bytes, 5,273 pages, 21 sectors, 353,369 accesses at 14,700 acknowledges and events a second.

| Flash times | Written, compared and CRC-checked | With the reboot and the `VERSION` read | Wall time |
|---|---|---|---|
| typical | 28.238 s, against 60 s | 28.939 s | 1,690 s |
| maximum | 67.093 s | 67.794 s | 4,448 s |

The bitstream is 36,589 bytes longer than that of release 1.3, 143 pages more.

## Budget

`make unit-count` passed:

```
PASS: region engines and packet framer 15799 -> 17159 LUT4 (+8.61%, limit +10%), block RAM +1 (limit +1)
```

Against release 1.3 (`runs/unit_count_1.3.tsv`), the sensor receiver grew 4,215 -> 5,023 LUT4 (+19.2%) and 3,071 -> 3,607 flip-flops with the lanes' sync detectors, pixel correction 1,860 -> 4,022 LUT4 (+116.2%) and 1,646 -> 2,679 flip-flops with the line-0 merge, block RAM unchanged at 16, and the whole design 41,792 -> 44,756 LUT4 (+7.1%). `make unit-count-previous` and `make unit-count-selftest` passed.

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

`make tb-trigger`: every run passes, 173 triggers over nine runs, latency 569.289 to 570.633 ns, spread 1.344 ns against 3.33 ns, smallest margin 0.830 ns. `make tb-trigger-phases`: 90 runs, none failed, 1,562 triggers, spread 1.050 ns, smallest margin 0.811 ns against 0.3 ns.

## Proofs, models, CI and the netlist

```
tracking_slew        prove                  556 s  passed
tracking_slew        mutant_copy_unchecked   284 s  passed (failure expected and seen)
tracking_slew        mutant_early_expiry    312 s  passed (failure expected and seen)
22 passed, 0 failed
```

`make model` passed (528 s). `make ci`: 108 passed, 0 failed, two known misses (`tb_flash_reboot`, 199 passed, 1 failed, and `unit-pixel-line0-repeats`, case e), 2,149 s, with the five new top-level cases and the new unit targets of `runs/defects_1.4.md`, and the coverage check:

```
unit           lines  covered  percent
sensor           834      792    95.0%
pixel            899      868    96.6%
packet          1257     1087    86.5%
total           7030     6697    95.3%
```

`make faults` caught F02 to F08. The netlist smoke test passed (82 passed, 0 failed) and its self-test caught the planted pad fault. `make xcheck` passed.

## Not run or not checked

Nothing was run on hardware. The image of `make flash-image` was checked by its layout checker, not written to a flash. The proof of the slew limit runs at a window of 40 cycles and a limit of 2, not at 2,500 and 20. The top-level testbench cannot make one lane slip, so the loss of lock on misplaced syncs is run only in `sensor_receiver_tb`.
