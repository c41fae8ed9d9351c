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

Both changes were taken out again, so the RTL went back to that of 1246032, on which the committed seed met every clock and no other seed did. In every round the misses are routes of 5 to 7 ns between the writer, the bank controllers and the halves, whose placement moves from seed to seed with the larger design; the logic depth of those paths is 3 to 5 LUTs.

On every seed of every round each crossing was inside its bound and none was driven by a LUT; the new frame start crossing appears as SRAM to uplink (78 nets, 1.357 ns against 6.667 on seed 4 of 1246032), and the record ring has no fabric net between its clocks. The uplink input spread stayed 0.018 ns, and 64 of 64 DQ tristate registers sat in their I/O cells.

## Committed seed before the closure rounds

`make pack` and `make picture` on 30af162, whose RTL equals that of 1246032, routed seed 4 again and gave its figures to the last digit (SRAM 154.8, packet 98.0, uplink 133.5, tracking 176.5 MHz, no hold violation listed, 41,671 LUT4, 39,085 flip-flops, 106 EBR), because synthesis and nextpnr are deterministic. ecppack packed that bitstream. Its placement picture is replaced by that of the release run, `runs/placement_0d7e035_seed4.png`.

## Closure rounds on a second seed

Four more rounds aimed at a second seed, each change taken from the worst paths of the round before.

| Tree | SRAM (150) | packet (90) | uplink (125) | tracking (133.3) |
|---|---|---|---|---|
| b07290b with a first version of e949fff, not committed | 168.2 / 149.3 / 144.5 / 163.0 | 96.8 / 95.8 / 107.6 / 100.6 | 136.3 / 147.0 / 142.2 / 133.0 | 176.2 / 153.1 / 173.3 / 126.4 |
| e949fff | 137.7 / 145.7 / 132.4 / 135.7 | 104.4 / 98.2 / 92.0 / 97.0 | 143.7 / 140.3 / 130.6 / 140.9 | 190.4 / 181.1 / 160.3 / 175.7 |
| 0d7e035 without its registered empty flag, not committed | 143.4 / 158.5 / 140.8 / 106.4 | 91.0 / 87.4 / 99.6 / 84.5 | 122.7 / 149.5 / 138.0 / 125.4 | 158.4 / 171.3 / 160.8 / 156.2 |
| 0d7e035, the release run | 130.9 / 153.4 / 152.0 / 170.3 | 85.8 / 103.3 / 109.1 / 108.0 | 119.6 / 138.4 / 141.7 / 147.3 | 182.2 / 179.3 / 186.3 / 186.1 |

The first tree took the bank's accept into the writer through a register, so that it pops the head a cycle later, and kept the queue's count as two pointers with its flags registered without the refill of the cycle. The two uplink-to-packet FIFOs got a registered full flag one entry early, and the register crossing judged a request on registered ready and reset levels. The uplink clock then met on every seed and seed 1 met every clock. The committed seed missed the tracking clock on the lock into the walk logic, and seeds 2 and 3 missed the SRAM clock on the round robin's search and on the queue's room flag through the push:

```
clock_tracking  uplink.tracking.symbols.symbol_lock_TRELLIS_FF_Q -> uplink.tracking.steps.around_TRELLIS_FF_Q_3, 7 LUT levels, 1.66 ns logic, 6.25 ns routing (uplink)
clock_sram      store.side_a.bank.eligible_TRELLIS_FF_Q_2 -> store.side_a.bank.chosen_one_TRELLIS_FF_Q_2, 8 LUT levels, 1.84 ns logic, 5.09 ns routing (store.side_a)
clock_sram      store.writer.queues[0].room_TRELLIS_FF_Q -> store.writer.queues[0].room_TRELLIS_FF_Q, 3 LUT levels, 0.94 ns logic, 5.20 ns routing (store.writer)
```

The registered ready and reset levels broke the reset rule of the register crossing proof (a request made two master edges into a unit reset must be answered IN_RESET), so e949fff registers only the match of the done toggle with the request toggle, and all four register crossing proofs pass again. e949fff also registers the lock that the step logic sees, registers the requests after the last one served beside the eligible ones so the round robin searches from flip-flops, and registers the queue's flags from the pointers alone. The tracking, packet and uplink clocks then met on every seed, and every seed missed the SRAM clock, three of them on the writer's store decision into its bank slots and one on the writer's offer into the bank's burst choice:

```
clock_sram  store.writer.completing_TRELLIS_FF_Q -> store.writer.pending_TRELLIS_FF_Q, 5 LUT levels, 1.58 ns logic, 5.79 ns routing (store.writer)
clock_sram  store.writer.queues[0].batch_left_TRELLIS_FF_Q_2 -> store.side_a.bank.address_TRELLIS_FF_Q_5, 4 LUT levels, 1.12 ns logic, 6.44 ns routing (store.side_a to store.writer)
```

The tree of 0d7e035 without its registered empty flag replaced the two bank slots by one stage register that follows the group being formed with no clock enable, so that only its flag depends on the store, and registered the writer's offer in the bank. Seed 2 then met the SRAM clock at 158.5 MHz, its first miss the packet clock on the framer's reset leaf into the choice and the frame-in-flight flag. Seeds 1 and 3 missed the SRAM clock on the queues' pointer compare into the completion, and seed 4 on the SRAM reset synchronizer into the write side of a frame-drop event FIFO, which takes `reset_sram` with no leaf of its own:

```
clock_packet  packets.leaf_reset_packet_framer.leaf_TRELLIS_FF_Q -> packets.framer.frame_in_flight_TRELLIS_FF_Q, 5 LUT levels, 4.88 ns to the first LUT (packets.framer)
clock_sram    store.writer.queues[0].read_pointer_TRELLIS_FF_Q -> store.writer.completing_TRELLIS_FF_Q, 7 LUT levels, 1.26 ns logic, 5.45 ns routing (store.writer)
clock_sram    clocks.sync_reset_sram.held_TRELLIS_FF_Q -> uplink.events.frame_fifo.write_pointer_TRELLIS_FF_Q_2, 3 LUT levels, 4.73 ns to the first LUT (clocks to uplink)
```

0d7e035 registers each queue's empty flag, which ends the pointer compare at a flip-flop one cycle before the completion reads it. The last group of a frame is staged in the cycle in which the frame starts closing, and the completion waits for that cycle, so the late flag never reports a group in flight as written. In its release run (`runs/release_1.1.md`) the committed seed and seeds 2 and 3 meet every clock, and seed 1 misses the SRAM, packet and uplink clocks on routes of 6 to 10 ns. On every seed of every round each crossing was inside its bound and none was driven by a LUT, and the I/O checks passed.

The framer's reset into its choice and the SRAM-side write resets of the event FIFOs, seen on two seeds of the third tree and on seed 1 of 0d7e035, are listed in the README's known issues. A leaf of their own for each was written and passed its unit tests, but it was not routed before the release and is not in the design.
