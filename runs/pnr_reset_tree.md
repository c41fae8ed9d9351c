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

## Leaves in every domain, with the unit timing cuts

Commit 2c80b39 has the leaves in every domain, the uplink included, and the
out-of-context cuts of every unit (`runs/ooc_*.md`). Its synthesis gives
38,039 LUT4, 28,726 flip-flops, 105 DP16KD and 11 DCCA. Four seeds were
started side by side with `make pnr-seeds` on a machine that was also
running CI and the full-size simulations. Seed 1 finished (placement 539 s,
routing 1,274 s). Seeds 3 and 4 were stopped after about 1,600 s of routing
with 82,000 and 34,000 arcs left, to free the machine for the next
netlist, so they have no figures. Seed 2 was still routing at 5,000 s with 17,000 arcs left when this record was written.

| Clock | Target (MHz) | f4ac7d0 leaves, seed 1 | 2c80b39, seed 1 | 561ee7e, seed 1 |
|---|---|---|---|---|
| clock_sram | 150 | 104.9 | 137.2 | 132.9 |
| clock_pixel | 125 | 146.0 | 138.7 | 153.3 |
| clock_packet | 90 | 77.7 | 108.8 | 113.5 |
| clock_sensor_word | 150 | 138.8 | 171.8 | 165.9 |
| clock_link_word | 150 | 165.8 | 164.5 | 173.6 |
| clock_uplink[0] | 125 | 90.3 | 135.7 | 145.5 |

Seed 1 of 2c80b39 meets every clock but the SRAM clock, and lists no hold
violation. Every crossing is inside its bound (the closest is
`link_zero_uplink_down` into the packet domain, 3.06 ns against 8 ns). The
exposure output spread is 0.474 ns against its 0.35 ns share, as before.
The worst SRAM path ran between the two return queues of one engine, which
the placer puts beside their banks, 42 columns apart:

```
clk-to-q  0.40  0.40 Source store.regions[2].engine.returns[0].queue.empty_flag_TRELLIS_FF_Q.Q
routing   2.21  2.61 Net store.regions[2].engine.queue_empty[0] (42,5) -> (84,5)
routing   2.44  5.23 Net store.regions[2].engine.queue_pop[1] (84,5) -> (41,3)
setup     0.00  7.29 Source store.regions[2].engine.returns[0].queue.count_TRELLIS_FF_Q_1.DI
1.67 ns logic, 5.62 ns routing
```

Commit 561ee7e chooses the queue a cycle ahead from the flags that each
queue will have, so a pop no longer waits on the other queue's flag. Its seed 1 (placement 531 s, routing 2,702 s on the
loaded machine) again meets every clock but the SRAM clock, at 132.9 MHz,
which is within the placement noise of the 137.2 MHz before. The queue path
is gone, and the worst SRAM path is now one LUT level with 6.66 ns of
routing, from an engine's state register to the credit count of its bank B
side:

```
clock_sram  store.regions[0].engine.state -> store.regions[0].engine.outstanding[1], 1 LUT level, 0.86 ns logic, 6.66 ns routing
```

Both SRAM banks are on the top edge, bank A at the left and bank B at the
right (the picture was replaced by that of a later route, `runs/placement_81413b6_seed4.png`; region engines were in green, the
frame store and SRAM ports in light blue), and every engine has one side
next to each bank. Any signal inside an engine that both sides use therefore
crosses about 40 columns. The next step is to split each engine into a half
per bank with a registered boundary between them, so that the state reaches
each side's counters through a register placed on that side. No hold
violation was listed, every crossing is inside its bound (closest
`link_zero_uplink_down` into the packet domain, 2.41 ns against 8 ns), and
on this seed the exposure output spread is 0.231 ns, inside its 0.35 ns
share for the first time.

Not run: seeds 2 to 4 of 561ee7e, so the rule that the committed seed and
one other meet every clock was not checked, and hold was read only from
the lists that nextpnr prints.
