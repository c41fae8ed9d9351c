# Frame store out of context

The frame store (`frame_store`: writer, buffer manager, both SRAM bank controllers, the window 3 registers and eight region engines) was placed and routed on its own at a third above its clocks: SRAM 200 MHz, packet 120 MHz and pixel 166.7 MHz. The SRAM domain misses its target by a wide margin in every run. The packet and pixel domains meet theirs in the last run.

```
yosys -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; \
    read_verilog rtl/common/sync_bit.v rtl/common/pulse_crossing.v rtl/common/async_fifo.v rtl/framebuffer/*.v rtl/region/*.v; \
    hierarchy -check -top frame_store; chtype -map ODDRX1F ooc_oddrx1f; \
    read_verilog tb/unit/framebuffer/ooc_io_stand_ins.v; hierarchy -check -top frame_store; \
    synth_ecp5 -nowidelut -top frame_store -run coarse: -json frame_store.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --pre-pack tb/unit/framebuffer/ooc_clocks.py --json frame_store.json --report report.json
```

The same steps are `make -f Makefile -f tb/unit/framebuffer/framebuffer.mk ooc-framebuffer`. Two departures from the plain flow were needed. nextpnr packs ODDRX1F only next to a top-level pad (`ERROR: ODDRX1F 'bank_b.port.write_register' Q output must be connected only to a top level output`), so the output registers are replaced by fabric flip-flops for this run. With an LPF of `FREQUENCY PORT` lines nextpnr demands a site for every port (`ERROR: IO 'stream_valid[7]' is unconstrained in LPF`), so the clock targets are set by `ctx.addClock` in a pre-pack script instead. The first run used `--lpf-allow-unconstrained` before the script existed.

## Runs

| Run | Change | SRAM (MHz) | Packet (MHz) | Pixel (MHz) |
|---|---|---|---|---|
| 1 | first complete design | 40.1 | 108.8 | 193.2 |
| 2 | claims and the writer decision registered, block RAM output registered in the drain | 74.4 | 138.0 | 167.8 |
| 3 | bank accepts registered, writer beat staged, line-store write a cycle after the pop | 76.6 | 147.2 | 193.8 |
| 4 | window 3 checks registered, round robin on the requests of the previous cycle | 78.9 | 147.2 | 163.9 |
| 5 | window 3 geometry and old area registered before the multiply | 76.1 | 145.8 | 201.6 |
| 6 | round robin choice registered | placer stopped after 20 min | | |
| 7 | run 6 again, read capture moved to a fabric flip-flop | 83.0 | 139.1 | 178.6 |
| 8 | buffer manager decides in one cycle and applies in the next | 98.4 | 144.6 | 288.1 |
| 9, seed 1 | bank grants from registered requests only | placer stopped after 20 min | | |
| 9, seed 2 | the same netlist | 124.5 | 143.3 | 274.5 |

Run 9 with seed 2 used 15,887 of 83,640 TRELLIS_COMB cells (carry and RAM halves included), 8,664 flip-flops, 190 RAM write cells and 48 of 208 DP16KD. The design has no multipliers.

## Causes and fixes

In run 1 the worst path ran from the buffer ranks through the newest-buffer choice, a 32-bit frame compare in every engine, the claim, the writer's buffer choice and into the writer's group registers, 24.95 ns with 20.01 ns of it routing:

```
Info:   clk-to-q  0.40  0.40 Source buffers.rank[0]_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  5.65 Source buffers.frame.1.1$DPRAM_COMB1.F
Info:      logic  0.18 14.18 Source regions[2].engine.read_any_LUT4_A.F
Info:      setup  0.00 24.95 Source writer.pending_address[0]_TRELLIS_FF_Q_19.CE
```

The engines now request on a registered copy of the newest buffer, the manager grants only when that copy is at least three cycles old, and the writer's frame start is decided by the manager a cycle later while the writer holds its beats. The packet domain failed on the block RAM clock-to-output (4.10 ns) feeding the header adder, so the drain side registers the RAM output once more.

Runs 2 to 5 each moved the worst path to the next control loop: the request, accept and credit loop between the engines and a bank, the register window's area check, and the round robin choice. Each was cut by a register (accepts one cycle late, the choice made a cycle early, the area check in two steps). The pixel domain result of run 4 is a path inside `async_fifo` (read pointer synchroniser, level, full, write pointer, 6.10 ns), which was 5.16 ns in run 3 with the same logic, so it varies with placement.

Run 8 ended on the grant itself, from an engine's request through the check that the chosen request was still there to the enables of the bank's address and tag registers (10.16 ns, 7.3 ns of it in six routes). Run 9 grants from registered requests only, which is safe because an engine moves its request only after an accept and grants are five cycles apart. Its worst path is now the claim decision in an engine: the registered newest frame number, broadcast to eight engines (3.14 ns of routing), a 32-bit compare and the claim request register, 8.03 ns.

## Not met and not checked

The SRAM domain is far from 200 MHz and below its running clock of 150 MHz too (124.5 MHz at best). Its worst paths are control paths of four to ten LUT levels between units, with 1 to 3 ns per route in a block that the static placer spreads with no pins to anchor it. The next steps are a local copy of the newest frame number in each engine with the compare split over two cycles, and placement of each bank controller next to its pins in the top-level run.

The static placer twice failed to settle (RAM overlap held at 16.7 % for 20 minutes), on run 6 and on run 9 with seed 1. Run 9 with seed 2 placed in 5 minutes.

Not checked here: the I/O registers (stand-ins), the capture-to-SRAM path (a phase-related path that nextpnr does not time between two clocks), every crossing between domains, and hold. Runs 1 to 8 used seed 1 only.

## Runs 10 to 14: the claim compare and the fetch setup

Run 10 repeated run 9 with seed 2 on the same sources and gave the same 124.49 MHz, so it serves as the baseline for the changes below. Runs use seed 2 and the recipe above unless the table says otherwise.

