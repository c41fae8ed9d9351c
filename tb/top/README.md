# Top-level testbench

The testbench drives `camera_top` at its pins in Verilator with `--timing` and compares what the grabber receives with the reference model. `tb_top.sv` holds the clocks, the pin-level models and the monitors. `scenario.cpp` reads a case file, runs the reference model (`ref/camera_reference.h`) and the grabber, sensor and uplink models of `tb/models` through DPI, and counts the checks. `tb_main.cpp` runs the event loop and writes the coverage data.

## Models at the pins

| Pins | Model |
|---|---|
| `oscillator_25m` | 25 MHz with a settable offset in ppm. The PLL models measure the reference only when they lock, so an offset changed later does not reach the clocks. The oscillator starts only once the case has set its offset, because the PLL models take the period of their first input cycles. Each half period is rounded to 1 ps, so the offset takes effect in steps of 50 ppm. |
| `sensor_clock_p`, `sensor_data_p` | The forwarded clock is 12 times the measured `sensor_reference_clock` and runs only while `sensor_reset_n` is high. Lane data trails each clock edge by 0.4 ns plus a drift that moves between set limits. `SensorEncoder` gives the lane bits, with whole-bit skew per lane. |
| `link_tx_p` | Each lane is sampled 0.83 ns after every edge of the camera's link edge clock, the middle of the bit, and fed to the `Grabber`. A cut fiber delivers zeros. |
| `uplink_rx_p` | `UplinkEncoder` bits at 125 Mb/s with an offset in ppm, a start phase and uniform edge jitter. A cut fiber holds the pin low. |
| `sensor_reference_clock`, `sensor_exposure` | `SensorSampling` locks its own 300 MHz sampling clock to the reference and samples the request on it (see Sensor sampling). |
| `sram_a_*`, `sram_b_*` | 2M x 32 pipelined SRAM with no turnaround cycles (`tb_sram.sv`), which checks the timing at its own pins against the assumed device and I/O figures. |
| `sensor_spi_*` | Answers each transfer with the complement of the word received in the one before, so the first answer is 0xFFFF. |
| `i2c_scl`, `i2c_sda` | Pull-ups and a device that counts bits on rising SCL, acknowledges every byte and reads back 0x5A. It stops the run if the master acknowledges its only read byte, if a start or stop falls inside a byte, or if the read byte on the bus differs from the one driven. |
| `sfp_tx_fault`, `sfp_los_0`, `expander_interrupt_n` | Set by the case. |
| `flash_cs_n`, `flash_d0` to `flash_d3` | The SPI NOR flash model `tb/models/spi_flash.sv` at its short busy times (see Configuration flash and reboot), with SCK taken from the MCLK pin of the USRMCLK cell, `dut.flash_clock_pin.mclk`, which keeps its name in the synthesized netlist. |
| `reboot_n` | The PROGRAMN net with a pull-up, whose every edge is recorded from power-up on. |

The SRAM model takes address, CE# and WE# on rising edge k of its clock pin, write data on edge k+2, and drives read data from edge k+2 with a clock-to-output time of 3.2 ns. The previous word is held 1.5 ns after each edge, and the bus carries the complement of the new word until the clock-to-output time. The device turns its outputs on 1.5 ns after the edge that starts a read slot and off 3.0 ns after the edge that ends it, the earliest and latest that *I/O timing*, section SRAM ports, allows. Every camera output reaches the device 2.0 ns late (1.5 ns from I/O register to pad and 0.5 ns of flight), the forwarded clock and the DQ drive enable included, and the read data reaches the camera 0.5 ns late. The drive enables of the 32 DQ cells are taken from inside the camera, because a two-state simulation cannot see a contention on the bus: from `dut.sram_a_dq_oe` in RTL, and from the tristate input of each DQ pad cell in the synthesized netlist (`tb/netlist/pad_probes.py`). The first pin to turn on and the last to turn off count for contention, and the last to turn on and the first to turn off for the write data.

Since the clock is delayed as much as the other outputs, the model widens every window by the spread that the assumed figures allow between two I/O cells of the port. That is 0.5 ns of I/O register or tristate control delay (1.0 ns to 1.5 ns), 0.1 ns of flight mismatch and 0.1 ns of clock network skew, 0.7 ns in all. Each figure is a parameter of `tb_sram`.

| Check at the device pins | Fails when |
|---|---|
| setup | address (in an access), CE#, WE# or write data changes less than 1.4 ns plus the spread before the edge that takes it |
| hold | one of them changes less than 0.4 ns plus the spread after that edge |
| camera turn-on | the drive enable rises while the device drives, or less than the spread after the device may have released the bus |
| device turn-on | the device turns on while the drive enable is high, or less than the spread after it fell |
| write data driven | the enable is low at an edge that takes write data, rose less than the setup time plus the spread before it, or falls less than the hold time plus the spread after it |
| enable only for writes | the enable is high at an edge that takes no write data |
| idle cycle | an access follows an access in the other direction at the next edge |
| stopped clock | CE# is low while the clock has stopped |

The testbench also reports both sides driving at the camera pins. Unknown address or control bits can be seen only in a four-state simulator.

## Sensor sampling

The sensor model in `tb/models/sensor_sampling.cpp` stands for the sensor's own PLL, which makes its 300 MHz sampling clock from the 25 MHz reference at its pin. It is separate from the forwarded clock model above and does not change the lane data. Every figure of it is an assumption about the sensor and the board, not a datasheet value. The defaults follow *Uplink, time base and trigger*, sections Sensor reference and Latency budget, and a case can set them.

| Figure | Default | Step |
|---|---|---|
| sampling edges per reference period | 12 | |
| first sampling edge after the reference rising edge at the sensor pin | 0 ns | `sensor_model` |
| reference-to-sampling variation, drawn once per run from the seed | up to ±0.5 ns | `sensor_model` |
| board delay of the reference and of the request | 0 ns each | `sensor_model` |
| largest change of one reference period against the tracked period | 0.3 ns | `sensor_reference` |
| largest offset from 25 MHz, averaged over a window | 250 ppm over 20 us | `sensor_reference` |
| loop gain per reference period (phase, and its square over four for the period) | 0.25 | |

The model acquires the reference after 100 periods within 1% of 40 ns and then follows it with a critically damped second-order loop, so a step of the reference reaches the sampling edges within a few periods. Which of the twelve edges the loop aligns with the reference is drawn from the seed, but it does not move the 300 MHz grid, so only the drawn variation moves the sampling edges between runs. A reference that changes by more than the step limit in one period, or whose average over the window strays beyond the ppm limit, is taken as a lost sensor clock. The model then acquires the reference again, and every loss fails the case, except while `sensor_reset_n` is low and after `oscillator_stop` until the model has locked again. The window limit is how the model reads the sensor figure of 0.25 ns steps at up to 250 ppm on average. A walk of one step every 10 us adds 25 ppm, and a faster walk, or a pull-in copied to the reference, shows as a loss once the total passes 250 ppm. The walk's own rate against the symbol grid is checked by `expect_reference_walk`.

For each exposure request the model finds the first sampling edge at or after the request edge at the sensor pin, which is the edge that sees it high, and the margin, the distance of the request edge from the nearest sampling edge. A request that falls before that edge is not sampled. The latency is taken from the nominal time of the first bit of the trigger symbol at the uplink pin, as the encoder sends it without jitter, to that sampling edge. Each request belongs to the oldest trigger symbol without a request that was sent in the 6 us before it rose, because the encoder can send a trigger held behind a message right after an earlier one, so the triggers of a case are kept more than 6 us apart. Each trigger finds its events 0x02 by the trigger count in their argument, which counts the trigger symbols sent while the uplink was not dark. Flags bit 1 of that event is the not-aligned flag.

The testbench also measures the phase of every reference rising edge against the nominal symbol boundaries at the uplink pin, modulo 40 ns, because a symbol spans two reference periods. An aligned reference keeps this phase, while a reference that runs free drifts against it. The phase is steady when its spread over a window stays within 1.1 ns, because the tracking edge may lie up to 0.5 ns either side of the mean bit edge. The walk has ended when the phase stays within 0.75 ns of its mean over the last microsecond.

The trigger cases set `TRIGGER_DELAY` to 10 reference periods, so a request rises 71 tracking cycles (568 ns) after its trigger symbol, and they keep the residue of 1 unless they sweep it. Most of them shorten the walk interval to 312 cycles (2.5 us) in `TRACKING_CONTROL` before the first alignment, which keeps the walk at 100 ppm with the grabber at its nominal rate. The outage and late grabber cases walk at the default interval.

| Case | What it does |
|---|---|
| `tb_trigger_restart_1` to `_4` | one start of the camera each, with oscillator offsets of -200, 200, 100 and -50 ppm, uplink offsets up to 30 ppm, different uplink phases and seeds, 0.3 ns of uplink jitter and 16 triggers |
| `tb_trigger_resets` | 28 triggers around a reset of the tracking and pixel domains and of every other domain alone in mid-frame, a trigger right behind each reset write, 150 ppm and 0.3 ns of jitter |
| `tb_trigger_hold` | 40 triggers over 1 ms against a 200 ppm oscillator offset, with `TRACKING_STATUS` read between them |
| `tb_trigger_outage` | the uplink fiber dark for 700 us in mid-stream at 200 ppm, 30 frames of 8 lines, triggers every 20 us through the walk and then 8 more |
| `tb_trigger_late_grabber` | the uplink held low for the first 300 us, the sensor released and triggers sent every 20 us as soon as the uplink starts |
| `tb_trigger_residues` | every residue set in turn by the override against a sensor with its nominal figures, the refused settings, and the default restored |

