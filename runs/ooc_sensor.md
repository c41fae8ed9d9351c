# Out-of-context timing of the sensor receiver and pixel correction

Each unit was synthesized alone and placed and routed out of context on the LFE5U-85F, CABGA756, speed grade 8. The targets are a third above the clocks: 200 MHz for the sensor word clock and 167 MHz for the pixel clock. The 300 MHz edge clock drives only the IDDRX2F cells and is not timed here.

```
yosys -p "read_verilog <sources>; synth_ecp5 -nowidelut -top <module> -json build/sensor/<module>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/sensor/<module>.json \
    --out-of-context --lpf build/sensor/<module>.lpf --lpf-allow-unconstrained --placer static
```

The constraint files hold only clock lines:

```
FREQUENCY PORT "clock_sensor_word" 200 MHZ;
FREQUENCY PORT "clock_pixel" 167 MHZ;
```

## Receiver top is timed without its pad cells

`sensor_receiver` itself cannot be packed out of context, because a DELAYF must sit on a pad:

```
ERROR: DELAYF 'lanes[7].receiver.delay' must be connected directly to top level input or output
```

The receiver was therefore split into `sensor_capture` (one DELAYF and one IDDRX2F per lane) and `sensor_receiver_core` (everything else), and the core is the module timed here. Without pins every port is unconstrained, so `--lpf-allow-unconstrained` is needed for these unit runs only:

```
ERROR: IO 'sensor_error_flags[3]' is unconstrained in LPF (override this error with --lpf-allow-unconstrained)
```

## Results

| Module | Clock | Target | First run | Final run |
|---|---|---|---|---|
| `sensor_receiver_core` | `clock_sensor_word` | 200 MHz | 109.7 MHz | 170.2 MHz, not met |
| `sensor_receiver_core` | `clock_pixel` | 167 MHz | 164.3 MHz | 189.6 MHz |
| `pixel_correction` | `clock_pixel` | 167 MHz | 99.7 MHz | 171.4 MHz |

```
Info: Max frequency for clock       'clock_pixel': 189.57 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'clock_sensor_word': 170.24 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'clock_pixel': 171.38 MHz (PASS at 167.00 MHz)
```

| Module | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB after packing |
|---|---|---|---|---|---|---|
| `sensor_receiver`, with pad cells | 2,557 | 466 | 24 | 2,045 | 3 | |
| `sensor_receiver_core` | | | | 2,045 | 3 | 4,068 |
| `pixel_correction` | 1,435 | 186 | 0 | 1,485 | 16 | 1,929 |

Yosys folds the head register of the pixel reader into the pixel FIFO memory, so that FIFO (64 entries of 82 bits) is built from three DP16KD instead of LUT memory.

## Causes and fixes

The first synthesis of `pixel_correction` gave 40,076 LUT4 and 33,786 flip-flops. Yosys builds a same-clock memory with two write ports in flip-flops when a read on one port may meet a write on the other. The two defect bitmaps never see that case, because lookups and expansion always use different memories, so the bitmap memory carries `(* no_rw_check *)` and maps to one DP16KD each.

In `pixel_correction` the defect list EBR (4.26 ns clock to output) fed the entry classification directly, and the quad merge ran as one chain of compares. The list output is now registered before any logic, index and line compares have their own stage, packing the words of one quad is separated from the accumulator merge, and whether the accumulator extends the next quad is worked out a cycle ahead. Bitmap writes load their fields every cycle and only the enables follow the sequencer. The bitmap word is registered before its tag check, and the averaging of the two neighbours has its own stage, which makes the latency 7 cycles. The expansion of a line with every column defective grew from 516 to 520 cycles, which still leaves 30 cycles of the 550-cycle line time.

In the receiver core the first critical path ran from the write-side level of the pixel FIFO into the framer's write decisions (9.1 ns). The framer now uses registered FIFO flags, and a refused write is caught a cycle later with the write behind it held off. Word classes and sync codes are registered one stage ahead of the parser, the lane FIFOs store each word's class beside it, the pixel field of a FIFO write needs no enable, and the lane training counters flag their ends a cycle early. While the lanes are being aligned, a head word is judged from registered copies of its class. On the pixel side the reader keeps the head entry in a register, copies its flags and its pixels once more into fabric, and emits the beat a cycle later, because the head register ends up as the EBR output register (4.10 ns clock to output).

