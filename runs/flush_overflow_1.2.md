# Flush and overflow cases on the release 1.2 RTL

The per-region flush of the framer and the overflow mark of the pixel crossing are now in the RTL beside the tests written for them from the specification. The cases that release 1.1 failed were run again on the release 1.2 RTL, and each remaining failure was judged against *Link protocol*, section No link up, *Interface*, section Events, and *Frame buffer and regions*, section Crossing overflow.

## Frame-dropped events at a link domain reset

`unit-packet-path` failed one check, that a link domain reset gives at most one frame-dropped event. The test was at fault. Every stream packet of `packet_path_tb` has the last-packet flag clear, so every region that has sent a packet since the last packet domain reset or flush has a region frame open, and *Interface*, section Events, asks for one event 0x03 for each of them, first in the new epoch in ascending region order. The test now keeps the frame number of the last packet that each region handed over, takes the open set at the framer's flush, and checks that the epoch after the link reset opens with one event per open region at sequences 0 to k-1, detail bytes 1 and the region, the region frame's number in the argument, and a zero flags byte and timestamp. At least two region frames must be open, and no other frame-dropped event may arrive before the later phase that disables every link.

```
- link reset in epoch 2: 8 region frames open, 8 frame-dropped events
packet_path: 1400 frames received, 202 dropped at resets, 15 duplicates removed, 0 errors
```

The same test on the release 1.1 framer and packet path (copies from 0d7e035, built by hand under `build/`):

```
- link reset in epoch 2: 8 region frames open, 1 frame-dropped events
ERROR one frame-dropped event per open region frame (1 for 8)
ERROR event 0 of the flush: sequence 0, detail 00 00, frame 94809aeb, flags 01, want region 0 frame 0671c382
0 passed, 1 failed
```

`make unit-packet-path-one-event` builds the test with a copy of the current framer that sends only the first event owed at a flush, and must see it fail:

```
unit-packet-path-one-event: caught (ERROR one frame-dropped event per open region frame (1 for 8) at 1548669000)
```

## Crossing overflow

`tb_pixel_overflow` closed with 155 passed, 27 failed on the release 1.2 RTL. Three causes were found, all in the case.

`CROSSING_OVERFLOWS` read 0 after the frames of one line one training word apart and after the frame start one word after a frame end, because those streams do not overflow the crossing on this design. The sensor receiver's pixel output starts a line only once 32 entries of it are in the receiver's FIFO, which is 533 ns of lane words. A copy of the testbench with probes on the writer showed a frame start reaching the writer 392 ns to 400 ns after the frame end before it, one training word apart, and 1,440 ns to 1,448 ns apart with the usual frame blanking. The writer's completion took 209 ns to 260 ns, with the two regions of the case and in a run with eight overlapping full-width regions reading 1-line frames (in which the regions skipped frames with event 0x0B, as the load requires). The crossing held at most 10 entries. The completion bound of the specification, about 50 SRAM cycles (333 ns), is also below the gap. The specification gives a frame start during the completion and frames of one line back to back as streams that can overflow the crossing, which the receiver in front of it does not let through, so no stream at the sensor pins can test the overflow.

The case assumed that a frame start code sent inside a line spends a frame number. No document says what the receiver does with one. It reads the code as pixel data, the line then has the wrong length, the frame ends with event 0x0A (bit 1) and the receiver trains again, so the frame whose code was swallowed is lost with no number, and every later frame was compared with the wrong reference. That stimulus was removed with the steps that made it (`cut=L,W` and `frame_starts`).

The two `wait_images` time-outs followed from the wrong numbering.

The case now keeps the two malformed streams with the results that the specification allows (`frame F whole or dropped`), and makes the overflow with a testbench step, `writer_stall`, that forces the writer's beat take low for 3 us from the next frame end it closes. The frame start behind it waits in the crossing while its first line fills it, as a completion that outlasts the frame gap would. This is done once with the successor one training word after the frame end and once after the usual blanking. Each time the frame behind the hold must be dropped with exactly one event 0x03 of the writer and no region image, the frames around it must be complete and equal to the reference, and `CROSSING_OVERFLOWS` must read 1 and then 2, and 0 after an SRAM domain reset. A copy of the writer with no overflow mark (`overflow_mark` tied low) fails the case on both count reads:

```
FAIL: line 51 read 0x3014 tag 59: status 0, data 0x00000000 (expected status set 0x01), expected data 0x00000001
FAIL: line 60 read 0x3014 tag 60: status 0, data 0x00000000 (expected status set 0x01), expected data 0x00000002
191 passed, 2 failed
```

Without the mark the frames are still dropped, one frame start later, when the next frame start cuts them, so at the top level only the count tells the two apart. That the drop comes at the marked beat is checked by the frame store unit test, which drives frames of one line back to back at the writer's input (`crossing overflow done, 4 overflows in 8 frames`) and has three planted overflow faults of its own.

## Short suite and unit tests

| Case or test | Before | After | Fault in |
|---|---|---|---|
| `unit-packet-path` | 0 passed, 1 failed | 1 passed, 0 failed | test |
| `tb_pixel_overflow` | 155 passed, 27 failed | 193 passed, 0 failed | test |
| `tb_flush_regions` | 124 passed, 0 failed | 124 passed, 0 failed | |
| `tb_link_reset_down_link` | 90 passed, 0 failed | 90 passed, 0 failed | |
| `tb_trailer_stream` | 130 passed, 0 failed | 130 passed, 0 failed | |
| `tb_trigger_outage` | known miss | 145 passed, 3 failed, known miss | |

The three flush cases that failed on the release 1.1 framer passed on the release 1.2 RTL unchanged, so they and `tb_pixel_overflow` leave the known misses. `make tb-short TB_RUNS=3 TB_JOBS=4` ran 45 cases in 15 min: 44 passed and `tb_trigger_outage` failed as listed. Line coverage was 91.8% (6,021 of 6,558 lines), with the packet unit at 86.5% and the uplink unit at 87.4%. `tb_pixel_overflow` took 42 s on the short build and 60 s on the coverage build with the machine loaded. `make tb-selftest` reported every planted fault.

`unit-framer`, `unit-distributor`, `unit-link-loss`, `unit-packet-path`, `unit-packet-path-planted`, `unit-link-loss-no-freeze`, `unit-packet-path-one-event` and `unit-framebuffer` passed, the planted ones by catching their fault.

## Not run

`make ci`, the full-size cases, the netlist smoke test and `make faults` were not run. The first row of the crossing overflow table in *Frame buffer and regions* (marked beat while the frame is written) is run at the top level, and the other rows (the marked beat is the frame start, a frame already dropped, no frame open after an SRAM domain reset) only as far as the unit test runs them. The probe copy of the testbench and the release 1.1 framer copy were built by hand and are not make targets.
