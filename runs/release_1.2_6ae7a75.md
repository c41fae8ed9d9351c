# Release 1.2, first run (6ae7a75)

This run was made before the slew limiter of the sensor reference and the project's own production flash image. Release 1.2 is the run of 85d480a in `runs/release_1.2.md`.

`make release` on a clean clone of commit 6ae7a75 (`git clone`, an empty `build/`), 2026-12-23, beside other work on the machine. The target runs synthesis, the four seeds with every check, pack with the USERCODE, the placement picture, the production flash image, the whole-image field update, the full-size and trigger cases with the trigger phase runs, the Murphi models, the proofs, CI, the netlist smoke test with its self-test, and the unit counts with their self-test and the release 1.1 baseline, in five lanes side by side (`flow/release.sh`). Its last lines:

```
step                 result    seconds
synth                passed        231
tb-build             passed         26
model                passed        500
netlist              passed        686
pnr-seeds            passed       2414
pack                 passed          3
picture              passed          2
flash-image          FAILED          4
tb-full              FAILED       2515
tb-trigger           passed         66
tb-trigger-phases    passed        707
update-time          passed       4647
formal               passed        548
ci                   passed       2146
tb-netlist-smoke     passed        371
tb-netlist-selftest  passed        680
unit-count           FAILED        130
unit-count-selftest  passed        123
unit-count-previous  passed        136
release: commit 6ae7a752085dccae8f89825435d558a09cd5968f, 7313 s, logs in build/release
16 passed, 3 failed
```

The run took 7,313 s, most of it in the whole-image update at maximum flash times (4,647 s for both runs side by side). Three steps failed. `flash-image` fails because ecpmulti does not give the specified layout, and `tb-full` because `tb_full_link_down` misses its rate, both known issues of the README. `unit-count` failed on its own budget check, which counted the flash controller's block RAM in the release 1.1 change; that check was fixed after the run (section Budget). Every other figure below is from this run.

## Place and route

`make pnr-seeds`, heap placer, the link and sensor regions, the uplink sample routes locked, the tracking clock at 133.33 MHz, no allow-fail or allow-unconstrained option. Seed 4 is the committed seed.

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4, committed |
|---|---|---|---|---|
| SRAM (150) | 151.8 | 151.0 | 166.6 | 159.7 |
| pixel (125) | 145.1 | 140.6 | 139.7 | 145.6 |
| packet (90) | 94.4 | 96.1 | 101.6 | 101.0 |
| sensor word (150) | 159.9 | 167.6 | 163.1 | 156.6 |
| link word (150) | 180.9 | 195.2 | 185.4 | 176.4 |
| uplink phase 0 (125) | 141.4 | 144.8 | 144.0 | 143.5 |
| tracking (133.3) | 175.2 | 160.3 | 166.0 | 163.2 |
| hold violations listed | 0 | 0 | 0 | 0 |
| largest crossing (ns of its bound) | 3.907 of 7.5 | 3.954 of 7.5 | 3.487 of 7.5 | 3.168 of 6.667 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 |
| flash CS#, D0, D1 and reboot registers in their I/O cells | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| wall time | 1,779 s | 1,959 s | 2,375 s | 1,847 s |

