# Out-of-context run: uplink_control

The uplink wrapper was placed and routed alone, with every clock a third above
its own frequency: the four uplink phases at 167 MHz, sensor word, SRAM and
link word at 200 MHz, pixel at 167 MHz and packet at 120 MHz.

```
yosys -p "read_verilog rtl/common/*.v rtl/uplink/*.v rtl/management/*.v;
          synth_ecp5 -nowidelut -top uplink_control; delete t:ODDRX1F; opt_clean;
          write_json uplink_control_ooc.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json uplink_control_ooc.json --pre-pack ooc_clocks.py --report ooc_report.json
```

`ooc_clocks.py` holds one `ctx.addClock(name, MHz)` line per clock port. An
LPF with the same FREQUENCY PORT lines was tried first and stopped with
`ERROR: IO 'uplink_rx_p' is unconstrained in LPF`, because the LPF reader
checks every port for a site even out of context. The ODDRX1F of the sensor
reference clock is deleted before place and route, because nextpnr packs it
only against a pad (`ODDRX1F 'reference.output_register' Q output must be
connected only to a top level output`). Its five fabric registers go with it.

## Misses and fixes

Every run met the unit-side clocks. The uplink phase-0 clock (`clock` in the
report) missed on every run, and each fix below moved the worst path
somewhere else.

The trigger unit compared and subtracted 24-bit counts in one chain (trigger
to rise to fall to state). The counts now compare only their low bits against
the 0 to 2 bits of a cycle, with the high bits tested a cycle earlier, and the
falling edge is found one cycle after the rising edge on the same bit stream
held a cycle. Both edges of a set therefore leave one cycle later, and the
edge timestamp offset went from 16 to 24 ns.

The 8b/10b decode and the symbol lock sat in one cycle (15 LUT levels). The
decoder now looks up its tables in one stage, checks the alternate D.x.7 and
K28.7 rules in the next and applies the running disparity in a third, and
the lock counters follow on registered symbols. Symbols are at least five
cycles apart, so the disparity feedback still closes. The symbol latency
grew from 7 to 10 uplink cycles, and the time base offsets derive from it.

The recovery unit counted its votes with signed adders straight from the
picked bin. Votes are now registered first and the score is a 3-bit up/down
count with equality tests. The event collector's priority chain and 112-bit
select fed a clock enable, and its remote FIFOs were read through it
directly. Every source now has a holding slot, the priority is an explicit
chain and the entry register has no enable. The window 0 read decode is
registered every cycle, because the master holds the address until the
answer, and the answer comes a cycle later.

```
ERROR: Max frequency for clock             'clock': 87.51 MHz (FAIL at 167.00 MHz)
  Source parser.arrival_ends_first ... CCU2C ... trigger ... 11.4 ns
ERROR: Max frequency for clock             'clock': 99.24 MHz (FAIL at 167.00 MHz)
  Source symbol.raw_code ... symbol.lock_gained.LSR   3.02 ns logic, 7.05 ns routing
ERROR: Max frequency for clock             'clock': 127.34 MHz (FAIL at 167.00 MHz)
  Source link_crossing.wait_count ... link_crossing.master_read_data.LSR
        1.76 ns logic, 6.09 ns routing
ERROR: Max frequency for clock             'clock': 134.07 MHz (FAIL at 167.00 MHz)
  Source events.slot_held ... events.event_entry   1.65 ns logic, 5.80 ns routing
Info: Max frequency for clock 'clock_sensor_word': 269.40 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock        'clock_sram': 238.15 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock      'clock_packet': 225.84 MHz (PASS at 120.00 MHz)
Info:         TRELLIS_COMB:    3344/  83640     3%
Info:           TRELLIS_FF:    3879/  83640     4%
```

| Run | Change | Worst path on phase 0 | Phase 0 |
|---|---|---|---|
| 1 | first netlist | trigger delay and width chain | 87.5 MHz |
| 2 | trigger low-bit compares, time sums registered | decode and lock in one cycle | 99.2 MHz |
| 3 | decoder split from lock | decoder tables and code checks | 111.9 MHz |
| 4 | second table stage | trigger accept, rise, fall, state | 113.2 MHz |
| 5 | count flags from the previous cycle | recovery votes into score | 127.3 MHz |
| 6 | votes registered | event select into its enable | 121.8 MHz |
| 7 | holding slot per event source | trigger rise and fall in one cycle | 113.3 MHz |
| 8 | falling edge a cycle later | event priority carry chain | 124.8 MHz |
| 9 | explicit priority, no enable | `register_crossing` timeout compare | 127.3 MHz |
| 12 | score as up/down count | window 0 read decode | 136.1 MHz |
| 13 | registered window 0 decode | window 6 write decode into the SPI data enable | 139.2 MHz |
| 15 | registered window 6 decode | event priority into the 112-bit select | 134.1 MHz |

