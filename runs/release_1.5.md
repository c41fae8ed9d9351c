# Release 1.5

`make release` on a clean clone of commit ee74383 (`git clone`, an empty `build/`), 2026-12-24, with no other run on the machine until its CI step had ended. A `make tb-short` by hand on a later commit then ran for nine minutes beside its trigger-phase and field update simulations, whose wall times include that load. The target runs the same steps as in release 1.4 (`flow/release.sh`). Its last lines:

```
step                 result    seconds
synth                passed        276
tb-build             passed         30
model                passed        495
netlist              passed        965
pnr-seeds            passed       3366
pack                 passed          4
picture              passed          3
flash-image          passed          2
tb-full              FAILED       3150
tb-trigger           passed         95
tb-trigger-phases    passed        831
update-time          passed       5823
formal               passed        671
ci                   FAILED       3196
tb-netlist-smoke     passed        748
tb-netlist-selftest  passed        692
unit-count           FAILED        202
unit-count-selftest  passed        174
unit-count-previous  passed        147
release: commit ee74383ed7f0b12812cb85d093e84e712ff247d7, 9478 s, logs in build/release
16 passed, 3 failed
```

Three steps failed. `tb-full` failed because `tb_full_link_down` misses its rate (known issue 1 of the README), as in releases 1.2 to 1.4. `unit-count` failed on the block RAM part of the budget, and `ci` failed because `tb_flash_update` ran into its 900 s guard. Both are explained below with what was changed after this run. Every figure below is from this run unless it names another. The defects, their cases before and after the mends and the out-of-context figures are in `runs/defects_1.5.md`.

## Place and route

`make pnr-seeds`, heap placer, the link and sensor regions, the uplink sample routes locked, the tracking clock at 133.33 MHz, no allow-fail or allow-unconstrained option, one synthesized netlist. Seed 4 is the committed seed. The four seeds ran beside the release's CI and full-size cases (load average 6 to 23).

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed | seed 4 of 694aebe |
|---|---|---|---|---|---|
| SRAM (150) | 172.5 | 161.5 | 138.2, miss | 164.5 | 158.7 |
| pixel (125) | 142.0 | 143.1 | 153.8 | 150.2 | 139.4 |
| packet (90) | 106.7 | 111.8 | 111.3 | 109.8 | 107.8 |
| sensor word (150) | 189.9 | 210.4 | 209.6 | 189.5 | 205.5 |
| link word (150) | 147.9, miss | 172.1 | 187.2 | 178.7 | 169.1 |
| uplink phase 0 (125) | 146.4 | 145.2 | 139.8 | 146.7 | 149.7 |
| tracking (133.3) | 157.4 | 180.0 | 177.2 | 166.1 | 176.8 |
| hold violations listed | 0 | 0 | 0 | 0 | 0 |
| largest crossing against its bound (ns) | 3.354 of 6.667 | 3.230 of 7.5 | 3.432 of 6.667 | 3.127 of 6.667 | 3.248 of 8.0 |
| reference to tracking toggle (7.5 ns) | 0.941 | 0.936 | 0.967 | 0.785 | 0.971 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells, each port | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 |
| flash CS#, D0, D1 and reboot registers in their I/O cells | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| run time (s) | 3,312 | 2,572 | 2,239 | 2,839 | 3,124 |

The committed seed 4 and seed 2 meet every clock. Seed 1 misses the link word clock by 0.09 ns on the register read of the packet window (uplink crossing address into `packets.registers`, 6 LUT levels, 5.29 ns of routing), and seed 3 misses the SRAM clock on the write data stage of bank A (3 LUT levels, 6.30 ns of routing), the path of known issue 2. No seed misses the sensor word clock, which seed 3 missed in release 1.4; its worst paths are now in the framer and in a reset leaf, 3.3 to 4.0 ns of routing. On every seed every crossing is inside its bound, none is driven by a LUT and every phase-related pair has its bound.

```
seed 1  clock_link_word    uplink.link_crossing.register_address_TRELLIS_FF_Q_7 -> packets.registers.register_read_data_TRELLIS_FF_Q_29, 6 LUT levels, 1.48 ns logic, 5.29 ns routing (packets.registers to uplink)
seed 3  clock_sram         store.side_a.bank.word_TRELLIS_FF_Q -> store.side_a.bank.port.data_stage[0]_TRELLIS_FF_Q_9, 3 LUT levels, 0.94 ns logic, 6.30 ns routing (store.side_a)
seed 4  clock_sensor_word  sensor.core.framer.pending_valid_TRELLIS_FF_Q -> sensor.core.framer.fifo_error_TRELLIS_FF_Q, 6 LUT levels, 1.48 ns logic, 3.80 ns routing (sensor)
seed 4  clock_pixel        correction.map.list_memory.0.4 -> correction.map.merge_held_TRELLIS_FF_Q_19, 0 LUT levels, 4.26 ns logic, 2.40 ns routing (correction)
```