| Run | Change | SRAM (MHz) | Packet (MHz) | Pixel (MHz) | Worst SRAM path |
|---|---|---|---|---|---|
| 10 | run 9 again | 124.49 | 143.31 | 274.50 | newest frame number to the claim request, 8.03 ns |
| 11 | local copy of the newest frame in each engine, compare over two cycles, grants held six cycles after a change | 127.19 | 136.41 | 263.16 | bank B round robin, `requests_seen` to `chosen`, 7.86 ns |
| 12 | engine setup split into three states one adder deep, credit and room from the registered count, header flags registered | 132.73 | 141.36 | 295.86 | engine state through `read_request` and the accept back to the group counters, 7.53 ns |
| 12, seed 1 | the same netlist | placer stopped after 25 min | | | |
| 13 | run 12 with a masked round robin in a scratch copy of `sram_bank` | placer stopped after 20 min | | | |
| 14, seeds 2 to 4 | accept used alone in the engine, with the scratch round robin | placer stopped after 15 to 20 min | | | |
| 15 | the working tree with the new SRAM port, the writer's `reset_sensor` left undriven | placer stopped after 20 min | | | |

Run 12 used 16,393 TRELLIS_COMB cells, 9,631 flip-flops, 191 RAM write cells and 48 DP16KD.

The claim path of run 10 ended in every engine, where the newest frame number arrived over 3.14 ns of routing and went straight into a 32-bit subtract:

```
Info:   clk-to-q  0.40  0.40 Source buffers.newest_frame_TRELLIS_FF_Q_24.Q
Info:    routing  3.14  3.54 Net newest_frame[2] (82,55) -> (55,32)
Info:      logic  0.33  4.78 Source regions[1].engine.read_any_LUT4_A_D_CCU2C_S1_S0_CCU2C_S1_CIN_CCU2C_COUT_S1_CCU2C_S1$CCU2_COMB0.F
Info:      setup  0.00  8.03 Source regions[1].engine.claim_request_TRELLIS_FF_Q.DI
```

Each engine now registers the newest frame number, registers the difference to its last frame, and registers the comparison, so a claim request is five cycles behind the buffer state it was decided on. The buffer manager therefore holds grants for six cycles after any change of the newest buffer, and an engine waits three cycles after a grant before it compares again. The testbench checks at every grant that the granted frame is later than the one the engine read last, and it fails on an engine without the three-cycle wait.

Run 11 then ended in the round robin of a bank controller, a barrel shift of the doubled request vector and a priority search (`bank_b.doubled[13]` with 2.06 ns of routing, six LUT levels into `bank_b.chosen`). That file is outside the region engines. A masked search, with the mask of the engines after the last one served registered from `last_served`, passes the unit testbench in a scratch copy and is left for the owner of `sram_bank.v`.

Run 12 ended on a loop through the bank: the engine state formed `read_request`, the engine ANDed it with the registered accept of the bank, and the result enabled the group counters, 7.53 ns with 5.77 ns in four routes:

```
Info:   clk-to-q  0.40  0.40 Source regions[1].engine.state_TRELLIS_FF_Q.Q
Info:    routing  1.07  2.32 Net bank_b.read_accept_LUT4_C_Z[0] (76,51) -> (62,45)
Info:    routing  1.40  7.25 Net regions[1].engine.outstanding[1]_TRELLIS_FF_Q_CE_LUT4_D_Z (64,47) -> (55,38)
Info:      setup  0.29  7.53 Source regions[1].engine.group_tag[0]_TRELLIS_FF_Q_2.LSR
```

An engine drops a read request only after its accept, or when it leaves FETCH, and it cannot return to FETCH within the few cycles in which a late accept can still arrive. The accept alone is therefore used to advance the counters.

## Not met and not checked

The SRAM domain is still below 150 MHz at its best (132.73 MHz in run 12) and far from 200 MHz. The slack histogram of run 10 had about 2,000 failing SRAM endpoints at 200 MHz, so the remaining work is broad and not one path. The static placer stopped settling on every netlist after run 12 (RAM overlap held between 16.7 % and 25 %), so the accept change of run 14 and the masked round robin have no routed figure. Runs 11 to 14 were built with a copy of `frame_store.v` that passes a `reset_sensor` input to the writer, which the file in the tree does not do yet. A run of the tree as it stands, with the new SRAM port, stopped in the placer the same way. Hold, the crossings and the I/O paths were not checked here.

## Runs 16 to 21: heap placer, round robin, return queues and event queue

The static placer kept stalling at block RAM overlap on these netlists, so runs 16 to 21 use `--placer heap` with seed 2, with the same stand-ins and clock script as the recipe above. Run 16 is the tree as committed after run 15, with the engine using the accept alone and the new SRAM port. Its 113.65 MHz is lower than run 12 on a close netlist, so figures from the two placers are not compared. Between runs 16 and 17 the worst path stayed in the same logic with the same delay, and the pre-route estimates of runs 16 to 21 ranged from 84 to 112 MHz, so a change of a few MHz between single heap runs is within placement noise.

| Run | Change | SRAM (MHz) | Packet (MHz) | Pixel (MHz) | Worst SRAM path |
|---|---|---|---|---|---|
| 16 | tree after run 15, heap placer | 113.65 | 129.13 | 274.80 | return queue read pointer through `empty` and the pop to `room`, 8.80 ns |
| 17 | masked round robin in `sram_bank` | 113.55 | 124.98 | 256.54 | return queue read pointer through the pop to the `outstanding` reset, 8.81 ns |
| 18 | return queue `empty` registered, a pop frees its credit a cycle late | 109.64 | 130.77 | 285.63 | buffer manager `event_gap` through `send_drop` to the `drop_queue` enables, 9.12 ns |
| 19 | bank accept registered in each engine | 119.73 | 126.81 | 205.55 | window 3 `held_address` through the field read mux to `register_read_data`, 8.35 ns |
| 20 | event slot and drop queue tail registered in the buffer manager | 121.30 | 128.12 | 233.86 | buffer manager `event_slot` to the `drop_queue` enables, 8.24 ns |
| 21 | region field read selected a cycle early in the window 3 registers | 123.85 | 122.88 | 237.42 | buffer manager `drop_count` to the `drop_queue` data, 8.07 ns |

