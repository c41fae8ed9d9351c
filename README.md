# Fiber camera controller

The controller takes a 2048 x 2048 global-shutter sensor on eight LVDS lanes at 64 frames/s, keeps three frames in two external SRAM banks, cuts up to eight regions of interest, each optionally decimated horizontally by 2, 4 or 8 and closed by an exposure trailer, and sends them over eight 600 Mb/s fiber links to the frame grabber. A 125 Mb/s uplink on the receive fiber of link 0 carries register accesses, triggers and time of day, and a new image for the configuration flash, which the host module in `host/` writes in the field. The device is the LFE5U-85F in the CABGA756 package, speed grade 8, and the RTL is Verilog-2005. The reference manual is in `doc/`, starting at `doc/index.rst`.

| Directory | Contents |
|---|---|
| `rtl/` | design, one directory per unit, and simulation models of the ECP5 cells in `rtl/sim/` |
| `constraints/` | pin, I/O standard and clock constraints |
| `flow/` | synthesis, place and route, and the CI runner |
| `scripts/` | report readers and checkers for the flow |
| `tb/` | unit and top-level testbenches |
| `ref/`, `model/` | reference model and the Murphi models of the link protocol |
| `host/` | host module of the field update, its tests and the flash layout check |
| `tests/` | test cases and the known misses of CI |
| `runs/` | records of the runs that decided something |

## Building

Everything is written under `build/`. `make release` needs every tool below, `.ci/run` checks for those that CI uses and installs its Debian packages, and a target whose tool is missing fails.

| Tool | Used by | Installed |
|---|---|---|
| Yosys with `yosys-abc` and its built-in `read_slang` | synthesis, unit counts, proofs (the slew limit proof reads its harness with `read_slang`) | built from source into `/usr/local/bin` on this machine type, not packaged |
| nextpnr-ecp5 | place and route | built from source with the Project Trellis chip database |
| Project Trellis: `ecppack`, `ecpmulti` and its database | bitstream, the test images of `make host-test`, the jump command check of `make flash-layout-selftest`, and the generator of the host module's master SPI port bit | built from source, database in `/usr/local/share/trellis` |
| Verilator 5 with `--timing`, `verilator_coverage` | unit and top-level testbenches, coverage, netlist smoke test | built from source |
| Icarus Verilog (`iverilog`, `vvp`) | unit testbenches, four-state reset check | built from source |
| SymbiYosys (`sby`) with Yices 2 (`yices-smt2`) | `make formal` | built from source |
| Rumur | `make model`; its C output is compiled with `gcc -O2 -mcx16` | Debian package `rumur` |
| GCC and G++ | Verilator models, Rumur models | Debian packages `gcc`, `g++` |
| Python 3, standard library only | checkers, report readers, host module | Debian package `python3` |
| GNU make, bash, git, GNU time (`/usr/bin/time`) | every target, `flow/release.sh`, the trigger runs | Debian packages `make`, `bash`, `git`, `time` |

| Target | Result |
|---|---|
| `make ci` | every CI step, listed against `tests/known_misses.txt` |
| `make synth` | netlist and utilization of the whole design |
| `make pnr` | place and route of the committed seed (`SEED`, 4), with its timing, hold, crossing and I/O path checks |
| `make pnr-seeds` | seeds 1 to 4 side by side, every check on each, and the rule that the committed seed and one other seed meet every clock |
| `make pack` | bitstream of the committed seed, packed only when its route meets timing |
| `make picture` | placement of the committed seed with the floorplan regions outlined |
| `make release` | every full-size result of a release and the budget of the change in one run, listed step by step (`flow/release.sh`) |
| `make check-pins` | pin and I/O standard check of the LPF |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit placed and routed out of context |
| `make check-clocks` | every clock target of the constraints against the specification |
| `make ref-test` | reference model and testbench model tests |
| `make tb-short` | the short top-level cases of `tests/cases/tb_*.txt`, the trigger cases included |
| `make tb-trigger`, `make tb-trigger-restarts` | the trigger cases with the latency at the sensor model's sampling edge combined over all runs, outside CI |
| `make tb-trigger-phases` | the outage and restart trigger cases over 18 start phases of the PLL models each, with the latency at the sampling edge, outside CI |
| `make tb-full` | 2048 x 2048 frames at 64 frames/s: one full-frame region, eight tiled regions, the SRAM and link worst layouts, one link down, link 0 lost with the uplink, eight decimated regions with trailers, the link worst layout with trailers, and a slow sensor that must fail on its rate, outside CI |
| `make tb-netlist-smoke`, `make tb-netlist-selftest` | `tb_smoke` on the synthesized netlist with the cell models of `rtl/sim/ecp5`, and the same on a copy with a planted pin fault that must fail, outside CI |
| `make cells-test`, `make formal` | randomized tests and sby proofs of the crossing cells (`formal` outside CI, about 15 minutes) |
| `make xcheck` | four-state reset check of camera_top in Icarus |
| `make faults` | the planted faults of `tests/faults.tsv`, each of which a check must catch |
| `make host-test` | the field update host module (`host/`) against its model of the flash window and a NOR flash: image refusals on small bitstreams packed by ecppack, the command order, the access rate, resumes after uplink losses and the power-loss check at every flash change, which must fail on a copy that programs the first page early |
| `make flash-layout-selftest` | the flash layout check on a right layout and on wrong ones, among them the one that ecpmulti assembles, and the project's jump command against the one that ecpmulti writes |
| `make flash-image` | the production flash image from the packed bitstream and a golden image (`FLASH_GOLDEN`, by default the same bitstream), both as packed, with the jump command, its layout checked against the flash layout of the specification |
| `make update-time` | a whole release bitstream written, compared and CRC-checked by the host module through the flash controller RTL and the flash model, at typical flash times against 60 s and at maximum times beside it, outside CI |
| `make model` | the Murphi models, outside CI |
| `make unit-count` | LUT4, flip-flop and block RAM counts of every unit with the hierarchy kept, against the release 1.0 baseline of `runs/unit_count_1.0.tsv` with the budget of the decimation and trailer change, and the growth of every unit against release 1.3 (`runs/unit_count_1.3.tsv`) |
| `make unit-count-baseline`, `make unit-count-previous`, `make unit-count-selftest` | each baseline again from its commit (81413b6, 2dbaa8d), which must give the committed counts, and the budget check seen to fail on a baseline with a smaller framer |

