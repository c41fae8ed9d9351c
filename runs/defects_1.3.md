# Release 1.3: receiver, correction and frame buffer defects, and three sign-off checks

Five defects showed at the pins of `camera_top` against the reference manual, and three sign-off checks passed whatever their input held. Each defect got a short case in the top-level testbench, written from the manual before its RTL was mended, and a case in its unit testbench. The "before" column is the RTL of c5df116 (release 1.2 and its records) with the testbench of this change. The "after" column is the RTL of 2dbaa8d, run by hand before the release run. The release run's CI repeats every case (`runs/release_1.3.md`).

| Case | Before | After |
|---|---|---|
| `tb_stream_retrain` | 288 passed, 6 failed: `wait_trained: sensor receiver not trained after 1500 us`, `wait_stream: 0 of 3 stream frames delivered in 400 us`, `SENSOR_STATUS` 0 | 224 passed, 0 failed, trained 995 us and 994 us after each break |
| `tb_stream_restart` | 286 passed, 6 failed, the same three lines at each break | 221 passed, 0 failed |
| `tb_correction_enable` | 112 passed, 3 failed: the frames started 0, 0.5 and 1 us after a write of 1 were raw at column 108 | 115 passed, 0 failed |
| `tb_defect_table` | 87 passed, 8 failed: `DEFECT_DATA` and `DEFECT_COUNT` writes ended with ERROR, and the next frames used one entry | 95 passed, 0 failed |
| `tb_pixel_reset_lines` | 127 passed, 3 failed: event 0x0A with argument 2 and `SENSOR_ERRORS` 2 | 129 passed, 0 failed |
| `tb_region_skip` | 85 passed, 5 failed: no 0x0B within 5 us of the end of frame 2, and two wanted frames with neither image nor event | 90 passed, 0 failed |
| `tb_missing_frame_end` | 87 passed, 6 failed: sensor frame 2 not numbered, `FRAMES_WRITTEN` 2 against 3 | 92 passed, 0 failed |

A passing run has fewer checks than a failing one in the stream cases, because after each failed break the case waits for the receiver to train on training words alone and checks the frames that follow.

## Training while the sensor streams

The lane judged each DELAYF tap over 1,024 word cycles (6.8 us) and closed it on any nibble that did not repeat with the 10-bit period of the training word. Every such window held part of a 4.4 us line, so every tap closed and the sweep started again for as long as the sensor streamed. The word alignment slipped on every pixel word as well and spent its 20 slips within a line. A tap is now judged only on stretches of training words, recognised at any word boundary as a 10-bit period that holds the training word or its one-bit turn, and the word alignment checks only words inside a stretch (*I/O timing*, section Sensor lanes, gives the rules). In `sensor_receiver_tb` a second receiver at the default dwell trains from training words in 892.7 us, and again while 4-line frames stream in 7.63 us slots after a domain reset, `SENSOR_CONTROL` bit 1, a disable and enable, and a one-bit slip of lane 3: 991.5, 991.5, 979.4 and 997.4 us. The old lane did not train in 1.5 ms after any of them.

## Pixel correction

The map was built only while `CORRECTION_CONTROL` bit 0 was set: 511 cycles of clear and the scan of line 0 came after the write, so a frame that started within about 1 us of the acknowledge passed raw. Table writes were refused while the bit was set or the map in use. The map is now kept built, table stores share the list memory with the scan (a store freezes it for three cycles), the count is latched at each frame start, line 0 is scanned again after each table write, and each bitmap word carries the serial of the scan that wrote it, so words of an old table never match. A first version without the serial left a corrected pixel at line 1, column 210 after its entry had moved, which `tb_defect_table` caught on a hand-patched copy.

## Sensor framer

A refused write to the sensor FIFO (the pixel side in reset) took priority over the parser, so the word of that cycle made no step and its line failed the length check at its end. The refusal is now handled after the parser in the same cycle. A frame start after a line end with no frame end found no held group, so the framer began padding and ignored the new frame start and its lines. A cut now costs the FIFO one close entry, the pixel output pads the rest of the line itself, and a frame start between lines leaves the open frame to the writer's drop and opens the new frame.

## Event 0x0B

Skipped frames were looked for only when the writer took a valid buffer again. The manager now finds them when a frame stops being the newest, at a later completion or when the writer takes the newest buffer, and keeps up to seven misses of each region to send. In `tb_region_skip` each 0x0B is stamped 0.69 to 0.70 us after the frame end at the lanes.

## Out of context

| Module | Target | Before | After |
|---|---|---|---|
| `sensor_lane` | 200 | 282.8 | 267.5 |
| `sensor_receiver_core`, sensor word clock, seeds 1 to 4 | 200 | 204.6, 212.7, 204.1, 199.6 | 211.2, 225.0, 209.0, 201.1 |
| `sensor_framer` | 200 | 256.0 | 240.5 |
| `sensor_pixel_output` | 167 | 222.8 | 252.9 |
| `pixel_correction` | 167 | 178.6 | 171.8 |
| `buffer_manager` | 200 | 273.7 | 259.4 |

Each is seed 1 unless listed. `make ooc UNIT=sensor_receiver_core FREQ=200` also constrains its pixel clock at 200 MHz, so that run exits with an error before and after. Its pixel clock figures against 167 are 176.4 to 196.5 MHz before and 179.3 to 193.2 after.

## Sign-off checks

| Check | Broken input that passed | Now |
|---|---|---|
| I/O paths (`scripts/io_timing.py`) | the seed 4 SDF of c5df116 with the drive enable of SRAM B DQ 7 in the fabric: 31 of 32, exit 0 | `FAIL: SRAM B: tristate registers on 31 of 32 DQ pins, not in the I/O cell of sram_dq_pads[7].sram_b_pad$IOL`, exit 1; the self-test has a broken copy with one enable in the fabric (16 broken copies) |
| Crossings (`scripts/crossing_report.py`) | a new phase 3 to phase 0 register, bounded at one period (8 ns) | `FAIL: clock_uplink[3] -> clock_uplink[0]: phase-related clocks of clocks.pll_uplink with no bound given` in `make flow-selftest` |
| Four-state reset (`make xcheck`) | the flash pins, `reboot_n` and the flash SCK were not connected or watched | watched, and the injected run must report exactly the five outputs that it forces |

The crossing check now reads the PLL outputs behind each clock from the synthesized netlist. It found one phase-related pair of the design with no explicit bound, the sensor reference to tracking toggle (0.775 ns on seed 4 of c5df116), which had passed at one tracking period. It is bounded at 7.5 ns, the 8 ns less setup of *Clocks and resets*, section Clock crossings. `tests/cases/crossing_clocks.json` is cut from the netlist of c5df116 by `scripts/clock_cells.py` (`make crossing-clocks-case`), and `tests/cases/crossing_phase_pair.json` holds the sampler nets and the reference toggle net of the seed 4 route of c5df116 with one phase 3 to phase 0 net added by hand.

## Testbench change

`tb_errors` failed once the lane trained 20 us earlier: one of its code errors fell inside a link status message, which the camera discarded as specified, and `UPLINK_ERRORS` counted two discarded messages against one. The case passed or failed with its start moved by a few microseconds on the new RTL. `code_error` now replaces the next idle comma, so no message is discarded for it, and the case passes.

## Not run or open

The top-level cases cannot make one lane lose its word alignment, so `lock_lost` while streaming is run only in `sensor_receiver_tb`. The other limits found while mending are in the README known issues.