## What remains

The sensor word clock misses 200 MHz by 0.9 ns. The final critical path runs from the lane FIFO pointers through the eight empty flags to the lane pops (5.87 ns, 4.40 ns of it routing). An earlier run showed a path of the same length inside `rtl/common/async_fifo.v`, from the synchronized read pointer through the Gray decode, the subtraction, `write_full` and `write_accept` to the write enable of the LUT memory:

```
Info:   clk-to-q  0.40  0.40 Source pixel_fifo.read_gray_write_TRELLIS_FF_Q_6.Q
Info:      logic  0.18  3.99 Source pixel_fifo.write_accept_LUT4_Z.F
Info:      setup  0.27  6.64 Source pixel_fifo.memory.0.12$DPRAM_COMB3.WRE
```

That path lies wholly in the common crossing cell, which this work does not change, so the receiver cannot reach 200 MHz until the cell computes `write_full` without the decode and the subtraction, for example by comparing the Gray pointers directly.

The figures vary by about 10% from one placement to the next on the same netlist, and only the default seed was run. Hold time and the paths between the two clocks are not reported out of context, and the pad cells and the edge clock were not timed.

# Sensor word clock after the first full place and route

The first full place and route (seed 1) reached 145.2 MHz on the sensor word
clock against 150 MHz. Its worst path was the one that also limited the core
out of context, from the lane FIFO pointers through the eight nonempty flags
and the lane pops to `head_stable` in `sensor_deskew`. The core was run again
out of context with the flow and constraint file above, after each change.

## Causes and fixes

Each lane's nonempty flag is now a register loaded with the level after the
cycle's write and pop. A lane is only popped when it holds a word, so the
flag always equals `level != 0` and the deskew behaves exactly as before. The
all-nonempty term and the pops of all eight lanes now start from flip-flops.

The next limit was the lock-loss count of the lane receiver, where the
9-bit AND of `since_training` fed the lane state enable (5.99 ns). The flag
`training_overdue` is set as the count steps to its last value and cleared
with the count. After that the framer compared `group_index` with 255 in
the enable of the 80-bit `pending` register (5.68 ns), and `group_last` now
stands for that compare a cycle ahead.

The three flags are exact replacements, so no latency changes. A check
outside synthesis compares `nonempty` and `group_last` with the decodes they
replace on every cycle and stops the testbench on a mismatch. `make
unit-sensor` passed after every change, with these checks in the last run.

```
Info:   clk-to-q  0.40  0.40 Source deskew.lanes[4].write_pointer_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.87 Source deskew.lanes[5].read_pointer_TRELLIS_FF_Q_2.CE
Info: 1.48 ns logic, 4.40 ns routing
ERROR: Max frequency for clock 'clock_sensor_word': 175.25 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source framer.state_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.71 Source framer.pad_index_TRELLIS_FF_Q_6.CE
Info: 1.48 ns logic, 4.23 ns routing
```

| Run | Change | Worst path on the sensor word clock | Sensor word | Pixel |
|---|---|---|---|---|
| 1 | as committed | deskew pointers to the lane pops | 170.2 MHz | 189.6 MHz |
| 2 | registered nonempty flags | lane lock-loss count to the lane state | 167.0 MHz | 189.8 MHz |
| 3 | `training_overdue` | framer group compare to the `pending` enable | 176.2 MHz | 190.6 MHz |
| 4 | `group_last` | framer state to the `pad_index` enable | 175.3 MHz | 189.1 MHz |

Run 4 used 2,062 flip-flops and 4,076 logic cells, against 2,045 and 4,068
in run 1.

## What remains

The sensor word clock still misses 200 MHz out of context (175.3 MHz in run
4). The limit is now the framer's control, from its state through the
resynchronization terms into the pad and pending enables, with about three
quarters of the path in routing. Run 4 leaves 0.96 ns at 150 MHz, but the
full design was not placed again, so the in-context figure is not checked.
The `write_full` path in the common FIFO cell described above is unchanged.
Only the default seed was placed, and hold was not reported.