Every seed meets every clock. On every seed every crossing is inside its bound and no crossing net is driven by a LUT. The routes into the flash registers are 2.32 to 3.07 ns (CS#), 3.55 to 3.98 ns (D0), 3.45 to 3.81 ns out of D1, and 2.15 to 2.80 ns into the reboot drive enable. The worst paths of the committed seed:

```
clock_sram      store.side_b.bank.word_TRELLIS_FF_Q_1 -> store.side_b.bank.port.data_stage[0]_TRELLIS_FF_Q_10, 3 LUT levels, 0.94 ns logic, 5.33 ns routing (store.side_b)
clock_packet    packets.leaf_reset_packet_framer.leaf_TRELLIS_FF_Q -> store.side_b.halves[2].half.banks[2].words.memory.0.0, 5 LUT levels, 1.55 ns logic, 8.35 ns routing (packets.leaf_reset_packet_framer to store.side_b)
clock_uplink[0] uplink.master.held_address_TRELLIS_FF_Q -> uplink.system.known_held_TRELLIS_FF_Q, 8 LUT levels, 1.84 ns logic, 5.13 ns routing (uplink)
```

Utilization: 42,946 LUT4 (51%), 39,931 flip-flops, 107 of 208 block RAMs, 13 global clocks, 160 of 365 pins. `make pack` packed the bitstream of seed 4 with USERCODE 0x43580102 (1,304,504 bytes), and `make picture` drew `runs/placement_6ae7a75_seed4.png`. The rounds before this netlist, with `reboot_n` still on WRITEN, are in `runs/pnr_1.2.md`.

## Field update

`make flash-image` failed, as known issue 35 of the README says: the image that ecpmulti assembles does not have the flash layout of *Field update*.

```
FAIL: the primary at 0x000000 is not the release bitstream as packed (data begins at 0x000100)
FAIL: the primary in the flash image sets control register 0 to 0x40100000, not 0x40000000
FAIL: no bitstream begins at the golden base 0x800000 (data begins at 0x800100)
FAIL: the golden image has BOOTADDR 0xc00000, so PROGRAMN would not load the primary
FAIL: data at 0xc00100 between the golden image and the jump command
```

`make update-time` ran the host module against the flash controller RTL and the flash model (`tb/host/flash_update_tb.sv`), with the acknowledges spaced at 14,700 a second, on the bitstream that this run packed: 1,304,504 bytes, 5,096 pages and 20 sectors, 341,507 register accesses.

| Flash times | Written, compared and CRC-checked | With the reboot and the `VERSION` read | Wall time |
|---|---|---|---|
| typical (program 0.7 ms, erase 150 ms) | 27.246 s, against 60 s | 27.947 s | 1,488 s |
| maximum (program 3 ms, erase 2 s) | 64.251 s | 64.952 s | 4,641 s |

```
typical flash times: 1304504 bytes, 5096 pages, 20 sectors, 341507 accesses, 0 resumes
typical flash times: written, compared and CRC-checked in 27.246 s simulated, rebooted and VERSION read at 27.947 s; 1488 s of wall time
maximum flash times: written, compared and CRC-checked in 64.251 s simulated, rebooted and VERSION read at 64.952 s; 4641 s of wall time
```

The flash held the image after the run, no flash protocol violation was seen, and both CRCs matched. At typical times the access rate, not the flash, sets the time: each page costs 68 acknowledges and events, 4.63 ms at 14,700 a second.

## Budget

`make unit-count` failed in this run on the check of the decimation and trailer budget against release 1.0, which counted the flash controller's block RAM as part of that change:

```
FAIL: region engines and packet framer 15799 -> 17175 LUT4 (+8.71%, limit +10%), block RAM +2 (limit +1)
```

Commit 25f367c leaves the flash controller's block RAM out of that check. The same script, run on the netlist of this release run, then gives:

```
PASS: region engines and packet framer 15799 -> 17175 LUT4 (+8.71%, limit +10%), block RAM +1 (limit +1)
```

Because the step stopped at that check, the growth against release 1.1 was taken from the same netlist with `scripts/unit_count.py --baseline runs/unit_count_1.1.tsv --no-budget` after the run:

| Unit | Release 1.1 LUT4 | Release 1.2 LUT4 | Growth | FF | EBR |
|---|---|---|---|---|---|
| sensor receiver | 3,820 | 3,812 | -0.2% | 2,793 -> 2,793 | 0 |
| frame writer, buffer manager, region registers | 2,191 | 2,237 | +2.1% | 3,378 -> 3,415 | 0 |
| packet framer with FCS | 4,150 | 4,207 | +1.4% | 1,875 -> 2,156 | 0 |
| packet path, FIFOs and registers | 889 | 889 | 0.0% | 712 -> 713 | 6 |
| flash controller | 0 | 962 | new | 0 -> 577 | 0 -> 1 |
| uplink, trigger, time base, management | 5,525 | 5,657 | +2.4% | 7,035 -> 7,147 | 1 |
| whole design | 39,720 | 40,909 | +3.0% | 40,536 -> 41,544 | 103 -> 104 |

Every other unit is unchanged. `make unit-count-previous` rebuilt the release 1.1 baseline from 0d7e035 and matched the committed one, and `make unit-count-selftest` saw the budget check fail on a smaller baseline framer. No clock was added.

## Full size

`make tb-full`, four 2048 x 2048 frames per case, every region image and trailer equal to the reference model, rate over three completion intervals against 63.68 frames/s:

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

`tb_full_link_down` misses its rate as in releases 1.0 and 1.1 (known issue 1), so the step fails.

## Trigger latency

`make tb-trigger`: every run passes, `tb_trigger_outage` with 149 passed, 0 failed. 172 triggers over nine runs, latency 569.368 to 570.576 ns, spread 1.208 ns against 3.33 ns, smallest margin from a sampling edge 0.845 ns.

`make tb-trigger-phases`: `tb_trigger_outage` and the four restart cases over `+pll_start_seed` 1 to 16, 93 and 281, 90 runs, none failed (707 s). 1,546 triggers, latency 569.592 to 570.593 ns, spread 1.001 ns against 3.33 ns, smallest margin 0.825 ns against 0.3 ns.

## Proofs, models, netlist and CI

`make formal`: 18 passed, 0 failed, every proof decided (548 s). The step-bound proof of the slew limiter was not made (known issue 26). `make model`: every run passes and every broken variant is caught or shown equivalent at its size (500 s). `make tb-netlist-smoke`: `tb_smoke` on the synthesized netlist, with its JEDEC ID read through USRMCLK and the SPI pins, 79 passed, 0 failed; `make tb-netlist-selftest` caught the planted pad fault.

`make ci` in this run: 94 passed, 0 failed, one known miss (`tb_flash_reboot`, the reboot drive held while the uplink clock is stopped), 2,146 s beside the other lanes. 47 of the 48 short top-level cases pass, the three field update cases among them, and line coverage is 94.9% (6,225 of 6,561 lines, the flash controller included) against 90%; the packet unit alone is at 86.5%. `make xcheck` passed, and `make faults` caught F02 to F08 with F01 listed as equivalent. The unit tests of the field update pass: `unit-flash` (26 checks), `unit-flash-model`, `unit-flash-planted` (eight planted controller faults, each caught), `host-test` (32 tests, the planted early first page caught by the power-loss test) and `flash-layout-selftest`.
