# Packet path out of context

The packet path (framer, FCS, distributor, eight link buffers and eight link
transmitters, with the acknowledge and event FIFOs) was placed and routed
alone at a third above its clocks: packet 120 MHz, link word 200 MHz and
uplink 166 MHz. The ODDRX2F cells were deleted from the netlist before
placement, because nextpnr packs them only next to a top-level pad, which an
out-of-context block does not have. Their nibble registers stay in the
netlist, so every path up to the serializer is timed. nextpnr rejects an LPF
that constrains no pins unless `--lpf-allow-unconstrained` is given, and an
out-of-context block has no pins, so that option was used here and only here.

```
yosys -p "read_verilog rtl/common/*.v rtl/packet/*.v rtl/link/*.v; synth_ecp5 -nowidelut -top packet_path -json packet_path.json"
yosys -p "read_json packet_path.json; delete t:ODDRX2F; write_json packet_path_ooc.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json packet_path_ooc.json --lpf path.lpf --lpf-allow-unconstrained --report path_report.json
```

with `path.lpf`:

```
FREQUENCY PORT "clock_packet" 120 MHz;
FREQUENCY PORT "clock_link_word" 200 MHz;
FREQUENCY PORT "clock_link_edge" 400 MHz;
FREQUENCY PORT "clock_uplink" 166 MHz;
```

The link encoder was also run by itself (`synth_ecp5 -nowidelut -top
link_encoder`, one `FREQUENCY PORT "clock" 200 MHz` line).

## Causes and fixes

The first run reached 71 MHz in the packet domain. The path ran from the
round-robin pointer through the choice, the payload length multiplexer, the
padding compare and the length adders into the header registers, 17 LUT
levels in one cycle. The choice, the header fields and the lengths now take
one cycle each, which adds two cycles per packet.

The link word domain reached 105 MHz. The committed pointer was decoded from
Gray code and compared with the read pointer in the same cycle in which the
transmitter formed a block. Both Gray pointers are now decoded into a
register. The next limit was the block RAM clock-to-output (4.26 ns) feeding
the block formation, so the buffer output gets a fabric register and the
encoder waits one more cycle for its word. Then the read enable, the pointer
increment and the compare for the ready flag formed one path. The ready flag
is now registered and held low for the cycle after each read, which the
transmitter never uses because it reads at most once per block. The gearbox
bit count was replaced by a phase counter of 33 cycles, which takes a block
at phase 0 with no offset and at phase 16 with two bits of offset. A second
fabric register with no other load now follows the block RAM, and the Gray
decode is written bit by bit so that it maps to a tree instead of a chain of
XORs.

```
Info: Max frequency for clock    'clock_packet': 125.72 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clock_link_word': 179.79 MHz (FAIL at 200.00 MHz)
ERROR: Max frequency for clock    'clock_uplink': 163.48 MHz (FAIL at 166.00 MHz)
Info: clk-to-q  4.26  4.26 Source lane[3].buffer.memory.0.0.DOB3
Info: setup     0.00  5.56 Source lane[3].buffer.memory_copy_TRELLIS_FF_Q_3.M
Info: 4.26 ns logic, 1.30 ns routing
```

| Run | Change | Packet (MHz) | Link word (MHz) | Uplink (MHz) |
|---|---|---|---|---|
| 1 | first build | 71.3 | 104.6 | 146.0 |
| 2 | choice in three stages, Gray pointers decoded into registers | 129.9 | 99.5 | 161.3 |
| 3 | block RAM output registered in the fabric | 132.0 | 121.7 | 156.2 |
| 4 | ready flag registered | 125.9 | 125.7 | 147.0 |
| 5 | gearbox phase counter | 127.2 | 166.1 | 160.6 |
| 6 | second fabric register after the block RAM | 126.2 | 166.4 | 153.5 |
| 7 | Gray decode as a tree | 125.7 | 179.8 | 163.5 |
| 7 | link encoder alone | | 232.6 | |

Utilization of the last run: 8,938 logic cells (6,912 LUT4, 600 CCU2C, 72
TRELLIS_DPR16X4), 7,804 flip-flops and 32 DP16KD.

## Open