# Sensor word clock at 200 MHz

Both units were run again out of context from commit e0fe9c3 plus the
changes below, with one constraint file for both clocks and the static
placer on seeds 1 and 2, side by side. The netlists came from
`flow/synth.tcl` as `make ooc` runs it, and nextpnr was called by hand
because `make ooc` gives every clock one target and places one seed:

```
FREQUENCY PORT "clock_sensor_word" 200 MHZ;
FREQUENCY PORT "clock_pixel" 166.7 MHZ;

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <module>.json --out-of-context \
    --lpf <clocks>.lpf --lpf-allow-unconstrained --placer static --seed <1 or 2>
```

The committed receiver core reached 166.4 and 171.8 MHz on the sensor word
clock in this flow. A count of LUT levels between flip-flops in the
synthesized netlist showed more than 400 endpoints six levels deep, most of
them in the lane training state machines, the deskew pops and the framer.

## Causes and fixes

In each lane the training state was a binary code behind a priority chain
of reset, enable and restart, and its decisions at the end of a dwell, at
the choice and during centring compared run lengths and taps in the same
cycle. The state is now one-hot with a set and a clear per transition. The
dwell end, the ranking of the runs and each centring step have a cycle of
their own, so every choice reads a registered flag. The word counter has a
single clear term, the lock-loss count runs only while locked, and the
gearbox fill, which only takes five values, is a ring of phases.

Each lane also registers its own copy of reset with enable and of restart.
Synthesis merged the eight copies back into one flip-flop as long as only
the register carried `keep`. The attribute now sits on the always block,
which keeps the eight copies. That was the only change between runs 6 and
7, and both seeds gained about 30 MHz.

In the deskew the pops of all lanes came from the AND of eight nonempty
flags and fed the pointers, the flags and the search in the same cycle.
Each lane now keeps its level as a thermometer code, and the common pop is
one register decided a cycle ahead. Pops are at least two cycles apart,
which still drains the lanes at 0.4 words a cycle, and the search acts on
registered summaries a cycle late while the lanes at their sync words wait.

The framer classified words and decided on them in one cycle. Each lane's
word class is now registered, then the AND over the lanes, and then the
step that the word makes from the parser state, in one-hot form. This is
exact because words reach the parser at least two cycles apart, which a
check in simulation asserts on every cycle. The padding position is loaded
on every cycle of an open frame, the held last group follows the words
until it is taken, and the register window of the core decodes its address
a cycle ahead.

In pixel correction the register window now decodes a cycle ahead as well.
The bitmap words leave their memories through a register of their own,
because the memory output takes 4.26 ns, and the black level is taken off
in the cycle this adds, so the latency grew from 7 to 8 cycles. The defect
map sequencer is one-hot.

```
Info: Max frequency for clock       'clock_pixel': 193.84 MHz (PASS at 166.72 MHz)
Info: Max frequency for clock 'clock_sensor_word': 227.84 MHz (PASS at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source lanes[7].receiver.restart_held_TRELLIS_FF_Q.Q
Info:      setup  0.29  4.39 Source lanes[7].receiver.count_TRELLIS_FF_Q_9.LSR
Info: Max frequency for clock 'clock_sensor_word': 223.02 MHz (PASS at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source framer.refused_TRELLIS_FF_Q.Q
Info:      setup  0.29  4.48 Source framer.pixel_count_TRELLIS_FF_Q_5.LSR
Info: Max frequency for clock 'clock_pixel': 178.64 MHz (PASS at 166.72 MHz)
Info:   clk-to-q  4.26  4.26 Source map.list_memory.0.9.DOB2
Info:      setup  0.00  5.60 Source map.quad_held_TRELLIS_FF_Q_83.DI
Info: Max frequency for clock 'clock_pixel': 178.44 MHz (PASS at 166.72 MHz)
```

## Results

Static placer, seeds 1 and 2, each run on the working tree at that step.

