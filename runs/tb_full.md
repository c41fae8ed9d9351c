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