The test command is `make ci`, which `.ci/run` calls. Full-size results come from `make release` run from a clean checkout.

## Continuous integration

`.ci/run` installs the packages it needs and runs `make ci`. CI runs lint, the pin checks, the self-tests of the flow checkers, the reference model tests, every unit testbench, each short case of the top-level testbench with its coverage, the testbench self-test and the planted faults. Beside them it synthesizes the whole design, places and routes it and packs the bitstream. Each step prints its result. A failing step that `tests/known_misses.txt` lists, with its reason, is shown as a known miss and is not counted as passed. CI fails on any other failure and on a listed step that it does not run. A listed step that now passes is reported as a note, so that the list is brought up to date. The last line is `N passed, N failed`.

Waiver: CI packs the bitstream from a route whose placement is not timing-driven (nextpnr `--no-tmdriv`), with the same pins, I/O locks and floorplan regions as the release route and no allow-fail option. It proves that the design fits the LFE5U-85F, that every constraint is legal, that every net routes and that ecppack packs the result. It proves nothing about timing, hold, crossings or I/O budgets, and its clock figures are not checked. `make pnr-seeds` checks those on four timing-driven seeds, outside CI.

## Status

Release 1.6 is commit ff64cca, and every figure of its table below comes from `make release` on a clean clone of that commit (`runs/release_1.6.md`), unless the row names another run. Release 1.6 removes two defects of release 1.5: a frame that the sensor receiver cut within the first 31 groups of a line stayed in its pixel FIFO and took the next frame with it, and training could still lock on a line start and a line end that pixel words formed in two adjacent lines at the line rate (`runs/defects_1.6.md`). It adds no feature. The pixel FIFO of the receiver takes the registered full flag, and the sensor region of the floorplan spans Y30 to Y94 instead of Y40 to Y86 to hold the larger receiver. `VERSION` reads 1.6 (0x00010006) and the bitstream's USERCODE is 0x43580106. Two steps of the release run failed: `tb-full` on the known rate of `tb_full_link_down`, and `model` because rumur was not installed on the machine when the run started; `make model` passed at the same commit once it was. The commits after ff64cca change only the run records, this file, the placement picture, the paragraphs of *I/O timing*, section Sensor lanes, that state how bit slips move the boundary scores and what training then takes, and the comment in `rtl/sensor/sensor_lane.v` that says the same; none changes the netlist. The project has no ECO script or patch, so none is kept for an earlier layout.

### Release 1.6, commit ff64cca

