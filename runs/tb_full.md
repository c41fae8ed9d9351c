# Full-size simulation

`make tb-full` ran the two full-size cases in Verilator through the real top
level, on the tree of commit e8846e2 with the frame store cuts of 1f83959 in
the working tree. Each case trains the sensor, configures its regions through
uplink messages, and sends 2048 x 2048 frames with the sensor's 64 frames/s
line timing (line slot 7.63 us). Every region image was compared with the
reference model.

| Case | Closing line | Frames complete at | Rate | Link use | Run time |
|---|---|---|---|---|---|
| full_one_region | 73 passed, 0 failed | 25.066 ms, 40.703 ms | 64.0 frames/s | 46.2% | 1,783 s |
| full_eight_regions | 122 passed, 0 failed | 25.070 ms, 40.698 ms | 64.0 frames/s | 46.3% | 1,757 s |

A region reads a frame only once it is complete, so the second frame lands
one frame time after the first. The link use is averaged from the first frame
queued and includes that frame of latency. The worst region layouts of the
rate table and a run with one link down were not run at full size.

## Runs on the current design

`make tb-full` was run again on commit c2015bc, and the case with one link
cut (`tb_full_link_down`, eight tiled regions, link 3 cut for good at line
300 of frame 0) was run on commit 561ee7e with its cut line corrected.

| Case | Commit | Closing line | Frames complete at | Rate from the last two | Link use | Run time |
|---|---|---|---|---|---|---|
| full_one_region | c2015bc | 73 passed, 0 failed | 25.069 ms, 40.700 ms | 64.0 frames/s | 46.2% | about 1,600 s |
| full_eight_regions | c2015bc | 122 passed, 0 failed | 25.070 ms, 40.698 ms | 64.0 frames/s | 46.3% | about 1,600 s |
| full_link_down | 561ee7e | 127 passed, 0 failed | 25.642 ms, 42.043 ms | 61.0 frames/s | 44.8% | 1,317 s |

Link 3 was cut at 22,088.3 us. The grabber reported it unlocked and the
camera took it out of use 4.5 us later, with event 0x04 (cause 1, argument
0x0103) logged at the grabber at 22,182.5 us. The camera replayed 6 packets
and the grabber removed 2 duplicates. Both frames were complete and
no frame was dropped. The rate of 61.0 frames/s is measured from only two
completion times, and the second frame's readout over seven links took about
10.7 ms instead of 9.4 ms. A sustained rate with one link down needs a run
of more frames, which was not made. The first run of this case waited for
line 1000, which none of its regions has, so it never cut the link and its
result was not used.

## Runs on the split frame store and the tracking clock

`make tb-full` ran every full-size case on the design of commit 85cb08f (engine halves per SRAM bank, the SRAM bus turnaround and batching, the trigger tracking clock and the registered crossings). The four new cases and the extended `tb_full_link_down` run four frames each and check the rate over three completion intervals with `expect_rate 64 0.5 3`, at least 63.68 frames/s. The sensor model's line slot of 458 words gives 63.97 frames/s on its own. The machine ran four routes and other simulations beside them.

| Case | Layout and event | Closing line | Completion intervals (ms) | Rate | Link use | Run time |
|---|---|---|---|---|---|---|
| full_one_region | one 2048 x 2048 region, two frames | 74 passed, 0 failed | 15.632 | 64.0 | 46.2% | 1,191 s |
| full_eight_regions | eight tiled regions, two frames | 123 passed, 0 failed | 15.626 | 64.0 | 46.3% | 1,256 s |
| full_sram_worst | seven regions 24 wide at origin 12 modulo 16, one 1,880 wide | 147 passed, 0 failed | 15.638, 15.624, 15.639 | 63.96 | 59.1% | 2,360 s |
| full_link_worst | two regions 1,028 wide and six 4 wide, link 3 cut for good at 17,564.6 us | 150 passed, 0 failed | 15.751, 15.637, 15.626 | 63.81 | 61.8% | 2,450 s |
| full_cord0_cut | eight tiled regions, link 0 and the uplink cut together at 37,729.6 us in frame 1, rejoined at a frame boundary | 153 passed, 0 failed | 16.203, 15.064, 15.626 | 63.98 | 52.3% | 2,267 s |
| full_link_down | eight tiled regions, link 3 cut for good at 22,088.3 us in frame 0 | 146 passed, 1 failed | 16.405, 15.633, 15.629 | 62.94 | 51.3% | 2,293 s |
| full_slow_sensor | eight tiled regions, sensor at 59.3 frames/s, must fail on its rate alone | 80 passed, 1 failed (the rate) | 16.862, 16.862, 16.861 | 59.31 | 48.9% | 2,418 s |

Every region image of every complete frame matched the reference model. In `full_link_worst` the camera took link 3 out of use 93 us after the cut (event 0x04, cause 1), replayed 33 packets and the grabber removed 17 duplicates. In `full_cord0_cut` link 0 went down 90 us after the cut with cause 2 (event 0x04 argument 0x0200) and rejoined 10.1 ms later at a frame boundary (event 0x05). No frame was lost in any case.

`tb_full_link_down` misses its rate. The cut comes in frame 0's readout, so frame 1 is the first frame read entirely over seven links and completes 0.77 ms later than the eight-link timing would give. The two intervals after it are 15.633 and 15.629 ms (64.0 frames/s), so the miss is one step of latency inside the three-interval window, not a lower sustained rate. The case stays as written and is listed as a miss.

Not run here: a full-size case with a single bit error inside a frame, and more than four frames per case.
