# Place and route of the release 1.1 design

`make pnr-seeds` on each commit in its own worktree, the flow of release 1.0 with the tracking clock at 133.33 MHz, heap placer, the link and sensor regions, the uplink sample routes locked, no allow-fail or allow-unconstrained option. Seed 4 is the committed seed. Each round ran beside other work on the machine, so wall times are not compared.

## Tracking constraint alone

Seed 4 of the release 1.0 RTL with the tracking clock at 133.33 MHz (843a83c) gave the release figures to the last digit, with the tracking clock at 188.0 MHz against 133.3. nextpnr words the override as "Overriding derived constraint of 133.3 MHz on net clock_tracking with user-specified constraint of 125.0 MHz", with the two figures the other way round; its report times the clock against 133.3 MHz.

## Rounds

Achieved MHz, seeds 1 / 2 / 3 / 4; every other clock met on every seed and no hold violation was listed.

| Commit | SRAM (150) | packet (90) | uplink (125) |
|---|---|---|---|
| 890b4c9, first integration | 152.9 / 141.5 / 129.1 / 152.2 | 86.1 / 90.0 / 87.4 / 87.8 | 153.2 / 139.0 / 132.7 / 133.1 |
| cc2cd0a, ring output registered in the framer | 139.9 / 129.8 / 146.4 / 157.9 | 91.8 / 98.3 / 106.2 / 104.6 | 127.2 / 154.2 / 145.2 / 155.3 |
| 1246032, width rule check registered | 127.6 / 136.1 / 134.4 / 154.8 | 96.9 / 95.2 / 98.7 / 98.0 | 121.4 / 134.6 / 117.7 / 133.5 |
| 1c02149, writer queue counts one-hot, header write registered in the halves | 148.6 / 145.3 / 123.8 / 140.1 | 101.5 / 96.2 / 100.3 / 107.2 | 136.6 / 118.5 / 140.6 / 135.9 |

On 890b4c9 every seed missed the packet clock on one path, from the record ring's output through the frame number compare into the framer's exposure register:

```
clock_packet  uplink.records.ring.memory.0.0 -> packets.framer.exposure_TRELLIS_FF_Q_99, 7 LUT levels, 5.81 ns logic, 5.30 ns routing (packets.framer to uplink)
```

The ring is placed with the uplink unit that writes it, so cc2cd0a registers its output in the framer before the compare, which costs the trailer one cycle. The packet clock then met on every seed, its worst paths again the release paths from the framer's `space` and reset to the line stores.

On cc2cd0a three seeds missed the SRAM clock on the new width rule of the region registers, the region index through the factor multiplexer into the check:

```
clock_sram    store.registers.held_region_TRELLIS_FF_Q_2 -> store.registers.multiple_ok_TRELLIS_FF_Q, 6 LUT levels, 1.48 ns logic, 5.68 ns routing (store.registers)
```

1246032 registers that check before it meets the field check. Seeds 1 to 3 then missed the SRAM clock on the writer's bank queues, the bank's accept or the queue's head and landing flags through the count adder into `room`, which is the release 1.0 path of known issue 2 made longer by placement:

```
clock_sram    store.writer.queues[0].head_valid_TRELLIS_FF_Q -> store.writer.queues[0].room_TRELLIS_FF_Q, 5 LUT levels, 1.30 ns logic, 6.54 ns routing (store.writer)
clock_sram    store.side_a.bank.write_accept_TRELLIS_FF_Q -> store.writer.queues[0].room_TRELLIS_FF_Q, 5 LUT levels, 1.30 ns logic, 6.05 ns routing (store.side_a to store.writer)
```

and seeds 1 and 3 missed the uplink clock on release crossing logic with over 7 ns of routing, in an uplink unit that is 27% larger:

```
clock_uplink[0]  packets.ack_crossing.write_pointer_gray_TRELLIS_FF_Q -> packets.ack_crossing.write_pointer_gray_TRELLIS_FF_Q_2, 4 LUT levels, 1.12 ns logic, 7.12 ns routing (packets.ack_crossing)
clock_uplink[0]  uplink.packet_crossing.request_toggle_TRELLIS_FF_Q -> uplink.packet_crossing.request_toggle_TRELLIS_FF_Q, 4 LUT levels, 1.12 ns logic, 7.38 ns routing (uplink)
```

1c02149 kept each writer queue's count one-hot beside the binary count, so that `room` and `any_stored` follow a push or refill through one LUT, and took in a registered header write in the region halves. No seed then met the SRAM clock, the committed one included. The one-hot count has a path of its own from the bank's accept with as much routing, and seed 1 moved to a half's own accept-to-tag path, so the change bought no margin:

```
clock_sram    store.side_a.bank.write_accept_TRELLIS_FF_Q -> store.writer.queues[0].occupancy_TRELLIS_FF_Q_1, 4 LUT levels, 1.12 ns logic, 6.02 ns routing (store.side_a to store.writer)
clock_sram    store.side_a.halves[6].half.accepted_TRELLIS_FF_Q -> store.side_a.halves[6].half.read_tag_TRELLIS_FF_Q_5, 3 LUT levels, 1.22 ns logic, 5.51 ns routing (store.side_a)
```

Both changes were taken out again, so the RTL is that of 1246032, on which the committed seed meets every clock and no other seed does. In every round the misses are routes of 5 to 7 ns between the writer, the bank controllers and the halves, whose placement moves from seed to seed with the larger design; the logic depth of those paths is 3 to 5 LUTs.

On every seed of every round each crossing was inside its bound and none was driven by a LUT; the new frame start crossing appears as SRAM to uplink (78 nets, 1.357 ns against 6.667 on seed 4 of 1246032), and the record ring has no fabric net between its clocks. The uplink input spread stayed 0.018 ns, and 64 of 64 DQ tristate registers sat in their I/O cells.

## Committed seed of the current RTL

`make pack` and `make picture` on 30af162, whose RTL equals that of 1246032, routed seed 4 again and gave its figures to the last digit (SRAM 154.8, packet 98.0, uplink 133.5, tracking 176.5 MHz, no hold violation listed, 41,671 LUT4, 39,085 flip-flops, 106 EBR), because synthesis and nextpnr are deterministic. ecppack packed the bitstream, and the placement is `runs/placement_30af162_seed4.png`, drawn with the link and sensor regions outlined.
