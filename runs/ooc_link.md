# Link transmitter and buffer out of context

One link buffer with its transmitter (`link_buffer`, `link_encoder` and the
66:4 gearbox in `link_transmitter`) was placed and routed alone at a third
above its clocks with `make link-ooc`. The target synthesizes the wrapper
`tb/unit/link/link_lane.v`, deletes the ODDRX2F for the reason given in
*Packet path out of context*, and places seeds 1 and 2 side by side with the
heap placer against packet 120 MHz, link word 200 MHz and link edge 400 MHz.
Like those runs it passes `--lpf-allow-unconstrained`, because the block has
no pins.
With the serializer gone the edge clock has no timed path, so the gearbox
nibble registers are the last ones timed. The whole packet path with its
eight lanes was also placed with the commands and `path.lpf` of *Packet path
out of context*, with both placers. Run 0 is commit e0fe9c3, and every later
run adds the changes below, all of them in `rtl/link`.

## Causes and fixes

A single lane already met 200 MHz at e0fe9c3 (240.0 and 251.0 MHz), but the
eight lanes of the packet path did not (195.4 MHz static, 185.2 MHz heap,
seed 1). Two paths limited them. The block RAM output register fed the end
mask and then `read_entry`, with 3.9 ns of routing, and the transmitter's
read enable was formed from `words_waiting` and fed back into
`words_waiting` through the pointer compare.

The bytes after the end of a packet are now cleared as the entry is written,
on the packet clock, so the buffer output register takes the block RAM
output with no logic in front. The encoder decodes its read step from the
take a cycle early and asks for a read from that register alone. This is
safe because a frame is begun only when its whole packet is committed, and a
testbench assertion checks that no read is asked for while `read_ready` is
low. The compares of commit against read and of the free offer against the
retention target take two stages each (XOR into a register, then an OR), so
ready is held low for three cycles after every read request and after a
flush moves `read`. The encoder chooses the block at step 5 into one-hot
registers and forms it at step 6, its choose step and the enable from
`LINK_CONTROL` are registered, and the 16 retention samples sit in a LUT RAM
ring instead of 176 flip-flops enabled by one strobe. The first try at the
mask, a byte keep vector computed from the block RAM output, was mapped by
abc into three chained LUTs and was dropped.

Last, the free word count of the write side is formed for both outcomes
of the write and the write only selects one, because on one heap placement
of run 6 the write hold, the write accept and the two subtractions into
`free_words` limited the packet clock (114.3 MHz, 14 LUT levels). The value
is unchanged.

```
Info: Max frequency for clock 'clock_link_word': 221.19 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clock_link_word': 214.00 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clock_link_word': 232.56 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clock_link_word': 222.67 MHz (PASS at 200.00 MHz)
  clock_link_word      lane[7].buffer.read_entry_TRELLIS_FF_Q_20 -> lane[7].transmitter.encoder.terminate_byte_TRELLIS_FF_Q, 4 LUT levels, 1.12 ns logic, 3.41 ns routing (lane[7])
  clock_packet         distributor.fifo_read_TRELLIS_FF_Q -> distributor.is_replaying_TRELLIS_FF_Q_6, 9 LUT levels, 2.02 ns logic, 6.90 ns routing (distributor)
```

| Run | Change | Lane, heap, seeds 1, 2 (MHz) | Packet path, static, seeds 1, 2 (MHz) | Packet path, heap, seeds 1, 2 (MHz) |
|---|---|---|---|---|
| 0 | e0fe9c3 | 240.0, 251.0 | 195.4 | 185.2 |
| 1 | reset hold, ram copy and commit compare registered | 252.8, 257.8 | 179.4 | 174.4 |
| 2 | read asked for from a register, free compare registered | 230.1, 218.1 | 191.8 | 203.1 |
| 3 | block chosen a step before it is formed | 268.1, 307.8 | 215.0, 207.9 | 202.4, 193.8 |
| 4 | keep vector after the ram (dropped) | 230.8, 239.1 | | |
| 5 | end mask on the write side, free compare in two stages | 258.8, 257.6 | 213.7 | 206.1 |
| 6 | commit compare in two stages, choose step, enable, retention ring | 293.8, 272.9 | 222.0, 223.2 | 243.3, 252.9 |
| 7 | free word count with both outcomes | 292.7, 294.9 | 221.2, 214.0 | 232.6, 222.7 |