The link word domain misses 200 MHz by the block RAM read, at 179.8 MHz. The
remaining path is the DP16KD clock-to-output without its output register
(4.26 ns) plus one route to a fabric register, which the placer did not put
next to the ram in two attempts. It meets the 150 MHz clock with 1.1 ns to
spare. yosys does not put a read register into the DP16KD output register
(`REGMODE_B` stays `NOREG`), so the fix is a DP16KD instance with
`REGMODE_B = "OUTREG"` and a simulation model of that cell. It has not been
done.

The uplink side of the acknowledge and event FIFOs (the common `async_fifo`)
reaches 147 to 164 MHz from run to run, over its 125 MHz clock but below a
third above it. The path is the full flag (Gray decode, subtract, compare)
into the write pointer.

Hold and the routed delays of the crossings were not checked in these runs,
and only the default seed was placed.

# Packet path with link loss handling, out of context

The distributor now carries the link state table, the replay engine and the
rejoin rules of *Link protocol*, and each link buffer is four DP16KD cells
instantiated directly, so that port B uses the block RAM output register
(`REGMODE_B = "OUTREG"`) and port A can read a lost link back for a replay.
The flow and `path.lpf` are the same as above, with `rtl/sim/DP16KD.v` kept
out of synthesis. The same three commands were run, with every file in
`rtl/common`, `rtl/packet` and `rtl/link`.

## Causes and fixes

With the output register in use, the block RAM no longer limits the link word
domain. The first build missed 120 MHz in the packet domain because the
detection causes, the state table, the replay start and the write enables
formed one path. The causes and the replay start were then registered, and
the replay start is checked again against the state table in the cycle it
acts. In the link word domain the byte mask of an end word moved from the
encoder into the buffer output register. The source-lost flag of the replay
engine and the link side hold were registered last.

```
ERROR: Max frequency for clock 'clock_link_word': 156.05 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock    'clock_uplink': 202.35 MHz (PASS at 166.00 MHz)
ERROR: Max frequency for clock    'clock_packet': 99.06 MHz (FAIL at 120.00 MHz)
Info:      setup  0.29  10.10 Source distributor.state_TRELLIS_FF_Q_6.LSR
Info: 2.48 ns logic, 7.61 ns routing
Info:      setup  0.00  6.41 Source lane[5].buffer.retention_target_TRELLIS_FF_Q_2.CE
Info: 0.94 ns logic, 5.47 ns routing
```

| Run | Change | Packet (MHz) | Link word (MHz) | Uplink (MHz) |
|---|---|---|---|---|
| 7 | before this work | 125.7 | 179.8 | 163.5 |
| 8 | link states, replay, DP16KD with output register | 97.8 | 164.1 | 173.6 |
| 9 | causes and replay start registered, end mask in the buffer | 93.9 | 169.4 | 170.1 |
| 10 | replay source-lost flag and link side hold registered | 99.1 | 156.1 | 202.4 |

Utilization of run 10: 10,571 LUT4, 561 CCU2C, 90 TRELLIS_DPR16X4 and
8,358 flip-flops (12,635 logic cells), and 32 DP16KD. Before this work it
was 6,912 LUT4 and 32 DP16KD.

## Open

Neither domain meets a third above its clock. Both still meet their own
clocks (90 MHz and 150 MHz). The packet domain limit is the state table
driving the link use and freeze levels and the state registers, 2.5 ns of
logic and 7.6 ns of routing across the eight links. The link word limit is
the retention sample strobe, which enables 16 x 11 sample registers and the
retention target in every link, 0.9 ns of logic and 5.5 ns of routing. The
next steps are a registered sample strobe per link and a state table split
into a registered next-state stage, neither of which has been tried.

Only the default seed was placed, and hold and the routed delays of the
crossings were not checked.

# Packet path after the first full place and route

The first full place and route (seed 1) met the packet clock at 95.4 MHz,
but it was built before the link loss handling, which runs 8 to 10 above
had shown to be slower. Run 11 placed the committed RTL again with the
same flow and reproduced both limits of run 10, the state table into the
state registers (9.38 ns) and the retention sample strobe (6.01 ns).

## Causes and fixes

Every state of the link state table is now also decoded into its own
register, loaded from the next state, and whether a link has a detection
cause is registered beside the cause. The take-down terms, `flush_all`, the
replay start, the use and freeze levels and the link events now start one
LUT from flip-flops. The table itself and every output are unchanged.

Each link buffer decodes its sample strobe a cycle ahead, from the count one
short of its end, so the 16 sample registers and the retention target are
enabled from a flip-flop. The strobe falls in the same cycle as before.

