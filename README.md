# Fiber camera controller

The controller takes a 2048 x 2048 global-shutter sensor on eight LVDS lanes at 64 frames/s, keeps three frames in two external SRAM banks, cuts up to eight regions of interest and sends them over eight 600 Mb/s fiber links to the frame grabber. A 125 Mb/s uplink on the receive fiber of link 0 carries register accesses, triggers and time of day. The device is the LFE5U-85F in the CABGA756 package, speed grade 8, and the RTL is Verilog-2005. The reference manual is in `doc/`, starting at `doc/index.rst`.

| Directory | Contents |
|---|---|
| `rtl/` | design, one directory per unit, and simulation models of the ECP5 cells in `rtl/sim/` |
| `constraints/` | pin, I/O standard and clock constraints |
| `flow/` | synthesis, place and route, and the CI runner |
| `scripts/` | report readers and checkers for the flow |
| `tb/` | unit and top-level testbenches |
| `ref/`, `model/` | reference model and the Murphi models of the link protocol |
| `tests/` | test cases and the known misses of CI |
| `runs/` | records of the runs that decided something |

## Building

The flow needs Yosys, nextpnr-ecp5 with Project Trellis, Verilator, Icarus Verilog, Python 3 and make. Everything is written under `build/`.

| Target | Result |
|---|---|
| `make ci` | every CI step, listed against `tests/known_misses.txt` |
| `make synth` | netlist and utilization of the whole design |
| `make pnr` | place and route of the committed seed (`SEED`, 1), with its timing, hold, crossing and I/O path checks |
| `make pnr-seeds` | seeds 1 to 4 side by side, every check on each, and the rule that seed 1 and one other seed meet every clock |
| `make pack` | bitstream of the committed seed, packed only when its route meets timing |
| `make check-pins` | pin and I/O standard check of the LPF |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit placed and routed out of context |
| `make check-clocks` | every clock target of the constraints against the specification |
| `make ref-test` | reference model and testbench model tests |
| `make tb-short` | the short top-level cases of `tests/cases/tb_*.txt` |
| `make tb-full` | 2048 x 2048 frames at 64 frames/s, one full-frame region and eight tiled regions, outside CI |
| `make tb-netlist-smoke` | `tb_smoke` on the synthesized netlist with the cell models of `rtl/sim/ecp5`, outside CI |
| `make cells-test`, `make formal` | randomized tests and sby proofs of the crossing cells (`formal` outside CI, up to 40 minutes) |
| `make xcheck` | four-state reset check of camera_top in Icarus |
| `make faults` | the planted faults of `tests/faults.tsv`, each of which a check must catch |
| `make model` | the Murphi models, outside CI |

The test command is `make ci`, which `.ci/run` calls. Full-size results come from `make pnr-seeds` and `make tb-full` run from a clean checkout.

## Continuous integration

`.ci/run` installs the packages it needs and runs `make ci`. CI runs lint, the pin checks, the self-tests of the flow checkers, the reference model tests, every unit testbench, each short case of the top-level testbench with its coverage, the testbench self-test and the planted faults. Beside them it synthesizes the whole design, places and routes seed 1 and packs the bitstream. Each step prints its result. A failing step that `tests/known_misses.txt` lists, with its reason, is shown as a known miss and is not counted as passed. CI fails on any other failure and on a listed step that it does not run. A listed step that now passes is reported as a note, so that the list is brought up to date. The last line is `N passed, N failed`.

Waiver: the CI route of seed 1 uses `--timing-allow-fail`, so that packing can be shown on every landing while timing is not yet closed. It proves that the design places, routes and packs, and nothing about timing. No other target uses that option. Timing, hold, the crossings and the I/O paths are checked by `make pnr-seeds`, which is run outside CI and is needed for a release.

## Status

The figures below come from the runs named beside them, each of which names the commit it was run on. The CI figures and the short top-level cases come from a CI run of commit c2015bc on a fresh clone with an empty home. The latest full routes are of commits 2c80b39 and 561ee7e (`runs/pnr_reset_tree.md`), and the design at this commit is that of 561ee7e; only documents and test cases changed after it.

### Met