Runs 10, 11 and 14 used a scratch copy of `register_crossing` whose timeout
compare is registered one cycle ahead, to see the next path behind the
common cell: 138.5 MHz (recovery score), 131.4 MHz (window 0 read) and
138.5 MHz (the 64-bit time base step after a phase step). That copy is not
part of the design.

## Phase-related paths

The report gives the largest delay between phases. Each stays well inside
its window, but these figures have ideal clocks and leave out the skew
between the PLL outputs.

| Path | Window | Routed |
|---|---|---|
| phase 1 to phase 0 (sample retime) | 6 ns | 0.94 ns |
| phase 2 to phase 0 (sample retime) | 4 ns | 0.91 ns |
| phase 3 to phase 1 (sample and exposure stage) | 4 ns | 0.92 ns |
| phase 0 to phase 2 (exposure flip-flop) | 4 ns | 0.92 ns |
| phase 0 to phase 3 (exposure stage and flip-flop) | 6 ns | 0.91 ns |

## Not met or not checked

Phase 0 does not meet 167 MHz out of context (134.1 MHz, 7.46 ns on the
last run). It meets the 125 MHz of the design with 0.5 ns to spare. The
worst paths left are routing-dominated control fans (about three quarters of
each path is routing with the static placer, and the worst path moved
between runs 13 and 15 with placement alone), and one of them lies in the
common `register_crossing`, which this unit cannot change. The next fixes
are a registered grant in the event collector, a split 64-bit time base
step, and a registered timeout compare in `register_crossing`.

No hold figures are reported out of context. The sampling and exposure
flip-flops were not placed next to their pads, so the input and output
spreads of the latency budget were not read.

# Uplink phase 0 after the first full place and route

In the first full place and route (seed 1) the uplink phase-0 clock reached
121.2 MHz against 125 MHz. The worst path started at the write pointer of the
event FIFO in the packet path, ran through its full flag into the discards of
the trigger's ignored events, added the overflow toggles of the remote event
crossings and ended in `events_discarded`. That path does not exist out of
context, because `event_full` is then a port. The wrapper was therefore run
again out of context with the flow above after each change, to follow the
next limits, and the in-context figure is left to the next full run.

## Causes and fixes

The discard count now adds the refused events and the overflow pulses from
registers, so `EVENTS_DISCARDED` counts a discard one uplink cycle (8 ns)
later than before. *Register map* gives no cycle for that count, and the
testbench reads it only after the events.

The event collector's priority over its nine slots is now a registered
grant. It is formed from the next set of held slots, once for each state of
the full flag, and `event_full` only selects between the two. The event
entry, the slot takes and the remote FIFO reads thus start from the grant
register. A check outside synthesis stops the testbench if the grant is ever
not the lowest held slot.

The system window decoded its twelve address bits into `known`, `writable`
and a 15-way value select in the cycle after the request. The address is
now decoded into one select line per register on every cycle, which the
master allows because it holds the address until the answer. The
changing inputs (time, status, link status and the counters) are sampled
beside the selects, so a read returns the same value in the same cycle as
before.

The parser compared the stored type byte with the four message types at the
message end. The type is now decoded into four flags as it is stored.

The 64-bit time base step, with the phase-step adjustment at its low end,
was then the limit (6.88 ns, half of it in the carry chain). Splitting the
adders at bit 32 with a selected upper half did not help (141.0, 144.1 and
138.5 MHz on seeds 1 to 3, against 145.4, 140.2 and 138.4 MHz before),
because the carry then fanned out to the 32 selects. The marker time is now
kept 8 ns early and, in its upper 60 bits, 8 ns late, so the adjustment adds
0 to 10 to the low four bits and its carry picks one of the two upper parts.
The step adds 6, 8 or 10 to the low four bits and its carry picks the time
or the time plus 16, formed from the register alone. Both are exact for every
value, which a scratch script checked against 64-bit sums on edge and
random values.

```
ERROR: Max frequency for clock             'clock': 145.35 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source parser.step_later_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.88 Source timing.time_now_TRELLIS_FF_Q_37.DI
Info: 3.46 ns logic, 3.41 ns routing
ERROR: Max frequency for clock             'clock': 160.95 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source master.state_TRELLIS_FF_Q_2.Q
Info:      setup  0.29  6.21 Source master.answer_data_TRELLIS_FF_Q_8.LSR
Info: 1.94 ns logic, 4.27 ns routing
```

