# Full route with a registered reset tree

The full route of e8846e2 (`runs/pnr_final.md`) had five of its six worst
paths starting at a domain reset synchronizer, whose one output fanned out
to every register of its domain across the device. Each domain reset now
sets a `reset_leaf` register per block (each region engine, bank, writer and
manager of the frame store, each link buffer and transmitter, the framer and
distributor, each sensor lane, the sensor core and pixel correction). A leaf
is set at once by the domain reset and released on the next clock edge, so
every block of a domain leaves reset in the same cycle, one cycle after the
synchronizer. The `keep` on the leaf process stops synthesis from merging
the copies. The register crossings still take the synchronizer output, and
their eight-cycle wait after a reset covers the extra cycle.

The first run was made on commit f4ac7d0 with the leaves added in the frame
store, packet path, sensor receiver and top level, but not yet in the uplink
domain. Both seeds used the flow's settings (`--placer heap`, the I/O locks
of `flow/place_io.py`) on a machine loaded with other runs, so the times are
long.

| Clock | Target (MHz) | e8846e2, seed 1 | leaves, seed 1 | leaves, seed 2 |
|---|---|---|---|---|
| clock_sram | 150 | 75.5 | 104.9 | 101.5 |
| clock_pixel | 125 | 128.4 | 146.0 | 129.5 |
| clock_packet | 90 | 73.1 | 77.7 | 79.2 |
| clock_sensor_word | 150 | 124.6 | 138.8 | 147.9 |
| clock_link_word | 150 | 144.0 | 165.8 | 168.0 |
| clock_uplink[0] | 125 | 102.0 | 90.3 | 90.1 |

Routing took 1,794 s and 2,411 s. No hold violation was listed.

The worst paths now lie inside the units, except in the uplink domain,
where the uplink synchronizer still fans out to the whole domain:

```
clock_packet   packets.ack_fifo.sync_write_reset.out -> packets.framer.beat_index, 9 LUT levels, 2.02 ns logic, 10.85 ns routing
clock_sensor   sensor.core.framer.state -> sensor.core.framer.pad_index, 8 LUT levels, 1.84 ns logic, 5.37 ns routing
clock_sram     store.buffers.event_slot -> store.buffers.drop_queue[1], 6 LUT levels, 1.48 ns logic, 8.06 ns routing
clock_uplink   clocks.sync_reset_uplink.chain -> uplink.events.grant, 10 LUT levels, 2.20 ns logic, 8.88 ns routing
clock_packet   packets.framer.stream_enable -> packets.framer.sink_source, 11 LUT levels, 2.38 ns logic, 10.25 ns routing (seed 2)
clock_sram     store.buffers.newest_valid -> store.buffers.decided_buffer, 10 LUT levels, 2.20 ns logic, 7.66 ns routing (seed 2)
```

The uplink domain therefore gets its leaves too, one for each block of the
uplink receiver and for the uplink side of the acknowledge and event FIFOs.
The tree was checked in the top-level testbench on the cases smoke, regions,
stalls, link_domain_reset and resets, with the same results as before it
(resets fails as listed in `tests/known_misses.txt`).