| Item | Result |
|---|---|
| Specification, host interface, register map, review table | `doc/`, starting at `doc/index.rst`; `doc/design_review.rst` has the plan's nine faults, four later cases and twelve faults found while building |
| Link protocol model-checked before its RTL | `make model` on commit 4cef91a: the message model (two runs, 13.7 and 14.9 million states) and the pipeline model (two runs) pass, and every planted fault is caught, two of them equivalent at these sizes; the model found the unarmed holdoff, now fixed (`runs/model.md`) |
| Reference model and testbench models | `make ref-test`: 22 passed, 0 failed |
| Every unit at full size behind the real pins | `make lint` clean; 172 port pins, every one with its pin and I/O standard (`make check-pins`) |
| Unit testbenches | sensor, pixel correction, frame store (with ten planted faults), FCS, framer, distributor, packet path, link, link registers, link loss, uplink, management, I2C: all pass in CI |
| Crossing cells | `make cells-test`: 20 passed, 0 failed |
| Top-level testbench, short cases | all 26 cases pass through the real top level, none listed as a known miss; line coverage 94.9% (4,884 of 5,145 lines) |
| Each named block a third faster than its clock out of context | FCS about 200 MHz (target 120); SRAM bank controller with its arbiter 234.2 and 246.1 MHz (200, heap seeds 1 and 2); sensor word logic 227.8, 223.0, 227.7 and 208.8 MHz (200, static seeds 1 to 4); link transmitter with its buffer and gearbox 292.7 and 294.9 MHz alone, 214.0 to 232.6 MHz in the packet path (200); uplink data recovery 241.3 and 237.5 MHz alone, phase 0 of the whole uplink 184.1 to 189.1 MHz (166.7) (`runs/ooc_*.md`) |
| Other units out of context | pixel correction 170.1 to 178.6 MHz (166.7); packet domain of the packet path 131.0 to 136.9 MHz (120) |
| Full-size simulation | one full-frame region and eight tiled regions at 2048 x 2048, both at 64.0 frames/s, every region image equal to the reference model (commit c2015bc); eight tiled regions with link 3 cut for good in the first frame, both frames complete and none dropped (commit 561ee7e) (`runs/tb_full.md`) |
| Smoke test on the synthesized netlist | `tb_smoke` on the netlist of commit c2015bc with the cell models of `rtl/sim/ecp5`: 74 passed, 0 failed |
| Four-state reset check | `make xcheck`: every control output known 100 cycles after its domain's reset is released |
| Planted faults | `make faults`: F02, F03 and F04 caught; F01 is listed as equivalent with its reason (`tests/faults.tsv`) |
| Whole design synthesized, placed, routed and packed | CI step `ci-pack`, under the waiver above |
| Utilization | 38,039 LUT4 (45%), 28,726 FF, 105 of 208 EBR, 11 of 16 global clocks, 172 of 365 pins (route of 2c80b39) |
| Hold | no hold violation listed on any routed seed |

### Open

Each of these is in the known-issues list below with its reason.

| Item | Best figure |
|---|---|
| Every clock met on the committed seed and one other | seed 1 of 561ee7e meets every clock but the SRAM clock: SRAM 132.9, pixel 153.3, packet 113.5, sensor word 165.9, link word 173.6, uplink 145.5 MHz against 150, 125, 90, 150, 150 and 125; seed 1 of 2c80b39 reached 137.2 MHz on the SRAM clock; other seeds did not finish (`runs/pnr_reset_tree.md`) |
| The SRAM domain of the whole frame store a third faster than its clock out of context | 147.1 and 157.0 MHz (heap seeds 1 and 2) against 200 |
| Trigger-to-exposure latency within one sensor clock | the output spread is 0.231 ns on seed 1 of 561ee7e but 0.474 ns on seed 1 of 2c80b39, against 0.35 ns, and the sensor's own sampling is not yet tracked |
| SRAM bus turnaround | the drive enable must switch 3.21 to 3.41 ns after its edge, narrower than its path's spread |
| CI time | 2,493 s for the previous landing, against the twenty-minute aim |

## Known issues