The framer's round robin searched from the last stream chosen through eight
indexed compares. It now keeps a mask of the streams above the last one and
takes the lowest request above it, or else the lowest request, which picks
the same stream. A check outside synthesis repeats the old search on every
cycle and stops the testbench on a difference.

The distributor's choice compared the two half winners after selecting them,
so two carry chains lay in series. The four cross compares between the
halves are now formed beside the half compares and only selected at the end.
The framer selects the payload stream with a one-hot copy of `source`,
checked the same way against `source`.

None of these changes alters a latency. `make unit-distributor`, `unit-link`, `unit-framer`,
`unit-fcs`, `unit-packet-path` and `unit-link-loss` passed after the
changes.

```
ERROR: Max frequency for clock    'clock_packet': 106.60 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source distributor.state_TRELLIS_FF_Q_19.Q
Info:      setup  0.29  9.38 Source distributor.state_TRELLIS_FF_Q_15.LSR
Info: 2.84 ns logic, 6.54 ns routing
ERROR: Max frequency for clock    'clock_packet': 119.18 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source distributor.is_ready_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  8.39 Source distributor.is_up_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 6.56 ns routing
ERROR: Max frequency for clock 'clock_link_word': 191.72 MHz (FAIL at 200.00 MHz)
```

| Run | Change | Packet (MHz) | Link word (MHz) | Uplink (MHz) |
|---|---|---|---|---|
| 11 | as committed | 106.6 | 166.3 | 185.1 |
| 12 | state decodes and cause flags, sample strobe, round robin mask | 114.9 | 173.1 | 221.0 |
| 13 | cross compares in the choice | 115.1 | 194.3 | 210.7 |
| 14 | one-hot payload select | 119.2 | 191.7 | 223.9 |

The worst packet path was the choice in run 12 (8.70 ns), the framer's
payload beat from `source` through the stream selects into `staged_data`
in run 13 (8.69 ns), and the state table again in run 14 (8.39 ns). From
run 12 on, the link word limit is the transmitter's read enable into the
buffer's `words_waiting` flag. Run 14 used 8,444 flip-flops and 12,650
logic cells with 32 DP16KD, against 8,360, 12,617 and 32 in run 11.

A first attempt ran `opt_clean` after deleting the serializers. That also
removed the transmitters and 16 of the 32 block RAMs, so its link word
figures were discarded. Its packet domain, with the state decodes and the
sample strobe only, reached 110.3 MHz and showed the round robin as the next
path, which led to the mask above.

## Open

Run 14 misses a third above both clocks, by 0.06 ns in the packet domain
(119.2 MHz) and by 0.22 ns in the link word domain (191.7 MHz). It meets
90 MHz and 150 MHz with 2.72 ns and 1.45 ns to spare. The packet limit is
again the state table, now from the registered decodes through `flush_all`
and the replay start into the next state, three quarters of it routing.
Registering `flush_all` and the replay start would move the state table by
a cycle, which the link protocol model would have to check first, so it was
not tried. The link word limit is the transmitter's read enable, formed from
its step counter, into the ready flag of its buffer. The new paths were
not timed in the full design, because it was not placed again.
Only the default seed was placed, and hold and the routed delays of the
crossings were not checked.

# Packet domain at a third above its clock, deeper control FIFOs

Runs 15 to 23 and 26 placed the packet path out of context with the flow and
`path.lpf` of the first section, except that the uplink line reads `166.7
MHz`, and with the heap placer on seeds 1 and 2, because the static placer
has stalled on some netlists of this project. Runs 24, 25 and 27 placed the
netlists of runs 23, 15 and 26 with the static placer, so that the two
placers are compared only with themselves. Run 15 is the committed tree
(e0fe9c3). Every later run adds the changes named in its row to it. The link
word domain belongs to the link transmitter work and is listed only for
completeness.

## Causes and fixes

Run 15 missed 120 MHz on both seeds, and run 25 (the same netlist with the
static placer) missed it on seed 1 and met it on seed 2, which shows how far
one netlist moves between placements. On seed 1 of run 15 the framer's one-
hot stream select fed `stream_done`, the byte masks and the beat multiplexer
into `staged_data` in one cycle. On seed 2 the distributor's take-down terms
ran through `flush_all` and the state table into the state decodes. The
framer now registers every issued beat with its raw stream data and flags,
and masks and selects it a cycle later. The FIFO space flag is a register
that counts no beat as read, and `stream_ready` is one LUT from registers,
so the region engines see it close to a flip-flop. The beat counters were
taken out of the chain behind `choose`, which had put the round robin on
their enables.