Run 21 used 16,473 TRELLIS_COMB cells, 9,744 flip-flops, 191 RAM write cells and 48 DP16KD.

The round robin of run 11 was adopted from the scratch copy into `sram_bank.v`. The mask of the engines after `last_served` is registered, and the choice is the lowest request in the mask, or the lowest request when the mask holds none. The mask lags `last_served` by a cycle and the choice by two, and both have caught up before the next grant five cycles later. The round robin did not appear among the worst paths of runs 17 to 21.

Run 16 ended in the return queues of an engine. The pointer compare that forms `empty`, the choice of queue and the pop fed the credit count and `room`, with the engine's logic spread over the device:

```
Info:   clk-to-q  0.40  0.40 Source regions[0].engine.returns[1].queue.read_pointer_TRELLIS_FF_Q_3.Q
Info:    routing  1.35  4.60 Net regions[0].engine.turn_LUT4_B_D[2] (47,17) -> (58,15)
Info:    routing  1.24  7.53 Net regions[0].engine.outstanding_next[0]_LUT4_Z_2_D_CCU2C_S0_COUT_CCU2C_CIN_S0[3] (62,25) -> (78,24)
Info:      setup  0.00  8.80 Source regions[0].engine.room_TRELLIS_FF_Q.DI
```

`return_fifo` now keeps `empty` in a register, computed from the next pointers, so the queue choice depends on registers only. The credit count takes a registered copy of each pop, which leaves the count one word high for a cycle and never low. The words in flight therefore still stay within the 16 entries of a queue.

Run 18 ended in the buffer manager's event queue, where the count of `event_gap` to zero, the drop send and the free space chose the `drop_queue` entry to write (9.12 ns, 7.11 ns of it routing). `event_slot` is now a register that follows `event_gap`, and the tail of the drop queue is a register that moves with every push. Both hold the values that the compare and the sum gave before, so the events are unchanged.

The accept path of run 12 still ran from the bank's accept register straight into the counters of every engine. Each engine now registers `read_accept` before its counters. Its request then moves in the third cycle after the grant, and the bank registers it in time for the choice of its next grant five cycles after the last, with no cycle to spare. A copy of the engine with one more accept register fails the unit testbench with wrong payload bytes, so the testbench catches a request that moves too late.