The uplink domain reset that `power_up` or a lost uplink PLL lock causes cannot be asked for on its own. It comes only with an oscillator stop, which also stops the pixel PLL and with it the reference, so each restart case stands for it.

## Link loss

The grabber model reports its block lock in a link status message every 5 us. A link that lost block lock or lost a frame since the previous message (*Link protocol*, section Detection) is reported unlocked in the next one, even when it has locked again, so every loss is held for at least one message. While the uplink is cut the messages are still sent and are lost on the fiber. A cut transmit fiber feeds zeros to the grabber, which loses block lock after 16 bad sync headers (1.8 us). A cut uplink holds the pin low, which costs the camera its symbol lock within three symbol times.

The testbench watches four groups of signals inside the packet path.

| Monitor | Signals | Use |
|---|---|---|
| framer output | `packets.frame_valid`, `frame_ready`, `frame_start`, `frame_data` | header of every packet taken by the distributor, the time each frame opens, the `at frame` trigger |
| link buffer writes | `packets.buffer_write`, `buffer_entry` | header of every packet written into each link, replayed copies (a second write of one epoch and sequence number), the `when link` trigger, the first packet on a link after its loss |
| link buffer occupancy | `packets.lane[k].buffer.write_pointer`, `free_pointer`, `write_accept` | a word accepted while the packet side counts 1,024 retained words overwrites one |
| links in use | `packets.links_up` | the time each link goes down and comes back |

A monitor compares against the packet side's copy of the free pointer, which is never ahead of the link side's, so an overwrite is reported only when one really occurs.

## Case files

Cases are in `tests/cases/tb_*.txt`, one step a line, `#` to the end of a line is a comment. Numbers are decimal or `0x` hexadecimal. Steps run in order, and a waiting step holds the ones after it.

| Step | Action |
|---|---|
| `seed N`, `timeout_us T` | random seed for pixels and jitter, run limit in simulated time |
| `line_blanking W`, `frame_blanking W` | training words after each line and after each frame (194 gives the 7.63 us line slot of 64 frames/s) |
| `sensor_skew S0 .. S7` | skew of each lane in bits |
| `oscillator_ppm P` | oscillator offset, used from the start |
| `uplink_ppm P`, `uplink_jitter NS` | uplink offset and peak edge jitter |
| `sensor_drift RATE LIMIT` | drift of the sensor data against its clock in ps per us, up to LIMIT ns either way |
| `sfp FAULTS LOS` | `sfp_tx_fault` bits and `sfp_los_0` |
| `start` | waits for block lock on all links, reads `ID`, releases the sensor reset and waits for training |
| `wait_trained [T]` | polls `SENSOR_STATUS` until the receiver is trained, and fails after T us (3000 by default) |
| `write ADDR DATA [STATUS]` | register write, with the status expected (`ok` by default, `error`, `in_reset`, `timeout`, `bad_window`, `failed` for in_reset or timeout, `any`) |
| `read ADDR [DATA] [mask=M] [min=N] [STATUS]` | register read, data compared under the mask when given, and at least N with `min`; `area` stands for the enabled area of the model |
| `region R X Y W H E` | writes the five registers of region R; each write is expected to be refused exactly when the reference model refuses it |
| `read_region R` | reads the five registers back and compares them with the model |
| `column C OFFSET`, `defect LINE COLUMN` | writes a column offset, or the next defect entry |
| `frame H [COUNT] [lossy] [bad_line] [gap=W] [no_end]` | queues sensor frames of H lines; `lossy` frames may be cut, `bad_line` drops the last pixel word of line 1, `gap=W` sends W training words after the frame end instead of the frame blanking, and `no_end` leaves out the frame end code, so the next frame starts in the next line slot |
| `pixels V`, `pixels random [LOW HIGH]` | every pixel of the frames queued from then on holds V, or a random value from LOW to HIGH (0 to 1023, the default) |
| `pixel_words FIRST LAST V`, `pixel_words off` | every lane of every line of the frames queued from then on holds V at pixel words FIRST to LAST |
| `pixel_syncs one\|every COUNT [word=W] [code=C]`, `pixel_syncs off` | every line of the frames queued from then on holds COUNT sync sequences formed by pixel words in one lane drawn for the line (`one`) or in each lane (`every`). Each is 0x3FF, 0x000, 0x000 and code C, or a code drawn from the four sync codes, starting 1 to 9 bits into its first word, drawn for each sequence, and the other bits of its five words are 0. It starts at word W, which needs a COUNT of 1, or at a drawn word in its own of COUNT equal parts of the line. |
| `pixel_sync_pairs LOW HIGH FILL`, `pixel_sync_pairs off` | every lane of every line of the frames queued from then on holds a line start formed by pixel words at word J, drawn from LOW to HIGH, and the next line holds its line end exactly 260 words later. Both start at one offset of 1 to 9 bits, drawn for each line and lane, and the other bits of their five words are 0. With a line blanking of L and a frame blanking of F words, the line end is at word J - 4 - L, or J - 8 - F in line 0 of the next frame, and words J + 1 - L to J - 1 hold FILL. A later step with the same range keeps J. A frame queued while the sensor sends nothing has no line end in line 0. These words take the place of `pixel_words` and `pixel_syncs`. |
| `lane_words LINE LANE WORD V ...` | the next frame queued holds the values in lane LANE from pixel word WORD of LINE (pixel word j of lane k is pixel 8j + k), and `pixel_syncs` leaves that line alone |
| `poll_trained T` | reads `SENSOR_STATUS` every 20 us for T us while the frames queued before it stream, and expects bit 0 set in every answer |
| `writer_stall NS` | holds the frame writer's beat take (`store.writer.beat_take`) low for NS from the next frame end that the writer closes (see Malformed sensor streams); refused on the netlist |
| `wait_us T`, `wait_lines N` | waits in simulated time, or for N more sensor lines |
| `wait_images [T]`, `wait_idle [T]` | waits up to T us until the sensor is idle, every access is answered and every image expected is delivered |
| `wait_acks [T]` | waits until every access is answered |
| `reset DOMAIN` | `DOMAIN_RESET` write for `sensor`, `pixel`, `sram`, `packet` or `link`, followed at once by two reads of that window |
| `sensor_clock stop`, `sensor_clock run` | stops or restarts the forwarded clock; the sensor loses what it had queued |
| `oscillator_stop T` | stops the oscillator for T us, which takes every PLL out of lock |
| `error_response ADDR T` | a read that must end with IN_RESET or TIMEOUT within T us |
| `bad_crc`, `code_error [N]`, `trigger [DELAY]` | uplink register write with a wrong CRC-8, invalid symbols in place of the next idle commas (so no message is discarded for them), trigger symbol |
| `expect_event CODE MIN [MAX] [arg=A] [mask=M] [first]` | count of events of that code since the start, only those whose argument equals A under the mask when `arg` is given, and only those with sequence number 0 when `first` is given |
| `expect_trigger_spread NS` | spread of the trigger-to-exposure latency at the pins |
| `expect_rate F [TOL] [N]` | at the end of the run, at least N (3) completion intervals of frames whose every region image matched, and a rate over the whole span of at least F less TOL percent (0.5) |
| `expect_event ... aligned`, `not_aligned` | counts only events whose flags bit 1 is clear, or set |
| `expect_spi WORD`, `expect_i2c` | a word seen by the SPI responder, bytes seen by the I2C devices |
| `sram_image_check` | compares the SRAM words with the reference word image when the first image of each frame arrives |
| `corrupt_reference`, `corrupt_link LINK`, `buffer_capacity N`, `uncounted_replays` | planted faults for the self-tests |
| `verbose` | prints every check and acknowledge, and every packet written into a link buffer |

The trigger cases `tb_trigger_*.txt` use these steps as well.

| Step | Action |
|---|---|
| `uplink_phase NS` | start of the uplink bit grid, added to 200 ns |
| `uplink_start_us T` | holds the uplink pin low for the first T us, as a grabber that starts after the camera; `start` waits for it |
| `sensor_model OFFSET VARIATION REFERENCE REQUEST` | sampling edge after the reference edge, its variation, and the two board delays, in ns |
| `sensor_reference STEP WINDOW PPM` | step limit in ns, and the ppm limit over a window in us |
| `reset tracking` | `DOMAIN_RESET` write of bit 6, with no probe because the tracking domain has no register window |
| `triggers N INTERVAL` | N trigger symbols, INTERVAL us apart, the first at once |
| `latency_group NAME` | labels the triggers sent from now on, until a `latency_group` with no name |
| `wait_aligned WINDOW [T]` | waits until the reference phase is steady over WINDOW us, and fails after T us (3000 by default) |
| `reference_phase` | marks the reference phase now |
| `expect_reference_phase NS` | the reference phase is within NS of the mark |
| `expect_reference_walk [NS] [INTERVAL]` | since the uplink last returned, the reference moved at least NS, settled within 0.75 ns of its phase now at least 20 us ago, never changed by more than the step limit in one period, and the sensor kept its clock. From 60 us after the uplink returned, when symbol lock (up to 35 us in these cases) and the pull-in (under 10 us) are over, it moved against the symbol grid in any 50 us by no more than one 0.25 ns step per walk interval (10 us by default) and 1 ns of dither. |
| `expect_alignment_flags [N]` | every trigger sent while the reference was more than 1 ns from its final phase has the not-aligned flag, every trigger sent 20 us after it settled has not, every sampled trigger has its event, and at least N (1 by default) were flagged |
| `expect_latency_spread NS [group=G]` | spread of the latency at the sampling edge below NS, over the sampled triggers of the group that are not flagged, with none left unsampled |
| `expect_sampling_margin NS [group=G]` | the smallest margin of the same triggers is at least NS |
| `report_latency [group=G]` | prints the same figures without a check |
| `expect_sensor_clock` | the sensor model has not lost its clock so far |
| `finish` | waits for open accesses and runs the closing checks |

