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
| `make pnr` | place and route of the committed seed (`SEED`, 4), with its timing, hold, crossing and I/O path checks |
| `make pnr-seeds` | seeds 1 to 4 side by side, every check on each, and the rule that the committed seed and one other seed meet every clock |
| `make pack` | bitstream of the committed seed, packed only when its route meets timing |
| `make check-pins` | pin and I/O standard check of the LPF |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit placed and routed out of context |
| `make check-clocks` | every clock target of the constraints against the specification |
| `make ref-test` | reference model and testbench model tests |
| `make tb-short` | the short top-level cases of `tests/cases/tb_*.txt`, the trigger cases included |
| `make tb-trigger`, `make tb-trigger-restarts` | the trigger cases with the latency at the sensor model's sampling edge combined over all runs, outside CI |
| `make tb-full` | 2048 x 2048 frames at 64 frames/s: one full-frame region, eight tiled regions, the SRAM and link worst layouts, one link down, link 0 lost with the uplink, and a slow sensor that must fail on its rate, outside CI |
| `make tb-netlist-smoke` | `tb_smoke` on the synthesized netlist with the cell models of `rtl/sim/ecp5`, outside CI |
| `make cells-test`, `make formal` | randomized tests and sby proofs of the crossing cells (`formal` outside CI, up to 40 minutes) |
| `make xcheck` | four-state reset check of camera_top in Icarus |
| `make faults` | the planted faults of `tests/faults.tsv`, each of which a check must catch |
| `make model` | the Murphi models, outside CI |

The test command is `make ci`, which `.ci/run` calls. Full-size results come from `make pnr-seeds`, `make tb-trigger` and `make tb-full` run from a clean checkout.

## Continuous integration

`.ci/run` installs the packages it needs and runs `make ci`. CI runs lint, the pin checks, the self-tests of the flow checkers, the reference model tests, every unit testbench, each short case of the top-level testbench with its coverage, the testbench self-test and the planted faults. Beside them it synthesizes the whole design, places and routes it and packs the bitstream. Each step prints its result. A failing step that `tests/known_misses.txt` lists, with its reason, is shown as a known miss and is not counted as passed. CI fails on any other failure and on a listed step that it does not run. A listed step that now passes is reported as a note, so that the list is brought up to date. The last line is `N passed, N failed`.

Waiver: CI packs the bitstream from a route whose placement is not timing-driven (nextpnr `--no-tmdriv`), with the same pins, I/O locks and floorplan regions as the release route and no allow-fail option. It proves that the design fits the LFE5U-85F, that every constraint is legal, that every net routes and that ecppack packs the result. It proves nothing about timing, hold, crossings or I/O budgets, and its clock figures are not checked. `make pnr-seeds` checks those on four timing-driven seeds, outside CI.

## Status

The design at this commit is that of efd4769, whose four routed seeds are recorded in `runs/pnr_closure.md`. The CI figures, the short top-level cases and the full-size simulations come from commit 8f01764 (RTL of 85cb08f), which differs from efd4769 only in `rtl/uplink/trigger_unit.v`, where the tracking domain's trigger fields now enter registers before the uplink domain reads them. On efd4769 the nine trigger cases, seven other short cases (smoke, resets, stalls, errors, regions, sram_b, link_packet_reset), `uplink-test`, `tracking-test`, `xcheck`, `lint`, `flow-selftest` and `check-clocks` were run again and pass. The CI run was made on a fresh clone with an empty home.

### Met