Run 16 then stopped at the payload index, a subtract and a compare between
`beat_index` and `payload_beat`. The position flags (`in_payload`,
`payload_beat`, `payload_final`, `first_payload`, `beat_final`) are now
registers loaded beside `beat_index`. In the distributor, the use and cause
of every link are combined into registers beside the state decodes, the
replay start is formed per link, and from run 18 on the state table is held
one-hot, so each state register is loaded from a sum of its transitions.
The table as written is kept outside synthesis and checked against the
one-hot registers on every cycle.

The later runs moved the limit between smaller cuts. All but the change of
run 23 are exact:

- run 19 takes the request mask from `header_seen` alone, since a header
  stays valid until its last beat is taken, and reads the replay room test
  from a table instead of two carry chains
- run 20 counts the replay issue down and keeps a one-hot copy of the
  replay link
- run 21 keeps the start flag of the replay FIFO head in flip-flops,
  because the FIFO RAM is placed near the link buffers
- run 22 registers the replay and frame sources of a placement from their
  next values
- run 23 registers the round robin pick, which is used only while its
  stream still requests, so a stream now waits two cycles after its header
  instead of one
- run 26 keeps a one-hot copy of the chosen link, so the placement tests
  the link state without a multiplexer

Every change has a check outside synthesis that compares the new register
with the expression it replaces and stops the testbench on a difference.
Each check was seen to fail once on a copy of the RTL with one line changed
(for example `payload_final` loaded from `payload_left == 8'd3`, the
round robin mask ignored, or `ready_kept` without the cause).

```
run 23, seed 2  Info: Max frequency for clock    'clock_packet': 121.17 MHz (PASS at 120.00 MHz)
                Info:   clk-to-q  0.40  0.40 Source framer.frame_valid_TRELLIS_FF_Q.Q
                Info:      setup  0.00  8.25 Source distributor.is_ready_TRELLIS_FF_Q_4.DI
                Info: 1.84 ns logic, 6.42 ns routing
run 26, seed 1  Info: Max frequency for clock    'clock_packet': 130.96 MHz (PASS at 120.00 MHz)
                Info:   clk-to-q  0.40  0.40 Source framer.payload_bytes_TRELLIS_FF_Q_7.Q
                Info:      setup  0.00  7.64 Source framer.length_words_TRELLIS_FF_Q_7.DI
                Info: 3.11 ns logic, 4.53 ns routing
run 26, seed 2  Info: Max frequency for clock    'clock_packet': 136.91 MHz (PASS at 120.00 MHz)
                Info:   clk-to-q  0.40  0.40 Source distributor.pair_free_TRELLIS_FF_Q.Q
                Info:      setup  0.00  7.30 Source distributor.choice_select_TRELLIS_FF_Q_1.M
run 26, seed 1  Info: Max frequency for clock    'clock_uplink': 202.35 MHz (PASS at 166.72 MHz)
run 27, seed 1  Info: Max frequency for clock    'clock_packet': 133.39 MHz (PASS at 120.00 MHz)
run 27, seed 2  Info: Max frequency for clock    'clock_packet': 135.81 MHz (PASS at 120.00 MHz)
```