| Run | Change | Worst path on phase 0 | Phase 0 |
|---|---|---|---|
| 16 | as committed | system window address decode into `value_held` | 141.6 MHz |
| 17 | discard count from registers | event slot priority into the remote FIFO reads | 127.9 MHz |
| 18 | registered grant | system window address decode into `known_held` | 134.5 MHz |
| 19 | select lines per register | parser type compares into the request | 142.0 MHz |
| 20 | type flags | time base step after a phase step | 145.4 MHz |
| 21 | time base split at bit 32 | time base carry into the upper selects | 141.0 MHz |
| 22 | time base split at bit 4 | master answer capture from the unit done flags | 161.0 MHz |

Runs 20 to 22 were synthesized after the crossing cells in `rtl/common`
changed (reset stretching, pulses dropped into a reset, the register
crossing answer), and runs 16 to 19 before. Run 16 placed the committed RTL
with the same flow and reached 141.6 MHz, where run 15 reported 134.1 MHz,
so placement alone moves this clock by several percent. Run 22 used 4,124
flip-flops and 3,401 logic cells, against 3,905 and 3,289 in run 16. `make
uplink-test` passed all three transmitter cases after every change, and
`make management-test` passed.

## Not met or not checked

Phase 0 still misses 167 MHz out of context (161.0 MHz in run 22). The limit
is the register master taking its answer, from its state through the done
and error flags of the system, management and crossing units into the
answer register. The `register_crossing` timeout compare noted above is
unchanged. The in-context path through `event_full` is shorter now but was
not timed, because the full design was not placed again. Besides the
default seed, seeds 2 and 3 were placed for runs 20 to 22 only (run 22 gave
158.6 and 159.4 MHz on them), and hold was not reported.

# Uplink phase 0 at a third above its clock

The committed RTL (run 23) was placed again with the flow of the first
section, on seeds 1 and 2 with the static placer and on seeds 1 and 2 with
the heap placer. Every run missed 167 MHz, with the worst paths spread over
the register master, the symbol alignment, the parser, the event collector,
the trigger and the management window. The netlist was then changed in
ten steps (runs 24 to 33), each placed on static seeds 1 and 2, and runs
30 to 33 on heap seeds 1 and 2 as well.

nextpnr names only the worst path of each clock, so every route also wrote
its SDF file and routed netlist, and a scratch script outside the tree took
the longest register-to-register path to every phase-0 endpoint from them.
On every run its worst path matched the one in the nextpnr report to
0.01 ns. The per-unit figures below come from that script. The data
recovery unit (sampler, recovery, alignment, decoder and lock) was also
placed alone in a scratch wrapper, with only the four uplink clocks.

## Causes and fixes

Symbol alignment. The comma search compared the shifted history against
both commas and, in the same cycle, moved the boundary and loaded the code
(6 LUT levels from the recovered bit count). The comma compare now runs a
cycle ahead on the incoming bits, so the boundary decision starts from
registered comma flags. This adds one cycle to every symbol, so
`SYMBOL_LATENCY` is 11 and the trigger latency `D0` is 8 ns longer, still
fixed. The decoder looks its five-bit and three-bit values up on the
received sub-blocks directly, with both disparities listed, instead of
complementing them first. A scratch testbench compared the old and new
decoder on all 1,024 codes in both disparities with no difference, and
reported 16 differences when one table entry was changed.

Parser. The symbol kinds (data, K28.3, K28.4, K27.7, K29.7, other) are now
decoded beside the symbol in the lock stage. The length and CRC checks are
registered a cycle after the byte they cover, and the request, link status
and time fields are copied from the body on every cycle and qualified by
their valid flags. A check outside synthesis stops the testbench if two
accepted symbols ever come in consecutive cycles.

Register master. The answer register was loaded from the queue flags, the
state and the done flags of all windows in one cycle (run 23, 6.92 ns).
The queue flags are now registers, the window class is decoded as a
request enters the queue, a dispatch cycle follows the pop, and the window
answers are registered before the answer is formed. A remote window is
still asked, or held back to settle, from the reset state seen in the
cycle of the pop, as before, so the IN_RESET boundary of *Interface*,
section Where requests meet, does not move. A local answer leaves two
uplink cycles (16 ns) later and a remote one a cycle later than before. The
management window gets its own copy of the access, loaded with its request.

Time base and trigger. The marker times are added in two 32-bit halves
from corrections that already hold the marker offset, and the parser
supplies the marker's sub-bit adjustment precomputed. A check outside
synthesis stops the testbench if a marker comes within two cycles of a time
message. The trigger settings pass three registers, the last holding the
values less 1 to 3 bits, and a running count falls in its low four bits
with the borrow selecting its upper part or the upper part less one. A
count that is not running loads on every cycle.

