# Closing the full device

The SRAM clock was the one clock that no full route met (132.9 MHz on seed 1 of 561ee7e against 150). Three changes took it there: each region engine split into a half per SRAM bank, the SRAM bus turnaround with its batched writer, and every crossing made to leave a flip-flop. The frame store sides were first held in floorplan regions beside their banks, which stalled the router, and are now left to the placer.

## Frame store sides in regions

With `store.side_a` and `store.side_b` in regions on the top edge beside their pins (fill 0.35, X2 to X62 and X66 to X124, down to Y30 and Y31), each side held about 7,100 cells, and all 48 line-store block RAMs went into the one block RAM row (Y22) that the regions reached. Router1 made almost no progress on any of the four seeds and was stopped:

```
seed 1  Info:     108000 |    25142      82857 |  304   696 |    143190|     122.45    2592.84|
seed 3  Info:      94000 |    22385      71614 |  282   718 |    146516|     110.74    2235.94|
```

143,190 of 182,486 arcs were still unrouted after 2,593 s of routing on seed 1, with each thousand iterations taking 100 to 120 s. The placer's own estimates were poor as well (SRAM 98.8, pixel 94.3, packet 77.9 MHz on seed 1). Two single-seed trials on the same netlist separated the causes. With the block RAMs taken out of the regions (`-store.side_X.halves[g].half.banks`) the router slowed the same way (155,527 arcs left after 67,000 iterations, 17 s per thousand) and was stopped. With no SRAM regions at all the route finished in 731 s:

```
Info: Max frequency for clock        'clock_sram': 149.97 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock       'clock_pixel': 152.93 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock      'clock_packet': 110.31 MHz (PASS at 90.00 MHz)
```

The regions therefore hold only the link word domain on the left and the sensor receiver on the right (`flow/floorplan.tsv`). The placer puts both frame store sides along the top third of the device without them (`runs/placement_81413b6_seed4.png`, a later netlist drawn the same way).

## Four seeds of 8f01764

`make pnr-seeds` on the netlist of commit 8f01764 (RTL of 85cb08f), heap placer, the link and sensor regions, no allow-fail option. The machine also ran a CI run of the same commit and other simulations, at load averages of about 6 to 25.

| Clock (target MHz) | 561ee7e seed 1, before | 8f01764 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| SRAM (150) | 132.9 | 150.0 (149.97, fail) | 155.2 | 154.5 | 158.0 |
| pixel (125) | 153.3 | 152.9 | 156.0 | 136.8 | 133.9 |
| packet (90) | 113.5 | 110.3 | 115.9 | 115.3 | 116.3 |
| sensor word (150) | 165.9 | 195.5 | 170.7 | 192.2 | 189.2 |
| link word (150) | 173.6 | 176.6 | 163.3 | 170.4 | 165.8 |
| uplink phase 0 (125) | 145.5 | 138.4 | 152.6 | 144.8 | 156.7 |
| tracking (125) | none | 178.7 | 186.2 | 185.8 | 181.6 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| wall time | | 1,975 s | 1,770 s | 1,580 s | 2,003 s |

Seeds 2, 3 and 4 meet every clock with no hold violation listed, and seed 1 misses the SRAM clock by 0.04 MHz. The netlist has 38,902 LUT4, 35,930 flip-flops, 105 of 208 block RAMs, 13 global clocks and 154 pins. Every seed placed and routed in 27 to 34 minutes.

The worst SRAM path of every seed is now the enable of a region sequencer's line command registers, which the placer puts beside one of the halves:

```
Info:   clk-to-q  0.40  0.40 Source store.regions[7].engine.free_banks_TRELLIS_FF_Q_1.Q
Info:    routing  2.28  3.49 Net store.regions[7].engine.bank_emptied_sram_LUT4_C_Z[1] (79,36) -> (62,11)
Info:    routing  2.77  6.44 Net store.regions[7].engine.bank_emptied_sram_LUT4_C_Z_LUT4_D_Z[2] (62,11) -> (10,8)
Info:      setup  0.00  6.44 Source store.regions[7].engine.command_header_TRELLIS_FF_Q_44.CE
Info: 0.75 ns logic, 5.69 ns routing
```

No worst path of any clock runs between the two sides of the frame store.

### Crossings and I/O paths

Every crossing was inside its bound on every seed; the largest was the tracking to uplink crossing, 4.82 ns against 8 ns on seed 3. The crossing check failed on every seed on 29 nets, all in the trigger unit: the uplink domain read the delay, residue and alignment flags of the tracking domain through its adder and multiplexers, so those nets left LUTs and carry cells. Commit efd4769 takes the fields into uplink registers first (next section). The sixteen LUT-driven crossings of the earlier netlists (reset synchronizers, register crossing status, two uplink flags) are gone.

