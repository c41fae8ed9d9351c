# Release 1.6: a frame cut early in a line, and pixel-formed pairs across two lines

Two defects of release 1.5 showed at the pins of `camera_top` against the reference manual. A frame cut within the first 31 groups of a line stayed in the sensor receiver and took the next frame with it, and training still locked on a line start and a line end that pixel words formed in two adjacent lines. Each got a case in the top-level testbench, written from the manual and run on the RTL of 98e4238 (the release 1.5 record, whose RTL is that of ee74383) before the mend. The "after" column is the release run of ff64cca (`runs/release_1.6.md`), whose CI runs every case.

| Case | Before (98e4238) | After |
|---|---|---|
| `tb_sensor_disable_early_line` | 213 passed, 6 failed: the clear 3.03 us into line 6 dropped the cut frame at once, but the clear 0.21 us into line 6 of frame 10 left event 0x03 and `FRAMES_DROPPED` unchanged for 100 us; after the enable event 0x0A argument 8 came, the cut frame and the first new frame were both dropped and the first stream frame delivered was 12 instead of 11 | 219 passed, 0 failed: each cut frame dropped with event 0x03 within 10 us of the write, every frame after the new training written, no event 0x0A |
| `tb_sync_pairs_across_lines` (seed 62, j1 = 220) | 283 passed, 4 failed: with 0x374 between the pairs the receiver did not train within 1.5 ms of the reset, and no region frame came until the stream stopped; with 0x137 it trained after about 1.6 ms; four events 0x0A argument 4 in each part | 261 passed, 0 failed: trained again 1,475.8 us (0x374) and 1,152.7 us (0x137) after the resets, and the frames resumed |
| `tb_sync_pairs_across_lines` with seeds 7 and 1234 (copies outside the tree) | 267 passed, 5 failed and 294 passed, 6 failed: neither part trained within 1.5 ms, 14 events 0x0A argument 4 each | not run |
| cases of release 1.5 (`tb_sync_pixels_locked`, `tb_sync_pixels_training`, `tb_stream_retrain`, `tb_stream_restart`, `unit-sensor`, `unit-sensor-line-rate`) | pass | pass (`tb_stream_flat_1` to `_3` and `tb_defect_line_one_after_ack` too) |

The two cases need two new steps of the testbench. `expect_write_in_line` places the `SENSOR_CONTROL` write at the receiver's register port within a line, and it failed as it must ("FAIL: SENSOR_CONTROL write 0.1 to 0.45 us into a line: taken 3.03 us into line 6 of frame 2") on a copy of the case with the early window on the late write. `pixel_sync_pairs` draws the pairs; a copy of the testbench outside the tree recorded every bit the sensor model sent for lanes 0 and 5 of seed 62 and found all 544 line starts at word 220 with offsets 1 to 9, 542 of them with their line end exactly 2,600 bits later at the same offset (476 at word 22, 66 across a frame end at word 18), and the two unpaired starts in the last line of each part.

## A frame cut early in a line

The pixel output of the receiver starts a line, at a frame start or between lines, once 32 entries are in its FIFO, so that the line can leave in 512 beats without running dry. A frame that the receiver cuts after 1 to 31 groups of a line leaves those groups and its close entry below that level, and a stopped receiver sends nothing more, so the pixel output waited. The groups of the next frame then lifted the level, the stale groups left as a line, the close entry turned the rest of that line into padding, and the new line 0 overfilled the FIFO while nothing was read. The same wait followed every cut in the first 31 groups of a line: a retrain, a lane that loses its alignment, a clear of `SENSOR_CONTROL` bit 0, and a cut in line 0.

The framer now counts the frame end entries that the FIFO took, and the count crosses to the pixel clock in a new shared cell, `count_crossing` (a Gray count through two flops, then binary). The pixel output counts the frame end entries it takes into its head. While the two differ a frame end waits in the FIFO, so every group in front of it is there, and a line may start below the preload. The count arrives two cycles or more after the write pointer of the same entry. A simulation check in `sensor_pixel_output` fails when a line let out below the preload runs dry. It failed as it must ("FAIL pixel output ran dry in a line let out on a waiting frame end") in `unit-sensor` on a copy that let every line out below the preload.

The first version counted with the FIFO's full flag and set the receiver core out of context at 174.7 to 193.8 MHz against 200 (seeds 1 to 3), against 210.9 to 225.8 on 98e4238. The worst path in every seed was the one that known issue 54 of release 1.5 named: the full compare of `async_fifo` into the write enables of the 83-bit LUT memory. Counting from the framer's own refusal flag did not help, nor did the lanes of 98e4238 in its place (table below). The pixel FIFO now uses the registered full flag that the uplink-to-packet FIFOs use, one entry early, so it holds 63 entries.

## Pixel-formed pairs across two lines