| Run | Change | Sensor word, seed 1 | Seed 2 | Pixel in the core, seed 1 | Seed 2 |
|---|---|---|---|---|---|
| 1 | as committed | 166.4 MHz | 171.8 MHz | 188.6 MHz | 186.6 MHz |
| 2 | deskew pops ahead, framer classes in two stages | 173.3 MHz | 195.5 MHz | 190.9 MHz | 188.6 MHz |
| 3 | one-hot lane training, register window ahead | 196.9 MHz | 190.6 MHz | 190.8 MHz | 189.4 MHz |
| 4 | framer steps ahead, pops two cycles apart | 204.5 MHz | 199.0 MHz | 191.4 MHz | 193.8 MHz |
| 5 | padding position and held group | 201.3 MHz | 213.5 MHz | 193.8 MHz | 192.6 MHz |
| 6 | cut frames flagged | 195.8 MHz | 193.0 MHz | 186.4 MHz | 183.6 MHz |
| 7 | lane controls kept apart | 227.8 MHz | 223.0 MHz | 193.8 MHz | 195.9 MHz |

| Run | Change | `pixel_correction`, seed 1 | Seed 2 |
|---|---|---|---|
| 1 | as committed | 162.1 MHz, not met | 176.2 MHz |
| 2 | frame error flag, settings kept | 168.8 MHz | 178.4 MHz |
| 3 | register window ahead | 177.0 MHz | 164.8 MHz, not met |
| 4 | bitmap words registered at the memories | 175.0 MHz | 167.0 MHz |
| 5 | black level taken off a cycle early | 181.5 MHz | 169.6 MHz |
| 6 | one-hot defect map sequencer | 178.6 MHz | 178.4 MHz |

Seeds 3 and 4 were placed on the final netlists as well: 227.7 and
208.8 MHz on the sensor word clock, and 175.4 and 170.1 MHz for pixel
correction.

Run 7 of the core used 2,675 flip-flops and 3,871 logic cells after
packing, against 2,062 and 4,081 in run 1, with 3 DP16KD and 24 LUT
memories as before. Pixel correction run 6 used 1,643 flip-flops and 1,927
logic cells with 16 DP16KD, against 1,485 and 1,936.

In runs 5 and 6 the worst sensor word path lay in the common FIFO cell,
from the Gray pointers through the full compare and `write_accept` to the
byte enables of the pixel FIFO memory (4.97 to 5.18 ns). A copy of the cell
with a registered full flag, set one entry early, was tried outside the
tree and gave 208.1 and 213.2 MHz on the RTL of run 4, and 204.5 and
199.3 MHz on that of run 6. The cell was not changed. In run 7 that path is no longer the worst one, but its delay was
not read.

`make unit-sensor` and `make unit-pixel` passed after every change, except
for one intermediate edit of the lane state machine that left two
transitions without begin and end, which `make unit-sensor` caught by
timing out. Each one-hot state machine now has a check on every cycle in
simulation. The
frame error flag checks were seen to fail with the flag forced low (4
misses in the pixel correction testbench, 6 in the receiver testbench),
and in the receiver testbench with the flag forced high at every frame
end. The checks of kept settings were seen to fail with the resets of
`control_enable` and of the correction settings put back.

The top-level cases `tb_corrections`, `tb_sensor_clock_stop` and
`tb_stalls` passed (105, 125 and 100 checks). `tb_errors` failed one check,
as it does on the committed tree: the frame with the short line arrives as
2048 x 2 pixels, because the frame store has no input for the new flag yet.

## What remains

Pixel correction meets 166.7 MHz on all four seeds with 0.12 to 0.40 ns
to spare. The defect list memory is built two memories deep, so its output
reaches `quad_held` through a LUT (5.60 ns on seeds 1 and 2), and on seeds
3 and 4 the worst paths run from the sequencer state to the enables of
`next_index` and `clear_address` (5.70 and 5.88 ns).

Seeds 3 and 4 were placed only on the final netlists. Hold and the paths
between the clocks are not reported out of context, and the pad cells and
the 300 MHz edge clock were not timed. The full design was synthesized
with these changes but not placed.
