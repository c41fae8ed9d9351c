# Full place and route with the I/O locks

`make pnr-seeds` was run on a copy of the tree taken after the SRAM ports moved to one clock per I/O cell, and before the buffer manager's claim compare was pipelined (IDDRX1F read capture on `clock_sram`, device clock 4.44 ns behind it). The flow now locks the uplink sampling and exposure flip-flops with `flow/place_io.py` and writes the SDF file, and every seed is checked by `scripts/timing_report.py`, `scripts/crossing_report.py` and `scripts/io_timing.py`. No allow-fail option was used.

## Static placer stall

The first attempt used `--placer static`, as the flow did until then. All four seeds stopped converging at the same point and were ended after 2,148 s, still in the static placer:

```
seed 1: 1401 iterations, overlap: COMB=2.2%, FF=0.4%, RAM=16.2%, penalty=[884.83
seed 4: 1381 iterations, overlap: COMB=2.9%, FF=0.6%, RAM=16.2%, penalty=[865.01
```

The block RAM overlap stayed at 16.2% from iteration 700 onwards while the penalty kept rising, on every seed. Seed 2 of the first exploratory route (`runs/pnr_first.md`) shows the same stall after 6,900 iterations, and only its seed 1 left the static placer. The flow now uses `--placer heap`, which placed every seed in 620 s to 695 s of placer time on a machine shared with other runs.

## Results

Seeds 1, 2 and 3 finished. Seed 4 was still routing when this record was written, with 22,000 arcs left after 1,590 s in the router. No seed meets every clock, so the seed rule fails. The resource use is the same on every seed.

| Resource | Used | Available |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 37,993 | 83,640 |
| FF (TRELLIS_FF) | 24,311 | 83,640 |
| EBR (DP16KD) | 99 | 208 |
| global clocks (DCCA) | 11 | 56 |
| I/O sites (TRELLIS_IO, one per LVDS pair) | 154 | 365 |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clock_sram` | 150 | 89.1 | 87.4 | 88.9 |
| `clock_sensor_word` | 150 | 129.8 | 132.4 | 131.7 |
| `clock_uplink[0]` | 125 | 112.1 | 111.4 | 121.5 |
| `clock_packet` | 90 | 81.6 | 78.6 | 74.7 |
| `clock_pixel` | 125 | 135.7 | 136.5 | 141.5 |
| `clock_link_word` | 150 | 154.3 | 152.7 | 176.9 |

| Clock | Worst path (seed 1, other seeds alike unless noted) | Unit |
|---|---|---|
| `clock_sram` | `store.buffers.newest_valid` to `decided_buffer`, 10 LUT levels, 9.03 ns routing (seed 3: `event_gap` to `drop_queue`) | frame store, buffer manager |
| `clock_sensor_word` | `deskew.lanes[7].read_pointer` to `deskew.armed`, 10 LUT levels (seed 2: `deskew.group` to `framer.code_line_end`) | sensor receiver, lane deskew |
| `clock_uplink[0]` | `uplink.symbol.symbol_valid` to `parser.request_write`, 7 LUT levels (seed 2: `trigger.rise_index_held` to `edge_toggle`, seed 3: event FIFO write pointer to `events_discarded`) | uplink parser, trigger, event collector |
| `clock_packet` | `packets.framer.fifo_count` to `store.regions[2].engine.stream_data`, 9 LUT levels, 10.24 ns routing (seeds 2 and 3: `framer.stream_enable` or the packet reset to `framer.beat_index`, 12 LUT levels) | packet framer and its handshake into the region engines |

nextpnr lists hold violations after its routed timing report only when it finds one, and it listed none, so seed 1 has no hold violation in its model. That model gives every global clock network zero delay.

Every crossing between clocks is below its bound on seeds 1 to 3. The longest are the link reset into the uplink and packet synchronizers (4.55 ns on seed 1, 4.75 ns on seed 2, against 6.67 ns) and the phase 0 to phase 3 exposure stage (4.15 ns to 4.48 ns against 5.5 ns).

```
clock_link_word  clock_uplink[0]   36  4.552  6.667  reset_link -> uplink.sync_link_reset.chain_TRELLIS_FF_Q.M
clock_uplink[0]  clock_uplink[3]    2  4.420  5.500  uplink.edge_toggle[1] -> uplink.exposure.stage_1_TRELLIS_FF_Q.M
```

The I/O locks were applied at the locations of the probe (`X2/Y35` to `X3/Y36` beside the uplink pad, `X120/Y92` to `X121/Y93` and the join LUT at `X121/Y93/SLICEB.K0` beside the exposure pad).

| Seed | Input spread (ns) | Output spread (ns) | Slowest route into a bank 4 address register (ns) |
|---|---|---|---|
| 1 | 0.117 | 0.474 | 1.894 |
| 2 | 0.117 | 0.356 | 1.396 |
| 3 | 0.178 | 0.485 | 1.839 |

```
input spread 0.117 ns (allowance 0.35 ns)
output spread 0.474 ns (allowance 0.35 ns)
FAIL: output spread 0.474 ns exceeds 0.35 ns
```

| Run | Placer | `clock_sram` | `clock_sensor_word` | `clock_uplink[0]` | `clock_packet` | Input spread | Output spread |
|---|---|---|---|---|---|---|---|
| first route, seed 1, no locks | static | 101.1 | 145.2 | 121.2 | 95.4 | 0.27 ns (net delays only) | not read |
| this run, seed 1, locked | heap | 89.1 | 129.8 | 112.1 | 81.6 | 0.117 ns | 0.474 ns |

The two runs differ in the placer and in the RTL (link loss handling and the frame store change came in between), so the drop in frequency is not the placer alone.

The placement picture of seed 1 was replaced by that of a later route (`runs/placement_81413b6_seed4.png`, `runs/pnr_closure.md`), drawn the same way, one block per tile in the colour of the unit with most cells there: sensor receiver orange, pixel correction yellow, region engines green, frame store and SRAM ports light blue, link transmitters pink, packet framer and distributor red, uplink dark blue, clocks black and top-level glue grey.

## Causes and fixes

The SRAM clock fails in the buffer manager, which in this copy of the tree still chooses a buffer in one cycle from all region claims. The frame store change that pipelines the claim compare came after the copy was taken, so the SRAM clock must be routed again with it before the frame store is judged.

The packet clock fails on routes of 10 ns to 11 ns. On seed 1 the framer's FIFO count drives the stream data register of region engine 2, and the region engines sit at the top right while the framer is at the left. A register stage on the stream handshake between framer and region engines removes that route from one cycle. On seeds 2 and 3 the path ends in the framer's beat index after 12 LUT levels, which needs its own cut in the framer.

The sensor word clock fails in the lane deskew, where the read pointers of all eight lanes feed the armed flags through ten LUT levels. Registering the per-lane compare before the eight-way combine gives the cut.

The uplink clock fails from the symbol decoder's valid flag to the parser's write request. A register on the decoded symbol is the cut. It adds one uplink cycle to the trigger latency, which stays fixed, so the latency budget does not change.

The output spread of the exposure group exceeds its allowance on all three seeds although the cells are locked. The join LUT sits in column X121, and the two flip-flops in column X120 reach it through slower routes (0.731 ns and 0.849 ns against 0.375 ns and 0.481 ns). The routes into the join LUT must be fixed too, or the LUT placed at equal distance from the four flip-flops.

## Not checked

Seed 4, which was still routing. Hold beyond nextpnr's model, which has no clock network skew. The pad-side I/O delays, which nextpnr does not model. The bitstream was not packed from this run, because seed 1 misses timing and `make pack` refuses such a route.