| Item | Result |
|---|---|
| Specification, host interface, register map, review table | `doc/`, starting at `doc/index.rst`, with the pin and bank plan, the clock and reset plan (the tracking clock included) and the floorplan as chapters; `doc/design_review.rst` has the plan's faults of both rounds, four later cases and the faults found while building |
| Committed seed and one other meet every clock | seeds 3 and 4 of efd4769 meet every clock with no hold violation listed: SRAM 160.7 and 161.6 MHz against 150; pixel 157.0, 147.4 (125); packet 119.7, 118.5 (90); sensor word 201.7, 183.4 (150); link word 184.5, 195.9 (150); uplink 159.6, 145.0 (125); tracking 175.1, 173.8 (125). Seed 3 is the committed seed, passes every check and packs (`make pack`). Seeds 1 and 2 miss the SRAM clock (142.7, 148.0). Each seed took 24 to 32 minutes (`runs/pnr_closure.md`) |
| Crossings | on every seed of efd4769 every crossing is inside its bound (largest 4.00 ns of 8 ns, uplink to tracking) and none is driven by a LUT; the check refuses a LUT-driven net in its self-test |
| SRAM bus turnaround | one idle cycle at each change of direction, the drive enable from the tristate register of each DQ I/O cell (64 of 64 on every routed seed), writes batched four groups at a time: 131.0 M of 150 M cycles/s per bank (87.3%) at the worst read rounding; the budget at the device pins closes with 5.19 ns (turn-on) and 5.24 ns (turn-off) on assumed figures (*I/O timing*); the SRAM pin checks of the top-level testbench pass and catch the removed idle cycle (F05) |
| Trigger latency at the sensor's sampling edge | 173 triggers over nine runs (restarts with oscillator offsets up to 200 ppm and different PLL start phases, resets on the trigger path, 1 ms at 200 ppm, a 0.7 ms uplink outage, a late grabber, all five residues) within 1.208 ns against 3.33 ns, smallest margin from a sampling edge 0.838 ns (`make tb-trigger` on commit efd4769); budget 3.00 ns on assumed figures (*Uplink, time base and trigger*) |
| Tracking clock and sensor reference | the reference is walked onto the symbol grid and never jumped, triggers before the walk ends are flagged, the sensor model never lost its clock; `tracking-test` holds lock within 0.334 ns across ±200 ppm and outages up to 0.7 ms |
| Full-size simulation | on 85cb08f, every region image equal to the reference model: one full-frame region and eight tiled regions 64.0 frames/s; the SRAM worst layout 63.96, the link worst layout with link 3 down for good 63.81, link 0 lost with the uplink and rejoined at a frame boundary 63.98 frames/s, each over three completion intervals against 63.68 (`runs/tb_full.md`) |
| Engine packet side at 64 bits a cycle | `unit-engine-packet` passes and catches its five planted faults |
| Link protocol model-checked before its RTL | `make model` on commit 4cef91a (`runs/model.md`) |
| Reference model and testbench models | `make ref-test`: 22 passed, 0 failed |
| Every unit at full size behind the real pins | `make lint` clean; 154 port pins, every one with its pin and I/O standard (`make check-pins`) |
| CI on a fresh clone | 66 passed, 0 failed in 2,075 s on commit 8f01764 and in 2,280 s on commit b1ffccc (the design of efd4769; only this README changed after it) |
| Top-level testbench, short cases | all 31 cases pass (the five trigger cases included), none listed as a known miss; line coverage 95.4% (5,226 of 5,479 lines) |
| Frame store rules under every top-level case | 512-beat lines at the writer, no busy bank slot, no line command to a half with words in flight, no word to a half that owes none; each rule caught on a planted fault (F06 to F08) |
| Queues, link ready guard and management settings | `unit-queue-rate` (events at one a cycle, found and fixed a lost event), `unit-link-flush`, `management-test` (found and fixed a cleared setting), each with a planted fault |
| Crossing cells | `make cells-test`: 20 passed, 0 failed; the register crossing proofs pass after its status capture (`formal/register_crossing.sby`, 4 tasks) |
| Planted faults | `make faults`: F02 to F08 caught, F01 listed as equivalent with its reason |
| Four-state reset check | `make xcheck`: every control output known 100 cycles after its domain's reset is released |
| Utilization | 38,906 LUT4 (47%), 35,959 FF, 105 of 208 EBR, 13 of 16 global clocks, 154 of 365 pins (efd4769) |

### Open

Each of these is in the known-issues list below with its reason.

| Item | Best figure |
|---|---|
| Every I/O check on every seed | efd4769: the tracking sample route is 0.799 ns on seed 4 against 0.67, and the uplink input spread 0.378 ns on seed 2 against 0.35; seeds 1 and 3 pass |
| SRAM clock on every seed | two of four seeds of efd4769 (three of four of 8f01764) |
| The SRAM domain of the whole frame store a third faster than its clock out of context | 169.7 and 176.9 MHz on the design at this commit, 182.7 and 180.4 MHz with further changes not taken in, against 200 |
| CI time | 2,075 s on a loaded machine, against the twenty-minute aim |
| Full-size rate with one link down | 62.94 frames/s over three intervals against 63.68 |

## Known issues