| Check (allowance) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| uplink input spread (0.35 ns) | 0.114 | 0.177 | 0.114 | 0.322 |
| longest tracking sample route (0.67 ns) | 0.610 | 0.624 | 0.730, fail | 0.610 |
| DQ tristate registers in the I/O cells | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 |

Seed 3 routed the pad to the centre sample flip-flop (X2/Y37) in 0.730 ns. `flow/place_io.py` puts the two tracking samples on the nearest free slice tiles, two rows above and below the four sampling tiles, and the route differs by seed.

## Four seeds of efd4769

efd4769 registers the trigger fields of the tracking domain before the uplink domain reads them, and changes nothing else in the RTL. `make pnr-seeds` ran on its netlist with the same flow, on an otherwise quiet machine (load average 1 to 4).

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| SRAM (150) | 142.7, fail | 148.0, fail | 160.7 | 161.6 |
| pixel (125) | 163.3 | 146.2 | 157.0 | 147.4 |
| packet (90) | 107.3 | 109.4 | 119.7 | 118.5 |
| sensor word (150) | 200.6 | 199.0 | 201.7 | 183.4 |
| link word (150) | 172.4 | 187.6 | 184.5 | 195.9 |
| uplink phase 0 (125) | 149.6 | 142.0 | 159.6 | 145.0 |
| tracking (125) | 167.2 | 166.3 | 175.1 | 173.8 |
| hold violations | 0 | 0 | 0 | 0 |
| largest crossing delay (bound) | 2.64 ns (6.67) | 3.52 ns (8) | 3.75 ns (8) | 4.00 ns (8) |
| crossings driven by a LUT | 0 | 0 | 0 | 0 |
| uplink input spread (0.35 ns) | 0.114 | 0.378, fail | 0.177 | 0.117 |
| longest tracking sample route (0.67 ns) | 0.610 | 0.637 | 0.624 | 0.799, fail |
| DQ tristate registers in the I/O cells | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 |
| wall time | 1,479 s | 1,429 s | 1,885 s | 1,588 s |

Seeds 3 and 4 meet every clock, the tracking clock included, with no hold violation listed, and the crossing check passes on all four seeds. Seed 3 also passes every I/O check and is the committed seed; `make pack` packed its bitstream. Seeds 1 and 2 miss the SRAM clock on the same kind of path as seed 1 of 8f01764, the line command register enable of a region sequencer:

```
seed 3  clock_sram  store.regions[3].engine.state_TRELLIS_FF_Q_1 -> store.regions[3].engine.command_header_TRELLIS_FF_Q_39, 2 LUT levels, 0.76 ns logic, 5.47 ns routing
```

The netlist has 38,906 LUT4, 35,959 flip-flops, 105 of 208 block RAMs and 13 global clocks. The placement picture was replaced by that of seed 4 of 81413b6 (`runs/placement_81413b6_seed4.png`), drawn the same way.

## Four seeds of 90762b1

90762b1 loads the region sequencer's line command fields on every cycle of WAIT_BANK, so their register enable is the state flip-flop alone rather than two LUT levels on `free_banks` and `bank_emptied_sram`. The flow is that of efd4769 (uplink routes not yet locked). The machine ran other routes and simulations beside it (load average 30 at the start).

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| SRAM (150) | 138.3, fail | 142.2, fail | 146.3, fail | 155.3 |
| pixel (125) | 150.4 | 146.3 | 139.6 | 142.6 |
| packet (90) | 121.9 | 124.1 | 110.1 | 115.2 |
| sensor word (150) | 183.3 | 175.0 | 202.9 | 198.9 |
| link word (150) | 188.2 | 185.7 | 170.8 | 179.1 |
| uplink phase 0 (125) | 142.5 | 142.8 | 167.0 | 149.7 |
| tracking (125) | 180.7 | 171.1 | 189.3 | 169.1 |
| hold violations | 0 | 0 | 0 | 0 |
| wall time | 2,446 s | 2,029 s | 1,845 s | 1,756 s |

The sequencer left the worst paths, and the writer's bank queues took its place on every seed:

```
seed 1  clock_sram  store.writer.queues[1].stored_TRELLIS_FF_Q_1 -> store.writer.queues[1].stored_TRELLIS_FF_Q_3, 4 LUT levels, 1.12 ns logic, 5.92 ns routing
Info:    routing  2.37  3.61 Net store.writer.queues[1].push_LUT4_Z_D[1] (113,2) -> (73,7)
Info:    routing  2.36  6.16 Net store.writer.queue_push[1] (73,7) -> (113,2)
```