1. No routed seed meets every clock. Seed 1 of 561ee7e and seed 1 of 2c80b39 meet every clock but the SRAM clock (132.9 and 137.2 MHz against 150), and the other seeds were stopped or had not finished (`runs/pnr_reset_tree.md`). Both SRAM banks are on the top edge, one at each corner, and each region engine has a side beside each bank, so a signal that both sides of an engine use crosses about 40 columns (6.66 ns of routing on the worst path). Splitting each engine into a half per bank with a registered boundary is the next step. The per-block reset registers and the unit cuts of this round raised the other clocks above their targets (`runs/pnr_final.md`: SRAM 75.5, packet 73.1, sensor word 124.6, uplink 102.0 MHz before).
2. Out of context, the SRAM domain of the whole frame store (eight engines, both banks, the writer and the buffer manager) reaches 147.1 and 157.0 MHz on heap seeds 1 and 2 against 200, although the bank controller with its arbiter alone reaches 234.2 and 246.1 MHz. About 450 endpoints fail at 200 MHz, all on paths of two to four LUTs with three quarters of their delay in routing (`runs/ooc_framebuffer.md`). Three rounds of cuts (runs 1 to 9, 10 to 21 and 22 to 37) have raised it from 40 MHz.
3. The static placer stalls at a block RAM overlap on some netlists, so the flow uses the heap placer (`runs/pnr_full.md`).
4. nextpnr models the global clock networks and the I/O buffers with no delay, and it reports hold only where it finds a violation. Hold and the pad-side terms are therefore checked only in that model or from assumed figures (`doc/io_timing.rst`).
5. The SRAM bus turnaround does not close: the drive enable must reach the pads 3.21 to 3.41 ns after its clock edge, and the routed fabric path alone spreads over more than that. The top-level SRAM model sets the enable delay in the middle of the window, so the simulation checks the sequence and not the budget.
6. The trigger output spread is 0.231 to 0.485 ns on the routed seeds against its 0.35 ns share, because the routes into the join LUT are not locked.
7. Trigger-to-exposure latency at the sensor's sampling edge is not met: the sensor reference clock does not yet follow the recovered uplink bit phase (`doc/uplink.rst`, review row b).
8. The FIFO proof of the crossing cells with the full 16-cycle reset hold did not decide within 2,400 s and counts as failed; the other FIFO proofs are bounded (56 steps). `make formal` takes up to 40 minutes and is outside CI.
9. The IDDRX1F and ODDRX1F latencies of the simulation models, and the power-up state of the CE# and WE# I/O registers, are assumptions to be confirmed on hardware.
10. A loss of a second link while the uplink is down cannot be reported within the retention time (*Link protocol*).
11. The Murphi message model injects TX_FAULT and the link domain reset in separate runs, because together they took 299 to 417 s; a second fault while the uplink is down is not injected; in the pipeline model the replay FIFO limit never binds, and three links with three packets were not run. The replay pacing figure of *Link protocol* (25 us for a buffer of minimum packets) was not measured; a count from the source gives about 21 us.
12. `UPLINK_ERRORS` counts a code error and the disparity error that follows it separately; the specification does not say whether it should.
13. The region engines' packet side takes the packet domain reset directly instead of a `reset_leaf` register. With a leaf, the frame store testbench saw the stream still active in the second cycle of a packet reset, because in Verilator the leaf was set one clock late when the reset rose in the same time step as a clock edge. The same lag may hide in other leaves in simulation; no case has shown one.
14. A bit error inside a frame takes its link down until the next frame boundary (*Link protocol*, section Detection), about once in five minutes across the eight links at an assumed bit error ratio of 10^-12. The lost-frame rule is exercised only by `tb_link_short_outage`; no case puts a single bit error inside a frame.
15. After a packet domain reset and after configuration, each link takes new packets only after a fixed hold of 18.5 us, rather than as soon as the slowest link has ended its packet.
16. The acknowledge and event queues hold 512 entries each, but the 16-entry crossing in front of them fills after about 57 entries when the uplink side writes on every cycle; the depth test writes every other cycle.
17. The frame writer's bank slot rule relies on every line being 512 beats, which only a testbench assertion checks. A return word that arrives after a packet reset is argued in a comment to meet an idle queue (about 25 cycles against more than 30) and is not asserted.
18. The link buffer's guard on the ready flag after a flush comes from reasoning about a race that no test has shown.
19. The management and system window settings that survive a reset have a unit test for the system window only.
20. Pixel correction meets 166.7 MHz out of context with 0.12 to 0.40 ns to spare.
21. CI took 2,493 s (42 minutes) for the previous landing, above the twenty-minute aim, because it places and routes the whole design to pack it. A route with the router2 algorithm and four threads did not converge on this design (its overuse grew after 20 iterations) and was stopped.
22. The worst region layouts of the rate table were not simulated at full size, and the full-size case with one link down ran two frames only, so its rate (61.0 frames/s from two completion times) does not show the sustained rate (`runs/tb_full.md`).
