# Top-level testbench

The testbench drives `camera_top` at its pins in Verilator with `--timing` and compares what the grabber receives with the reference model. `tb_top.sv` holds the clocks, the pin-level models and the monitors. `scenario.cpp` reads a case file, runs the reference model (`ref/camera_reference.h`) and the grabber, sensor and uplink models of `tb/models` through DPI, and counts the checks. `tb_main.cpp` runs the event loop and writes the coverage data.

## Models at the pins

| Pins | Model |
|---|---|
| `oscillator_25m` | 25 MHz with a settable offset in ppm. The PLL models measure the reference only when they lock, so an offset changed later does not reach the clocks. |
| `sensor_clock_p`, `sensor_data_p` | The forwarded clock is 12 times the measured `sensor_reference_clock` and runs only while `sensor_reset_n` is high. Lane data trails each clock edge by 0.4 ns plus a drift that moves between set limits. `SensorEncoder` gives the lane bits, with whole-bit skew per lane. |
| `link_tx_p` | Each lane is sampled 0.83 ns after every edge of the camera's link edge clock, the middle of the bit, and fed to the `Grabber`. A cut fiber delivers zeros. |
| `uplink_rx_p` | `UplinkEncoder` bits at 125 Mb/s with an offset in ppm and uniform edge jitter. A cut fiber holds the pin low. |
| `sram_a_*`, `sram_b_*` | 2M x 32 pipelined SRAM with no turnaround cycles (`tb_sram.sv`), which checks the timing at its own pins against the assumed device and I/O figures. |
| `sensor_spi_*` | Answers each transfer with the complement of the word received in the one before, so the first answer is 0xFFFF. |
| `i2c_scl`, `i2c_sda` | Pull-ups and a device that counts bits on rising SCL, acknowledges every byte and reads back 0x5A. It stops the run if the master acknowledges its only read byte, if a start or stop falls inside a byte, or if the read byte on the bus differs from the one driven. |
| `sfp_tx_fault`, `sfp_los_0`, `expander_interrupt_n` | Set by the case. |

The SRAM model takes address, CE# and WE# on rising edge k of its clock pin, write data on edge k+2, and drives read data from edge k+2 with a clock-to-output time of 3.2 ns. The previous word is held 1.5 ns after each edge, and the bus carries the complement of the new word until the clock-to-output time. The device turns its outputs on 1.5 ns after the edge that starts a read slot and off 3.0 ns after the edge that ends it, the earliest and latest that *I/O timing*, section SRAM ports, allows. Every camera output reaches the device 2.0 ns late (1.5 ns from I/O register to pad and 0.5 ns of flight), the forwarded clock and the DQ drive enable included, and the read data reaches the camera 0.5 ns late. The drive enables of the 32 DQ cells are taken from inside the camera (`dut.sram_a_dq_oe`), because a two-state simulation cannot see a contention on the bus. The first pin to turn on and the last to turn off count for contention, and the last to turn on and the first to turn off for the write data.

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
| `wait_trained` | polls `SENSOR_STATUS` until the receiver is trained |
| `write ADDR DATA [STATUS]` | register write, with the status expected (`ok` by default, `error`, `in_reset`, `timeout`, `bad_window`, `failed` for in_reset or timeout, `any`) |
| `read ADDR [DATA] [mask=M] [STATUS]` | register read, data compared under the mask when given; `area` stands for the enabled area of the model |
| `region R X Y W H E` | writes the five registers of region R; each write is expected to be refused exactly when the reference model refuses it |
| `read_region R` | reads the five registers back and compares them with the model |
| `column C OFFSET`, `defect LINE COLUMN` | writes a column offset, or the next defect entry |
| `frame H [COUNT] [lossy] [bad_line]` | queues sensor frames of H lines; `lossy` frames may be cut, `bad_line` drops the last pixel word of line 1 |
| `wait_us T`, `wait_lines N` | waits in simulated time, or for N more sensor lines |
| `wait_images [T]`, `wait_idle [T]` | waits up to T us until the sensor is idle, every access is answered and every image expected is delivered |
| `wait_acks [T]` | waits until every access is answered |
| `reset DOMAIN` | `DOMAIN_RESET` write for `sensor`, `pixel`, `sram`, `packet` or `link`, followed at once by two reads of that window |
| `sensor_clock stop`, `sensor_clock run` | stops or restarts the forwarded clock; the sensor loses what it had queued |
| `oscillator_stop T` | stops the oscillator for T us, which takes every PLL out of lock |
| `error_response ADDR T` | a read that must end with IN_RESET or TIMEOUT within T us |
| `bad_crc`, `code_error [N]`, `trigger [DELAY]` | uplink register write with a wrong CRC-8, invalid symbols, trigger symbol |
| `expect_event CODE MIN [MAX] [arg=A] [mask=M] [first]` | count of events of that code since the start, only those whose argument equals A under the mask when `arg` is given, and only those with sequence number 0 when `first` is given |
| `expect_trigger_spread NS` | spread of the trigger-to-exposure latency at the pins |
| `expect_spi WORD`, `expect_i2c` | a word seen by the SPI responder, bytes seen by the I2C devices |
| `sram_image_check` | compares the SRAM words with the reference word image when the first image of each frame arrives |
| `corrupt_reference`, `corrupt_link LINK`, `buffer_capacity N`, `uncounted_replays` | planted faults for the self-tests |
| `verbose` | prints every check and acknowledge, and every packet written into a link buffer |
| `finish` | waits for open accesses and runs the closing checks |

