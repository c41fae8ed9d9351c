# Checks that could not fail, and the flush and overflow cases

Release 1.1 left four checks that passed whatever the design did. They were made to fail on a bad input, and two top-level cases were written from *Link protocol*, section No link up, *Interface*, section Events, and *Frame buffer and regions*, section Crossing overflow, before the RTL of either change. Every run below is on the release 1.1 RTL, in Verilator, with the testbench of this change.

## Distributor random phase

The random phase drew a new `LINK_CONTROL` mask before every packet. A disabled link restarts its own 22 us holdoff in every cycle, so a link enabled again almost never stayed enabled long enough to rejoin, and only link 0 was up in 498 of 500 passes. The phase now runs 25 groups of 20 packets. Each group first enables every link, waits 27.8 us and sends one packet, with which every ready link joins, then draws a mask with at least two links and waits until `links_up` follows it. The free space of each link is drawn again with probability one half before each packet.

```
random choices: 500 frames of 153 sizes on 8 links, 4.4 links up on average, two or more candidate links in 486 of 500 passes
distributor: 542 frames, 0 errors
```

The test now also requires two or more candidates in at least 250 passes.

## Repeated sequence numbers in the packet path

`packet_path_tb` listed sequence numbers after its duplicate discard, which keys on epoch and sequence number, so a number given to two packets was discarded as a duplicate before the check saw it. The check now runs on arrival: a second copy of an epoch and sequence number must equal the first byte for byte, and otherwise is reported. The 15 replayed copies of the normal run are equal to their originals. `make unit-packet-path-planted` builds the test with a framer copy whose sequence counter does not advance when `packets_sent` is 40.

```
unit-packet-path-planted: caught (ERROR sequence 42 repeated in epoch 0 by a different packet on link 1 at 40756000)
```

## Frozen free pointer of a draining link

`PLANT_NO_FREEZE` lets the packet side keep sampling the free pointer of a draining link. Nothing broke in `unit-link-loss` because every replay there started before the link side of the lost link had flushed, so the sampled value was still the retained one. The flush moves the link side's free pointer to its commit, and a replay that starts after the new value has crossed copies nothing, so packets sent on a cut fiber and still retained are lost. The new phase of `link_loss_tb` holds the grabber's status messages, cuts links 1 and 6, waits 8 us and up to 15 us more for link 6's transmitter to go idle, and lets the next message report both. Link 6 then waits in draining while link 1 is replayed, and its link side flushes meanwhile.

```
links 1 and 6 cut at once: link 6 took 160 words on the cut fiber, transmitter busy at the report, free 336 commit 576
link_loss: 805 frames received, 23 duplicates removed, 8 joins at a boundary, 0 errors
```

With `PLANT_NO_FREEZE` (`make unit-link-loss-no-freeze`):

```
links 1 and 6 cut at once: link 6 took 160 words on the cut fiber, transmitter busy at the report, free 176 commit 576
ERROR frame 130 complete after two links were cut at once
ERROR frame 131 complete after two links were cut at once
```

The existing phases all pass with the plant, so this phase alone catches it. Link 6's transmitter was still busy when the report went out, so the flush came after its last packet ended, within the replay of link 1.

## Missing packets at the grabber

The top-level sequence check excused any packet written within 120 us of the last write of an epoch that a later epoch follows, whatever closed the epoch. It now excuses a packet only where a packet or link domain reset as the master saw it, an oscillator stop, or every transmit fiber dark until `LINKS_UP` fell to 0, began at most 120 us after the packet was written and before the epoch's last write (5 us of slack). A copy of the design whose distributor flushes at any link loss (`flush_all` without its no-link-up terms) closes epochs with no cause in the case, and the check then fails:

```
FAIL: sequence within each epoch: holes 1, 0 packets lost in flushes, ..., epoch 0 jumps from 104 to 105, 104 written at 1323.197778 us, no reset or dark spell of the case explains it
```

That is `tb_link_tx_fault` on the planted copy, built by hand and not a make target. Its other checks failed as well (incomplete frame, unexpected event 0x03, epoch count). The event detail bytes were counted as errors in the grabber model but never checked, and are now a check of their own.

## Short suite

`make tb-short TB_RUNS=3` on a coverage build, and `make tb-selftest`. The three-at-a-time option is new, and the default still starts every case at once.

| Case | Before | After | Cause |
|---|---|---|---|
| 41 other CI cases | pass | pass | every sequence check has 0 holes, so no case depended on the wide excuse |
| `tb_trigger_outage` | known miss | known miss (145 passed, 3 failed) | unchanged, 262 ppm against 250 |
| `tb_link_reset_down_link` | pass | 89 passed, 1 failed | frame 1 of region 0 arrives partly and its frame-dropped event carries no region |
| `tb_trailer_stream` | pass | 128 passed, 2 failed | frames 3 and 5 of region 1 arrive partly with no event naming region 1 |
| `tb_flush_regions` (new) | | 120 passed, 4 failed | one event with zero detail bytes for three open region frames |
| `tb_pixel_overflow` (new) | | 153 passed, 16 failed | `CROSSING_OVERFLOWS` answers ERROR, frame starts inside a line spend no number, and the run timed out at 4 ms before its last results |

Line coverage was 94.6% (5,740 of 6,066 lines), the packet unit 86.3%. `make tb-selftest` reported every planted fault.

The three cases that now fail on the framer all come from the check that a region frame arriving without every line is named by a frame-dropped event of a flush, with its region in byte 3. A region frame whose last packet left the framer in its epoch needs no event, as *Link protocol* states. That exception was added after the suite ran, and the three cases were run again with it, with the same closing lines. Release 1.1 sends one event with zero detail bytes, which names no region. They are listed in `tests/known_misses.txt` and should pass with the framer of known issue 27.

In `tb_flush_regions` the cut came at 1,368.9 us, `LINKS_UP` fell to 0 at 1,372.7 us and every link was back at 1,412.8 us. Regions 0, 1 and 2 of frame 1 arrived partly, region 3 of frame 1 and frames 2 and 3 arrived whole, and the event 0x03 argument 1 came at 1,414.2 us. The flush did not come right after a region closed its frame, so the exact failure of known issue 27 (a closed last packet taken for the whole frame) was not produced; the case fails on the event count alone.

In `tb_pixel_overflow` the eight frames of one line one training word apart and the frame start one word after a frame end all arrived whole, except that region 0 missed one frame with event 0x0B. With no training word between frames the lanes lost their word alignment instead (event 0x0A, bit 2), which is why the gaps are one word. On this RTL no overflow happened, so these stimuli may not overflow the fixed writer either, and `read 0x3014 min=1` would then fail; this was not run on the new writer. The frame start inside line 5 of frame 14 and the burst of six frame starts 8 words apart each raised one event 0x0A (bit 1, line length) and one event 0x03, for frames 14 and 16, and the other start codes spent no frame number. Every later frame was then compared with the wrong reference. The run limit was then raised to 6 ms so that every result of the case is reached, and a run of `build/tb/short/tb_top` alone closed with 154 passed, 28 failed in 84 s, most of it in the two waits that time out. On a design that delivers its frames the case ends well inside the limit, which was not measured.

## Not run

Neither new case ran on the new framer or writer, which were not in this tree. Full-size cases, the netlist smoke test and `make ci` were not run. The planted flush copy of the top level was built by hand and is not in CI.
