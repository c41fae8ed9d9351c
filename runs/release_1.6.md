# Release 1.6

`make release` on a clean clone of commit ff64cca (`git clone`, an empty `build/`), 2026-12-26, with no other run on the machine until its CI step had ended. The target runs the same steps as in release 1.5 (`flow/release.sh`). Its last lines:

```
step                 result    seconds
synth                passed        384
tb-build             passed         39
model                FAILED          0
netlist              passed       1548
pnr-seeds            passed       2922
pack                 passed          4
picture              passed          3
flash-image          passed          3
tb-full              FAILED       3006
tb-trigger           passed         85
tb-trigger-phases    passed        851
update-time          passed       5580
formal               passed        584
ci                   passed       2928
tb-netlist-smoke     passed        707
tb-netlist-selftest  passed        528
unit-count           passed        118
unit-count-selftest  passed         79
unit-count-previous  passed         96
release: commit ff64ccacc9de6384dc1bc92604e4e9f93d000336, 8905 s, logs in build/release
17 passed, 2 failed
```

Two steps failed. `tb-full` failed because `tb_full_link_down` misses its rate (known issue 1 of the README), as in releases 1.2 to 1.5. `model` failed at once with "model: rumur is not installed": the rumur package was not on this machine when the run started. It was installed (`apt-get install rumur`, 2025.02.02-1) after the CI step had ended, and `make model` then passed in the same clone in 435 s (below). `make model` ran beside the maximum-time run of `update-time`, whose wall time includes that load. A `make pnr-seeds` in the working tree on the same RTL, before the release, gave the same frequencies on all four seeds. Every figure below is from this run unless it names another. The defects, their cases before and after the mends, the out-of-context figures and the floorplan change are in `runs/defects_1.6.md`.

## Place and route

`make pnr-seeds`, heap placer, the link region and the sensor region (now Y30 to Y94), the uplink sample routes locked, the tracking clock at 133.33 MHz, no allow-fail or allow-unconstrained option, one synthesized netlist. Seed 4 is the committed seed. The four seeds ran beside the release's CI and full-size cases (load average 15 at their start).

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed | seed 4 of ee74383 |
|---|---|---|---|---|---|
| SRAM (150) | 155.9 | 164.7 | 154.3 | 164.8 | 164.5 |
| pixel (125) | 142.1 | 147.6 | 149.9 | 141.3 | 150.2 |
| packet (90) | 90.5 | 106.7 | 109.3 | 96.3 | 109.8 |
| sensor word (150) | 190.7 | 196.0 | 178.6 | 198.9 | 189.5 |
| link word (150) | 151.9 | 169.6 | 147.4, miss | 168.7 | 178.7 |
| uplink phase 0 (125) | 140.2 | 147.7 | 137.7 | 135.2 | 146.7 |
| tracking (133.3) | 177.3 | 180.0 | 178.7 | 170.3 | 166.1 |
| hold violations listed | 0 | 0 | 0 | 0 | 0 |
| largest crossing against its bound (ns) | 4.149 of 6.667 | 3.400 of 6.667 | 4.770 of 6.667 | 4.403 of 6.667 | 3.127 of 6.667 |
| reference to tracking toggle (7.5 ns) | 0.908 | 0.941 | 0.937 | 0.918 | 0.785 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells, each port | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 |
| flash CS#, D0, D1 and reboot registers in their I/O cells | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| run time (s) | 2,715 | 2,465 | 2,863 | 2,803 | 2,839 |

The committed seed 4 and seeds 1 and 2 meet every clock. Seed 3 misses the link word clock by 0.12 ns on the register read of the packet window (uplink crossing address into `packets.registers`, 7 LUT levels, 5.13 ns of routing), the path on which seed 1 missed in release 1.5 (known issue 48). No seed misses the SRAM clock. On every seed every crossing is inside its bound, none is driven by a LUT and every phase-related pair has its bound. The largest crossing on every seed is the reset of the event collector into the synchronizer of the region overflow on the SRAM side (uplink to SRAM).

```
seed 3  clock_link_word    uplink.link_crossing.register_address_TRELLIS_FF_Q_3 -> packets.registers.register_read_data_TRELLIS_FF_Q_1, 7 LUT levels, 1.66 ns logic, 5.13 ns routing (packets.registers to uplink)
seed 4  clock_sensor_word  sensor.core.lanes[2].receiver.end_code_TRELLIS_FF_Q_1 -> sensor.core.lanes[2].receiver.sync_trusted_TRELLIS_FF_Q, 5 LUT levels, 1.30 ns logic, 3.73 ns routing (sensor)
seed 4  clock_pixel        correction.map.flag_memory.0.0 -> correction.map.flag_held_TRELLIS_FF_Q_8, 0 LUT levels, 4.26 ns logic, 2.81 ns routing (correction)
seed 4  clock_packet       packets.leaf_reset_packet_framer.leaf_TRELLIS_FF_Q -> store.side_b.halves[5].half.banks[1].words.memory.0.0, 5 LUT levels, 1.55 ns logic, 8.83 ns routing (packets.leaf_reset_packet_framer to store.side_b)
```