The queue's count sits beside the bank and the `push` LUT beside the writer's group slots, so the handshake between the slot and the queue crossed the top of the device twice in one cycle.

## Four seeds of f1bde46

f1bde46 hands each group from its slot to a landing register of the bank queue a cycle later, and registers the queue's `room` and `any_stored` flags from the next count, so that `push` and `refill` start from flip-flops. The uplink sample routes are locked (`runs/pnr_io_locks.md`). Load average 12 at the start and 5 at the end.

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| SRAM (150) | 152.0 | 151.6 | 145.2, fail | 165.2 |
| pixel (125) | 138.7 | 132.7 | 140.2 | 139.0 |
| packet (90) | 116.3 | 119.5 | 111.0 | 108.1 |
| sensor word (150) | 201.5 | 196.6 | 181.2 | 200.4 |
| link word (150) | 170.0 | 162.9 | 160.1 | 171.8 |
| uplink phase 0 (125) | 147.0 | 160.1 | 152.0 | 161.7 |
| tracking (125) | 169.7 | 170.2 | 173.0 | 188.0 |
| hold violations | 0 | 0 | 0 | 0 |
| uplink input spread (0.35 ns) | 0.018 | 0.018 | 0.018 | 0.018 |
| longest tracking sample route (0.67 ns) | 0.438 | 0.438 | 0.438 | 0.438 |
| DQ tristate registers in the I/O cells | 64 of 64 | 64 of 64 | 64 of 64 | 64 of 64 |
| wall time | 1,179 s | 1,414 s | 1,449 s | 1,356 s |

Seeds 1, 2 and 4 meet every clock and pass every check; every crossing is inside its bound (largest 4.50 ns of 8 ns) and none is driven by a LUT. The netlist has 38,899 LUT4 and 36,327 flip-flops (368 more for the landing registers and flags). Seed 4 is now the committed seed. Seed 3 misses the SRAM clock on the same queue, because the `push` LUT also drives the write enable of the queue's 46 distributed RAM cells, which sit with the 181-bit data path in the middle of the top edge, and the placer put the LUT there:

```
Info:   clk-to-q  0.40  0.40 Source store.writer.queues[0].landing_TRELLIS_FF_Q.Q
Info:    routing  2.07  2.46 Net store.writer.frame_closing_LUT4_A_Z[1] (108,4) -> (64,4)
Info:    routing  2.26  4.91 Net store.writer.queues[0].push (64,4) -> (107,3)
Info:      setup  0.00  6.89 Source store.writer.queues[0].room_TRELLIS_FF_Q.DI
```

Writing the queue's distributed RAM a cycle after the push, from a registered enable and address, with the count following the writes, would leave only one long route on this path.

## A trial after the release: the queue RAM written from registers

On top of the release design (81413b6), each writer bank queue wrote its distributed RAM a cycle after the push from a registered enable and slot, with the count following the writes and `room` counting the write in flight, and loaded its head register whenever the head was free. The unit testbench with its planted faults and seven short top-level cases passed. `make pnr-seeds` on its netlist (load average 10 at the start):

| Clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| SRAM (150) | 143.5, fail | 150.2 | 157.2 | 145.3, fail |
| every other clock | met | met | met | met |

The `push` path left the worst paths, and the next one took its place: the bank's `write_accept` (seed 1) or the head flag (seed 4) through `refill` and the next count to `room`, 6 and 7 LUT levels with 5.2 and 4.9 ns of routing, because the count now also waits on the accept from the bank controller. Two of four seeds met the SRAM clock against three of four for the release design, so the trial is not taken in. Registering the accept into the queue as well, with the head loaded a cycle later, would be the next step.

## Not met and not checked

- Seeds 1 and 2 of efd4769 missed the SRAM clock (142.7 and 148.0 MHz) on the enable of a region sequencer's line command registers, fixed in 90762b1. Seed 3 of f1bde46 misses it (145.2 MHz) on the writer's bank queue, whose `push` LUT is placed beside the queue's distributed RAM.
- The tracking sample route exceeded 0.67 ns on seed 3 of 8f01764 (0.730 ns) and seed 4 of efd4769 (0.799 ns), and the uplink input spread exceeded 0.35 ns on seed 2 of efd4769 (0.378 ns). With the routes locked (`runs/pnr_io_locks.md`) every seed of f1bde46 gives 0.438 ns and 0.018 ns.
- Hold is read only from the violations that nextpnr lists, in its model without clock network delay.
- The SRAM domain of the frame store alone out of context stays below its 200 MHz bar (`runs/ooc_framebuffer.md`).
