# Release 1.5: sensor lanes and pixel-formed syncs, and line 1 after a defect table write

Three defects that the repairs of release 1.4 left showed at the pins of `camera_top` against the reference manual. Two came from the sync sequences that the sensor lanes look for at every bit boundary, which pixel words can form: a locked lane dropped lock on them, and a line end formed by pixels let word alignment lock on the pixels after it. The third came from the lower bound that the defect map kept for the first entry of line 1. Each got a case in the top-level testbench, written from the manual and run on the RTL before the mend. The "before" column is the RTL of 96240d4 (release 1.4) with the new testbench. The "after" column is the release run of ee74383 (`runs/release_1.5.md`), whose CI runs every case.

| Case | Before (96240d4) | After (ee74383) |
|---|---|---|
| `tb_sync_pixels_locked` | 109 passed, 14 failed: event 0x0A with argument 4 at 977.3 us, during line 0 of the first frame (queued at 972.5 us), eight such events in all, `SENSOR_STATUS` bit 0 clear in 30 of 31 reads and none of the 10 region frames delivered | 132 passed, 0 failed: no event 0x0A, bit 0 held in every read, all 10 frames exact |
| `tb_sync_pixels_training` (0x374, then 0x137) | 255 passed, 7 failed: with 0x374 the receiver trained 1.03 ms after the reset but no frame followed and `SENSOR_STATUS` read 0; with 0x137 event 0x0A argument 1, then 4, 1.01 ms after the reset, and no training in 1.5 ms | 236 passed, 0 failed: trained again 1,091.6 us (0x374) and 1,031.0 us (0x137) after the resets, and the frames resumed |
| `tb_defect_line_one_after_ack` | 6,047 passed, 4 failed: the frames after the bulk write and 0, 0.5 and 1 us after the acknowledge had 203 to 206 pixels of line 1 uncorrected, first at column 1,790; the frames at 2, 4 and 8 us matched | 6,051 passed, 0 failed, every frame exact |
| cases of release 1.4 (`tb_stream_flat_1` to `_3`, `tb_defect_after_ack`, `tb_defect_count_after_ack`, `unit-sensor-line-rate`, `unit-pixel-line0`) | pass | pass (386, 386 and 380 passed; 1,667 and 1,636 passed; 13 of 13; a to d, f and g) |

## Pixel-formed syncs in a locked lane

A locked lane counted every sync found at a bit boundary that its own words did not show, and a second one with no sync on the boundary between dropped lock. Pixel words can form such syncs anywhere in a line, so a legal stream lost its image for about 1 ms. The rule was there for a lane that slips while its pixels repeat a turn of the training word, which never misses a training word for 511 words. A locked lane now follows its lines in its own words. A line start on its word boundary opens a line, and the 260th word after it, the code of the line end, closes it. Syncs at any boundary inside a line are ignored. Between lines only training words and syncs on the boundary arrive, and training words form no sync at any boundary, so a single sync off the boundary there means a slip and drops lock. A lane that slips inside a line meets the next line start or frame end off its boundary. The slip cases of `unit-sensor-line-rate`, 0x34D among them, still drop lock and train again (993.5 to 1,001.5 us in the run at 393e991).

## Pixel-formed line ends in training

Word alignment judged words only after a line end or a 704-cycle run of the pattern, and the line end could be one formed by pixels. Sixteen pixel words that read as the training word at another boundary then locked the lane there. Pixel words cannot match a true line end's distance from its line start: 2,600 bits from line start to line end at the same boundary, against 2,560 pixel bits in a line. The receiver now keeps the line starts of all eight lanes in one DP16KD, written and read every cycle, and returns each one 650 cycles later. A line end counts as true only when its line start comes back with it. Word alignment and the tap sweep use only the line gap after a true line end (or a 704-cycle run), and a sweep stretch that meets any other sync is dropped, as one that a line end met was before. The first version used an inferred memory, whose clock to output (4.26 ns) set the receiver core out of context at 199.1 MHz against 200; with the output register of the DP16KD it reached 212.7 MHz (seed 1). A simulation check asserts that every line end that closes a locked lane's line has its line start returned with it. It failed as it must ("FAIL lane line end with no line start returned one line before") on a copy with the pipeline constant one short.

## Line 1 after a table write

`line_one_index` was a lower bound after stores that added line-0 entries other than in ascending index order, and a pass between frames found the exact index within n/4 + 8 pixel cycles. A frame that started sooner fetched line 1 through every line-0 entry above the bound and, with m + k above about 3,770 entries, ran out of line 0's slot. Every entry now has a flag, set when its line is not 0, in one 1024 x 16 block RAM, with one summary bit per word of 16 flags in the same memory and one register bit per 256 entries. A store updates the three levels and finds the first set flag again, block, word and flag, before it is acknowledged: 11 pixel cycles from `list_write` to `list_write_done` against 4 before, far inside the 0.3 us a window has to answer. None of it is reset, as the list is not. The pass between frames and the search in the frame-start pass are gone. A simulation check compares the index at every acknowledge with the first entry of the list not on line 0. It failed as it must ("FAIL defect map line 1 starts from entry 300, the first entry not on line 0 is 299") on a copy that skipped the flag write of entry 299.

## Out of context

| Module | Target | Before | After |
|---|---|---|---|
| `pixel_correction`, seeds 1 to 4 | 167 | 173.8, 147.1, 165.4, 158.8 | 172.2, 160.8, 176.4, 166.8 |
| `sensor_receiver_core`, sensor word clock, seed 1 | 200 | 205.7 | 212.7 |

Pixel correction went from 4,057 to 4,025 LUT4, 2,678 to 2,736 flip-flops and 16 to 17 block RAMs out of context (nextpnr totals). `flow/ooc.sh` fixes seed 1, so seeds 2 to 4 of pixel correction ran with the same nextpnr command and `--seed N` by hand. The worst paths of seeds 2 and 4 are in the line-0 merge queue and the expansion pipeline, not in the new logic.

## Not met, or not run

- Pixel correction alone meets 167 MHz on seeds 1 and 3 only (item 21).
- The receiver core ran out of context on seed 1 only.
- With the default 16-word line gap instead of the 7.63 us line slot, the line-1 case on the RTL of 96240d4 gave 432 to 438 wrong pixels from column 1,502 and one wrong pair near columns 246 to 251; that variant is not a committed case and was not run on ee74383.
- The top-level testbench cannot make one lane slip, so the loss of lock on a slip runs only in `sensor_receiver_tb`.