Event collector. Local events are taken a cycle after they are raised, with
the time and flags of that cycle, and the trigger holds its timestamps
until its next event. A remote event joins the grant a cycle after it is
taken, so the FIFO flags no longer reach the grant, and a free slot follows
its source on every cycle, so the slot enables are plain register terms.
The event entry is no longer cleared while the event FIFO is full, because
the FIFO takes it only with `event_write`.

Run 26 used an indexed part-select with a computed base to pick the trigger
load value, which yosys built as a MULT18X18D (73.1 and 76.4 MHz). A case
statement replaced it in run 27.

## Faults found on the way

The end-of-reset sweep of the unit testbench hit the first cycle after the
release only by chance, because the arrival of a message moves by a cycle
with the bit phase. With the longer symbol path it missed that cycle on
the -200 ppm run. The sweep now aims a further request from the measured
offset until it hits the first cycle, at most ten times.

The changed sweep shifted the transmitter's random jitter, and the 50 ppm
run then failed the check that an exposure event is stamped exactly the
fixed latency and the delay after its trigger event (322 ns for 320 ns).
The committed RTL fails the same check with seed 10 of that run. The cause
is the second bit of a two-bit cycle, which is sampled in phase 3 but lies
8 ns after the first bit in grabber time. Trigger and exposure stamps and
the marker adjustment now count that bit one bin later.

Transmitter start offsets other than the committed three were then tried.
With an offset of 7,100 ps the committed RTL lost the acknowledges of tags
3 and 4 at +200 ppm and failed 36 exposure-timestamp checks at 0 ppm. The
bit edge sat in the bin of the picked sample, where no vote was counted, so
the recovery sampled on the edge until the drift moved it (never at
0 ppm). An edge in the picked bin now counts as a late vote. After this,
runs at 0, +200 and -200 ppm with offsets of 1,100, 3,100, 5,100, 7,100
and 7,600 ps and 500 ps jitter all passed, as did the committed three.

```
run 23 seed 1
Info:   clk-to-q  0.40  0.40 Source master.queue_write_TRELLIS_FF_Q.Q
Info:      setup  0.29  6.92 Source master.answer_data_TRELLIS_FF_Q_6.LSR
Info: 1.76 ns logic, 5.16 ns routing
ERROR: Max frequency for clock             'clock': 144.45 MHz (FAIL at 167.00 MHz)
run 32 seed 1
Info:   clk-to-q  0.40  0.40 Source link_crossing.request_toggle_TRELLIS_FF_Q.Q
Info:      setup  0.29  5.53 Source link_crossing.master_read_data_TRELLIS_FF_Q.LSR
Info: Max frequency for clock             'clock': 180.90 MHz (PASS at 167.00 MHz)
```

| Run | Change | Static seed 1 | Static seed 2 |
|---|---|---|---|
| 23 | as committed | 144.5 MHz | 146.5 MHz |
| 24 | comma search ahead, symbol kinds, decoder tables, master dispatch | 172.8 MHz | 172.9 MHz |
| 25 | window class in the queue, time base halves, trigger argument | 161.1 MHz | 176.2 MHz |
| 26 | local events a cycle late, trigger loads by part-select | 73.1 MHz | 76.4 MHz |
| 27 | trigger loads by case | 167.8 MHz | 165.6 MHz |
| 28 | idle counts load, queue flags | 178.0 MHz | 179.2 MHz |
| 29 | remote slots follow their FIFO | 176.0 MHz | 179.7 MHz |
| 30 | fall count from a registered offset, settings kept in reset | 191.1 MHz | 188.2 MHz |
| 31 | local slot enables, event entry not cleared | 200.8 MHz | 205.8 MHz |
| 32 | remote dispatch timing, two-bit stamps, edge vote | 180.9 MHz | 188.5 MHz |
| 33 | exposure toggles through a register of their own | 186.6 MHz | 189.1 MHz |

| Figure | Run 23 | Run 33 |
|---|---|---|
| phase 0, static seeds 1 and 2 | 144.5, 146.5 MHz | 186.6, 189.1 MHz |
| phase 0, heap seeds 1 and 2 | 146.1, 153.0 MHz | 184.1, 186.9 MHz |
| data recovery endpoints in the wrapper, static seeds 1 and 2 | 154.2, 150.8 MHz | 223.0, 198.1 MHz |
| data recovery endpoints in the wrapper, heap seeds 1 and 2 | 155.7, 159.5 MHz | 231.0, 233.8 MHz |
| data recovery unit placed alone, static seeds 1 and 2 | 168.5, 161.2 MHz | 241.3, 237.5 MHz |
| flip-flops, logic cells (static seed 1) | 4,124, 3,426 | 4,739, 3,811 |