Run 19 ended in the window 3 registers, in the read of a region field selected by `held_address` (8.35 ns, 6.52 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source registers.held_address_TRELLIS_FF_Q_4.Q
Info:    routing  2.07  3.19 Net buffers.newest_valid_LUT4_B_Z_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z_10_D_LUT4_Z_D[1] (31,28) -> (37,8)
Info:    routing  2.05  6.13 Net registers.multiplier_TRELLIS_FF_Q_1_LSR_LUT4_Z_D_LUT4_D_Z[1] (37,8) -> (23,31)
Info:      setup  0.00  8.35 Source registers.register_read_data_TRELLIS_FF_Q_30.DI
```

The region field is now selected in CHECK and registered, because only a write in DECIDE changes it. The status words are still read in DECIDE, so a read returns the same value at the same cycle as before.

`make unit-framebuffer` passed after every change and `verilator --lint-only -Wall -Wno-PROCASSINIT` is clean on the frame store.

## Not met and not checked

The SRAM domain reached 123.85 MHz in run 21, against 113.65 MHz for run 16 with the same placer, and is still below its running clock of 150 MHz. The worst path of runs 20 and 21 is the drop queue of the buffer manager again, now from registers through the free-space check and the push select, with about 6 ns of its 8 ns in routing. Every worst path since run 16 is a control path of four to seven LUT levels in which routing takes three quarters of the delay, so each fix moves the limit by a few MHz only.

Each change was placed and routed once, on seed 2, so its figure carries the placement noise noted above. Seeds 1, 3 and 4 were not run, the static placer was not tried on these netlists, and hold, the crossings and the I/O paths were not checked here.

## Runs 22 to 37: registered boundaries, settings kept and stream errors

Run 21 was placed and routed again on the committed tree (e0fe9c3) with the heap placer and seed 2 and gave the same 123.85 MHz. Its slack histogram puts about 3,300 endpoints below zero at 200 MHz. A count of LUT levels on the synthesized netlist (a scratch script, not kept) found 1,860 SRAM endpoints at five levels or more, in every unit: the writer's group registers behind `beat_take`, the window 3 registers behind `held_address`, the engines' counters behind the state decode and `reset_sram`, the drop queue and the writer's choice in the buffer manager, and the round robin in the banks. The changes below cut every loop between units with a register, so that the final netlist has 51 endpoints at five levels or more, 16 of them in the return queue flags of the engines.

`make ooc-framebuffer` now takes `OOC_PLACER` and `OOC_SEED` (heap and 2 by default) and writes to its own folder for each, so that two seeds can run side by side. `make ooc-sram-bank` places one bank controller with its round robin out of context (SRAM B by default, `OOC_BANK_STAGE=0` for SRAM A), with its clocks in `ooc_bank_clocks.py`.

Runs 22 to 37 are the commit base e0fe9c3 with the changes of each row added to those above it.

| Run | Placer, seed | Change | SRAM (MHz) | Packet (MHz) | Pixel (MHz) | SRAM endpoints below zero | Worst SRAM path |
|---|---|---|---|---|---|---|---|
| 21 again | heap, 2 | e0fe9c3 | 123.85 | 122.88 | 237.42 | about 3,300 | `drop_count` to the drop queue, 8.07 ns |
| 22 | heap, 2 | next-read register and accept at load in the banks, window 3 pipelined with its settings kept, writer beats staged with their group place, writer decision over three cycles and drop queue on registers in the manager | 133.83 | 124.36 | 217.11 | about 3,000 | bank B `read_valid` through an engine's queue push, 7.47 ns |
| 23 | heap, 1 | engines with one-hot state, stopped by `fetch_running` alone, returns registered and groups counted down | 155.33 | 128.60 | 227.22 | about 660 | `held_address` to the status word, 6.44 ns |
| 24 | heap, 2 | bank search split, writer line step a cycle late, status word selected by address bits [3:2] | 144.93 | 132.31 | 241.08 | about 870 | skip events, `skip_pending` round trip, 6.90 ns |
| 25 | heap, 1 | return queue flags, engine copy of the enable, `words_done` register | 136.56 | 147.95 | 201.21 | about 1,250 | `held_address` to `current_area`, 7.32 ns |
| 26 | heap, 2 | bank registers addresses and tags with the requests, skips join and leave a cycle late | 136.54 | 143.49 | 224.67 | about 1,500 | the same, 7.32 ns |
| 27 | heap, 1 | engines and manager get their own copy of the settings | 152.44 | 134.95 | 182.22 | about 450 | crossing empty flag to the writer's spare beat, 6.56 ns |
| 28 | heap, 2 | writer completes a frame a cycle after its end | 129.68 | 142.57 | 210.13 | about 730 | bank slot flag through `beat_take`, 7.71 ns |
| 29 | heap, 1 | one-hot region select, rank compare registered, one-hot choice in the bank, writer reads the crossing on its level | 146.63 | 120.99 | 235.85 | about 900 | engine return register through the queue push, 6.82 ns |
| 30 | heap, 2 | writer takes beats without checking the bank slots | 156.05 | 145.05 | 230.04 | about 480 | bank A `next_valid` to `word`, 6.41 ns |
| 31 | heap, 1 | return register gated by FETCH | 157.16 | 126.18 | 256.34 | about 550 | engine header write to the line-store write enable, 6.36 ns |
| 32 | heap, 2 | bank write data follows the writer's slot | 143.16 | 140.25 | 241.78 | about 580 | bank B round robin, 6.99 ns |
| 33 | heap, 1 | one-hot priority search, line-store write port registered | 158.98 | 140.61 | 202.63 | about 460 | bank B `burst_ends` to the tag enables, 6.29 ns |
| 34 | heap, 2 | the same netlist | 136.13 | 142.35 | 158.93 | about 720 | bank A `burst_ends` to `word`, 7.35 ns |
| 35 | heap, 3 | the same netlist | 130.70 | 141.18 | 183.82 | about 860 | bank B `burst_ends` to `word`, 7.65 ns |
| 36 | heap, 1 | bank burst registers load at every burst boundary, selected by the writer's slot | 147.06 | 139.39 | 236.57 | about 470 | an engine's return queue flags through the pop of the other queue, 6.80 ns |
| 37 | heap, 2 | the same netlist | 157.01 | 137.40 | 229.15 | about 440 | the same logic in another engine, 6.37 ns |

Runs 36 and 37 are the tree as handed over. They used 16,450 TRELLIS_COMB cells, 11,689 flip-flops and 48 DP16KD, and neither had a hold violation. The endpoint counts are read from the slack histograms of the logs and are rough to within one histogram bar. Against runs 33 and 34 on the same two seeds, the change of run 36 lost 12 MHz on seed 1 and gained 21 MHz on seed 2, and it took the pixel miss of run 34 away, so it was kept.

The bank controller alone met 200 MHz on both seeds:

| Run | Placer, seed | Bank controller | SRAM (MHz) | Worst path |
|---|---|---|---|---|
| bank 1 | heap, 1 | e0fe9c3 | 204.46 | `chosen` through the accept to `address`, 4.89 ns |
| bank 1 | heap, 2 | e0fe9c3 | 198.93 | |
| bank 2 | heap, 1 | next-read register, accept at load | 223.21 | `eligible` to `chosen`, 5 LUT levels |
| bank 2 | heap, 2 | the same | 212.22 | the same |
| bank 4 | heap, 1 | as in run 33 | 260.76 | `eligible` to `chosen_one`, 4 LUT levels, 3.83 ns |
| bank 4 | heap, 2 | the same | 279.17 | the address increment, 3.59 ns |
| bank 5 | heap, 1 | as in run 36, as handed over | 234.19 | `eligible` to `chosen_one`, 4 LUT levels, 4.27 ns |
| bank 5 | heap, 2 | the same | 246.06 | the same, 4.06 ns |

Bank 5 used 412 TRELLIS_COMB cells and 1,005 flip-flops, with no hold violation on either seed.

### Causes and fixes

The round robin now works ahead of the bursts. It chooses from requests registered twice, loads the choice into a next-read register and accepts it at once, so the start of a burst reads only bank registers. An engine moves its request in the second cycle after its accept, and the bank keeps that engine out of its next four choices. The testbench checks the engine side of this at every accept, and it fails on an engine with one more accept register. A bank with a mask one cycle short fails it with wrong payload bytes.

The engines decide on one-hot state bits and stop on `fetch_running`, which falls the cycle after `reset_sram`, so the reset no longer fans out through every engine register. Their returns, enables and settings arrive through local registers. The line-store write port and the fill toggle are both delayed a cycle, so the header is still written a cycle before the toggle moves.

The buffer manager registers the free buffers, then the choice, then changes the state, and closes claims from the cycle after the frame start until the change is made. The newest frame number reaches the engines a cycle later than before, so a claim is granted seven cycles after the newest buffer changes instead of six. The drop queue takes one push a cycle and checks a registered room flag, and a refused start that comes with a cut is queued a cycle after it.

The writer reads the pixel crossing on its level of the cycle before, and takes beats without checking the bank slots. Groups for one bank are eight beats apart and a bank takes its group within six cycles, because the writer has priority and a read burst ends within four. Two testbench checks cover these: a read of an empty crossing outside a flush, and a group that meets a busy slot. Each was seen to fail once, on a copy with the level rule loosened and on a bank that never accepts a write.

The bank decided each burst from the writer's slot flag and its own registers, and the result enabled every burst register, so the decision stretched across the device in runs 33 to 35. From run 36 every burst register loads at each burst boundary, which is a register, and the slot flag only selects what is loaded. The worst path of runs 36 and 37 is the pair of return queues in one engine, whose pop alternates between them and whose flags are placed apart:

```
ERROR: Max frequency for clock   'clock_sram': 157.01 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source regions[4].engine.returns[1].queue.empty_flag_TRELLIS_FF_Q.Q
Info:    routing  1.66  2.05 Net regions[4].engine.queue_empty[1] (78,15) -> (66,27)
Info:    routing  1.49  3.72 Net regions[4].engine.queue_pop[1] (66,27) -> (78,16)
Info:    routing  0.81  4.71 Net regions[4].engine.queue_pop[0] (78,16) -> (86,14)
Info:      setup  0.00  6.37 Source regions[4].engine.returns[0].queue.count_TRELLIS_FF_Q_1.DI
Info: 1.67 ns logic, 4.70 ns routing
```

### Settings through an SRAM reset, and stream errors

The window 3 settings (geometry, enables and the area of each region) are no longer reset by `reset_sram`, and `AREA_TOTAL` is kept with them. The engines and the buffer manager read a second copy that is written a cycle after the first. The unit testbench now reads every setting back after both of its SRAM resets and lets the regions resume without writing them again. A copy that clears the enables on reset fails it.

`frame_store` has a new input `corrected_frame_error`. The writer marks the frame-end beat as cut when the flag is set, so the frame is dropped like any cut frame. The new unit test sends one such frame and the next one normally, and checks event 0x03 with its number, `FRAMES_DROPPED`, that no packet of it is sent and that every region delivers the next frame. A copy without the mark fails it.

### Tests

`make unit-framebuffer` passes, and `make unit-framebuffer-planted` catches all ten of its faults, the six new ones included (`late-accept`, `short-bank-mask`, `settings-reset`, `stream-error-kept`, `crossing-level`, `accept-lost`). A planted run now stops at the line that ends its test. The ten faults took nine minutes on a loaded machine, most of it in compiling. `make lint` is clean. The top-level cases tb_resets, tb_regions, tb_stalls and tb_sram_b pass with `corrected_frame_error` tied low in `camera_top`. tb_resets, run on e0fe9c3 the same way, ended with 145 passed and 8 failed, every miss coming after its SRAM reset, where the regions were lost.

### Not met and not checked

The SRAM domain is not at 200 MHz. The tree as handed over reached 147.06 MHz on seed 1 and 157.01 MHz on seed 2, so it clears 150 MHz on one seed of two and misses it by 3 MHz on the other. The logic between units is now two to four LUTs deep, and about three quarters of each worst path is routing between registers that an out-of-context run places far apart, with no pins to hold the banks at their ports. The next steps are a pop of the two return queues that reads one queue's flags only, and a second write slot in each bank, so that the start of a burst never waits on the writer's flag across the device.

The earlier netlist of runs 33 to 35 missed the pixel target on seed 2 (158.93 MHz at 166.7), in the write side of the shared `async_fifo` of the pixel crossing, where the full compare and `write_accept` route to the LUT RAM write enable and back (5.00 ns of 6.29 ns in routing). Runs 36 and 37 passed at 236.57 and 229.15 MHz, but the path is placement-sensitive and outside the frame store's files. The packet domain passed in every run, with 0.99 MHz to spare in run 29, on the line-store block RAM clock to output (4.26 ns) and its route to the drain.

Each change was placed once, on the seed of its row, so single figures differ by more than the changes between them. The bank controller runs do not time paths from its ports (the engine requests and addresses, and the writer's slot), because they have no driver out of context. The writer's slot rule depends on every line being 512 beats, so a malformed line from the pixel unit would overwrite a group instead of stalling. Hold, the crossings and the I/O paths were not checked here, and the static placer was not tried.

## Runs 38 to 53: engine halves per bank

Every region engine used both banks: its requests went to both bank controllers, it took both return buses and one line store held the words of both. Its state therefore fanned out to logic at both banks, which sit at the two top corners of the device. In the top-level routes this limited the SRAM clock to 132.9 to 137.2 MHz, on the path from the engine state to `outstanding[1]` (one LUT and 6.66 ns of routing).

Each engine is now split as *Frame buffer and regions*, section Region engines, describes. A half per bank issues that bank's reads and writes each returned word straight into its own line-store EBR, with no return queue and no credit limit. A sequencer outside both sides keeps the claim, the geometry and the line sequence, and sends each line to both halves through registers at both ends. The packet side reads the same entry of both halves into a ten-word register and takes 64 bits a cycle from it. Everything of one bank in the SRAM domain (bank controller, halves, their EBR and reset leaves) sits under `side_a` or `side_b`.

Runs 38 and 39 are the commit base 2144469 placed again with the recipe above (heap placer, stand-ins, `ooc_clocks.py`). They differ from runs 36 and 37, which were made on an earlier tree. Runs 40 to 53 are this change on 2144469, each row adding to the one above. Runs 52 and 53 are the tree as handed over.

| Run | Seed | Change | SRAM (MHz) | Packet (MHz) | Pixel (MHz) | Worst SRAM path |
|---|---|---|---|---|---|---|
| 38 | 1 | 2144469 | 174.64 | 133.58 | 270.20 | engine `line_base` through the group address adder, 5.73 ns |
| 39 | 2 | 2144469 | 156.47 | 141.06 | 263.71 | bank B `eligible` to `chosen_one`, 6.39 ns (4.81 ns routing) |
| 40 | 1 | engine halves, sequencer and packet side | 178.86 | 113.74 | 278.09 | writer `beat_line_start` through the `pair_offset` adder, 5.59 ns |
| 41 | 2 | the same netlist | 148.37 | 115.96 | 219.11 | buffer manager `decided_start` to the `read_by` enables, 6.74 ns |
| 42 | 1 | block RAM output registered before the slots, `read_by` set from the grants | 167.28 | 124.33 | 253.29 | writer `crossing_level` through `fifo_take` to the spare beat enables, 5.98 ns |
| 43 | 2 | the same netlist | 157.08 | 125.49 | 215.19 | buffer manager `decided_found` to the `read_by` enables, 6.37 ns |
| 44 | 1 | `read_by` from one-hot registers | 156.94 | 129.97 | 156.27 | writer `crossing_level` through `fifo_take` to the spare beat enables, 6.37 ns |
| 45 | 2 | the same netlist | 148.92 | 126.74 | 195.81 | buffer manager ranks through the newest-buffer search, 6.72 ns |
| 46 | 1 | buffer order kept as a matrix instead of ranks | 168.46 | 122.74 | 215.98 | window 3 `new_width` through the edge sum and compare to `edges_ok`, 5.94 ns |
| 47 | 2 | the same netlist | 176.15 | 121.27 | 198.41 | buffer manager `decided_start` to `skip_new`, 5.68 ns |
| 48 | 2 | skip events a cycle later, each EBR output registered on its own | 157.88 | 139.16 | 263.37 | bank B `eligible` through the round robin to `chosen_one`, 6.33 ns |
| 49 | 1 | window 3 edge sums registered before the compare | 181.06 | 140.41 | 231.96 | bank B `eligible` through the round robin to `chosen_one`, 5.52 ns |
| 50 | 2 | the same netlist | 171.00 | 135.23 | 224.01 | writer `crossing_level` through `fifo_take` to the spare beat enables, 5.85 ns |
| 51 | 3 | the same netlist | 173.85 | 139.28 | 209.16 | buffer manager `skip_pending` through the skip choice to `skip_sent`, 5.75 ns |
| 52 | 1 | the sent skip taken one-hot from the pending set | 169.72 | 141.88 | 268.53 | bank B `eligible` through the round robin to `chosen_one`, 5.89 ns |
| 53 | 2 | the same netlist | 176.87 | 141.16 | 241.37 | engine 6 state through the stop to the `line_base` reset, 5.65 ns |

Runs 52 and 53 used 48 of 208 DP16KD, as before the change, 16,045 TRELLIS_COMB cells against 16,444 and 31 RAM write cells instead of 207, because the return queues are gone. The flip-flops went from 11,725 to 17,983, mostly the ten-word registers, the block RAM output registers and the command registers at both ends.

### Causes and fixes

No worst path in runs 40 to 53 runs between the logic of the two banks. The worst SRAM paths left are inside the shared units (writer, buffer manager, window 3 registers) or inside one bank controller, and three quarters of each is routing within that unit.

The first netlist lost the packet target on the block RAM output. The 4.26 ns clock to output went through the bank select into the slots, which the placer pulled towards the packet side (run 40):

```
Info:   clk-to-q  4.26  4.26 Source side_b.halves[3].half.banks[1].words.memory.0.0.DOB5
Info:    routing  1.73  6.00 Net side_b.halves[3].half.bank_read[1][23] (71,22) -> (46,21)
Info:    routing  1.73  7.91 Net side_b.halves[3].half.store_word_LUT4_Z_10_D[3] (46,21) -> (43,3)
Info:      setup  0.00  8.79 Source side_b.halves[3].half.slot[1]_TRELLIS_FF_Q_23.M
```

Each EBR output now has its own register, the bank is selected into a word register, and only then are the slots loaded. The pipeline is two steps longer, which the packet side timing in the specification carries. The worst packet path of runs 48 to 53 is the block RAM output to its own register alone (7.05 to 7.39 ns, because the placer puts the block RAM far from the register).

The buffer manager is spread between the eight sequencers, and its writer decision reached the skip bookkeeping and the newest-buffer search over routes of 1.5 to 2 ns (run 41):

```
Info:   clk-to-q  0.40  0.40 Source buffers.decided_start_TRELLIS_FF_Q.Q
Info:    routing  2.00  3.24 Net buffers.decided_found_LUT4_C_Z[1] (72,20) -> (51,35)
Info:    routing  1.58  5.00 Net buffers.valid_LUT4_D_Z[3] (51,35) -> (63,20)
Info:    routing  1.56  6.74 Net buffers.read_by[3]_TRELLIS_FF_Q_CE (63,20) -> (69,2)
```

The regions that claimed a buffer's frame (`read_by`) now follow one-hot registers of the grants and of the writer's choice, a cycle late, which only the skip events read. The order of the buffers is kept as a matrix (`newer[b][c]`) instead of three ranks, so the newest and the oldest free buffer are found one compare deep. A scratch Icarus testbench compared both searches with the rank searches over every order, valid set and free set (384 cases, no mismatch). The skip candidates are registered in the cycle the writer takes a buffer and join the pending set a cycle later. The skip sent is taken one-hot from the pending set instead of through the number of the region. In the window 3 registers the edge sums are registered before their compare, eight cycles before the decision reads it.

### Tests

`make unit-framebuffer` passes. The testbench now reads the request checks from `side_a` and `side_b`, and its mid-traffic packet reset changes on the falling packet clock edge: set at a rising edge, a Verilator run commits it before the clocked blocks of that edge read it, while a reset leaf rises only after them, so the check saw the stream one cycle late. A drain whose reset is one register later still fails that check in four regions. `make unit-framebuffer-planted` catches all ten faults, with `late-accept` moved to `region_half.v`. `make lint` and `make xcheck` pass. All 26 short top-level cases passed on the short build of the tree before the last change (runs 49 to 51), and tb_smoke, tb_regions, tb_resets and tb_link_packet_reset pass on the tree as handed over. `make tb-short`, with its coverage build and check, was not run. With 40 cycles added to the return path in a scratch copy of the side (50 to 58 cycles from an accept to the first word, measured), the unit testbench still passes.

### Not met and not checked

The SRAM domain is not at 200 MHz on any seed. The tree as handed over reached 169.72 and 176.87 MHz on seeds 1 and 2, against 174.64 and 156.47 MHz for 2144469, and the netlist before the last change reached 181.06, 171.00 and 173.85 MHz on seeds 1 to 3. The worst paths are now spread over the units: the bank controller's round robin (runs 48, 49, 52) and the writer's crossing read (runs 42, 44, 50), which are outside the files of this change, and the buffer manager and an engine's sequencer (runs 51, 53), where the stop of an engine reaches its line registers through three LUTs over 4.4 ns of routing. Each run names only the worst path of each clock, so the margin of the other units is not known.

The pixel domain missed 166.7 MHz in run 44 (156.27 MHz) in the write side of the writer's `async_fifo`, as in run 34. Each netlist was placed once on each seed named. Hold, the crossings and the I/O paths were not checked here, and the static placer was not tried.

## Runs T1 and T2: bank controller with the bus turnaround

The SRAM ports now leave one idle cycle at each change of bus direction, and the DQ drive enable comes from the tristate register of each DQ I/O cell (32 `syn_useioff` flip-flops a port, kept apart by `keep`), so the two enable flip-flops on both clock edges are gone. The bank controller inserts the idle cycle at a burst boundary that changes direction after an access, and the writer offers each bank batches of four groups from a queue of eight. The bank controller was placed and routed alone again with `make ooc-sram-bank` (SRAM B, heap placer), before the change and after it.

| Run | Placer, seed | Bank controller | SRAM (MHz) | Worst path |
|---|---|---|---|---|
| bank 6 | heap, 1 | 2144469 | 234.19 | `eligible` to `chosen_one`, 4 LUT levels, 4.27 ns |
| bank 6 | heap, 2 | 2144469 | 246.06 | the same, 4.06 ns |
| bank 7 | heap, 1 | this change on 2144469 | 249.50 | `after_last` to `chosen_one`, 4 LUT levels, 4.01 ns |
| bank 7 | heap, 2 | this change on 2144469 | 248.82 | `eligible` to `chosen_one`, 4 LUT levels, 4.02 ns |

```
bank 7, seed 1: Info: Max frequency for clock 'clock': 249.50 MHz (PASS at 200.00 MHz)
bank 7, seed 2: Info: Max frequency for clock 'clock': 248.82 MHz (PASS at 200.00 MHz)
```

Bank 6 reproduced the figures of bank 5 exactly. Bank 7 used 449 TRELLIS_COMB cells and 1,036 flip-flops (412 and 1,005 before), and neither seed listed a hold violation. The 31 more flip-flops are the 32 tristate registers and the idle flag, less the two enable flip-flops. The round robin stays the worst path. The gain of 15 MHz on seed 1 is within the placement noise noted above. The out-of-context run replaces the tristate registers with fabric flip-flops like the other I/O registers (`setattr -unset syn_useioff`), so it shows only the fabric side, including the fan-out of the write flag to the 32 registers.

The writer queues are outside the bank controller, so the frame store was placed and routed as a whole (`make ooc-framebuffer`, heap placer, seed 2), first with the writer's rest count at three cycles (run T1) and then as committed (run T2). Run T2 used 17,106 TRELLIS_COMB cells, 12,122 flip-flops, 299 RAM write cells and 48 DP16KD, the writer queues taking 92 TRELLIS_DPR16X4 cells in the synthesized netlist, and listed no hold violation.

| Run | Placer, seed | Frame store | SRAM (MHz) | Packet (MHz) | Pixel (MHz) | Worst SRAM path |
|---|---|---|---|---|---|---|
| T1 | heap, 2 | this change on 2144469, rest of three cycles | 167.73 | 123.09 | 237.93 | `buffers.drop_room` through `push_drop` back to `drop_room`, 5.96 ns, 4.85 ns of it routing |
| T2 | heap, 2 | this change on 2144469 | 163.32 | 132.59 | 279.88 | `bank_b.after_last` through the round robin to `bank_b.chosen_one`, 8 LUT levels, 6.12 ns |

```
run T2: ERROR: Max frequency for clock   'clock_sram': 163.32 MHz (FAIL at 200.00 MHz)
```

The SRAM domain still misses 200 MHz, as in run 37 (157.01 MHz on the same seed). Neither worst path is in the writer queues, the idle cycle or the tristate registers. The round robin of run T2 is logic that this change left alone. It has 8 LUT levels there against 4 in the bank controller runs, which was not looked into.

The packing of the I/O cells was checked in the full design. It was synthesized with `flow/synth.tcl` and placed and routed by `flow/pnr.sh` on seed 1, with scratch copies of `camera_top.v` and `frame_store.v` that carry the 32 enables of each port to the top level and connect each DQ pad through a `BB` whose T input is `~sram_dq_oe[i]`. In the synthesized netlist all 64 DQ `TRELLIS_IO` cells had their T input driven straight from a `syn_useioff` flip-flop, and nextpnr packed every one of them into the IOLOGIC of its pin:

```
Info: IOLOGIC component store.bank_b.port.drive_pins[9].released_TRELLIS_FF_Q connected to PIO Bel X78/Y0/PIOB
Info: IOLOGIC component store.bank_b.port.drive_pins[8].released_TRELLIS_FF_Q connected to PIO Bel X78/Y0/PIOA
```

The full route on seed 1 was stopped while routing, with 66,874 overused arcs after 3,202 s (the machine was shared with other runs), so the packed cells were read from a smaller routed design instead: a scratch probe (not kept) with the production `sram_port` on the production SRAM A pins and LPF entries, driven by a 64-bit LFSR on the 25 MHz oscillator pin, with a `BB` on each DQ pin, placed and routed by nextpnr 0.11.1 (heap placer, seed 1) and packed by `ecppack`. Every DQ pin of the routed netlist and of the textual configuration shows the tristate register in its I/O cell, alongside the ODDRX1F and IDDRX1F:

```
32 of 32 pads matching pads\[ have TRIMUX_TSREG IOLTO with TSREG FF SET
enum: IOLOGICA.MODE IDDRX1_ODDRX1
enum: PIOA.BASE_TYPE BIDIR_LVCMOS25
enum: PIOA.DATAMUX_ODDR IOLDO
enum: PIOA.TRIMUX_TSREG IOLTO
```

The first line is from a scratch reader of the routed JSON, which also reported 0 of 4 on the output-only pads of a smaller probe. Not checked: the timing of the tristate register at the pad (nextpnr has IOLOGIC placeholders only), whether the tristate register works beside IDDRX1F and ODDRX1F in one IOLOGIC on the device (nextpnr and Trellis accept it, no hardware was run), and the full route, which was stopped before it finished.

## Runs 54 to 67: round robin search, writer crossing and sequencer stop

The worst SRAM paths of runs 49 to 53 lay in three places: the round robin of a bank controller, the writer's read of the pixel crossing and the stop of an engine's sequencer reaching its line registers. Each is a few LUTs deep, with most of its delay in routing. The frame store was placed and routed with the recipe of runs 38 to 53 (`make ooc-framebuffer`, heap placer, stand-ins, `ooc_clocks.py`) on seeds 1 and 2 after each round of changes. Runs 54 and 55 are 061515f placed again. Runs 56 to 67 are a set of changes made on top of 061515f, each row adding to the rows above it.

| Run | Seed | Change | SRAM (MHz) | Packet (MHz) | Pixel (MHz) | Worst SRAM path |
|---|---|---|---|---|---|---|
| 54 | 1 | 061515f | 159.72 | 138.89 | 224.01 | bank B `eligible` through the round robin to the `chosen_one` reset input, 6 LUTs, 6.26 ns (4.50 ns routing) |
| 55 | 2 | 061515f | 165.48 | 137.21 | 210.84 | half 7 of bank B, `accepted` through the request enable to the `read_tag` reset input, 3 LUTs, 6.04 ns (4.82 ns routing) |
| 56 | 1 | `later` registered beside the eligible set, crossing level compared before its register, `pair_offset` and pending address multiplexed after the adders, line registers off the stop | 141.28 | 144.57 | 251.26 | engine 1 state through the `line` enable back to a state reset input, 4 LUTs, 7.08 ns (5.68 ns routing) |
| 57 | 2 | the same netlist | 168.80 | 134.50 | 254.26 | writer crossing level, Gray decode and subtraction into the compare chain of `crossing_over_one`, 5.92 ns |
| 58 | 1 | one next-state term per sequencer state bit, half address and tag off the stop | 148.83 | 133.14 | 262.26 | the same writer path, 6.72 ns |
| 59 | 2 | the same netlist | 155.30 | 131.41 | 278.78 | the same writer path, 6.44 ns |
| 60 | 2 | search in a cycle of its own, level compare as an OR, beat and spare loaded without the flags, `clear_read_by` from the one-hot choice | 180.15 | 138.95 | 236.35 | the same writer path ending in the OR, 5.55 ns |
| 61 | 1 | crossing level registered again, compared after its register | 149.59 | 139.37 | 216.97 | writer queue 1 `stored` through `refill` back to `stored`, 5 LUTs, 6.68 ns (5.21 ns routing) |
| 62 | 2 | empty and full flags beside the queue count, batch test in bits | 187.62 | 146.28 | 220.41 | writer `deciding` through the beat take to the `pair_offset` reset input, 5 LUTs, 5.33 ns |
| 63 | 1 | the same netlist | 175.32 | 130.09 | 231.11 | window 3 `held_data` through the field check to `new_field_ok`, 4 LUTs, 5.70 ns (3.21 ns in one route) |
| 64 | 2 | queue head loaded whenever it is free | 191.17 | 132.54 | 234.08 | buffer manager `drop_count` through `send_drop` to the `dropped_frame` enables, 2 LUTs, 5.23 ns (4.48 ns routing) |
| 65 | 1 | `pair_offset` off the resets | 174.86 | 151.08 | 228.36 | window 3 `commit_late` to the enables of the copy in engine 5, 2 LUTs, 5.72 ns (3.51 ns in one route) |
| 66 | 2 | dropped frame number following its queue head, window 3 field check registered, late commit registered for each engine | 180.44 | 149.57 | 245.76 | window 3 reset leaf through `commit` and `commit_region` to the enables of `x[2]`, 3 LUTs, 5.54 ns (4.61 ns routing) |
| 67 | 1 | the same netlist | 182.72 | 140.02 | 156.20 | writer queue 1 `head_valid` through the start of a write in bank B and `refill` to `stored_none`, 4 LUTs, 5.47 ns (4.36 ns routing) |

Runs 66 and 67 used 16,597 TRELLIS_COMB cells (16,708 for 061515f), 18,491 flip-flops (18,442), 123 RAM write cells and 48 of 208 DP16KD.

### Outcome

The changes of runs 56 to 67 raised the SRAM domain out of context from 159.7 and 165.5 MHz (runs 54 and 55, the same netlist placed again) to 182.7 and 180.4 MHz, still below the 200 MHz bar, and run 67 missed the pixel target (156.2 MHz) on the write side of the writer's `async_fifo`, as runs 34 and 44 did. They are not in the design at this commit. The search cycle that they add to the round robin moves every read accept a cycle later and spaces loads three cycles apart, which shifted the unit testbench's events by up to 1.2 us, and they came after the netlist that was routed on four seeds and simulated at full size (`runs/pnr_closure.md`, `runs/tb_full.md`). The full device meets the SRAM clock on three of four seeds without them. What limits the out-of-context run now is short control paths with long routes: abc9 maps the whole netlist to one delay target set by its slowest path (`Del = 3115.00` for 061515f) and folds other logic for area up to that depth, and the out-of-context run has no pins to hold the two sides at their banks.


## Runs 68 and 69: the design of release 1.0

The frame store of commit 81413b6 (landing registers in the writer queues, line command fields loaded in WAIT_BANK) was placed and routed again out of context with the same recipe (`make ooc-framebuffer`, heap placer, seeds 1 and 2), beside other runs.

| Run | Seed | SRAM (200 MHz) | pixel (166.7 MHz) | Worst SRAM path |
|---|---|---|---|---|
| 68 | 1 | 153.52 | 254.13 | bank B round robin, `eligible` through six LUTs to the reset input of `chosen_one`, 6.51 ns (4.75 ns routing) |
| 69 | 2 | 160.18 | 240.10 | bank A round robin, the same path, 6.24 ns (4.48 ns routing) |

The writer queues and the sequencers no longer set the worst path. The round robin search is the path that runs 56 to 67 gave a cycle of its own, which is not in the design, so the SRAM domain stays below its bar out of context.
