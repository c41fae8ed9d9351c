# Release 1.4: sensor lane training on flat lines, and line 0 of the defect map

Two defects that release 1.3 left showed at the pins of `camera_top` against the reference manual. The sensor receiver could not train while the lines repeated the training word or one of its turns, and a frame that started just after a defect table write lost most of the corrections of line 0. Each got cases in the top-level testbench and in its unit testbench, written from the manual and run on the RTL before the mend. The "before" column is the RTL of 4ad030c (release 1.3 with the version change) with the testbench of 694aebe. The "after" column is 694aebe, from `make ci` run by hand on it (108 passed, 0 failed, two known misses, 2,498 s beside other runs). The release run's CI repeats every case (`runs/release_1.4.md`).

| Case | Before | After |
|---|---|---|
| `tb_stream_flat_1` (0x3A6, 0x34D, 0x137, 0x26E) | 542 passed, 12 failed: after each domain reset `wait_trained: sensor receiver not trained after 1500 us`, `wait_stream: 0 of 3 stream frames delivered in 400 us` and `SENSOR_STATUS` 0 | 386 passed, 0 failed; trained again 1,031 to 1,051 us after each reset, frames resumed |
| `tb_stream_flat_2` (0x29B, 0x0DD, 0x1BA, 0x374) | 542 passed, 12 failed, the same three lines for each value | 386 passed, 0 failed, the same |
| `tb_stream_flat_3` (0x2E9, 0x1D3, 0x200, then 0x3A6 by `SENSOR_CONTROL` bit 1) | 486 passed, 9 failed, every part but 0x200, which trained in about 991 us | 379 passed, 0 failed |
| `tb_defect_after_ack` | 1,661 passed, 4 failed: the frames started 0 and 0.5 us after the acknowledge had 1,177 to 1,454 wrong pixels of line 0 (`region 0 frame 1: 1202 pixels differ, first at line 0 column 1`) | 1,667 passed, 0 failed, every frame from 0 to 8 us after the acknowledge exact |
| `tb_defect_count_after_ack` | 1,632 passed, 2 failed: the frames started 0 and 0.5 us after `DEFECT_COUNT` was raised from 12 to 1,536 had 1,533 wrong pixels of line 0 | 1,636 passed, 0 failed |
| `unit-sensor-line-rate`, ten turns of the training word | every turn 28 failures: `line rate receiver did not train` after a reset, a restart request, an enable and a slip, all taps left at 0 (run at d075280) | all 13 cases pass, 8 exact frames each after training again from each way in |
| `unit-sensor-line-rate`, 0x200, random pixels, training words only | pass | pass |
| `unit-pixel-line0` cases a to d, f and g | a: 18 of 23 frames wrong; b: 7 of 9; c: 12 of 16; d passes; f: 15 of 21; g: 14 of 23 | every frame exact |
| `unit-pixel-line0-repeats` (case e) | 13 of 28 frames wrong, all at a frame start 0 cycles after the acknowledge | 28 of 28 frames wrong, 8 pixels each: a known miss, below |

A passing stream case has fewer checks than a failing one, because after each failed break the case waits for the receiver to train on training words alone.

## Training on flat lines

A lane took as training words any bit run that repeats every 10 bits and has shown the training word or its one-bit turn. Pixel words equal to any of the ten turns make such a run, so in the tap sweep the sync words broke the pattern and the pixels restored it, which closed the tap as an error, and the turn seen in the pixels differed from that of the gap, which closed the next tap as having crossed a bit boundary. In the word alignment the pixel words were checked and slipped the lane. Every way into training runs through both. The lane now finds the sync sequences (0x3FF, 0x000, 0x000 and a code) at any of the four bit offsets of each nibble, two registers after they arrive. A stretch of the pattern is judged when a line start ends it, or once it has lasted 704 cycles, longer than any run of 256 pixel words. A stretch that a line end or frame end ends was pixels and is dropped without counting as one of the tap's two stretches. Errors and quiet gaps inside a stretch are held until it is judged, because a first version that acted on them at once closed 64 of 128 taps on lines that changed from one turn to another in a lane bench. The word alignment checks words only from a line end or frame end, or from 704 cycles of the pattern, to the next line start, and a slip or a tap load clears that. A simulation check stops the run if a tap's error is set in the cycles between a sync's own break in the pattern and the sync being found; it failed as it must on a copy with the detection delayed by 16 cycles.