The figures are the link word clock against 200 MHz. Run 7 is the state
handed over. In the packet path of run 7 the packet clock reached 123.7 and
112.1 MHz (static) and 115.4 and 112.0 MHz (heap) against 120 MHz, with
the worst path in the distributor on three placements and from a buffer
write pointer into the distributor on the fourth. At e0fe9c3 it was 123.0
MHz (static) and 104.0 MHz (heap). The uplink clock met 166 MHz on every
placement. Utilization of the packet path fell from 12,666 logic cells and
8,444 flip-flops at e0fe9c3 to 11,520 and 7,585, with 32 DP16KD in both.
One lane went from 779 logic cells and 780 flip-flops to 683 and 670 in
run 6. No placement reported a hold violation.

## Reset of the packet domain

At a packet domain reset the link side used to clear its pointers within
three cycles, so the frame at the pins was cut and failed its FCS on every
link. The write side reset now crosses as a request level. The link side
starts no new packet, reads the one at the pins to its end from the words
already in the buffer, waits for 24 idle cycles as after a down, and then
holds itself clear. The write side stays held until that hold has answered
its request and been released, and the handshake state of commit and free
is cleared only while both sides are held.

With that alone `tb_link_packet_reset` still failed, with seven order
violations (`packet 114 of epoch 0 after epoch 1`). A link with nothing to
finish was released at once and sent a packet of the new epoch before the
other links had ended theirs. Every link now holds for 2,772 link word
cycles after it sees the request, the time of a packet of 165 words (167
blocks) plus the block in which its start may have been decided, whether or
not it was sending. After configuration the links therefore take their
first packet about 18.5 us after the resets end.

## Tests

`make unit-link` has a new packet reset in mid-frame, once for 20 packet
cycles and once for 800. It checks that the frame at the pins arrives whole,
that the committed, unsent and open frames are dropped, that no frame starts
during the hold, that the hold lasts for the longest packet, and that a
frame written in the first cycle after the hold arrives. A bad FCS is now an
error outside a link domain reset. Run against the `link_buffer` of e0fe9c3
the test reported 22 errors, among them `frame cut in mid-packet`. The
grabber model of the unit test now also checks that the characters after
the last byte of a terminate block are idle, and the writer puts garbage
there. With the end mask removed from the write side the test failed with
`no bad control blocks` and a replay mismatch, and with ready no longer held
for the packet being sent it failed with `read asked for with no word
waiting`.

`make unit-link-registers` writes `LINK_CONTROL`, resets the domain and
reads it back, checks that `LINK_FRAMES` is cleared and that a write in the
first cycle after the reset takes effect. The `link_registers` of e0fe9c3
failed it on the two `LINK_CONTROL` checks.

| Test | Result on run 7 |
|---|---|
| `make unit-link`, `unit-link-registers`, `unit-link-loss`, `unit-packet-path`, `unit-distributor`, `lint`, `tb-selftest` | pass |
| `tb_link_packet_reset` | 78 passed, 0 failed (70 passed, 8 failed at e0fe9c3) |
| `tb_link_domain_reset`, `tb_link_los`, `tb_link_tx_fault`, `tb_smoke`, `tb_stalls` and every other `tb_link_*` case | pass, except `tb_link_short_outage` |
| `tb_link_short_outage` | 75 passed, 6 failed, the same as at e0fe9c3 |

The cases `tb_regions`, `tb_corrections`, `tb_sram_b`, `tb_sensor_clock_stop`,
`tb_area_cap`, `tb_errors` and `tb_resets` were run on the RTL of run 6
only. The first four passed. `tb_resets` failed with the same 8 failures as
at e0fe9c3. `tb_area_cap` (the I2C read, 2 failures) and `tb_errors` (the
short line, 1 failure) failed as their known misses describe, and were not
run at e0fe9c3.

## Open

Hold was reported only out of context, and the routed delays of the
crossings were not checked, because nextpnr does not time paths between
clocks. The two new level
crossings (the write side reset request into the link domain and the link
side hold back) are single bits on `sync_bit` and have not been placed in
the full design. The ODDRX2F and the edge clock were not timed. The packet
clock of the packet path misses 120 MHz on three of the four placements of
run 7, in logic outside the link unit. `tb-short`, the coverage run and the
netlist smoke test were not run.
