# Floorplan regions and the placer

The flow now places four blocks in regions beside their pins, set by `flow/floorplan.py` from the table in `flow/floorplan.tsv` before placement. Each row names a side of the device, a span along that side and a list of instance paths. Every path must match at least one cell, or the run stops. The region is grown from the edge of the device until its cells fill no more than the given fraction of the LUT, flip-flop and LUT RAM sites in it, and its block RAMs fit. A slice or carry chain is constrained whole. Regions must not overlap.

The runs below were made on 2144469 with the flow of this change. Its netlist is the same file, byte for byte, as that of 561ee7e (38,036 LUT4, 28,734 flip-flops, 105 DP16KD), so seed 1 of 561ee7e (`runs/pnr_reset_tree.md`) is the run before.

| Region | Instances | Span | Box | Use (LUT4, FF, EBR) |
|---|---|---|---|---|
| sram_a | `store.bank_a` | top, X2 to X62 | X2/Y0 to X62/Y6 | 417 and 846 of 2,440 |
| sram_b | `store.bank_b` less its address stages | top, X66 to X124 | X66/Y0 to X124/Y7 | 409 and 875 of 2,832 |
| link | `packets.lane`, `packets.registers`, the link reset leaf, `clocks.link_start`, `clocks.sync_reset_link` | left, Y40 to Y90 | X0/Y40 to X48/Y90 | 6,092 and 5,818 of 17,672, 32 of 60 |
| sensor | `sensor`, `clocks.sensor_start`, `clocks.sync_reset_sensor` | right, Y40 to Y86 | X92/Y40 to X126/Y86 | 3,896 and 2,735 of 11,352, 3 of 39 |

The address stages of SRAM B are taken out of its region, because address bits 20 to 13 leave from bank 4 on the bottom edge. With them in the region (the first table, seed 4 below) the route from the second stage into the bank 4 output registers grew from 1.6 ns to 4.96 ns. The sensor region takes the sensor word reset synchronizer and start sequencer as the link region takes those of the link word clock. Without them the worst sensor word path of that seed ran from the synchronizer at X61 into the sensor register window at X92 and back (145.7 MHz).

The spans cover the pins with a few tiles to spare: SRAM A at X4 to X65 and SRAM B at X69 to X121 on the top edge, the link pairs at X0 from Y53 to Y74 and the sensor pairs at X126 from Y47 to Y77. The region engines are not constrained, because each one still serves both banks. Once the frame store is split, the two SRAM rows name `store.side_a` and `store.side_b` instead, and their regions grow to hold the engine halves (about 10,000 cells each at a fill of 0.35 reach down to the block RAM row at Y22).

One slice is left to the placer on this netlist. Its LUT is named after a `store.bank_a` wire and its flip-flop belongs to `store.bank_b`, because yosys names a LUT after the wire it drives.

## Region fill and the heap placer

The heap placer clamps the analytic solution of a constrained cell into its region, but spreads cells without regard to regions. Its legaliser then walks every cell that was spread out of its region back in, widening its search one tile at a time. With regions at a fill of 0.6 the first two placer iterations took 360 s and 299 s, against 79 s and 21 s without regions on the same machine load, and the run was stopped. At a fill of 0.35 they took 85 s and 139 s, and later iterations matched the run without regions (21 s). The table therefore uses 0.35.

```
no regions  at iteration #2, type ALL: wirelen solved = 107488, spread = 547438, legal = 594631; time = 20.73s
fill 0.6    at iteration #2, type ALL: wirelen solved = 122957, spread = 577874, legal = 719010; time = 298.83s
fill 0.35   at iteration #2, type ALL: wirelen solved = 107412, spread = 562320, legal = 674880; time = 138.77s
```

The static placer honours regions only when it legalises, after its global placement, so it moves constrained cells to the nearest edge of their region. A small test design put every constrained cell in the corner tile of its region. The flow stays on the heap placer.

## Static placer stall

The static placer legalises block RAMs first, and only once the block RAM overlap is below 15%. On this netlist 49 of the 105 DP16KD sit in 12 groups that share every address and control net (the ten of the defect map list memory, four in each link buffer, three in the event FIFO, two each in the acknowledge FIFO and the pixel FIFO). The members of a group start at almost the same point and feel the same wirelength and density forces, so they stay stacked. Each stacked pair holds about 1% of overlap that the density penalty does not remove. On seed 1 the logic overlap was below 10% from iteration 530, while the block RAM overlap sat between 15.2% and 17.6% from iteration 504 and fell to 14.3% at iteration 570, when legalisation began. The earlier netlists in `runs/pnr_full.md` held it at 16.2% for 700 iterations on every seed, which is the same floor just above the threshold. Whether the static placer finishes thus depends on how many stacks happen to separate, so it is not used.