| Run | Placer | Change | Packet, seed 1 / 2 (MHz) | Uplink, seed 1 / 2 (MHz) | Link word, seed 1 / 2 (MHz) |
|---|---|---|---|---|---|
| 15 | heap | as committed | 117.1 / 113.0 | 213.1 / 197.0 | 160.8 / 186.0 |
| 16 | heap | beat issue stage, registered space and ready, use registers, per-link replay start, block RAM FIFOs | 114.3 / 114.1 | 204.8 / 204.5 | 182.7 / 186.2 |
| 17 | heap | beat position flags | 122.6 / 125.7 | 183.5 / 172.2 | 184.5 / 175.5 |
| 18 | heap | one-hot state table | 126.3 / 129.1 | 232.1 / 227.4 | 181.0 / 189.1 |
| 19 | heap | requests from `header_seen`, room table | 122.8 / 128.7 | 214.0 / 220.4 | 171.5 / 185.5 |
| 20 | heap | replay issue counter, replay link one-hot | 126.3 / 116.0 | 191.4 / 193.7 | 187.9 / 186.5 |
| 21 | heap | head start flag in flip-flops | 122.8 / 130.2 | 194.9 / 231.9 | 180.0 / 194.0 |
| 22 | heap | placement sources registered | 125.1 / 124.5 | 191.1 / 216.5 | 197.0 / 191.8 |
| 23 | heap | round robin pick registered | 137.5 / 121.2 | 210.0 / 222.1 | 182.5 / 171.5 |
| 23 | heap | same netlist, seeds 3 / 4 | 127.6 / 128.8 | 218.5 / 219.0 | 191.1 / 182.4 |
| 24 | static | netlist of run 23 | 140.6 / 135.4 | 224.7 / 221.2 | 165.2 / 160.1 |
| 25 | static | netlist of run 15 | 118.9 / 127.0 | 198.6 / 221.6 | 189.5 / 175.0 |
| 26 | heap | one-hot chosen link | 131.0 / 136.9 | 202.4 / 212.1 | 180.3 / 183.2 |
| 27 | static | netlist of run 26 | 133.4 / 135.8 | 217.2 / 182.5 | 142.6 / 173.5 |

Run 26 used 10,427 LUT4, 611 CCU2C, 90 TRELLIS_DPR16X4, 8,855 flip-flops
(12,627 logic cells) and 38 DP16KD, against 10,569, 576, 90, 8,444
(12,675) and 32 in run 15.

## Acknowledge and event FIFOs

Both FIFOs were 16 entries of the common `async_fifo`, against the 256 and
64 that *Rates and buffers* asks for. The crossings stay 16-entry
`async_fifo` cells, and every entry is moved at once into a block RAM FIFO
of 512 entries in the packet domain (`entry_fifo`, two DP16KD for
acknowledges and four for events). Reads from that RAM go only into an
empty output stage, so the reader takes at most one entry every two
cycles, which the framer never needs faster. A packet-domain reset empties
both, as before.

The unit test of the packet path now disables every link, holds the framer
with a stream packet, writes 256 acknowledges and 64 events at one entry
every two uplink cycles and counts every cycle in which a writer finds its
FIFO full, then enables the links and checks that every entry arrives. With
the committed `packet_path` and its 16-entry FIFOs it reported 12,468 full
cycles and failed. With the new FIFOs it reported none and passed.

## Settings through a packet-domain reset

`PACKET_CONTROL`, the MAC addresses and `ETHERTYPE` are no longer cleared
by the packet-domain reset. `PACKETS_SENT` still is. The framer unit test
writes new values just before a reset and reads them back after it. The
committed framer failed those four reads.

## Tests

`make unit-fcs`, `unit-framer`, `unit-distributor`, `unit-packet-path` and
`unit-link-loss` passed on the RTL of run 26, and `unit-link-loss` with
`PLANT_JOIN_MID_FRAME` still failed as it should. The top-level cases
`tb_smoke`, `tb_regions` and `tb_link_domain_reset` passed on the RTL of run
26. `tb_resets` failed with the same eight failures as the committed tree
(frames 6, 8 and 10 of region 0 never delivered after the SRAM reset, and
the waits that follow), so the packet changes neither cause nor cure them.

## Open

Run 26 meets a third above the packet clock on both seeds with either
placer, by 10.96 MHz at the least, and its uplink side meets 166.7 MHz by
15.8 MHz at the least. One netlist still spreads by up to 16 MHz between
placements (run 23), so two seeds are a thin sample. The last limits are the
framer's length arithmetic and the distributor's choice, each inside its own
unit. On seed 2 of run 22 and seeds 1 and 3 of run 23 the limit was the link
domain reset through `write_hold` and `write_accept` into the free-word
count of a link buffer (7.28 ns to 8.03 ns), which lies in the link buffer.
The link word domain still misses 200 MHz.

The acknowledge and event crossings keep their 16 entries, and the packet
side drains them at 90 MHz, so a writer that writes on every uplink cycle
sees `write_full` after about 57 entries although the block RAM FIFO has
room. The register master writes one acknowledge per access. The event
collector can write on consecutive cycles, and a burst of more than about 57
events was not tried.

The full design was not placed again, so the handshake with the region
engines and the packet reset net, which limited the last full route, were
not timed with these changes. Hold and the routed delays of the crossings
were not checked.