The sensor region came out as X79/Y30 to X126/Y94 on every seed. Utilization: 49,638 LUT4 (59%), 42,696 flip-flops, 106 of 208 block RAMs, 13 global clocks, 160 of 365 pins. `make pack` packed the bitstream of seed 4 with USERCODE 0x43580106 (1,380,294 bytes), and `make picture` drew `runs/placement_ff64cca_seed4.png`.

## Field update

`make flash-image` assembled the production image from the packed bitstream, used as both primary and golden image, and its layout check passed.

`make update-time` on the packed bitstream: 1,380,294 bytes, 5,392 pages, 22 sectors, 361,345 accesses at 14,700 acknowledges and events a second.

| Flash times | Written, compared and CRC-checked | With the reboot and the `VERSION` read | Wall time |
|---|---|---|---|
| typical | 28.955 s, against 60 s | 29.656 s | 1,904 s |
| maximum | 69.659 s | 70.360 s | 5,573 s |

The bitstream is 21,323 bytes longer than that of release 1.5, 83 pages more.

## Simulation and checks

| Step | Result |
|---|---|
| `ci` | 113 passed, 0 failed, two known misses (`tb_flash_reboot`, `unit-pixel-line0-repeats`), 2,928 s; `tb-short` took 875 s and ran every one of its 65 cases, `tb_flash_update` included (5,199 passed, 0 failed) |
| line coverage | 95.3% (6,797 of 7,129 lines); sensor 94.8%, packet 86.5% |
| `tb-full` | one full-frame region 63.97 frames/s, eight tiled regions 63.98, SRAM worst layout 63.97, link worst layout with link 3 down 63.81, link 0 lost with the uplink 63.98, decimated regions with trailers 63.93, link worst layout with trailers 63.79, against 63.68; `tb_full_link_down` 62.94 (known issue 1); the slow sensor fails as it must (59.31) |
| `tb-trigger` | 173 triggers over nine runs within 1.344 ns against 3.33 ns, smallest margin 0.830 ns |
| `tb-trigger-phases` | 1,562 triggers over 90 runs within 1.050 ns, smallest margin 0.811 ns |
| `formal` | 22 passed, 0 failed (the slew limit proof 583 s) |
| `model` | failed in the run (rumur not installed); passed afterwards in the same clone, 435 s |
| `tb-netlist-smoke`, `tb-netlist-selftest` | 82 passed, 0 failed; the self-test catches the planted pad fault |
| `unit-count` | the budget passes: region engines and packet framer 15,799 -> 17,159 LUT4 (+8.61% against 10%), block RAM +1 against +1; against release 1.3 the sensor receiver grew 4,215 -> 6,690 LUT4 and 3,071 -> 4,238 flip-flops, the whole design 41,792 -> 46,567 LUT4 |
| `unit-count-selftest`, `unit-count-previous` | pass |

## Cases of the two defects in this run

| Case | Closing line |
|---|---|
| `tb_sensor_disable_early_line` | 219 passed, 0 failed; event 0x03 for each cut frame within 10 us of sending the write (at 1,146.3 us and 2,678.5 us, the checks at 1,151.7 us and 2,681.4 us), the writes taken 3.03 us and 0.21 us into line 6, and no event 0x0A |
| `tb_sync_pairs_across_lines` | 261 passed, 0 failed; trained again 1,475.8 us (0x374) and 1,152.7 us (0x137) after the domain resets |
| `tb_sync_pixels_training` | 247 passed, 0 failed |
| `tb_sync_pixels_locked`, `tb_stream_retrain`, `tb_stream_restart`, `tb_stream_flat_1` to `_3` | pass |
| `unit-sensor`, `unit-sensor-line-rate` | pass, 13 of 13 line-rate cases |

## Not met, or not run

- `tb_full_link_down` misses its rate (known issue 1).
- Seed 3 misses the link word clock (known issue 48).
- `tb_sync_pairs_across_lines` trained 1,475.8 us after the first reset, inside its 1.5 ms bound but above the 1.1 ms that the manual gives for the line rate (known issue 58).
- The model step failed in the run for want of rumur; it passed afterwards at the same commit.