The link loss cases use the steps of *Link protocol*, section Test cases, as written there. A line `at ...: ACTION`, `when ...: ACTION` or `after ...: ACTION` is a waiting step followed by an action step. The translations `tb_link_*.txt` of the cases `link_*.txt` add a bring-up, the frame size, the closing wait and the link events, and keep every line of the original.

| Step | Action |
|---|---|
| `frame_lines H`, `frames N` | sets the height of the default frame, queues N such frames |
| `lossy_frame F` | frame F may be cut without an event (a packet domain reset drops the frame in flight) |
| `at frame F line L:` | waits until the framer offers the first packet of line L of frame F |
| `when link K takes a packet:` | waits until a packet starts to be written into link K, and acts in that cycle |
| `after T us:` | waits T us after the step before |
| `cut link K`, `mend link K` | darkens or restores the transmit fiber of link K |
| `cut link 0 and uplink`, `mend link 0 and uplink` | the duplex cord of link 0 |
| `cut uplink`, `mend uplink` | the receive fiber of link 0 alone |
| `tx fault link K [T]`, `clear tx fault link K` | the transmitter of link K stops at once and its TX_FAULT input rises T us later (100 by default, the module's bound) |
| `los V` | drives `sfp_los_0` |
| `reset link domain`, `reset packet domain` | `DOMAIN_RESET` write with no probes behind it, whose acknowledge may be lost |
| `hold status`, `release status` | stops or resumes the grabber's link status messages |
| `expect: RESULT` | one of the results below |

| Result | Passes when |
|---|---|
| `frame F complete` | every region image of frame F is delivered complete and equal to the reference |
| `frame F dropped` | some region image of frame F is missing or incomplete and exactly one frame-dropped event names F |
| `no duplicate delivered` | the grabber removed no more duplicates than packets were replayed, and delivered each epoch and sequence number once |
| `link K down within T us` | `LINKS_UP` bit K clears within T us of the step before, checked at once |
| `link K joins at frame F` | the first stream packet written into link K after its loss belongs to frame F |
| `epoch E` | the last epoch delivered is E, and its first packet has sequence 0 and the epoch start flag |
| `no word overwritten` | the occupancy monitor saw no write over a retained word |

The frame size of each translation is chosen so that a relocked link becomes ready inside the frame before the one it is expected to join. A mended link needs 64 good blocks (7 us) for block lock and then the next status message before it is ready, and a link lost with the uplink waits for symbol lock too. `tb_link_uplink_only` uses 12-line frames, `tb_link_second_loss` 32 lines, and the others 24. `tb_link_choice_bypass` leaves a single link of 72.7 MB/s for 61 KB frames, so its frames are 1.2 ms apart.

## Checks

| Check | Passes when |
|---|---|
| region image | every complete image of every frame equals the reference region of the corrected frame; an image that was not delivered fails unless its frame was marked `lossy` |
| SRAM word image | some buffer holds the reference words of the frame (with `sram_image_check`) |
| register access | one acknowledge with an expected status, written data echoed, zero data on any status but OK, read data as expected |
| reset probes | a probe that reached the master while it saw the domain in reset ended with IN_RESET, the first probe after the reset end was served normally; the log gives its distance from the reset end in uplink cycles |
| packets per link | no bad FCS or header errors at the grabber, and no block errors unless the link was cut or the link domain reset |
| sequence | no hole or order violation within an epoch, and no more duplicates removed by the grabber than packets replayed |
| epochs | each epoch starts at sequence 0 with the epoch start flag, the first also with the restart flag, every later one is 1 to 127 ahead of the one before, and the last is the count of packet and link domain resets |
| link buffers | no word written over a retained one |
| rejoin | a link that comes back while another is up takes as its first stream packet one of a frame that opened no more than 2 us before `LINKS_UP` showed it, so it joined at a frame boundary |
| SRAM pins | no pin error and at least one write on each port |
| transfers in reset | no `register_request` into a unit while its reset is asserted |
| events, trigger spread, link results | as set by the case |

Acknowledges of the `DOMAIN_RESET` write and of an access inside a packet or link domain reset may be lost, as *Interface*, section Register bus, allows. A soft reset lasts 64 uplink cycles, which is shorter than one register message, so the probes queued behind the reset write reach the master in the first symbols after the reset ends rather than in its first cycle. Every link sends a link-up event (0x05) when it first joins after power-up, and the link loss cases count these.

Each run ends with the line `N passed, N failed` and exits with 1 when a check failed, when the case timed out or when the simulation stopped without finishing.

## Running

| Command | Runs |
|---|---|
| `make tb-build` | builds `build/tb/short/tb_top` |
| `make tb-smoke` (and each case name, such as `make tb-link_cord0_cut`) | one case |
| `make tb-short` | every CI case in parallel with line coverage, then the coverage per unit |
| `make tb-selftest` | `tb_selftest` and `tb_selftest_link`, which must fail on their planted faults |
| `make tb-full` | the full-size cases, 2048 x 2048 frames at 64 frames/s line timing |
| `make tb-netlist-smoke` | `tb_smoke` on `build/netlist/camera_top_syn.v` with the cell models of `build/netlist/models.f` |

`tb_selftest` plants a wrong expected register value, a flipped reference pixel and a bit error on link 3, and `make tb-selftest` passes only when each of them is reported as a failure and the coverage script refuses the malformed `tests/cases/tb_coverage_bad.info`. `tb_selftest_link` lowers the buffer limit of the occupancy monitor to 16 words, leaves replayed copies uncounted, and expects a link down that is never cut, a rejoin one frame late and a drop of a frame that completes, and each of these must be reported.

The netlist build defines `NETLIST`, which leaves out every probe inside the design except `clock_link_edge` and the SRAM drive enables, because the synthesized netlist keeps other internal names only as escaped flat identifiers. The register, reset and packet path monitors are therefore absent there, and only the checks at the pins run.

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

`make tb-netlist-smoke` was run again on commit c2015bc, from a netlist synthesized at 17:07, and `tb_smoke` on it closed with 74 passed, 0 failed. An earlier netlist, from before bc291f2, delivered no packet at all, every register access went without an acknowledge, and the SRAM checks failed.

The full-size cases were run with the binary of the CI runs from 11:46, after their limits were raised to a 65 ms wait and a 70 ms run, because a region reads a frame only once it is complete and the second frame ends more than 35 ms after the first is queued.

| Case | Closing line | Frames complete after the first was queued | Rate from the last two | Link use until the last | Run time |
|---|---|---|---|---|---|
| `tb_full_one_region` | 73 passed, 0 failed | 25.066 ms, 40.703 ms | 64.0 frames/s | 46.2% | 1,783 s |
| `tb_full_eight_regions` | 122 passed, 0 failed | 25.070 ms, 40.698 ms | 64.0 frames/s | 46.3% | 1,757 s |

Every region image of both frames matched the reference model. The link use is averaged from the first frame queued to the last image, so it includes the latency of one frame and understates the use while a frame streams.