Release 1.5 took a line end as true when a line start came back with it from 650 cycles earlier. At the line rate, a line start formed by pixels in the last words of one line and a line end formed by pixels one line length later, near the start of the next, make such a pair. The pixels after that line end were then judged as training words, and 16 that read as the training word at some boundary locked the lane there. True lines keep to one boundary, while such pairs fall where the pixels put them.

Each lane now records the boundary of every sync, counted from its own word boundary, and keeps a score for each of the ten boundaries. A pair adds 2 to its boundary's score (at most 7) and takes 1 from every other. A line end closes a line only when it pairs at a boundary that scored 5 or more before it. The scores turn one bit with each bit slip, and a tap load clears them. With no pixel-formed pairs, lines are closed from the fourth line after a tap load, and from the sixth when every line holds one. A simulation check in `sensor_lane` compares the recorded boundary of every sync of a locked lane with its own words. It failed as it must ("FAIL lane sync position 1000000000 against the words") in `unit-sensor` on a copy with the boundary of each gearbox phase one bit off. The turn of the scores at a slip was set from a run of the `random` line-rate case, in which the true pairs moved from boundary 9 to boundary 0 at the first slip. A trace of `tb_sync_pairs_across_lines` on the released RTL, with displays added outside the tree, later showed slips that moved them by five or seven bits, after which the lane must trust its boundary again (known issue 58). This is what made the first part of that case train in 1,475.8 us, where its lanes took up to 10 slips.

The residual limits are in the manual and in known issue 55: pixels that repeat a pair at one fixed boundary in every line, with the training word as seen from that boundary between them, look like a second stream of true lines; and for the first two lines after the sampling point crosses a bit edge in the sweep, a pixel-formed pair at the old boundary still closes a line.

## Training time

| Run | Before (98e4238) | After |
|---|---|---|
| `unit-sensor-line-rate`, the 12 streaming cases (reset, retrain, enable and slip) | 993.5 to 1,015.6 us | 1,086.2 to 1,108.3 us |
| `unit-sensor-line-rate`, the idle case | 898.8 to 910.9 us | 898.8 to 910.9 us |

## Out of context

`make ooc UNIT=sensor_receiver_core FREQ=200`, seed 1, and the same nextpnr command with `--seed 2` and `--seed 3` by hand. The pixel clock's own target is 167 MHz.

| Design | Sensor word clock, seeds 1 to 3 | Pixel clock, seeds 1 to 3 |
|---|---|---|
| 98e4238 | 210.9, 222.6, 225.8 | 197.1, 189.3, 192.1 |
| frame ends counted from the FIFO's full flag | 193.8, 174.7, 186.8 | not kept, 213.1, 213.7 |
| counted from the framer's refusal flag | 186.2, 171.6, 193.5 | 209.3, 199.8, 213.7 |
| the same with the lanes of 98e4238 | 192.3, 184.5, 181.4 | 226.6, 213.4, 204.3 |
| registered full flag | 209.1, 209.0, 208.3 | 211.4, 224.0, 212.0 |
| scores cleared at a tap load | 194.3, 203.0, 204.1 | 186.8, 194.0, 212.3 |
| boundary match registered with the sync (this release) | 213.0, 217.9, 215.0 | 207.6, 208.3, 209.4 |

With the scores cleared at a tap load, seed 1 missed on the match of a pair's boundary with the trusted ones, five LUT levels from `sync_position` into `stream_gap` (1.29 ns logic, 3.85 ns routing). The match is now made in the cycle that registers the sync, so the line end reaches `gap_known` and `stream_gap` through one more LUT.

## Floorplan

With the boundary scores the sensor receiver holds 7,592 LUT and 4,263 flip-flop cells after packing (nextpnr's counts, with the pixel FIFO's LUT RAM), and `flow/floorplan.py` stopped every seed: "region sensor cannot hold {'TRELLIS_FF': 4263, 'TRELLIS_COMB': 7592, 'DP16KD': 1, 'TRELLIS_RAMW': 108} at fill 0.35 within half the device". The pre-place script alone was run with four tables on the same netlist:

| Span, fill | Region |
|---|---|
| Y40 to Y86, 0.40 | X69/Y40 to X126/Y86 |
| Y40 to Y86, 0.45 | X75/Y40 to X126/Y86 |
| Y34 to Y92, 0.35 | X74/Y34 to X126/Y92 |
| Y30 to Y94, 0.35 | X79/Y30 to X126/Y94 |

The fill stays at 0.35, which keeps the heap placer's legalisation as fast as without regions, and the span grows to Y30 to Y94, 17 tiles either side of the sensor pairs, which gives the shallowest region.

## Not met, or not run

- The seeds 7 and 1234 of `tb_sync_pairs_across_lines` ran only before the mend.
- The top-level testbench cannot make a locked lane slip, so that case runs only in `sensor_receiver_tb`. The slips of word alignment run in both.
- The first part of `tb_sync_pairs_across_lines` trained in 1,475.8 us, above the 1.1 ms of the manual for the line rate, because some slips move the boundaries by more than the one bit that the scores turn by (known issue 58).