The unit case with pixels of 0x34D then showed a second hole: a locked lane that slips one bit reads those pixels as 0x3A6, so it never goes 511 words without a training word and never drops lock. A locked lane now also drops lock at the second sync that its own words do not show, with no sync on its word boundary between. A sync on the boundary shows in both views in the same cycle, which a simulation check asserts in LOCKED. That check was seen to fail on a copy that delayed the word view by one register. A first version that dropped lock on one such sync would also drop it on a single sync formed by pixels at another boundary, estimated at one in one or two minutes across the eight lanes for uniformly random pixels.

## Line 0 of the defect map

Line 0 was built into its own bitmap by a scan after every `DEFECT_DATA` or `DEFECT_COUNT` write, which took up to 12 + n/2 pixel cycles for n entries on line 0 and wrote words with a new serial into the live area. A frame start during the scan kept the half-rewritten area, whose rewritten words the lookup ignored. The acknowledge cannot wait for such a scan, because a window answers within 0.3 us and the crossing gives up after 2.05 us, while a full line 0 takes over 8 us. Line 0 now has no bitmap. A second port of the list memory reads the table from entry 0 at each frame start, one quad a cycle, and each beat of line 0 takes the entries of its group from the first two quads waiting. Entries 0 to 15 are also held in registers that every store updates, so a frame that starts in the cycle after an acknowledge finds them current, and the reads run up to seven quads ahead of the beats. The list memory maps to true dual port block RAM with no more block RAM than before, and port B never reads in the cycle that port A writes. Line 1's start index is kept as a lower bound: lowered at once by a store that takes an entry off line 0, raised by a store of line 0 at that index, and raised to the exact value by a pass during which no store reached a quad it had read.

The first version of the merge reached 160.1 MHz out of context against 167 on its queue, a 7-slot shifting register whose selects came from a group compare in the same cycle and drove about 400 flip-flops. The queue is now a ring of eight fixed registers with one-hot pointers, and each quad's compares are registered a cycle ahead.

## Out of context

| Module | Target | Before | After |
|---|---|---|---|
| `pixel_correction`, seeds 1 to 4 | 167 | 171.8 (seed 1) | 173.8, 147.1, 165.4, 158.8 |
| `sensor_receiver_core`, sensor word clock, seeds 1 to 4 | 200 | 213.5, 191.2, 210.0, 214.2 | 205.7 (seed 1 of 694aebe); 221.9, 208.9, 213.0, 212.9 with the single-sync rule |
| `sensor_lane` | 200 | 267.5 (seed 1) | 252.8, 262.4, 231.7, 279.2 with the single-sync rule |

Pixel correction grew from 1,957 to 4,057 LUT4 and from 1,645 to 2,678 flip-flops out of context (carry cells counted as two LUT4), 16 block RAM before and after. A sensor lane grew from 406 to 508 logic cells and from 232 to 298 flip-flops after packing, with the single-sync rule. The worst paths of the receiver core below 200 MHz are in the pixel FIFO's write side, not in the lanes.

## Not met, or not run

- Pixel correction alone meets 167 MHz on seed 1 only. The worst paths of the other seeds are 4.6 to 5.3 ns of routing on the queue compare, on the lookup address of the even bitmap and on the arriving quad.
- `unit-pixel-line0-repeats` is a known miss. Its line 0 holds 20 repeated entries and groups of six entries, beyond the eight repeats that the lead absorbs on a full line.
- The top-level testbench cannot make one lane slip, so the second-sync rule runs only in `sensor_receiver_tb`.