The link loss cases use the steps of *Link protocol*, section Test cases, as written there. A line `at ...: ACTION`, `when ...: ACTION` or `after ...: ACTION` is a waiting step followed by an action step. The translations `tb_link_*.txt` of the cases `link_*.txt` add a bring-up, the frame size, the closing wait and the link events, and keep every line of the original.

| Step | Action |
|---|---|
| `frame_lines H`, `frames N` | sets the height of the default frame, queues N such frames |
| `lossy_frame F` | frame F may be cut without an event (a packet domain reset drops the frame in flight) |
| `lossy_frame F [LAST]` | frames F to LAST may be cut without an event |
| `at frame F line L:` | waits until the framer offers the first packet of line L of frame F |
| `at frame F trailer:` | waits until the framer offers the first trailer of frame F |
| `when link K takes a packet:` | waits until a packet starts to be written into link K, and acts in that cycle |
| `when link K takes a trailer:` | waits until the header of a trailer is written into link K, and acts in that cycle, while the trailer is still being written |
| `when a link takes a trailer:` | the same for the first link other than link 0, which `cut that link` and `mend that link` then name |
| `after T us:` | waits T us after the step before |
| `cut link K`, `mend link K` | darkens or restores the transmit fiber of link K |
| `cut every link`, `mend every link` | the same for all eight transmit fibers at once |
| `cut link 0 and uplink`, `mend link 0 and uplink` | the duplex cord of link 0 |
| `cut uplink`, `mend uplink` | the receive fiber of link 0 alone |
| `tx fault link K [T]`, `clear tx fault link K` | the transmitter of link K stops at once and its TX_FAULT input rises T us later (100 by default, the module's bound) |
| `los V` | drives `sfp_los_0` |
| `bit error link K [BIT]` | flips one bit of the first data block of the next frame that link K sends (see Decimation and trailers) |
| `reset link domain`, `reset packet domain` | `DOMAIN_RESET` write with no probes behind it, whose acknowledge may be lost |
| `hold status`, `release status` | stops or resumes the grabber's link status messages |
| `expect: RESULT` | one of the results below |

| Result | Passes when |
|---|---|
| `frame F complete` | every region image of frame F is delivered complete and equal to the reference |
| `frame F dropped` | some region image of frame F is missing or incomplete and exactly one frame-dropped event names F |
| `frame F dropped regions R ...` | each listed region frame of F is missing or incomplete and named by exactly one frame-dropped event of a flush (argument F, byte 2 set to 1, byte 3 the region), no other region of F is named, no packet of a dropped region frame arrives in the epoch of its event or later, and the events of that flush are the first packets of their epoch, from sequence 0 in ascending region order |
| `frame F dropped by the writer` | no region image of F arrived, and exactly one event 0x03 with zero detail bytes names F |
| `frame F whole or dropped` | every region image of F matches, or no image of F arrived and exactly one event 0x03 of the writer (detail bytes 0) names F |
| `region R frame F complete` | the image of region R frame F matches |
| `no duplicate delivered` | the grabber removed no more duplicates than packets were replayed, and delivered each epoch and sequence number once |
| `link K down within T us` | `LINKS_UP` bit K clears within T us of the step before, checked at once |
| `link K joins at frame F` | the first stream packet or trailer written into link K after its loss belongs to frame F |
| `trailer replayed` | at least one trailer was written into the link buffers twice, and each delivered trailer has its own epoch and sequence number |
| `epoch E` | the last epoch delivered is E, and its first packet has sequence 0 and the epoch start flag |
| `no word overwritten` | the occupancy monitor saw no write over a retained word |

The frame size of each translation is chosen so that a relocked link becomes ready inside the frame before the one it is expected to join. A mended link needs 64 good blocks (7 us) for block lock and then the next status message before it is ready, and a link lost with the uplink waits for symbol lock too. `tb_link_uplink_only` uses 12-line frames, `tb_link_second_loss` 32 lines, and the others 24. `tb_link_choice_bypass` leaves a single link of 72.7 MB/s for 61 KB frames, so its frames are 1.2 ms apart.

## Decimation and trailers

The reference model cuts each region frame as *Decimation and exposure trailer* states: the lines sent (the height, or fewer below a shorter frame), every Nth pixel from the origin, packets cut at 1,024 sensor pixels with payloads of `b / N` bytes, and, when the region frame started with trailers on and sent at least 7 lines, a trailer of packet type 4 that takes the last-packet flag. The grabber model accepts the trailer, closes the region frame with it, removes a replayed trailer as a duplicate like any packet, and reports a trailer that follows a region frame already closed by a line packet.

The exposure fields come from the testbench's own triggers. Each request at `sensor_exposure` is tied to its trigger symbol, whose trigger count, event 0x01 timestamp and flags give the exposure number, request time and flags, and whose width is `EXPOSURE_WIDTH` as written. The sensor's frame starts are taken from the lane encoder when lane 0 sends a frame start code. The pairing model of the reference (`ExposurePairing`) then runs over requests and frame starts twice, with the youngest and the oldest ages that the stamps allow. A request is stamped when its event forms, taken as 0.1 us before to 0.3 us after the pin, and a frame start when its report arrives, 0 to 2.5 us after the start code, which covers the 2.2 us that the specification allows. A trailer must match the record of one of the two runs. It must carry the record-lost flag when a frame 16k later started at least 3 us before the framer took the trailer, and may carry it when that frame started at most 3 us before, or when an SRAM domain reset or an oscillator stop came within 3 us of its own frame start.

### Sensor in trigger mode

`sensor_trigger LINES [DELAY]` makes the sensor start a frame of LINES lines DELAY us (10 by default) after each request ends, which lies inside the reset `READOUT_WINDOW` of 25 us. A frame whose time comes while the sensor is still sending is queued behind it. `sensor_trigger off` returns to frames queued by the case. In trigger mode `wait_images` and `wait_idle` also wait until every trigger sent has ended its request, or could no longer make one, and its frame is queued.

| Step | Action |
|---|---|
| `factor R N` | writes `REGION_FACTOR` R, expected to be refused exactly when the model refuses it |
| `read_factor R` | reads `REGION_FACTOR` R and compares it with the model |
| `sensor_trigger LINES [DELAY]`, `sensor_trigger off` | the sensor in trigger mode, or free-running |
| `time_of_day VALUE` | a time message, then a time marker once the message has left the encoder |
| `wait_frame_start F [LINES]` | waits until frame F has started at the sensor and LINES line slots have passed |
| `read_stale` | reads `EXPOSURE_STALE` and compares it with the pairing model, unless the two runs disagree |
| `expect_trailer F R OUTCOME [N]` | at the end of the run, the trailer of region R frame F has an exposure record (with exposure number N when given), `no_exposure`, `lost`, or is `none` |
| `expect_rate F [TOL] [N] frames=A-B` | the rate check over frames A to B only |

Writes of `TRAILER_CONTROL`, `REGION_FACTOR`, `READOUT_WINDOW`, `DELAY_CORRECTION`, `EXPOSURE_WIDTH`, `TRIGGER_DELAY` and `TRACKING_CONTROL` that expect OK update the testbench's copy of the settings. A frame takes the region settings and the trailer enable held when it is queued, so a case changes them only between frames.

| Check | Passes when |
|---|---|
| region image | the image equals the decimated reference, and every line packet has `b / N` payload bytes |
| trailer and last-packet flag | a region frame of 7 lines or more with trailers on ends with exactly one trailer that has the flag and no line packet with it, and any other ends with the flag on a line packet and no trailer. The trailer's layout, frame number and region fields are those of the reference. |
| trailer after its last line | an incomplete image of a frame that was cut carries a trailer only when all its lines arrived, with the region fields of the whole region frame |
| trailer record | the exposure fields and flags equal the pairing model's record, or record lost as stated above |
| event 0x01 timestamps | with time messages in the case, each request time is the time message value plus `DELAY_CORRECTION` at its marker, plus 8 ns for each uplink bit from the marker to the trigger and for each bit of the request latency, within 4 ns, and its synchronized flag is set exactly while such a time set holds with no uplink loss since. Triggers within 2 us of a marker or an uplink loss are not judged. |

When every link goes down, the packets still unsent in the link buffers are lost while other links may have sent later ones. The sequence check therefore excuses a missing packet of an epoch that a later epoch follows only where a flush that the case caused explains it: a packet or link domain reset as the master saw it, an oscillator stop, or every transmit fiber dark (`cut every link`, or each link cut or faulted) until `LINKS_UP` fell to 0. The packet must have been written into a link buffer no more than 120 us, the longest queue of a link buffer, before that cause began, and no later than its end, and the cause must begin before the last packet of the epoch was written, or within 5 us after it. Any other hole fails the check with the time the packet was written. A dark spell that ends with no link up also counts one more epoch.

| Case | What it covers |
|---|---|
| `tb_decimation_factors` | factors 1, 2, 4 and 8, each with eight regions at origins 0 to 28 modulo 32, widths of 4N, 1,024 + 4N, exactly 1,024, and the widest multiple of 4N that fits the line, the factor raised between frames |
| `tb_decimation_refusals` | factors other than 1, 2, 4 and 8 and with other bits set, a factor that the width does not allow and a width that the factor does not allow, each refused with the register kept, a region of 7 lines and one of 6 below a shorter frame's end, a region below the frame, the factor lowered and raised and trailers switched between frames |
| `tb_trailer_triggers` | six triggers 75 us apart with the sensor in trigger mode, a 6-line region with no trailer, then free-running frames with no exposure record |
| `tb_trailer_pairing` | a request with no frame, two requests in one window with the reset window and with a window of 100 us, five requests of which the fifth discards the oldest, a frame that starts while its request is high, a frame that the writer drops, `READOUT_WINDOW` refusing 0, `EXPOSURE_STALE` after each |
| `tb_trailer_resets` | a tracking domain reset with a request pending and one with an entry pending, sensor, pixel and SRAM domain resets in mid-frame with the probes behind them |
| `tb_trailer_stream` | packet and link domain resets in mid-frame, and no link up with the last line and the trailers of a frame in flight |
| `tb_trailer_links` | the uplink dark from 3 us after a request until after its trailer, a link that joins right after the trailers of a frame, a link cut as it takes a trailer |
| `tb_trailer_pause` | `PACKET_CONTROL` cleared while 19 frames start, so the region frame that waited has the record-lost flag |
| `tb_trailer_time` | time messages between requests and their frame starts, forwards by 1.7 x 10^18 ns and backwards by one second, with corrections of 9 us and -3 us |
| `tb_trailer_short_frames` | 24 frames of 7 lines and 24 of 6 lines back to back in 7.63 us line slots, with the heaviest layout of *Rates and buffers*, section Link load, and link 3 down, every frame complete, no region frame skipped, the rate of each run from its third frame within 2% |
| `tb_trailer_uplink_reset` | an oscillator stop of 20 us with an entry pending and `EXPOSURE_STALE` at 1, after which the count is 0 and the next frame has no exposure record |
| `tb_link_bit_error` | one bit error in a frame's payload on link 5 and one in a sync header on link 0, each link reported, replayed and rejoining at the next frame, and no frame lost |
| `tb_full_trailer_regions` (full size) | eight regions with factors 1, 2, 4 and 8, trailers on, the sensor in trigger mode with triggers 15.645 ms apart, four frames at 63.9 frames/s |
| `tb_full_trailer_link_worst` (full size) | the heaviest link layout with trailers on and link 3 cut in the first frame |

The uplink domain reset cannot be asked for on its own (see Sensor sampling), so `tb_trailer_uplink_reset` takes it with an oscillator stop, which resets every other domain as well. The testbench then expects one epoch more, or two, because the packet and link domains leave their resets apart, and accepts block errors on every link.

`tb_link_bit_error` follows *Link protocol*, section Detection. The step `bit error link K [BIT]` flips bit BIT (34 by default, a payload bit, and 0 for the sync header) of the first data block of the next frame that link K sends, and the packets check of that link then accepts one bad FCS.

## Flushes with several regions

`tb_flush_regions` runs four regions whose lines interleave at the framer, since every engine starts on a frame as soon as it is complete: regions 0 and 2 of 24 lines, region 1 of 20 lines and region 3 of 2 lines. When the framer offers line 10 of frame 1, long after region 3 has ended its frame, every transmit fiber is cut, and 30 us later every fiber is mended. The grabber reports every link unlocked, the distributor runs out of links and flushes, and the first link back joins at once. Regions 0, 1 and 2 of frame 1 must be dropped, each with its own frame-dropped event of the flush, those events must open epoch 1 in region order, no later packet of those region frames may arrive, region 3 of frame 1 must arrive whole, and frames 2 and 3 must be complete. The events follow *Interface*, section Events, which gives byte 2 of a flush's event 0x03 the value 1 and byte 3 the region.

## Correction settings and region skips

These cases follow *Interface*, section Where requests meet, and *Frame buffer and regions*, section Buffer ownership. A correction setting written between frames applies to the next frame however soon that frame starts. A defect table written during a frame may reach that frame from any line on, so its image must match the old table up to some line and the new table from that line on. The testbench takes a frame as reachable by a table write when it had not ended at the sensor lanes as the write was sent.

Event 0x0B names the region but not the frame, so a skip is judged by its time. The timestamp of the event (arrival in the uplink domain) is placed in simulated time through the last time message and its marker, and must lie between the frame end of the frame that superseded the skipped one at the sensor lanes and a set time after it. The frame end is counted from the frame start on lane 0 at 16.67 ns a word. `tb_region_skip` allows 5 us, in which the frame end must pass the receiver, the pixel crossing and the correction pipeline, complete the frame in the writer, and the event must cross into the uplink domain. The case sends one trigger, whose event 0x01 is checked on the same time base.

| Step | Action |
|---|---|
| `frame_after_ack T H` | waits until every access is answered, then queues a frame of H lines T us after the last acknowledge reached the grabber (to 0.1 us), and fails when the sensor is still sending |
| `defect_at INDEX LINE COLUMN` | writes `DEFECT_ADDRESS` and `DEFECT_DATA` for one entry and expects OK, and the frames that have not ended at the lanes may take the new entry from any line on |
| `defect_run LINE COLUMN COUNT [RUN PERIOD] [at=INDEX]` | appends COUNT entries on LINE from COLUMN, RUN adjacent columns out of every PERIOD (1 and 1 by default), with one `DEFECT_ADDRESS` write and then one `DEFECT_DATA` write for each entry, eight accesses open at a time, and is refused while the sensor sends; `at=INDEX` writes them from entry INDEX on, and `at=next` from where the last `defect_run` left `DEFECT_ADDRESS`, with no address write. A frame queued while `DEFECT_COUNT` covers an entry that was never written fails. |
| `expect_event_after F CODE T [arg=A] [mask=M]` | an event CODE, with argument A under M when given, is stamped from the frame end of frame F at the lanes to T us after it, and needs a `time_of_day` before |
| `expect_region_frames R` | the frames with lines for region R that have no matching image and were not dropped by the writer (event 0x03 naming them) are as many as the events 0x0B of region R |

| Case | What it covers |
|---|---|
| `tb_correction_enable` | a defect at line 0, column 108, one region 16 pixels wide at column 100, and `CORRECTION_CONTROL` written 1 and 0 in turn between 2-line frames, each frame started 0, 0.5, 1, 2, 4 or 8 us after the acknowledge of the write |
| `tb_defect_table` | with defect correction on, entry 1 written as line 1, column 210 with `DEFECT_COUNT` 2 between frames, so the next frame uses both entries, then entry 1 moved to line 5, column 150 while line 3 of an 8-line frame streams |
| `tb_defect_after_ack` | 1,536 entries on line 0 at columns 4g, 4g + 1 and 4g + 2 (g from 0 to 511) with `DEFECT_COUNT` 1536, one region 2048 pixels wide and 1 line high at line 0, and entry 302 moved between columns 403 and 402 before each 2-line frame, which starts 0, 0.5, 1, 2, 4 or 8 us after the acknowledge of the `DEFECT_DATA` write |
| `tb_defect_count_after_ack` | the same table and region with `DEFECT_COUNT` raised from 12 to 1536 and lowered again before each 2-line frame, which starts 0, 0.5 or 1 us after the acknowledge of the count |
| `tb_defect_line_one_after_ack` | 1,939 entries of line 1 (columns 0 to 1,499, then four of every five columns), one region 2048 x 2 at line 0 and 2-line frames in 7.63 us line slots; `DEFECT_COUNT` raised to 3987, the line 1 entries written again from entry 2,048, line 0 columns 1 to 2,047 from entry 1 and column 0 at entry 0, and a frame at once; then entry 0 written as line 1, column 0 and back to line 0, column 0 before each frame, which starts 0, 0.5, 1, 2, 4 or 8 us after the acknowledge |
| `tb_region_skip` | region 0 at line 2, 2048 x 2046, busy with a 30-line frame while a 4-line and a 3-line frame complete, then training words only, and again with a 2-line last frame that ends above the region. The region must miss each 4-line frame with one event 0x0B within 5 us of the end of the frame after it. |

The acknowledge is the only sign the grabber has that a write has landed, so `tb_defect_after_ack` and `tb_defect_count_after_ack` expect the whole new table, or the new count, in every frame that starts after it, on line 0 as on any other line. Their 1,536 entries on line 0 make the scan of line 0 that follows each write long, about 6 us at 12 + n/2 pixel cycles.

## Malformed sensor streams

`tb_pixel_overflow` follows *Frame buffer and regions*, section Crossing overflow. It first sends eight frames of one line, each one training word after the frame end of the one before, and then an 8-line frame whose successor starts one training word after its frame end. Without any training word between frames the lanes lose their word alignment (event 0x0A, bit 2), which is a different fault, so the gaps are one word. Each frame of these two parts must arrive whole, or not at all with exactly one event 0x03 of the writer naming it (`frame F whole or dropped`), and a region may miss such a frame only with event 0x0B. The frames that follow with the usual gaps must be complete.

These streams do not overflow the crossing on this design. The sensor receiver starts a line at its pixel output when 32 entries of it are in its FIFO, 533 ns of lane words, or earlier only when a frame end waits behind them, so a frame start reaches the writer 392 ns to 400 ns after the frame end before it, one training word apart, while the writer's completion took 209 ns to 260 ns (`runs/flush_overflow_1.2.md`). A frame start code inside a line is taken as pixel data, and the line's wrong length then ends the frame and retrains the receiver, which the specification does not describe, so the case sends none.

The overflow itself is produced by `writer_stall`, which stands for a completion that outlasts the frame gap. The writer is held for 3 us from the frame end of frame 14, whose successor starts one training word later, and again from the frame end of frame 18, whose successor follows after the usual frame blanking (1.44 us at the pixel side). The frame start behind each hold waits in the crossing while its first line fills it. Frames 15 and 19 must then be dropped by the writer with one event 0x03 each, the frames around them must be complete, and `CROSSING_OVERFLOWS` (0x3014) must read 0 at the start, 1 and 2 after the holds and 0 after an SRAM domain reset.

## Training while the sensor streams

`stream LINES` queues a frame of LINES lines whenever less than one frame is left at the sensor, so the sensor sends frames back to back at the case's line and frame blanking while the steps after it run. With 194 training words for both, every line takes its 7.63 us slot. The camera numbers only the frames whose start its trained receiver passes on, so `stream untrained` is placed right before the step that takes the receiver out of training. The frame at the sensor must then have at least 2 us of its lines left, and it must be dropped by the writer with one event 0x03 naming it, which is checked at the end. The frames not yet started wait for their numbers, and the log shows them from 1,000,000 up. The first of them to deliver an image is found by its pixels and must carry the number after the last one used. The frames queued after it take the numbers that follow and must all arrive, while those before it were never seen by the receiver and are not expected. Frames are queued only by the stream while its frames wait for their numbers. Frames queued after `pixels V` all match one another, so among the waiting frames that match, the last one to end at the lanes before the image arrived is taken. That holds because a region of these cases arrives well within one frame time.

| Step | Action |
|---|---|
| `stream LINES`, `stream off` | starts the stream of LINES-line frames, or stops queueing them |
| `stream untrained` | the receiver is about to lose its training, as above |
| `wait_stream N [T]` | waits until N more stream frames have delivered every region image whole and equal to the reference, and fails after T us (1000 by default) |
| `wait_sensor_line SLOTS` | waits until the frame at the sensor has sent for SLOTS line slots from its frame start code, within 0.5 us, taking the next frame when this one is past that point |
| `expect_reset_in_line DOMAIN LOW HIGH` | the master saw the last reset of DOMAIN begin LOW to HIGH us after the first pixel word of a line at the sensor pins |
| `expect_write_in_line LOW HIGH` | the sensor receiver took the last `SENSOR_CONTROL` write at its register port LOW to HIGH us after the first pixel word of a line at the sensor pins; refused on the netlist |
| `expect_frame_counts` | reads `FRAMES_WRITTEN` and `FRAMES_DROPPED` and expects the numbered frames that delivered an image, and the numbered frames that may be lost and delivered none |

Each stream case runs one region of 64 x 8 pixels over 8-line frames and takes the receiver out of training twice, in line 3 of a frame. Training must start by itself each time (*Register map*, `SENSOR_CONTROL`), and the receiver trains in about 0.9 ms on training words alone, so `SENSOR_STATUS` must read trained within 1.5 ms. Three region frames must then follow within 400 us, `SENSOR_STATUS` must read 0x0001FF01, and `SENSOR_ERRORS` must read 0 once the stream has stopped, because the sensor sent no wrong code. At the end exactly two events 0x03 must have come, none of the events 0x0A may carry bit 0 or 1, and the frame counts must match. Events 0x0A with bit 2 or 3 are not judged here, since the specification does not say whether a retrain raises them. Before each part the receiver trains on training words alone, so a part that fails does not hold up the next.

| Case | How the receiver loses its training |
|---|---|
| `tb_stream_retrain` | `DOMAIN_RESET` bit 0, then `SENSOR_CONTROL` bit 1 |
| `tb_stream_restart` | `SENSOR_CONTROL` bit 0 cleared and set 10 us later, then the sensor clock stopped for 10 us |
| `tb_sensor_disable_early_line` | `SENSOR_CONTROL` bit 0 cleared 2.5 to 3.5 us into line 6 of a frame, then 0.1 to 0.45 us into line 6, and set 100 us later each time |

`tb_sensor_disable_early_line` follows *Interface*, section Where requests meet, by which the receiver stops at once and the writer drops the cut frame when `SENSOR_CONTROL` bit 0 is cleared during a frame. The receiver passes a line to its pixel output once 32 pixel words of each lane are in its FIFO, or earlier when a frame end waits behind them, so the second clear is placed where fewer than 32 have arrived, and `expect_write_in_line` checks both landings. The stream stops with each clear, so the sensor sends training words alone by the time the bit is set again. Each cut frame must be dropped at once, so its event 0x03 must reach the grabber within 10 us of sending the write and `FRAMES_DROPPED` must already be one higher when it is read 100 us after the write, before the bit is set again. The frames that follow the new training must all be written, no further frame may be dropped, and no event 0x0A may come at all, because the sensor sent no wrong code and a cut by clearing the enable is not a stream error (*Unit interfaces and data formats*, section Stream formats).

A line is the sync sequence and 256 pixel words, and no pixel value is excluded (*Unit interfaces and data formats*, section Sensor lane protocol), so the receiver must also train again from the training words between lines while every pixel of the stream holds one value (*I/O timing*, section Sensor lanes). The three flat stream cases take it out of training with `DOMAIN_RESET` bit 0 in line 3 of a frame, with `expect_reset_in_line` placing the reset 0.5 us to 4 us after the first pixel word of the line, once for each value below, with `pixels V` set before each part. A domain reset keeps every setting (*Interface*, section Register bus), so the region frames must resume as in the cases above. Each part waits for two region frames before the break instead of three, and each case has four parts, so four events 0x03 are expected. The values are the training word 0x3A6 and its nine rotations, and 0x200.

| Case | Values |
|---|---|
| `tb_stream_flat_1` | 0x3A6, 0x34D, 0x137, 0x26E |
| `tb_stream_flat_2` | 0x29B, 0x0DD, 0x1BA, 0x374 |
| `tb_stream_flat_3` | 0x2E9, 0x1D3, 0x200, and 0x3A6 again with `SENSOR_CONTROL` bit 1 in place of the reset |

Pixel words can also form a whole sync sequence between the word boundaries. `tb_sync_pixels_training` streams lines whose words 0 to 19 hold pixels of 100 to 355, whose words 20 to 24 in every lane hold a line end starting 1 to 9 bits into word 20, drawn for each lane and line, and whose words 25 to 255 hold 0x374 in the first part and 0x137 in the second, the training word turned by seven and by three bits. Each part is run as in the flat stream cases, so the receiver must train again within 1.5 ms of the reset and the region frames must resume. `tb_sync_pixels_locked` sends ten 8-line frames in 7.63 us line slots to a trained receiver with one region of 2048 x 8 and correction off. Line 0 of the first frame holds a frame start and a line end five bits into words 5 and 173 of lane 7, and every other line holds two sequences with drawn codes in a lane drawn for the line. `SENSOR_STATUS` bit 0 must stay set throughout, every frame must arrive whole, and no event 0x0A may come.

`tb_sync_pairs_across_lines` places the sequences so that they frame a line across the line slot boundary, with a line start and a line end exactly one line length apart at one bit offset. It streams with `pixel_sync_pairs 220 239`, so every line holds pixels of 100 to 355, a line end 1 to 9 bits into word J - 198, the fill from word J - 193 to J - 1, and a line start at word J with the offset that its line end in the next line will have (word J - 202 in line 0, behind the frame end code). The fill is 0x374 in the first part and 0x137 in the second, and each part is run as in `tb_sync_pixels_training`. True lines keep to one bit boundary while these pairs take a drawn one in each line and lane (*I/O timing*, section Sensor lanes), so the receiver must train again on its true word boundary within 1.5 ms of the reset and the region frames must resume.

`tb_pixel_reset_lines` sends ten 8-line frames at the line rate and writes `DOMAIN_RESET` bit 1 four times, about 100 us apart, so that each reset lands 1 to 3.5 us after the first pixel word of a line at the sensor pins (frames 1, 2, 4 and 6). `expect_reset_in_line` checks each landing. Each cut frame must be dropped by the writer and the others must be complete, as *Clocks and resets*, section Reset of one side, states. No event 0x0A may carry bit 0, 1 or 2, and `SENSOR_ERRORS` must read 0, `SENSOR_STATUS` 0x0001FF01, `FRAMES_WRITTEN` 6 and `FRAMES_DROPPED` 4. Up to four events 0x0A with bit 3 are allowed, one a reset, because the crossing is held full for the sending side during the reset and the specification does not say whether that is reported.

`tb_missing_frame_end` sends four 4-line frames. Frame 1 ends with the line end of its last line and training words to the end of that line slot, with no frame end, and frame 2 starts in the next slot. That frame start cuts frame 1 (*Frame buffer and regions*, section Cut frames), so frame 1 must be dropped by the writer, with one event 0x0A whose argument is 1 and `SENSOR_ERRORS` at 1, since a frame start code stands where a line start or frame end belongs. Frames 0, 2 and 3 must be complete, `FRAMES_WRITTEN` must read 3 and `FRAMES_DROPPED` 1.

## Configuration flash and reboot

The flash model holds 16 MB erased to 0xFF, answers with the JEDEC ID 0xEF4018 and checks the SPI timing and command rules at its pins. Its busy times are the short ones, 20 us for a page program and 200 us for a sector erase, and a case can set others. Every case ends with the check that the model saw no violation, which a command sent while the flash is busy also counts. The testbench overrides no parameter of the flash controller, so `REBOOT_WAIT` is 25,000 cycles (200 us) and the time-outs are those of *Field update*, section Busy poll and time-outs. `expect_flash_parameters` reads the figures that the design was built with and compares them with the chapter's.

Every fall of `reboot_n` is checked when it happens. The last write of the reboot key that the camera answered with OK since power-up or the last uplink domain reset must have its acknowledge at the grabber before the fall, and the fall must come `REBOOT_WAIT` after the write reached the register master, within 250 ppm and 16 ns. A fall with no such write, or a second fall for one write, fails. At the rise the pulse must be 1 us within 250 ppm and 16 ns, which is far above the 25 ns minimum of PROGRAMN. When an oscillator stop begins during the pulse, `reboot_n` must instead rise within 0.5 us of the stop. On the netlist the write is timed at the end of its message at the uplink pin, and the wait may then be up to 2 us longer.

| Step | Action |
|---|---|
| `flash_times PROGRAM ERASE` | busy times of the flash model in us |
| `flash_command CODE [buffer=B] [error=E] [nowait] [busy] [T]` | writes `FLASH_COMMAND`, expects event 0x0C with the code, error E (0 by default) and the `FLASH_ADDRESS` last written, and waits up to T us (2000) for it unless `nowait`; `busy` checks that the flash model is still busy when the write is sent |
| `wait_flash_events [T]` | waits until every event 0x0C owed has arrived |
| `flash_rate N [polling]` | the host procedure keeps N acknowledges and events a second or fewer, 0 for no limit; with `polling` it also reads `FLASH_STATUS` back to back while it waits for an event, the host of fault 16 in *Design review* |
| `flash_update PAGES [erase] [base=A]` | starts the host procedure for an image of PAGES pseudo-random pages at A (0), which runs beside the steps after it |
| `wait_flash [T]` | waits up to T us (20,000) until the update has ended |
| `expect_flash losses N` | the update met N uplink losses |
| `expect_flash under_stream` | images arrived from before the update began until after it ended |
| `expect_reboot N` | N falls of `reboot_n` since power-up |
| `wait_reboot [fall] [T]` | waits up to T us (400) for the next pulse to end, or with `fall` for it to begin |
| `expect_flash_parameters` | the controller figures in the design equal those of the chapter, not run on the netlist |
| `flash_probe [T]` | after an uplink domain reset, reads `FLASH_STATUS` until one read reaches the window, sending it again while the uplink receiver has not locked, and expects 0 |

The host procedure follows *Field update*, section Host procedure. It reads the ID and checks it against the model's, erases the image's first sector when asked, programs every page but the first from the two buffers in turn, each after its own key write, checks the CRC from byte 256, programs the first page, checks the CRC of the whole image, and compares the model's bytes with the image and the rest of the sector with 0xFF. A command is written only after the event of the one before, and each event 0x0C must carry the code, address and error 0 of its command. The next buffer is filled while a program runs. With a rate set, each access waits 1/N s after the one before, and a command write twice as long, because it also causes an event. The rate over the update is checked at its end.

When the uplink is cut during the update, the host stops and takes the accesses in flight as possibly lost. After one event more is allowed, from a command that reached the camera before the cut, with no error. 100 us after the uplink is mended, the host reads `FLASH_STATUS`, checks the page of every program it sent by a CRC command of 256 bytes, and goes on from the first page whose CRC is not the image's. Such a page must read as erased. A page whose program was not sent is filled and programmed again.

| Case | What it covers |
|---|---|
| `tb_flash_update` | two pages and one erase at 14,700 acknowledges and events a second, while 7-line frames with trailers stream in the heaviest layout of *Rates and buffers*, section Control traffic, with link 3 down; every frame complete at the rate of `tb_trailer_short_frames`, no region skipped, no frame dropped, and the flash written |
| `tb_flash_reboot` | the checks at acceptance in their order, the register rules of the window, a buffer held by a page read, reboot and command writes refused while a CRC runs and while a reboot is pending, no pulse at power-up, after a write without the key, while a command runs or in any domain reset, one pulse with its acknowledge ahead of it, and an uplink domain reset before and during the pulse |
| `tb_flash_uplink_loss` | the uplink cut during the third page of a five-page update and the resume, then an oscillator stop 30 us into an erase of 300 us, the window read as soon as the uplink is back (`FLASH_STATUS`, `FLASH_COMMAND`, `FLASH_ID`, `FLASH_CRC` and the key at 0, `FLASH_ADDRESS` and `FLASH_LENGTH` kept), and a command whose first poll waits for the erase |
| `tb_smoke` | command 1 and `FLASH_ID` against the model's ID, which also runs on the netlist |

An uplink domain reset comes only with an oscillator stop, which takes the uplink receiver down as well. The first access to reach the flash window after it therefore arrives once the receiver has locked again, about 700 uplink cycles after the controller leaves its reset, and the log gives that distance.

## Checks

| Check | Passes when |
|---|---|
| region image | every complete image of every frame equals the reference region of the corrected frame; an image that was not delivered fails unless its frame was marked `lossy` |
| partial region frame | a region frame of a `lossy` frame that arrives without every line is named by a frame-dropped event of a flush (region in byte 3), or its last packet left the framer in the same epoch, or an SRAM or packet domain reset or an oscillator stop came between its frame start and its arrival, since none of those sends an event; an incomplete image of any other frame fails the region image check |
| event payloads | the detail bytes of every event are zero, except in event 0x03 of a flush (byte 2 set to 1, byte 3 a region), whose flags and timestamp are zero |
| SRAM word image | some buffer holds the reference words of the frame (with `sram_image_check`) |
| register access | one acknowledge with an expected status, written data echoed, zero data on any status but OK, read data as expected |
| reset probes | a probe that reached the master while it saw the domain in reset ended with IN_RESET, the first probe after the reset end was served normally; the log gives its distance from the reset end in uplink cycles |
| packets per link | no bad FCS or header errors at the grabber, and no block errors unless the link was cut or the link domain reset |
| sequence | no hole or order violation within an epoch, other than packets lost in a flush that the case caused (see Decimation and trailers), and no more duplicates removed by the grabber than packets replayed |
| epochs | each epoch starts at sequence 0 with the epoch start flag, the first also with the restart flag, every later one is 1 to 127 ahead of the one before, and the last is the count of packet and link domain resets |
| link buffers | no word written over a retained one |
| rejoin | a link that comes back while another is up takes as its first stream packet one of a frame that opened no more than 2 us before `LINKS_UP` showed it, so it joined at a frame boundary |
| SRAM pins | no pin error and at least one write on each port |
| sensor clock | the sensor model never lost its clock outside the excused times, and every request was sampled or lost with the clock |
| transfers in reset | no `register_request` into a unit while its reset is asserted |
| events, trigger spread, link results | as set by the case |

Acknowledges of the `DOMAIN_RESET` write and of an access inside a packet or link domain reset may be lost, as *Interface*, section Register bus, allows. The monitor at the register master names each request by its tag, so that an access lost on a dark uplink or in an uplink domain reset is not taken for a later one. A soft reset lasts 64 uplink cycles, which is shorter than one register message, so the probes queued behind the reset write reach the master in the first symbols after the reset ends rather than in its first cycle. Every link sends a link-up event (0x05) when it first joins after power-up, and the link loss cases count these.

Each run ends with the line `N passed, N failed` and exits with 1 when a check failed, when the case timed out or when the simulation stopped without finishing.

## Running

| Command | Runs |
|---|---|
| `make tb-build` | builds `build/tb/short/tb_top` |
| `make tb-smoke` (and each case name, such as `make tb-link_cord0_cut`) | one case |
| `make tb-short` | every CI case with line coverage, `TB_RUNS` cases side by side (all at once when 0, the default), then the coverage per unit |
| `make tb-selftest` | `tb_selftest` and `tb_selftest_link`, which must fail on their planted faults |
| `make tb-full` | the full-size cases, 2048 x 2048 frames at 64 frames/s line timing, the two trailer cases included |
| `make tb-netlist-smoke` | `tb_smoke` on `build/netlist/camera_top_syn.v` with the cell models of `build/netlist/models.f` |
| `make tb-trigger-restarts` | the `tb_trigger_restart_*` cases in parallel, each with its own `+pll_start_seed`, and their latencies combined |
| `make tb-trigger` | every `tb_trigger_*` case in the same way, with the latencies of all of them combined |
| `make tb-trigger-phases` | `tb_trigger_outage` and the four restart cases, each with `+pll_start_seed` 1 to 16, 93 and 281 (`PHASE_SEEDS`), which start the pixel PLL in each of its five phases, four runs at a time (`PHASE_JOBS`), with the latencies of each case combined over its start phases and then over all 90 runs, outside CI |

A run given `+latencies=FILE` writes the latency and margin of every trigger to FILE, and a closing line with its counts. `tb/top/latency_spread.py` combines such files. It takes the triggers outside any latency group that are not flagged, needs ten from each run, and fails when the spread over all runs is not below 3.33 ns, when the smallest margin is below 0.3 ns (the sensor's setup or hold time, assumed), when a request was never sampled or when a run had failed checks. It stops with exit code 2 on a file that it cannot read or parse or that has no closing line, and the three targets first check that it refuses `tests/cases/trigger_latency_bad.lat`. `+pll_start_seed=N` goes to the PLL models, which pick the start phase of their divided outputs from it.

`tb_selftest` plants a wrong expected register value, a flipped reference pixel and a bit error on link 3, and `make tb-selftest` passes only when each of them is reported as a failure and the coverage script refuses the malformed `tests/cases/tb_coverage_bad.info`. `tb_selftest_trigger` runs the reference 120 ppm fast against a sensor figure of 50 ppm and asks for a margin of 1.7 ns and a spread of 0.001 ns, and the lost sensor clock and both latency checks must be reported. `tb_selftest_link` lowers the buffer limit of the occupancy monitor to 16 words, leaves replayed copies uncounted, and expects a link down that is never cut, a rejoin one frame late and a drop of a frame that completes, and each of these must be reported.

The netlist build defines `NETLIST`, which leaves out every probe inside the design except `clock_link_edge`, because the synthesized netlist keeps other internal names only as escaped flat identifiers. The register, reset, link buffer and frame store monitors are therefore absent there, and their checks print `not run on the netlist` instead of counting as passed. Only the checks at the pins run.

## Results

The CI cases were run by `make tb-short` inside a CI run of commit c2015bc on a fresh clone with an empty home.

| Case | Closing line |
|---|---|
| `tb_smoke` | 74 passed, 0 failed |
| `tb_regions` | 125 passed, 0 failed |
| `tb_corrections` | 105 passed, 0 failed |
| `tb_resets` | 151 passed, 0 failed |
| `tb_sram_b` | 90 passed, 0 failed |
| `tb_area_cap` | 128 passed, 0 failed |
| `tb_stalls` | 99 passed, 0 failed |
| `tb_errors` | 77 passed, 0 failed |
| `tb_sensor_clock_stop` | 125 passed, 0 failed |
| `tb_link_choice_bypass` | 82 passed, 0 failed |
| `tb_link_cord0_cut` | 86 passed, 0 failed |
| `tb_link_cut_while_written` | 80 passed, 0 failed |
| `tb_link_domain_reset` | 82 passed, 0 failed |
| `tb_link_epoch_skip` | 77 passed, 0 failed |
| `tb_link_flush_before_replay` | 80 passed, 0 failed |
| `tb_link_los` | 85 passed, 0 failed |
| `tb_link_packet_reset` | 78 passed, 0 failed |
| `tb_link_rejoin_boundary` | 83 passed, 0 failed |
| `tb_link_rejoin_empty` | 83 passed, 0 failed |
| `tb_link_reset_down_link` | 81 passed, 0 failed |
| `tb_link_reset_stale_status` | 81 passed, 0 failed |
| `tb_link_second_loss` | 86 passed, 0 failed |
| `tb_link_short_outage` | 81 passed, 0 failed |
| `tb_link_tx_fault` | 83 passed, 0 failed |
| `tb_link_tx_fault_pin` | 84 passed, 0 failed |
| `tb_link_uplink_only` | 84 passed, 0 failed |

Line coverage over these runs is 94.9% (4,884 of 5,145 lines). `make tb-selftest` passed in the same run, each planted fault reported.

Five cases failed on commit e8846e2 and pass now. `tb_resets` lost its regions at an SRAM domain reset, which settings that survive domain resets fixed. `tb_errors` received a frame with a short line as a complete image, which the frame error flag and the drop in the frame store fixed. `tb_area_cap` failed because this testbench's I2C device counted the falling SCL edge that ends a start as a data bit. `tb_link_packet_reset` saw a bad FCS on every link at a packet domain reset, because the link side cut the packet in flight, which it now finishes. `tb_link_short_outage` lost a packet to a 2 us cut that straddled two block lock windows, which the grabber now reports as a lost frame. In the first CI run of these changes `tb_stalls` stopped on the framer's own source select check and `tb_link_reset_down_link` expected the frame in flight at a link domain reset to survive; both were fixed in c2015bc.

Each SRAM check added here was seen to fail on a bad input. With the SRAM clock phase of the tree before bc291f2 (1.11 ns), `tb_smoke` reported 20,479 address and 6,935 CE# or WE# setup errors on SRAM B. With a phase of 6.39 ns, built from a copy of `clock_reset.v` with `CLKOS_FPHASE` 7, it reported 17,534 address and 6,938 CE# or WE# hold errors on SRAM A.

`make tb-netlist-smoke` was run again on commit c2015bc, from a netlist synthesized at 17:07, and `tb_smoke` on it closed with 74 passed, 0 failed. In the release run of commit 81413b6 it closed with 69 passed, 0 failed, and seven checks of monitors inside the design printed as not run (`runs/release_1.0.md`). An earlier netlist, from before bc291f2, delivered no packet at all, every register access went without an acknowledge, and the SRAM checks failed.

The full-size cases were run with the binary of the CI runs from 11:46, after their limits were raised to a 65 ms wait and a 70 ms run, because a region reads a frame only once it is complete and the second frame ends more than 35 ms after the first is queued.

| Case | Closing line | Frames complete after the first was queued | Rate from the last two | Link use until the last | Run time |
|---|---|---|---|---|---|
| `tb_full_one_region` | 73 passed, 0 failed | 25.066 ms, 40.703 ms | 64.0 frames/s | 46.2% | 1,783 s |
| `tb_full_eight_regions` | 122 passed, 0 failed | 25.070 ms, 40.698 ms | 64.0 frames/s | 46.3% | 1,757 s |

Every region image of both frames matched the reference model. The link use is averaged from the first frame queued to the last image, so it includes the latency of one frame and understates the use while a frame streams.

### Trigger latency at the sensor

The trigger cases were run by `make tb-trigger` on the RTL with the tracking clock before it was committed, in a copy of the tree, each case with its own `+pll_start_seed` (1 to 9), which started the pixel PLL's outputs 2, 0, 1 and 2 feedback periods late in the four restart cases. The wall times were taken with every case and the CI cases running side by side on a loaded machine. A second run, after a later change to the step controller, gave the same closing lines and figures in 32 s to 84 s of wall time per case on a quieter machine.

| Case | Closing line | Simulated | Wall |
|---|---|---|---|
| `tb_trigger_hold` | 86 passed, 0 failed | 2.03 ms | 285 s |
| `tb_trigger_late_grabber` | 50 passed, 1 failed | 1.41 ms | 242 s |
| `tb_trigger_outage` | 115 passed, 1 failed | 2.93 ms | 494 s |
| `tb_trigger_resets` | 154 passed, 0 failed | 2.76 ms | 338 s |
| `tb_trigger_residues` | 89 passed, 0 failed | 1.43 ms | 254 s |
| `tb_trigger_restart_1` | 82 passed, 0 failed | 1.11 ms | 228 s |
| `tb_trigger_restart_2` | 82 passed, 0 failed | 1.11 ms | 233 s |
| `tb_trigger_restart_3` | 82 passed, 0 failed | 1.11 ms | 225 s |
| `tb_trigger_restart_4` | 82 passed, 0 failed | 1.11 ms | 236 s |

Over all nine runs 230 aligned triggers reached the sensor's sampling edge between 569.368 ns and 570.576 ns after their trigger symbol, a spread of 1.208 ns against 3.33 ns, and the smallest margin from a sampling edge was 0.805 ns. At the default residue every request of a run was taken by the same sampling edge, the sensor model never lost its clock, the largest change of one reference period was 0.273 ns and the largest offset 237 ppm over 20 us. The outage case delivered all 30 frames, and in both cases with a walk the flagged triggers (4 and 5) were sent before the walk ended and none was flagged after it. Near the end of each walk 7 and 1 triggers were within 1 ns of the final phase and were not judged.

The two failures are the walk check. After the uplink returned, and in the late grabber case after it started, the reference moved against the symbol grid by 6.259 ns and 8.751 ns in 50 us from 60 us after the uplink came, against 2.25 ns allowed, and reached its target 85 us and 130 us after the uplink came. These two cases were run once more with the check in its present form, which gave these figures. That is the oscillator offset plus about one step per 10 us, so the reference did not take the tracking clock's steps while it walked, which *Uplink, time base and trigger*, section Sensor reference, requires while the tracking clock is locked. The sensor's PLL followed it only because 225 ppm is below its assumed 250 ppm.

The residue sweep ran against a sensor with its nominal figures (sampling edges on the reference edge, no variation).

| Residue | Latency (ns) | Margin (ns) | Sampling edges |
|---|---|---|---|
| 0 | 559.839 to 563.400 | 0.007 to 0.081 | 2 |
| 1 (derived) | 569.788 to 570.072 | 1.317 to 1.399 | 1 |
| 2 | 576.497 to 576.780 | 0.628 to 0.693 | 1 |
| 3 | 586.454 to 586.750 | 0.630 to 0.775 | 1 |
| 4 | 593.273 to 593.366 | 1.237 to 1.356 | 1 |

A residue of 0 puts the request on a sampling edge, and its latency jumps by a sensor clock between triggers. Residues 2 and 3 keep 0.63 ns, which the ±0.5 ns variation of the sensor would bring below its 0.3 ns setup or hold time. Residues 1 and 4 keep about 1.33 ns, as *Uplink, time base and trigger*, section Residue, derives.

On the design before the tracking clock, where the reference is uplink phase 0 divided by five, each restart case alone already failed its own spread (3.600 ns to 4.349 ns within one run, because the reference follows the oscillator while the triggers follow the grabber), and `make tb-trigger-restarts` reported a spread of 4.380 ns and a smallest margin of 0.122 ns over the four starts. The other trigger cases failed there as well, on the registers that design lacks, the steady reference phase, the walk and the flags.

With the sensor model in, `make tb-short` and `make tb-selftest` were run again outside CI on the design before the tracking clock. Every CI case passed with one check more than in the table above (the sensor clock), line coverage was 94.9% (4,889 of 5,152 lines), and `tb_selftest_trigger` was reported failing on all three of its planted faults. The oscillator now starts with the case's offset. Before, the PLL models measured the nominal period from the oscillator's first cycles, so no case ran with an offset, and `tb_stalls` (100 ppm) is the only CI case that changes with it.

The 26 CI cases also passed on the RTL with the tracking clock, in the same copy of the tree, with the sensor model in and no sensor clock lost.

Coverage was not collected for the trigger cases, and none of them ran on the synthesized netlist.

### Decimation and trailers on the release 1.0 RTL

The new cases were written from *Decimation and exposure trailer* before its RTL, and were run one by one with `build/tb/short/tb_top`, four at a time, on the release 1.0 RTL of the tree in which the specification was committed. Every CI case of release 1.0 passed again with the new checks, and the three self-test cases reported each of their planted faults. Each region image now adds one check (its trailer and last-packet flag), so `tb_smoke` closes with 79 passed, `tb_regions` 143 and `tb_resets` 161.

| Case | Closing line | Wall |
|---|---|---|
| `tb_decimation_factors` | 238 passed, 121 failed | 45 s |
| `tb_decimation_refusals` | 129 passed, 38 failed | 45 s |
| `tb_trailer_triggers` | 116 passed, 35 failed | 44 s |
| `tb_trailer_pairing` | 90 passed, 26 failed | 36 s |
| `tb_trailer_resets` | 152 passed, 24 failed | 65 s |
| `tb_trailer_stream` | 96 passed, 19 failed | 54 s |
| `tb_trailer_links` | 94 passed, 18 failed | 147 s |
| `tb_trailer_pause` | 84 passed, 13 failed | 59 s |
| `tb_trailer_time` | 86 passed, 17 failed | 44 s |
| `tb_trailer_short_frames` | 692 passed, 196 failed | 85 s |
| `tb_trailer_uplink_reset` | 113 passed, 6 failed | 50 s |
| `tb_link_bit_error` | 99 passed, 0 failed | 46 s |

Each failure comes from a feature that release 1.0 lacks. `REGION_FACTOR`, `TRAILER_CONTROL`, `READOUT_WINDOW` and `EXPOSURE_STALE` answer ERROR, widths that break the 4N rule are taken, images arrive undecimated and no region frame ends with a trailer. Frames are then never complete, so the checks of `frame F complete`, `expect_trailer` and the rate of the 7-line frames fail with them, and `tb_trailer_links` waits for a trailer on link 5 until its time-out. The parts that need no new feature passed: the 6-line frames of `tb_trailer_short_frames` with link 3 down kept 21,766 frames/s against 21,834 (116 us and 119 us from the start code to the last image of the first and last frame measured) with no frame skipped, the request times of `tb_trailer_time` matched the four time sets within 0 ns on seven requests, and `tb_link_bit_error` passed, with one frame lost to a bad FCS on link 5 and one to a sync header on link 0.

The pairing model's results were checked by hand for `tb_trailer_pairing`: `EXPOSURE_STALE` 1, 2, 6 and 6 at its reads, and frames 0 to 8 paired to triggers 2, none, 4, 5, 7, none, 11, 12 and 13. The two full-size trailer cases were only started, with a run limit of 1.8 ms, to see that every step up to the first frame is taken. No case ran on the synthesized netlist, and coverage was not collected, because `make tb-short` starts every case at once.

### Flush and overflow cases on the release 1.1 RTL

`make tb-short TB_RUNS=3` was run with the stricter sequence excuse, the partial region frame check and the two new cases, on the release 1.1 RTL (`runs/tests_1.2.md`). Every sequence check had no hole, so no case had relied on the wider excuse. Line coverage was 94.6% (5,740 of 6,066 lines), and `make tb-selftest` reported every planted fault.

| Case | Closing line | Cause |
|---|---|---|
| `tb_flush_regions` | 120 passed, 4 failed | one frame-dropped event with no region for three open region frames |
| `tb_pixel_overflow` | 153 passed, 16 failed | `CROSSING_OVERFLOWS` answers ERROR, and frame start codes inside a line spend no frame number; with its run limit raised to 6 ms afterwards it closed with 154 passed, 28 failed in 84 s |
| `tb_link_reset_down_link` | 89 passed, 1 failed | the partly delivered region frame has no event naming its region |
| `tb_trailer_stream` | 128 passed, 2 failed | the same for region 1 of frames 3 and 5 |
| `tb_trigger_outage` | 145 passed, 3 failed | known miss, unchanged |

The frames of one line one training word apart and the frame start one word after a frame end gave no overflow on this RTL, and every one of those frames arrived whole.

### Field update cases

The three flash cases and `tb_smoke` with its ID read were run on the release 1.2 RTL with the flash model connected. `tb_flash_uplink_loss` closed with 521 passed, 0 failed in 64 s. The uplink was cut during the fill of the third page, the program of the second page ended during the cut with its event, and the host found pages 1 and 2 written by their CRC and went on from page 3. The first flash access after the oscillator stop reached the master 744 uplink cycles after the controller left its reset. `tb_flash_update` closed with 5,198 passed, 0 failed. Its update ran from 1.19 ms to 11.58 ms of simulated time at 14,640 acknowledges and events a second, beside 213 complete frames at 18,704 frames/s with no region skipped and no frame dropped, and the run takes about 4 minutes and 20 seconds, because the access rate alone sets 10.4 ms for two pages. Line coverage of the first 15 cases of `make tb-short` was 94.4% (6,190 of 6,558 lines), with 353 of the 359 lines of `flash_controller.v`. Its key time-out, the compare mismatch and the flash time-out are not reached by these cases.

`tb_flash_reboot` failed on two checks of the chapter text that it was written from.

| Check | Seen | *Field update* |
|---|---|---|
| `FLASH_STATUS` read after the pulse | reboot pending (bit 4) reads 0 once the pulse has ended, and a second reboot write is then accepted | the chapter now states this: reboot pending clears when `reboot_n` is released, and the case expects it |
| `reboot_n` released at once in an uplink domain reset | an oscillator stop during the pulse holds `reboot_n` low for 20.4 us, until the uplink clock returns, because the tristate register of the pad is set only on a clock edge | an uplink domain reset releases `reboot_n` at once; the check stays in and the case is a known miss |

The acknowledge of each accepted reboot write reached the grabber about 2 us after the write, and `reboot_n` fell 200.04 us after the write reached the register master, for 1.000 us. No pulse came at power-up, in any domain reset, after a write without the key, while a command ran, or after an oscillator stop in the wait.

Each case was seen to fail on a bad input. `tb_smoke` with `FLASH_ID` expected as 0xEF4017 failed on that read alone. A copy of `flash_controller.v` under `build/` with `REBOOT_WAIT` at 20,000 and no busy poll at the start of a command made `tb_flash_reboot` fail on the figures and on a wait of 160.04 us, and `tb_flash_uplink_loss` fail on the figures, on a flash that was no longer busy when the next command was sent, and on one event 0x0C fewer. A copy of `tb_flash_update` with `flash_rate 0 polling`, whose host read `FLASH_STATUS` back to back while it waited (1.49 M acknowledges a second), failed with 18 regions skipped and frames never delivered, which is fault 16 of *Design review*.

### Flush and overflow cases on the release 1.2 RTL

`make tb-short TB_RUNS=3 TB_JOBS=4` was run on the release 1.2 RTL with the per-region flush and the overflow mark (`runs/flush_overflow_1.2.md`). 44 of 45 cases passed, `tb_trigger_outage` failed as listed (145 passed, 3 failed), and line coverage was 91.8% (6,021 of 6,558 lines). `make tb-selftest` reported every planted fault.

| Case | Closing line | Before |
|---|---|---|
| `tb_flush_regions` | 124 passed, 0 failed | passed on the release 1.2 RTL as written |
| `tb_link_reset_down_link` | 90 passed, 0 failed | passed on the release 1.2 RTL as written |
| `tb_trailer_stream` | 130 passed, 0 failed | passed on the release 1.2 RTL as written |
| `tb_pixel_overflow` | 193 passed, 0 failed | 155 passed, 27 failed: no overflow from its streams, frame start codes inside a line taken to spend a frame number |