```
iter 569  overlap: COMB=6.0%, FF=2.0%, RAM=15.7%, MUL=0.0%
iter 570  overlap: COMB=6.0%, FF=2.0%, RAM=14.3%, MUL=0.0%
Strict legalising 409 cells...
```

## Placement picture

The picture of seed 1 of 561ee7e has no logic in columns X2 to X18 and rows Y80 to Y93, and the netlist agrees: those columns hold 0 to 2 LUTs each against 300 to 450 in the others. The slice columns run from X2 to X124 and the slice rows from Y2 to Y93, broken by the block RAM rows Y22, Y46, Y70 and Y82 and the DSP rows Y10, Y34 and Y58, so the gap is real. Without regions the heap placer packs the design into one block pulled towards the 104 SRAM pins on the top edge and the sensor on the right. The picture had one fault of its own. It was drawn 126 tiles wide, so the right pad column X126 wrapped onto the left edge one row lower, where the sensor pads looked like pads beside the link pins. It is now 127 tiles wide, fails on a tile outside the grid, and outlines the regions of a run when given its floorplan log.

The picture of seed 1 of this change was replaced by that of the closing route (`runs/placement_81413b6_seed4.png`, `runs/pnr_closure.md`), drawn the same way.

## Results

Seeds 1 to 4 were placed and routed with the final table through the targets of `make pnr-seeds`, seeds 1 to 3 side by side and seed 4 nineteen minutes later, when a fourth nextpnr could start, and `make pnr-seeds` then ran every check on all four (48 s). The first table (without the two changes above) was routed to the end on seed 4 only, and its seeds 1 to 3 were stopped.

| Clock | Target (MHz) | 561ee7e, seed 1, no regions | first table, seed 4 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| clock_sram | 150 | 132.9 | 123.1 | 126.3 | 134.1 | 122.1 | 126.9 |
| clock_pixel | 125 | 153.3 | 157.4 | 155.9 | 157.8 | 162.1 | 155.9 |
| clock_packet | 90 | 113.5 | 111.6 | 110.5 | 97.4 | 115.8 | 101.7 |
| clock_sensor_word | 150 | 165.9 | 145.7 | 166.9 | 176.4 | 176.0 | 184.7 |
| clock_link_word | 150 | 173.6 | 177.1 | 165.7 | 186.3 | 169.0 | 175.6 |
| clock_uplink[0] | 125 | 145.5 | 134.4 | 137.5 | 125.0 | 135.6 | 124.9 |

