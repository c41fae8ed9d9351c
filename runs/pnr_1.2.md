# Place and route of the release 1.2 design

`make pnr-seeds` on each commit in its own clone, the flow of release 1.1 with the new pins and the flash I/O registers, heap placer, the link and sensor regions, the uplink sample routes locked, no allow-fail or allow-unconstrained option. Seed 4 is the committed seed. Both rounds ran beside other work on the machine.

## Rounds

Achieved MHz, seeds 1 / 2 / 3 / 4, against the target in parentheses. No hold violation was listed on any seed.

| Commit | SRAM (150) | packet (90) | uplink (125) | tracking (133.3) | pixel (125) |
|---|---|---|---|---|---|
| 3012ca3, flash controller, framer flush, crossing overflow, reset leaves and records stage | 170.5 / 157.9 / 158.7 / 145.1 | 99.6 / 99.5 / 99.8 / 104.4 | 147.4 / 131.1 / 128.1 / 145.5 | 186.8 / 189.7 / 164.7 / 167.9 | 141.2 / 127.0 / 138.1 / 144.6 |
| a3d1477, with the two-window tracking lock | 163.3 / 139.2 / 127.4 / 154.5 | 92.2 / 98.6 / 103.3 / 99.4 | 141.0 / 136.9 / 143.6 / 144.0 | 164.7 / 178.1 / 171.9 / 179.6 | 140.5 / 143.3 / 138.3 / 141.1 |

Both netlists have 160 port bits, 107 block RAMs and 13 global clocks; a3d1477 has 42,946 LUT4 and 39,931 flip-flops. The two differ only in the tracking detector, so the seeds moved with placement alone.

On 3012ca3 seeds 1 to 3 met every clock and the committed seed missed the SRAM clock on a bank controller's burst count, two LUTs with 6.13 ns of routing:

```
clock_sram  store.side_a.bank.word_TRELLIS_FF_Q_1 -> store.side_a.bank.burst_ends_TRELLIS_FF_Q, 2 LUT levels, 0.76 ns logic, 6.13 ns routing (store.side_a)
```

On a3d1477 the committed seed and seed 1 meet every clock, and seeds 2 and 3 miss the SRAM clock on the writer, the release 1.1 path of the queue pointers into the batch count and a reset leaf into a queue:

```
clock_sram  store.leaf_reset_sram_writer.leaf_TRELLIS_FF_Q -> store.writer.queues[0].rest_TRELLIS_FF_Q_1, 1 LUT levels, 0.86 ns logic, 6.32 ns routing (store.leaf_reset_sram_writer to store.writer)
clock_sram  store.writer.queues[0].write_pointer_TRELLIS_FF_Q_1 -> store.writer.queues[0].batch_left_TRELLIS_FF_Q_2, 7 LUT levels, 1.66 ns logic, 6.19 ns routing (store.writer)
```

## The long routes of release 1.1

The three routes on which seed 1 of 0d7e035 missed were taken in before these rounds: the framer's choice and open flags got a reset leaf of their own, the event FIFOs' write sides take leaves of their own clocks, and the exposure records write their age order a cycle behind the push. None of those paths is the worst of its clock on any seed of either round. The worst packet path on most seeds is now the framer's main reset leaf into the line stores beside bank B, 8 to 9 ns of routing, which meets at 92.2 to 104.4 MHz. The records' state into the entry registers is the worst uplink path on two seeds of 3012ca3 (6.7 and 6.9 ns of routing) and meets there. The writer's queue, known issue 2, still sets the SRAM clock on the seeds that miss it.

```
clock_packet  packets.leaf_reset_packet_framer.leaf_TRELLIS_FF_Q -> store.side_b.halves[2].half.banks[2].words.memory.0.0, 5 LUT levels, 1.55 ns logic, 8.51 ns routing (packets.leaf_reset_packet_framer to store.side_b)
clock_uplink[0]  uplink.records.state_TRELLIS_FF_Q -> uplink.records.entry_width[0]_TRELLIS_FF_Q_6, 3 LUT levels, 0.94 ns logic, 6.69 ns routing (uplink)
```

## Crossings and I/O

On every seed of both rounds every crossing was inside its bound and none was driven by a LUT; the largest was 4.159 ns of 7.5 ns (uplink to tracking, seed 4 of a3d1477). The uplink input spread stayed 0.018 ns and the tracking sample route 0.438 ns, and 64 of 64 DQ tristate registers sat in their I/O cells. The flash CS#, D0 and D1 registers and the reboot drive enable sat in their I/O cells on every seed of a3d1477, with routes into them of 2.19 to 2.90 ns (CS#), 3.28 to 4.15 ns (D0), 2.81 to 3.66 ns out of D1 and 1.65 to 2.98 ns (reboot). Seed 2, which has the shortest of each:

```
flash CS#: register in its I/O cell flash_cs_n$tr_io$IOL, route at TXDATA0 2.190 ns
flash D0: register in its I/O cell flash_d0$tr_io$IOL, route at TXDATA0 3.283 ns
flash D1: register in its I/O cell flash_d1$tr_io$IOL, route at INFF 2.814 ns
flash reboot drive enable: register in its I/O cell reboot_pad$IOL, route at TSDATA0 1.653 ns
```

nextpnr does not time the path from the SCK register through USRMCLK to the MCLK pin, so the SPI budget of *I/O timing* rests on an assumed figure for it. The placement of the committed seed is in the release record.