| Item | Result |
|---|---|
| Frame cut early in a line | the pixel output of the receiver lets a line start below its 32-entry preload while a frame end waits in its FIFO, counted across in the new `count_crossing` cell; `tb_sensor_disable_early_line` (`SENSOR_CONTROL` bit 0 cleared 3.03 us and 0.21 us into line 6) passes, each cut frame dropped with event 0x03 within 10 us of the write, every frame after the new training written and no event 0x0A, where on 98e4238 the early cut raised no event for 100 us, then event 0x0A argument 8 and a second dropped frame |
| Pixel-formed pairs across two lines | a line end closes a line only at a bit boundary that earlier pairs have made trusted (*I/O timing*, section Sensor lanes); `tb_sync_pairs_across_lines` (a line start at word 220 and its line end one line later, offsets drawn for each line and lane, a turn of the training word between) passes, trained again 1,475.8 us (0x374) and 1,152.7 us (0x137) after the domain resets with the frames resumed (item 58), where on 98e4238 it did not train within 1.5 ms |
| Cases of release 1.5 | `tb_sync_pixels_locked`, `tb_sync_pixels_training`, `tb_stream_retrain`, `tb_stream_restart`, `tb_stream_flat_1` to `_3`, `tb_defect_line_one_after_ack` and all 13 cases of `unit-sensor-line-rate` pass; training at the line rate in the unit cases takes 1,086.2 to 1,108.3 us (993.5 to 1,015.6 us at 98e4238) |
| Committed seed and one other meet every clock | seeds 1, 2 and 4 meet every clock with no hold violation listed; seed 4: SRAM 164.8 MHz against 150, pixel 141.3 (125), packet 96.3 (90), sensor word 198.9 (150), link word 168.7 (150), uplink 135.2 (125), tracking 170.3 (133.3); seed 3 misses the link word clock at 147.4 MHz (item 48) |
| Crossings | on every seed every crossing is inside its bound (largest 4.770 ns of 6.667 ns, seed 3), none is driven by a LUT and every phase-related pair has its bound (reference to tracking toggle 0.908 to 0.941 ns against 7.5) |
| I/O paths | uplink input spread 0.018 ns against 0.35, tracking sample route 0.438 ns against 0.67, 32 of 32 DQ tristate registers on each SRAM port, and the flash CS#, D0 and D1 registers and the reboot drive enable in their I/O cells, on every seed |
| Bitstream | `make pack` packs seed 4 with USERCODE 0x43580106; placement `runs/placement_ff64cca_seed4.png` |
| Production flash image | `make flash-image` passes: primary as packed at 0, golden image at 0x800000, jump command at 0xFFFF00 to it |
| Whole-image update | `make update-time` on the packed bitstream (1,380,294 bytes, 5,392 pages, 361,345 accesses at 14,700 a second): written, compared and CRC-checked in 28.955 s at typical flash times against 60 s, and in 69.659 s at maximum times |
| Budget | passes: region engines and packet framer 15,799 -> 17,159 LUT4, +8.61% against 10%, block RAM +1 against +1; against release 1.3 the sensor receiver grew 4,215 -> 6,690 LUT4, pixel correction 1,860 -> 4,166 (item 21), the whole design 41,792 -> 46,567 (+11.4%) |
| Full-size simulation | one full-frame region 63.97 frames/s, eight tiled regions 63.98, SRAM worst layout 63.97, link worst layout with link 3 down 63.81, link 0 lost with the uplink 63.98, decimated regions with trailers 63.93, link worst layout with trailers 63.79, against 63.68; `tb_full_link_down` 62.94 (item 1); the slow sensor fails as it must |
| Trigger latency at the sensor's sampling edge | `make tb-trigger` passes: 173 triggers over nine runs within 1.344 ns against 3.33 ns, smallest margin 0.830 ns; `make tb-trigger-phases` passes: 1,562 triggers over 90 runs within 1.050 ns, smallest margin 0.811 ns |
| CI | 113 passed, 0 failed, two known misses (`tb_flash_reboot`, item 38, and `unit-pixel-line0-repeats`, item 52), 2,928 s in the release run, the cases one a core and the longest first |
| Top-level testbench, short cases | 64 of 65 cases pass (`tb_flash_reboot` a known miss); line coverage 95.3% (6,797 of 7,129 lines) against 90% |
| Smoke test on the synthesized netlist | `tb_smoke` with the JEDEC ID read, 82 passed, 0 failed; its self-test catches the planted pad fault |
| Four-state reset check | `make xcheck` passed (in CI), with the flash pins and `reboot_n` watched |
| Proofs | `make formal`: 22 passed, 0 failed, every proof decided (the slew limit proof 583 s) |
| Link protocol models | failed in the release run (rumur not installed); `make model` then passed in the same clone (435 s); the per-region flush is not in the models (item 43) |
| Planted faults | `make faults` (in CI): F02 to F08 caught, F01 listed as equivalent |
| Utilization | 49,638 LUT4 (59%), 42,696 FF, 106 of 208 EBR, 13 of 16 global clocks, 160 of 365 pins |

### Earlier releases

Release 1.5 (commit ee74383) removed three defects of sensor lane syncs formed by pixels and of line 1 after a defect table write, release 1.4 (694aebe) two defects of sensor lane training and line 0 of the defect map, release 1.3 (2dbaa8d) five defects of the sensor receiver, pixel correction and frame buffer and made three sign-off checks able to fail, release 1.2 (85d480a) added the field update over the uplink and the slew limiter of the sensor reference, release 1.1 (0d7e035) region decimation and the exposure trailer, and release 1.0 (81413b6) the first full design. Their figures are in `runs/release_1.5.md`, `runs/release_1.4.md`, `runs/release_1.3.md`, `runs/release_1.2.md`, `runs/release_1.1.md` and `runs/release_1.0.md`.

### Open

Each of these is in the known-issues list below with its reason.

| Item | Best figure |
|---|---|
| `tb_flash_reboot` | 199 passed, 1 failed: the reboot drive stays low while the uplink clock is stopped (item 38) |
| Full-size rate with one link down | 62.94 frames/s over three intervals against 63.68 |
| The SRAM domain of the whole frame store a third faster than its clock out of context | 153.5 and 160.2 MHz on the design of 81413b6, against 200, not run again |
| Pixel correction a third faster than its clock out of context | 172.2 and 176.4 MHz on seeds 1 and 3, 160.8 and 166.8 on seeds 2 and 4, against 167 (item 21) |
| Line 0 with many repeated entries | `unit-pixel-line0-repeats`: 8 pixels uncorrected in each frame with 20 repeats on a full line (item 52) |
| Seeds other than the committed one | seed 3 link word 147.4 MHz against 150 (item 48) |
| Training with pixel-formed pairs in every line | 1,475.8 us after a domain reset in `tb_sync_pairs_across_lines`, against about 1.1 ms; word alignment loses its trusted boundary after some bit slips (item 58) |
| CI time | 2,928 s in the release run of ff64cca, against the twenty-minute aim (item 22) |
| Packet unit line coverage | 86.5% (item 45) |