Utilization: 47,681 LUT4 (57%), 42,104 flip-flops, 109 of 208 block RAMs, 13 global clocks, 160 of 365 pins. `make pack` packed the bitstream of seed 4 with USERCODE 0x43580105 (1,358,971 bytes), and `make picture` drew `runs/placement_ee74383_seed4.png`.

## Field update

`make flash-image` assembled the production image from the packed bitstream, used as both primary and golden image, and its layout check passed:

```
PASS: primary as packed at 0x000000, golden image at 0x800000, jump command at 0xffff00 to it
```

`make update-time` on the packed bitstream: 1,358,971 bytes, 5,309 pages, 21 sectors, 355,781 accesses at 14,700 acknowledges and events a second.

| Flash times | Written, compared and CRC-checked | With the reboot and the `VERSION` read | Wall time |
|---|---|---|---|
| typical | 28.410 s, against 60 s | 29.111 s | 1,983 s |
| maximum | 67.264 s | 67.965 s | 5,815 s |

The bitstream is 9,280 bytes longer than that of release 1.4, 36 pages more.

## Budget

`make unit-count` failed:

```
FAIL: region engines and packet framer 15799 -> 17159 LUT4 (+8.61%, limit +10%), block RAM +3 (limit +1)
```

The LUT4 part passes as in release 1.4. The block RAM part counted the growth of the whole design less the flash controller, so the line-start memory of the sensor receiver and the entry-flag memory of pixel correction, both added by the repairs of this release, counted against the one block RAM that the decimation and trailer change may add. Commit ca0d910 leaves their block RAM out on both sides, as the flash controller's was. `scripts/unit_count.py` of ca0d910, run by hand on the unit-count netlist of this release run, gives `PASS: ... (+8.61%, limit +10%), block RAM +1 (limit +1)`, and fails with `block RAM +2` when the baseline's whole-design block RAM is lowered by one. `make unit-count` has not run again at ca0d910.

The same netlist against release 1.3 (`runs/unit_count_1.3.tsv`, run by hand, because the step stops at the budget): the sensor receiver 4,215 -> 5,265 LUT4 (+24.9%), 3,071 -> 3,729 flip-flops, block RAM 0 -> 1; pixel correction 1,860 -> 4,166 LUT4 (+124.0%), 1,646 -> 2,737 flip-flops, block RAM 16 -> 17; the whole design 41,792 -> 45,147 LUT4 (+8.0%). Release 1.4 counted 5,023, 4,022 and 44,756. `make unit-count-previous` and `make unit-count-selftest` passed.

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

`make tb-trigger`: every run passes, 173 triggers over nine runs, latency 569.289 to 570.633 ns, spread 1.344 ns against 3.33 ns, smallest margin 0.830 ns. `make tb-trigger-phases`: 90 runs, none failed, 1,562 triggers, latency 569.583 to 570.633 ns, spread 1.050 ns, smallest margin 0.811 ns against 0.3 ns.

## Proofs, models, CI and the netlist

`make formal`: 22 passed, 0 failed, every proof decided (the slew limit proof 618 s). `make model` passed (495 s). `make tb-netlist-smoke`: `tb_smoke` on the synthesized netlist, 82 passed, 0 failed; `make tb-netlist-selftest` caught the pad driven after its writes.

`make ci`: 110 passed, 1 failed, two known misses (`tb_flash_reboot`, `unit-pixel-line0-repeats`), 3,196 s. The failure is `tb_flash_update`, which the top-level run stopped at its 900 s guard after 6.55 ms of its 14 ms, with no failed check. All 63 short cases ran at once on the 15 cores beside the four place-and-route seeds, and the three new cases added about 6 CPU minutes. Alone at the same RTL (the testbench binary without coverage), it passed, 5,199 passed, 0 failed, in 328 s. The wall time of CI was set by its untimed place and route (`ci-pack`, 3,193 s, against the 2,149 s of the whole CI of release 1.4), which ran beside the four seeds. Line coverage of the short cases is 95.4% (6,735 of 7,058 lines), packet 86.5%.

Commit 1757382 runs the short cases one a core (15 at a time here) with the longest first and raises the guard, which is there for a case that hangs, to 1,800 s. `make tb-short` run by hand on it, beside this run's field update simulation, passed every case but the known miss `tb_flash_reboot` in 544 s, `tb_flash_update` among them (5,199 passed, 0 failed), with line coverage 95.4%. `make ci` has not run at 1757382.

## Defect cases in this run

| Case | Result |
|---|---|
| `tb_sync_pixels_locked` | 132 passed, 0 failed |
| `tb_sync_pixels_training` | 236 passed, 0 failed; trained 1,091.6 us after the reset with 0x374 and 1,031.0 us after it with 0x137 |
| `tb_defect_line_one_after_ack` | 6,051 passed, 0 failed |
| `tb_stream_flat_1` to `_3` | 386, 386 and 380 passed, 0 failed |
| `tb_defect_after_ack`, `tb_defect_count_after_ack` | 1,667 and 1,636 passed, 0 failed |
| `unit-sensor-line-rate` | 13 of 13 cases pass |
| `unit-pixel-line0` | cases a to d, f and g pass |
| `unit-pixel-line0-repeats` | case e fails, a known miss |