1. The SRAM domain of the whole frame store out of context reaches 169.7 and 176.9 MHz (seeds 1 and 2, `runs/ooc_framebuffer.md` runs 52 and 53) against 200, although no worst path runs between the two sides any more. A further round (runs 54 to 67) reached 182.7 and 180.4 MHz by giving the round robin search a cycle of its own and registering the writer queue flags and the engine line registers, but it moves every read accept a cycle later and came after the routed netlist, so it is not in the design. What limits it is short control paths with long routes, because abc9 maps the whole netlist to one delay target set by its slowest path and the out-of-context run has no pins to hold the sides at their banks. On the full device three of four seeds meet the SRAM clock.
2. Seeds 1 and 2 of efd4769 miss the SRAM clock (142.7 and 148.0 MHz), and seed 1 of 8f01764 missed it by 0.04 MHz, on the enable of a region sequencer's line command registers, which the placer puts beside one of the halves (5.5 to 5.9 ns of routing). Registering that enable a cycle ahead, or a copy of the command registers beside each half, is the next step. Seed 3 is the committed seed.
3. The crossing check refused 29 nets on every seed of 8f01764, where the trigger unit read the tracking domain's delay, residue and alignment flags through its adder and multiplexers. efd4769 registers them first, and the check passes on all its seeds. The full-size simulations were run before that change.
4. The route from the uplink pad to a tracking sample flip-flop took 0.799 ns on seed 4 of efd4769 and 0.730 ns on seed 3 of 8f01764 against the 0.67 ns of the latency budget (0.610 to 0.637 ns on the other six seeds), and the uplink input spread was 0.378 ns on seed 2 of efd4769 against 0.35 ns. `flow/place_io.py` locks the two samples on the nearest free slice tiles, two rows from the pad, and the route differs by seed. nextpnr-ecp5 refuses an IDDRX1F on a pad that also feeds fabric flip-flops, which would have removed this route.
5. The frame store sides are not held in floorplan regions. With each side in a region beside its bank, all 48 line-store block RAMs went into one block RAM row and router1 stalled on every seed, also with the block RAMs left free (`runs/pnr_closure.md`). The placer puts them along the top third on its own.
6. The static placer stalls because 49 of the 105 block RAMs sit in 12 groups that share every address and control net and stay stacked just above its 15% legalisation threshold, so the flow uses the heap placer (`runs/pnr_floorplan.md`).
7. nextpnr models the global clock networks and the I/O buffers with no delay, and it reports hold only where it finds a violation. Hold and the pad-side terms are therefore checked only in that model or from assumed figures (`doc/io_timing.rst`). The clock-to-pad time of the DQ tristate registers is an assumed figure.
8. The SRAM budget closes on assumed device and board figures. Whether the tristate register works beside the IDDRX1F and ODDRX1F in one I/O cell is accepted by nextpnr and Trellis but not shown on hardware.
9. The trigger latency budget (3.00 ns against 3.33 ns) uses assumed sensor figures (its PLL follows at most 250 ppm of reference change and its reference-to-sampling variation), and the PLL's phase-step handshake and `PHASESEL` mapping in the simulation model are assumptions, because the PLL usage guide was not available. Two PLL instances can draw the same start phase from one `pll_start_seed`.
10. `tb_full_link_down` misses its rate (62.94 frames/s over three intervals against 63.68). The cut comes in frame 0's readout, so frame 1 is the first read entirely over seven links and completes 0.77 ms later; the two intervals after it are 64.0 frames/s. The case stays as written.
11. The FIFO proof of the crossing cells with the full 16-cycle reset hold did not decide within 2,400 s and counts as failed; the other FIFO proofs are bounded (56 steps). `make formal` takes up to 40 minutes and is outside CI and was not run in full at this commit; the register crossing proofs were.
12. The IDDRX1F and ODDRX1F latencies of the simulation models, and the power-up state of the CE# and WE# I/O registers, are assumptions to be confirmed on hardware.
13. A loss of a second link while the uplink is down cannot be reported within the retention time (*Link protocol*).
14. The Murphi message model injects TX_FAULT and the link domain reset in separate runs, because together they took 299 to 417 s; a second fault while the uplink is down is not injected; in the pipeline model the replay FIFO limit never binds, and three links with three packets were not run. The replay pacing figure of *Link protocol* (25 us for a buffer of minimum packets) was not measured; a count from the source gives about 21 us.
15. `UPLINK_ERRORS` counts a code error and the disparity error that follows it separately; the specification does not say whether it should.
16. In Verilator a reset set by a non-blocking assignment at a rising clock edge is seen raw one edge before any `reset_leaf` behind it, while Icarus shows both at once. The frame store testbench now changes its packet reset on the falling edge; other unit testbenches that set a reset at a rising edge have the same race.
17. A bit error inside a frame takes its link down until the next frame boundary (*Link protocol*, section Detection), about once in five minutes across the eight links at an assumed bit error ratio of 10^-12. No case puts a single bit error inside a frame.
18. After a packet domain reset and after configuration, each link takes new packets only after a fixed hold of 18.5 us, rather than as soon as the slowest link has ended its packet.
19. `EVENTS_DISCARDED` can undercount when the event FIFO of another domain overflows more often than once every four cycles of both clocks, because those pulses merge when they cross (found by `unit-queue-rate`).
20. The link buffer's ready guard after a flush is shown necessary at unit level (`unit-link-flush`); whether the distributor can give a link back within a cycle of its flush is not shown.
21. The writer's completion can come up to about 50 SRAM cycles after a frame end while its queues are written out, and a new frame start waits in the 16-entry pixel crossing meanwhile. This fits in the sensor's frame gap, but a malformed stream could overflow the crossing.
22. Pixel correction meets 166.7 MHz out of context with 0.12 to 0.40 ns to spare, and one out-of-context frame store run missed the pixel target in the writer's `async_fifo` (156.2 MHz).
23. CI took 2,075 s on commit 8f01764 with four routes running beside it, above the twenty-minute aim. Its route alone takes about 19 CPU minutes and synthesis 4 to 10 minutes. A route with router2 did not converge.
24. The smoke test on the synthesized netlist was not run on this design. The netlist has no `sram_a_dq_oe` net after synthesis, so the testbench must read the DQ tristate registers there instead.
25. Full-size cases run two or four frames each. The one-region and eight-region cases were not extended to four frames.
26. `tb_trigger_resets` resets the tracking, pixel, sensor, SRAM, packet and link domains one at a time with triggers around each reset, but not the uplink domain alone: a reset of the uplink domain comes only with a loss of the uplink PLL lock (an oscillator stop), which also stops the reference, so it is covered only by the restart runs of `make tb-trigger-restarts`.