## Known issues

1. `tb_full_link_down` misses its rate (62.94 frames/s over three intervals against 63.68). The cut comes in frame 0's readout, so frame 1 is the first read entirely over seven links and completes 0.77 ms later than over eight; the two intervals after it are 64.0 frames/s, and no frame is dropped. Holding the readout to the seven-link pace at all times would remove the step at the cost of 0.77 ms of latency. The case stays as written.
2. The writer's bank queues set the SRAM clock on the seeds that miss it. Seed 3 of 81413b6 missed it (145.2 MHz) on the queue's `push` into its count, and the seeds of the first release 1.1 netlists on the bank's accept and the queue's flags. Release 1.1 registers the accept in the writer, counts with two pointers and registers the flags from them, stages each group in one register with no clock enable, registers the writer's offer in the bank and registers each queue's empty flag (`runs/pnr_1.1.md`). Seed 1 of 0d7e035 still misses the SRAM clock (130.9 MHz) on a queue's pointers into its batch count, 6 LUT levels with 6.16 ns of routing. Earlier rounds moved this path off the region sequencer (90762b1) and off the slot handshake (f1bde46), `runs/pnr_closure.md`.
3. The SRAM domain of the whole frame store out of context reaches 153.5 and 160.2 MHz on the design of 81413b6 (`runs/ooc_framebuffer.md` runs 68 and 69) against 200, on the round robin search of a bank controller, six LUTs with most of the delay in routing. A round on an earlier design reached 182.7 and 180.4 MHz by giving that search a cycle of its own, but it moves every read accept a cycle later, so it is not in the design. The out-of-context run has no pins to hold the sides at their banks. On the full device three of four seeds meet the SRAM clock.
4. The uplink sample routes are locked, so every seed gives the same routes and the per-seed check now tests nextpnr's delay model rather than the router. The sites are chosen from pip delays without the fanout terms that nextpnr adds later. The 22 locked pips are unavailable to other nets near the pad. The self-test of `flow/place_io.py` runs on a small routing graph of its own. The lock does not slow the router: the CI route of the release netlist (seed 4, `--no-tmdriv`), run twice side by side on an otherwise quiet machine, spent 1,144 s in router1 with the lock and 1,177 s without it.
5. The frame store sides are not held in floorplan regions. With each side in a region beside its bank, all 48 line-store block RAMs went into one block RAM row and router1 stalled on every seed (`runs/pnr_closure.md`).
6. The static placer stalls because 49 of the 105 block RAMs sit in 12 groups that share every address and control net and stay stacked just above its 15% legalisation threshold, so the flow uses the heap placer (`runs/pnr_floorplan.md`).
7. nextpnr models the global clock networks and the I/O buffers with no delay, and it reports hold only where it finds a violation. Hold and the pad-side terms are therefore checked only in that model or from assumed figures (`doc/io_timing.rst`). The clock-to-pad time of the DQ tristate registers is an assumed figure.
8. The SRAM budget closes on assumed device and board figures. Whether the tristate register works beside the IDDRX1F and ODDRX1F in one I/O cell is accepted by nextpnr and Trellis but not shown on hardware.
9. The trigger latency budget (3.00 ns against 3.33 ns) uses assumed sensor figures (its PLL follows at most 250 ppm of reference change and its reference-to-sampling variation), and the PLL's phase-step handshake and `PHASESEL` mapping in the simulation model are assumptions, because the PLL usage guide was not available. Two PLL instances can draw the same start phase from one `pll_start_seed`. `make tb-trigger-phases` runs `+pll_start_seed` 1 to 16, which reach only the pixel PLL start phases 0 to 2, and 93 and 281, which reach phases 4 and 3.
10. The crossing cell proofs pass after ABC retimes the model (`abc dretime`), so a pass relies on that transformation; a failure is replayed on the original model. The FIFO harness takes its resets straight from `reset_sync`, while some resets of the design also pass a `reset_leaf`, which is argued, not proven, to be covered by the free reset request. Clock ratios are limited to 2. `close_pulses` is bounded at 60 steps and checks only that no more pulses come out than were sent.
11. The IDDRX1F and ODDRX1F latencies of the simulation models, and the power-up state of the CE# and WE# I/O registers, are assumptions to be confirmed on hardware.
12. A loss of a second link while the uplink is down cannot be reported within the retention time (*Link protocol*).
13. The Murphi message model injects TX_FAULT and the link domain reset in separate runs, because together they took 299 to 417 s; a second fault while the uplink is down is not injected; in the pipeline model the replay FIFO limit never binds, and three links with three packets were not run. The replay pacing figure of *Link protocol* (25 us for a buffer of minimum packets) was not measured; a count from the source gives about 21 us.
14. `UPLINK_ERRORS` counts a code error and the disparity error that follows it separately; the specification does not say whether it should.
15. In Verilator a reset set by a non-blocking assignment at a rising clock edge is seen raw one edge before any `reset_leaf` behind it, while Icarus shows both at once. The frame store testbench changes its packet reset on the falling edge; other unit testbenches that set a reset at a rising edge have the same race.
16. A bit error inside a frame takes its link down until the next frame boundary (*Link protocol*, section Detection), about once in five minutes across the eight links at an assumed bit error ratio of 10^-12. `tb_link_bit_error` puts one in a frame on link 5 and one on link 0, each in a frame of one region; a bit error while several regions interleave is not run.
17. After a packet domain reset and after configuration, each link takes new packets only after a fixed hold of 18.5 us, rather than as soon as the slowest link has ended its packet.
18. `EVENTS_DISCARDED` can undercount when the event FIFO of another domain overflows more often than once every four cycles of both clocks, because those pulses merge when they cross (found by `unit-queue-rate`).
19. The link buffer's ready guard after a flush is shown necessary at unit level (`unit-link-flush`); whether the distributor can give a link back within a cycle of its flush is not shown.
20. The writer's completion can come up to about 50 SRAM cycles after a frame end while its queues are written out, and a new frame start waits in the 16-entry pixel crossing meanwhile. An overflow of the crossing drops its frame with event 0x03 and counts it in `CROSSING_OVERFLOWS` (*Frame buffer and regions*, section Crossing overflow). No stream at the sensor pins overflows the crossing on this design, because the sensor receiver starts a line at its pixel output only once 32 entries of it are in its FIFO. Frames of one line one training word apart reach the writer 392 ns to 400 ns after the frame end before them, and the completions took 209 ns to 260 ns. `tb_pixel_overflow` therefore holds the writer inside the design (`writer_stall`) to overflow the crossing, and the frame store unit test drives frames of one line back to back at the writer's input. The specification gives a frame start during the completion and frames of one line back to back as streams that can overflow, which this receiver does not let through. What the receiver does with a frame start code inside a line is not specified: it is taken as pixel data, the wrong line length ends the frame and the receiver trains again, so the frame whose code was swallowed is lost with no frame number. No case sends one.
21. Pixel correction alone reaches 172.2 and 176.4 MHz on seeds 1 and 3 against 167, but 160.8 and 166.8 MHz on seeds 2 and 4 at ee74383 (`runs/defects_1.5.md`; 173.8, 147.1, 165.4 and 158.8 MHz at 694aebe), since line 0 is read from the table while it arrives. The first queue of that merge reached 160.1, 159.0, 166.0 and 150.0 MHz; the second, a ring of fixed registers with its compares a cycle ahead, is the one released. The worst paths of seeds 2 to 4 are 4.6 to 5.3 ns of routing on the queue compare, on the lookup address of the even bitmap and on the arriving quad. In the whole design the pixel clock meets 125 MHz on every seed (141.3 to 149.9 MHz in the release run of ff64cca, 142.0 to 153.8 MHz in that of ee74383). The unit grew from 1,957 to 4,025 LUT4 out of context, above the plan's estimate of 3,500, and uses 17 block RAMs, one above the estimate, the one added holding the line-0 flags of every table entry. One out-of-context frame store run missed the pixel target in the writer's `async_fifo` (156.2 MHz).
22. CI took 2,928 s in the release run of ff64cca beside the other lanes, set by its untimed pack route (2,926 s) running beside the four seeds, 3,196 s in that of ee74383, and 2,149 s in that of 694aebe (1,939 s in that of 2dbaa8d, 2,096 s in that of 85d480a, 2,146 s in that of 6ae7a75), and 1,731 s through `.ci/run` on a fresh clone of 30d192d with an empty home (92 passed, 2 failed, both fixed before 6ae7a75: the queue rate test and the pack of the reboot drive on WRITEN), above the twenty-minute aim (1,634 s on 0d7e035, 2,174 s on 30af162, 2,399 s on cc2042a). The planted controller faults of `unit-flash-planted` take 731 s of it, beside the pack route. Synthesis (about 500 s) and the pack route (about 1,900 s, most of it in the router) run one after the other; router1 alone takes about 1,150 s on this netlist without timing-driven placement, with or without the uplink route lock. Three attempts to shorten the route did not: router2 never converged, timing-driven or not (overused wires rose again after iteration 23 to 57), `--parallel-refine` made refinement slower in both runs, and the static placer stalls (item 6). Synthesis with `abc` in place of `abc9` saved 24 to 140 s but would change the released netlist.
23. On the synthesized netlist, seven checks of monitors inside the design (link buffers, frame store rules, five register transfers during a reset) do not run and are printed as not run. The SRAM probes read the pad cells' inputs, not the pads, and the link lanes are sampled on `clock_link_edge`, which the netlist keeps as a top-level wire. The netlist testbench is compiled at `-O2`, because the testbench's C++ flags come after the rule's lower levels.
24. `tb_trigger_resets` resets the tracking, pixel, sensor, SRAM, packet and link domains one at a time with triggers around each reset, but not the uplink domain alone: a reset of the uplink domain comes only with a loss of the uplink PLL lock (an oscillator stop), which also stops the reference, so it is covered only by the restart runs of `make tb-trigger-restarts`. `make tb-trigger-phases` runs those restarts over 18 start seeds.
25. Each nextpnr run starts about 15 OpenMP threads in its analytic placer, so four seeds side by side load the machine more than four cores, and the wall times of `runs/` depend on the load beside them.
26. The sensor reference slew after an uplink outage of release 1.1 (262 ppm against 250 in `tb_trigger_outage` on some PLL start phases) came from the tracking lock: after a relock near mid-bit the detector's first window held votes of both signs and declared lock with pull-in steps still to go, and those steps were copied to the reference (`runs/trigger_outage_1.2.md`). The registered lock of e949fff is not the cause. Lock now needs two windows in a row, and the worst offset of the outage case is 225 ppm. The slew limiter of fault 19 of *Design review* is in the design on its third version: the positions of the reference in any 2,500 tracking cycles lie within 20 steps, copies start only with room, a request with no room is refused, and walk steps use only the spare, at most one in 1,250 cycles. The first two versions (18 steps of either sign, and 18 steps of span in 2,560 cycles) could not carry the loop or starved the walk. The limit counts the reference's own steps, so the camera oscillator's offset is outside it: a reference that runs free at 200 ppm and then takes copied steps the same way can still exceed 250 ppm over 20 us, which the lock rule, not the limiter, prevents. The proof runs at a window of 40 cycles and a limit of 2, not at the design's 2,500 and 20, with invariants in the harness that name the unit's internal state. A walk interval below 1,250 cycles no longer shortens the walk, so the testbenches that set 312 or 64 align in up to 0.8 ms. The outage and restart cases give the same figures with and without the limiter, so the limiter is not known to have bound in them.
27. A flush for no link up drops every open region frame with an event of its own, in region order, and each region resumes at its next frame start. `packet_path_tb` checks the events of a link domain reset with eight region frames open, but each of its packets is a region frame of its own, so the discard of the rest of a dropped region frame is checked only by the top-level cases (`tb_flush_regions`, `tb_link_reset_down_link`, `tb_trailer_stream`). No case is known to flush just after one region has closed its frame while others are open, the case in which release 1.1 lost the events.
28. Seed 1 of 0d7e035 missed three clocks on long routes: the writer queue of item 2, the framer's reset leaf into its choice and frame-in-flight flag, and the exposure records' state into their older-entry register. The framer's choice and open flags now have a reset leaf of their own, the event FIFOs' write sides take leaves of their own clocks, and the records write their age order a cycle after the push. In the two rounds of `runs/pnr_1.2.md` none of these paths is the worst of its clock on any seed. The framer's main reset leaf into the line stores beside bank B (8 to 9 ns of routing) is the worst packet path on most seeds and meets at 92.2 MHz or more; the records' state into their entry registers meets on every seed. The writer's queue still misses the SRAM clock on seeds 2 and 3 of a3d1477 (139.2 and 127.4 MHz), and a bank's burst count missed it on the committed seed of 3012ca3 (145.1 MHz).
29. A frame start report is refused, and its frame's trailer has the record-lost flag, while either side of its crossing is in reset, for under 100 ns after the uplink side leaves its reset, and within 40 SRAM cycles of the previous report (*Decimation and exposure trailer*, section Resets). Frame starts are at least a line slot apart, so only a reset loses one.
30. With `EXPOSURE_WIDTH` 0, a request rising in the cycle of a frame start can pair with that frame start.
31. The pairing window `READOUT_WINDOW` (25 us) rests on an assumed sensor readout delay of at most 20 us. The testbench's sensor starts a triggered frame 10 us after its request ends, and its pairing model assumes that the frame start reaches the uplink domain within 2.5 us of the start code, which was not measured separately.
32. The framer takes the region fields of a trailer and a raw length that is a multiple of 5N from the engine as given; only simulation checks catch a violation. A decimated packet of a few words can take up to 3 cycles more than at a factor of 1, and a trailer's payload waits about 4 cycles past its header for the last ring word. `TRAILER_CONTROL` takes bit 0 of a write and ignores the other bits, which the specification does not state.
33. Test weaknesses found while building release 1.1: the record-lost flag is allowed, not required, where the testbench cannot time the framer's read (on the netlist); trailer exposure fields are checked at the end of a run, so a wrong field does not delay a frame's completion in the rate checks; the exposure records test reads the crossing's request and the ring's write port inside the unit. In `packet_framer_tb`, `distributor_tb` and `packet_path_tb` a variable declared with its random initial value inside a loop was set only once under Verilator; it is now drawn in each pass. Four weaknesses of that list are now closed. The distributor's random phase holds one link mask for 20 packets at a time, after every link has waited out its holdoff and rejoined, and two or more links had room in 486 of 500 passes (4.4 links up on average), against link 0 alone in 498 of 500 before. The packet path's repeated-sequence check compares every copy of an epoch and sequence number byte for byte before the duplicate is discarded, and `unit-packet-path-planted` sees it fire on a framer that repeats sequence 42. `unit-link-loss` cuts links 1 and 6 at once while the grabber's reports are held, so link 6 waits through the replay of link 1 while its own link side flushes, and `unit-link-loss-no-freeze` sees two frames lost with `PLANT_NO_FREEZE`. The sequence check of the top-level testbench excuses a missing packet only where a packet or link domain reset, an oscillator stop or every fiber dark explains it (*Top-level testbench*, section Decimation and trailers). The event detail bytes were counted as errors but never checked, and now fail the run.
34. The writer's registered empty flag, its registered accept and the bank's registered offer rest on timing arguments: the bank's write bursts are five cycles apart, and the completion waits out the cycle in which the last group of a frame is staged. The writer's simulation checks stop a run on an accept within three cycles of the one before, a push into a full queue, a refill from an empty one and an accept of an empty head, each seen to fail on a planted fault, and every frame of every top-level case is compared with the reference; none of it is proven.
35. The production flash image is assembled by the project (`host/flash_layout.py`), not by Trellis's multi-boot assembler `ecpmulti` (1.4-12), which writes 256 bytes of 0xFF before every image, re-serialises each image with a rewritten BOOTADDR, and writes the golden image and the jump command only when a second `--input` is given. The project's jump command is checked byte for byte against the last 256 bytes that ecpmulti writes, and the layout check still refuses ecpmulti's own image. No image has been written to a flash or booted.
36. `ecppack` ignores a textual `.sysconfig MASTER_SPI_PORT ENABLE` line; only the tile setting that nextpnr writes for `SYSCONFIG MASTER_SPI_PORT=ENABLE` (bit F64B1 of EFB1_PICB1) sets the bit, so the test image of the master SPI port refusal carries both. The host module reads that bit from the configuration frames (`host/config_bits.py`, generated from the Trellis database by `host/make_config_bits.py`). `check-pins` refuses the LPF setting itself.
37. The flash controller synthesizes to 754 LUT4, 98 CCU2C, 576 flip-flops and one block RAM (992 TRELLIS_COMB placed out of context, `runs/ooc_flash.md`), above the plan's estimate of 800 LUTs, mostly in its wide transfer, timer and key counters.
38. `tb_flash_reboot` fails one check and is a known miss: an oscillator stop during the 1 us reboot pulse holds `reboot_n` low until the uplink clock returns (20.4 us in the case), because its drive enable is released by a register on the uplink clock. PROGRAMN has then started configuration already, and no reset starts a pulse.
39. `REBOOT_WAIT` (200 us) covers the acknowledge of a reboot write behind a full link buffer of minimum packets and behind a link that has just rejoined (157 us, *Field update*, section Reboot), but not a link lost during the wait, whose replay can hold the acknowledge longer. The host module then takes a missing acknowledge as a reboot that may have started.
40. The whole-image update run (`make update-time`) plays the host module against the flash controller RTL and the flash model, with the acknowledges spaced at the access rate and 10 us of latency rather than derived from the link layout, and `VERSION` after the reboot given by a plusarg, since no reconfiguration is simulated. In the release run it took 1,488 s of wall time at typical flash times and 4,641 s at maximum. Uplink losses and resumes run on the Python model (`make host-test`) and in `tb_flash_uplink_loss` on the whole camera, not in this run.
41. The power-loss test of `make host-test` cuts the flash model at every flash change of the sequence (3,292 states on a small image); 2 of them are torn states, an erase of sector 0 cut before it reached the preamble and a page 0 half programmed, which hold a preamble and neither whole image. The device is assumed to refuse them on the bitstream's own checks and load the golden image. That fallback, its time, the minimum PROGRAMN pulse (25 ns), the flash's times and SPI figures, the block-protect value and the USRMCLK path delay are assumed figures (*Field update*, *I/O timing*), and nextpnr does not time the SCK register through USRMCLK.
42. At the top level the flash controller's key time-out, compare mismatch and flash time-out are not reached (the unit test covers them), and an access in the first cycle after an uplink domain reset cannot be made: that reset comes only with an oscillator stop, and the first flash access reached the controller 699 to 744 uplink cycles after its reset. `tb_flash_update` writes two pages and takes about 4 minutes 20 seconds, because the access rate sets 10.4 ms of simulated time for them.
43. A flush for no link up sends its frame-dropped events into the new epoch; a second flush before any link is back discards that epoch and its events, as release 1.1 did for its single event. The Murphi message model has one stream and was not extended to several open regions, so the per-region flush was not model-checked before its RTL. The framer's own event 0x03 now has a zero flags byte (release 1.1 set bit 0) and detail bytes naming the region.
44. The overflow rule of the pixel crossing reserves one of its 16 entries for the mark, so 15 are usable; its unit test in `frame_store_tb` was written with the RTL, and the top-level case was written separately from the specification. A frame that had already been dropped when it overflowed is counted in `CROSSING_OVERFLOWS` but gets no second event.
45. Line coverage of the short cases is 95.3% in total, but the packet unit alone is at 86.5% (1,087 of 1,257 lines) in the release run of ff64cca.
46. A golden image of the same release as the primary reads the same `VERSION`, so the host cannot tell which one configured.
47. `reboot_n` was first placed on WRITEN (AL3). Its tile (SPICB0) has no I/O logic in the Trellis database, so nextpnr packed the tristate register there but `ecppack` stopped (`no word named 'IOLOGICA.DELAY.DEL_VALUE'`), which the CI pack of 30d192d showed after two place and route rounds that do not run `ecppack` (`runs/pnr_1.2.md`). `reboot_n` is now on SN/CSN (AG3), `led[1]` on DOUT/CSON (AK3) and `led[3]` back on AL3, and `make check-pins` refuses a flash or reboot register on a pin whose I/O logic the tools cannot set. The rounds of `runs/pnr_1.2.md` used the old pin.
48. In the release run of ff64cca seed 3 missed the link word clock (147.4 MHz against 150) on the same register read of the packet window, 7 LUT levels with 5.13 ns of routing. In the release run of ee74383 two of four seeds missed a clock: seed 1 the link word clock (147.9 MHz against 150) on the register read of the packet window, from the uplink crossing's address into `packets.registers`, 6 LUT levels with 5.29 ns of routing, and seed 3 the SRAM clock (138.2 MHz) on the write data stage of bank A, 3 LUT levels with 6.30 ns of routing. No round was run against these paths. In the release run of 85d480a two of four seeds missed a clock: seed 2 the SRAM clock (143.2 MHz against 150) on a 6.23 ns route inside the frame start crossing's request logic, and seed 3 the uplink clock (115.9 MHz against 125) on the link start sequencer in `clock_reset`, 6 LUT levels with 7.15 ns of routing. No round was run against these paths. In the release run of 2dbaa8d all four seeds meet every clock, but the SRAM clock has little to spare on three of them: seed 2 at 152.9 MHz on the writer queue of item 2, seed 3 at 151.2 MHz on the region registers and seed 4 at 152.9 MHz on a region engine's state, against 150.
49. The slew limiter's first pipelined version compared the age of the oldest stamp at 32 bits, so a wrapped stamp expired at once. It was found by the span check of `tracking-test`, written from the specification, before the proof had been run on that version. The proof of the committed RTL passes with the age kept to its own width.
50. An SRAM domain reset empties the buffers and clears the 0x0B events still waiting, with no event, and a claim granted just after a packet or SRAM domain reset has stopped its engine's fetch is released unread, so that frame is neither sent nor reported for its region. Both were so before release 1.3. A region can keep seven misses waiting, which only frames much shorter than a line can exceed; a further miss is then lost.
51. A frame start that comes while the sensor framer's close entry for a cut frame still waits for room in its FIFO is ignored. That happens only during a pixel domain reset, which the manual allows, or within about 0.5 us of a real overflow of the sensor FIFO, after which the new frame is lost with no number. A frame start straight after a line end with no training word between breaks the lane protocol, and the unit case accepts a cut there. Every pixel domain reset that refuses a write raises event 0x0A with bit 3 once.
52. Line 0 is corrected in full when its entries ascend by column with at most eight repeated entries on a full line, because the table is read one quad a cycle with a lead of sixteen entries and seven quads. `unit-pixel-line0-repeats` holds 20 repeats and is a known miss (8 pixels of line 0 uncorrected in each of its frames). An entry of line 0 out of column order may be missed, and so may the entries after it up to its column. No black-box unit check catches a `DEFECT_DATA` acknowledge sent two cycles early on line 0; only the checks of later lines do.
53. `unit-sensor-line-rate` runs thirteen receiver benches side by side (about 20 to 26 CPU minutes), and the three flat-value top-level cases add about 16 CPU minutes to the short cases. The three cases of pixel-formed syncs and of line 1 after a table write add about 6 CPU minutes more, most of it in the 5,900 table writes of `tb_defect_line_one_after_ack`, and the two cases of release 1.6 about 4 CPU minutes.
55. The sensor lanes judge syncs by the lines they sit in, and depend on lines of the protocol's length. A bit error in a line start or line end leaves that line without a true line end, and training waits for the next line. A line start hidden by a bit error leaves the lane taking that line's pixels for the line gap, so a sync that they form can end a sweep stretch or, while locked, drop lock. A locked lane closes its line 260 words after the line start whatever arrives, so after a line of the wrong length from the sensor, pixels can stand where the lane expects the line gap, and a sync that they form off the word boundary drops lock. A stream whose pixels repeat a line start and a line end 650 cycles apart at one fixed boundary in every line, with the training word as seen from that boundary between them, looks to a lane like a second stream of true lines (*I/O timing*, section Sensor lanes). For the first two lines after the sampling point crosses a bit edge in the sweep, a pair that pixels form at the old boundary still closes a line, so a tap of that edge can be judged on the pixels after it. A tap can still record the turn of pixel words that repeat the training word in a stretch that is later dropped, and the last stretch judged decides the turn that the next tap is compared with.
58. Each bit slip of word alignment turns the boundary scores of its lane by one bit, but in simulation a slip moved the true line ends by one, five or seven bits counted from the word boundary, depending on the slip and the lane (a trace of `tb_sync_pairs_across_lines` at ff64cca, outside the tree). After each other move the true boundary must score 5 again: four lines, or six with a pixel-formed pair in every line, where release 1.5 needed one line a slip. Lanes of that case took up to 10 slips, and the receiver trained again 1,475.8 us after the first domain reset and 1,152.7 us after the second, inside the case's 1.5 ms but above the 1.1 ms of *I/O timing*, section Sensor lanes. While the stale boundary still scores 5 or more, a pair that pixels form there closes a line, and word alignment then judges the pixels after it: in that trace no lane locked falsely and no event 0x0A came. Turning the scores by the move that each slip actually makes, or finding the word boundary from the trusted boundary itself, would remove both; neither is built.