Runs 32 and 33 differ from run 31 in small changes, and their static
figures are 10 to 20 MHz lower, which is placement more than logic. In run
33 the worst phase-0 paths on three of the four routes are in
`register_crossing`, on its answer side (186.6, 189.1 and 184.1 MHz), and
on heap seed 2 the master's management request (186.9 MHz). The other
clocks met their targets on every run, and the phase-related paths stayed
between 0.92 and 1.16 ns against their 2 to 6 ns windows.

Run 33 adds a phase-0 register between the trigger's edge toggles and the
exposure stages, because the first full route below showed the trigger
feeding the flip-flops locked beside the exposure pad across the chip. The
exposure request and its timestamp offset (`EDGE_OFFSET`, now 32 ns) are a
cycle later, and `D0` is 8 ns longer again, still fixed.

`make uplink-test` passed all three transmitter cases after every change
from run 24 on, and `make management-test` and `make lint` passed on run
33.

## Full design, seed 1

The whole design with the run 32 netlist of this unit was placed and routed
once with `flow/pnr.sh` (heap placer, seed 1, pins and I/O locks as
committed). Phase 0 reached 101.8 MHz against 125 MHz. The same scratch
script over its SDF file showed two causes. Most uplink paths over 8 ns
start at the uplink reset synchronizer in the clock and reset block, whose
single output drives every synchronous reset of the domain and the full
flags of the acknowledge and event FIFOs in the packet path (worst 9.83 ns
into the master state, 8.71 ns of it routing). The other was the trigger's
fall into `edge_toggle` (9.58 ns, 104.4 MHz), which run 33 cut.

```
Info: Max frequency for clock   'clock_uplink[0]': 101.77 MHz (FAIL at 125.00 MHz)
  9.83 ns  uplink.master.state.CE      <- clocks.sync_reset_uplink.chain
  9.58 ns  uplink.trigger.edge_toggle.DI <- uplink.trigger.rise_index_held
  9.45 ns  uplink.events.slot_held.CE  <- clocks.sync_reset_uplink.chain
```

The run 33 netlist was then placed and routed the same way. Phase 0
reached 109.2 MHz. Every phase-0 path above 7.3 ns now starts at the uplink
reset synchronizer, and the longest that does not is the trigger's fall
into `edge_toggle` (7.26 ns, 137.7 MHz). The new exposure register is
reached in 6.47 ns.

```
ERROR: Max frequency for clock   'clock_uplink[0]': 109.23 MHz (FAIL at 125.00 MHz)
  9.15 ns  uplink.events.up_fifo.read_pointer_gray.CE <- clocks.sync_reset_uplink.chain
  8.50 ns  uplink.system.domain_reset_request.LSR     <- clocks.sync_reset_uplink.chain
  7.26 ns  uplink.trigger.edge_toggle.DI              <- uplink.trigger.bit_count_held
```

| Full route, heap seed 1 | Run 32 netlist | Run 33 netlist |
|---|---|---|
| `clock_uplink[0]` | 101.8 MHz | 109.2 MHz |
| worst path not from the uplink reset | 104.4 MHz (trigger fall) | 137.7 MHz (trigger fall) |
| largest phase-related crossing | 1.63 ns (bound 5.5 ns) | 0.94 ns (bound 5.5 ns) |
| input spread, output spread | 0.117, 0.444 ns | 0.117, 0.468 ns |

On both routes the output spread exceeds its 0.35 ns allowance, as on the
earlier full routes, and `scripts/crossing_report.py` passed with the
bounds of the Makefile. The other clocks of these routes belong to other
units and are not discussed here.

## Not met or not checked

Phase 0 misses 125 MHz in context (109.2 MHz on the one seed run),
limited by the fan-out of the uplink reset, whose synchronizer and FIFO
full flags lie outside this unit. A reset register per group of this
unit's logic, and full flags of the acknowledge and event FIFOs registered
here with a check of each write, were not tried. Only seed 1 of the full
design was routed, and the other clocks of those routes were not examined.

Out of context, no hold figures are reported, the sampling and exposure
flip-flops were not locked beside their pads, and only seeds 1 and 2 of
each placer were run. The per-unit figures rest on the scratch script,
which is not part of the tree and has no self-test. The offset sweep above
was run by hand and is not among the committed transmitter cases.