No seed meets the SRAM clock, and seed 4 misses the uplink clock by 0.1 MHz, so the rule that seed 1 and one other meet every clock fails (`make pnr-seeds` ends with "the committed seed 1 misses timing" and "no other seed meets timing"). nextpnr listed no hold violation on any seed. Every crossing is inside its bound (closest `reset_packet` into the region engines' packet reset synchronizers, 3.69 ns against 6.67 ns on seed 2), but the crossing check fails on every seed on the 19 LUT-driven crossings below. The uplink input spread is inside its 0.35 ns share (0.117 to 0.230 ns) and the exposure output spread is not (0.356 to 0.474 ns), as on every earlier route. The slowest route into a bank 4 address register of SRAM B is 1.38 to 2.19 ns.

| Seed | Wall | CPU | Analytic placer | Refinement | Router | Load average, start and end |
|---|---|---|---|---|---|---|
| 1 | 1,813 s | 1,858 s | 230 s | 429 s | 1,091 s | 8.7, 11.0 |
| 2 | 1,306 s | 1,364 s | 244 s | 352 s | 661 s | 8.7, 15.0 |
| 3 | 2,210 s | 2,271 s | 319 s | 371 s | 1,463 s | 8.7, 4.4 |
| 4 | 2,449 s | 2,523 s | 522 s | 392 s | 1,483 s | 14.1, 5.1 |
| first table, seed 4 | 1,947 s | 1,674 s | 557 s | 466 s | 853 s | 50.4, 14.1 |

Seeds 1 to 3 placed and routed within 37 minutes on a machine at a load average of 4 to 15 (15 cores). Seed 4 took 40.8 minutes and 42 minutes of CPU time, so the 40-minute aim is met on three seeds of four and missed by a little on the fourth, its router taking 1,483 s. The regions add one to three minutes to the analytic placer.

On the sensor word clock the seeds reached 166.9 to 184.7 MHz against 165.9 MHz before, and on the link word clock 165.7 to 186.3 MHz against 173.6 MHz. With one seed before to compare, both changes are within the spread of the seeds. The worst link word path on every seed runs from the link-side address register of `uplink.link_crossing`, which is not in the link region, into the read multiplexer of `packets.registers`, six or seven LUT levels. The SRAM clock is not helped. Its worst path is inside one region engine on every seed (`words_done` or `state` into `state` or `group_address`, 7 ns of routing), because every engine still serves both banks and lies between them. Only the frame store split can fix it. The packet clock lost margin on seeds 2 and 4 (97.4 and 101.7 MHz) on a path from the packet reset synchronizer into the uplink event FIFO with 8.7 to 9.2 ns of routing, which no region touches.

## Crossings driven from LUTs

`scripts/crossing_report.py` now refuses a crossing net whose driver is not a flip-flop (Q) or a block RAM output (DOA, DOB). The flow self-test runs it on `tests/cases/crossing_lut_driver.json`, two nets copied from the route of 561ee7e, and expects exactly the LUT-driven one to be refused:

```
FAIL: clock_uplink[0] -> clock_sram: clocks.sync_reset_sram.reset_in is driven by clocks.sync_reset_sram.reset_in_LUT4_Z.F, not a flip-flop or block RAM output
```

On the route of 561ee7e and on every seed of this change it refuses 16 nets, 19 with their clock pairs, so the crossing check fails on every seed:

| Nets | Source | Driver |
|---|---|---|
| 5 | `reset_in` of each domain reset synchronizer | the OR of the uplink-domain hold register and the raw PLL lock, into the asynchronous reset of the synchronizer |
| 5 | `reset_sensor`, `reset_pixel`, `reset_sram`, `reset_packet`, `reset_link` | the OR of the two registers at the output of each reset synchronizer, into the synchronizers of the uplink domain and of the units |
| 4 | `master_status` of the sensor, pixel, SRAM and packet register crossings | the multiplexer in front of the uplink-side status register, with the unit-side status among its inputs |
| 2 | `power_up` and `link_zero_uplink_down` | a LUT in the uplink domain (the inverter of `power_up_count[6]` and the flag logic), into a packet-domain synchronizer |

The fixes are in the RTL and not in the flow. Each source must leave a register in its own domain, for example a register after the OR in each reset synchronizer, and a capture register with an enable for the unit status ahead of the multiplexer.

## CI route

`make ci-pack` now routes with `--no-tmdriv`, which turns off timing-driven placement, and with no allow-fail option. A route that misses timing still writes every output and `flow/pnr.sh` keeps it, so the bitstream is packed. The route proves that the netlist fits, that every pin, I/O lock and region is legal, that every net routes and that ecppack accepts the result. It proves nothing about timing.

| Route | Wall | CPU | Analytic placer | Refinement | Router | Load average |
|---|---|---|---|---|---|---|
| ci-pack of the last CI run, timing-driven, `--timing-allow-fail` | 2,137 s | not recorded | | | | not recorded |
| `--no-tmdriv`, router1, no regions | 2,178 s | 1,131 s | 131 s | 470 s | 1,484 s | 60 to 85 |
| `--no-tmdriv`, router2, first table | stopped at 1,231 s | 1,391 s | 289 s | 196 s | 7 iterations, 7,715 wires still overused | 10 to 14 |
| timing-driven, final table, seed 2 | 1,306 s | 1,364 s | 244 s | 352 s | 661 s | 9 to 15 |

The phase times are wall times. ecppack packed the router1 route in 7 s. The router1 run began before the regions were added to `flow/pnr.sh` and the script was edited under it, so its own ecppack step did not run and the bitstream was packed by hand from its output. Router2 ran on more than one core and was no faster, so it is not used. On a quiet machine the CI route takes about the CPU time, some 19 minutes, and with synthesis (250 s to 350 s) ahead of it the design branch of CI stays above 20 minutes. The tests run beside it.

## Not checked

The regions were tried on today's netlist only. The split frame store (`store.side_a`, `store.side_b`) was not in the tree, so the two SRAM rows for it are untested. The static placer was run once (seed 1, without regions) until it had legalised every cell, and was stopped in its refinement, so it was not routed. Hold was read only from the violations that nextpnr lists, in its model without clock network skew. Every run shared the machine with simulations and other routes, at the load averages given, so the times are upper bounds for a quiet machine.
