Rates and buffers
=================

The stream is sized for 2048 x 2048 frames of 10-bit pixels at 64 frames/s,
for every region layout that the area cap allows, and with one of the eight
links down. Each path is compared here with its capacity, and each buffer is
sized from the rates at its two ports. Where a depth is given as a minimum,
that minimum is the requirement on the RTL.

Frame and sensor
----------------

A frame is 2048 x 2048 x 10 = 41,943,040 bits, so 64 frames/s is
2.684 Gb/s or 268.4 Mpixel/s on average. The frame period is 15.625 ms and
a line slot is 15.625 ms / 2048 = 7.63 us.

Each lane carries 10-bit words at 600 Mb/s, or 60 M words/s. A line is 264
words on every lane (4 sync words, 256 pixel words and 4 line-end words),
which takes 4.40 us, and its pixels arrive at 8 x 60 M = 480 Mpixel/s for
4.27 us of that. The rest of the slot, at least 3.23 us, is training words.
The sensor word domain takes 4 bits of each lane a cycle, 8 x 4 x 150 MHz =
4.8 Gb/s, which is exactly the lane rate.

The pixel path takes 4 pixels a cycle at 125 MHz, or 500 Mpixel/s. That is
96% of capacity during a line and 54% on average.

Frame buffer bandwidth
----------------------

A line is 128 groups of 16 pixels, 64 on each bank, or 320 words per bank.
Writing a frame takes 655,360 words per bank, so 64 frames/s is 41.9 M
writes/s per bank. During a line the sensor delivers 480 / 16 = 30 M
groups/s, half of them to each bank, which is 75 M writes/s per bank.

Region reads are whole groups, and groups alternate between banks, so a
region line can load one bank with more than its half. A region line of any
width and origin puts at most 20 pixel positions on one bank beyond half its
width. The worst case is a width of 24 modulo 32 at origin 12 modulo 32,
where the line starts and ends on groups of the same bank. Seven regions 24
pixels wide and one 1,880 wide, all 2048 lines high and all at origin 12,
fill the area cap exactly. Bank A then reads 7 x 32 + 60 x 16 = 1,184 pixel
positions a line against 1,024 for one full-frame region, which is 15.6% more
(74 groups, 370 words). That is 757,760 words a frame, or 48.5 M reads/s.

.. list-table::
   :header-rows: 1

   * - Load per bank
     - Writes
     - Reads
     - Idle cycles
     - Total
     - Use of 150 M cycles/s
   * - average, one full-frame region
     - 41.9 M/s
     - 41.9 M/s
     - 4.2 M/s
     - 88.0 M/s
     - 59%
   * - average, worst read rounding
     - 41.9 M/s
     - 48.5 M/s
     - 4.2 M/s
     - 94.6 M/s
     - 63%
   * - during a line, worst read rounding
     - 75.0 M/s
     - 48.5 M/s
     - 7.5 M/s
     - 131.0 M/s
     - 87%

Each change of bus direction costs one idle cycle (see *Frame buffer and
regions*, section Arbitration), so writes and reads are batched. During a
line a bank receives 15 M groups/s, one group every 10 SRAM cycles. With
batches of ``b`` groups the writes come in ``15 / b`` M batches a second,
each with an idle cycle before it and one after it, which is ``30 / b`` M
idle cycles a second. Reads fill the gaps between the write batches, so they
add no turnaround of their own. The burst load with its idle cycles must
stay at or below 90% of the 150 M cycles of a bank:

``75 + 48.5 + 30 / b <= 135``, so ``b >= 2.6``

The batch is four groups, which gives the idle cycles of the table above
and a burst load of 87.3%. At the 70% efficiency that the specification
assumes, a bank gives 105 M words/s, which still covers the worst average.

Reads also keep their rate during a line. Four groups arrive every 40
cycles on average, and their batch takes 20 cycles for the writes and 2
idle cycles, which leaves 18 cycles for 3.6 read groups against the 2.6
that 48.5 M reads/s need. Over one line slot a bank has 1,144 cycles for
320 writes, at most 370 reads and 32 idle cycles.

The writer queue of a bank must hold a batch. A batch is offered when the
fourth group is queued, and the bank takes the first group at most 9 cycles
later (a read burst that has just started, or an idle cycle and a read
burst, one cycle in which the bank registers the offer, and two cycles for
the accept, which the writer registers before it pops the head). Groups for
one bank are at least 8 cycles apart, so a fifth group can arrive one cycle
before the first leaves. During
the batch a group leaves every 5 cycles, and after it at most three groups
are queued, so the queue never holds more than five. It is 8 groups deep,
so a bank may fall behind by three more groups before the writer's landing
check fails, and the LUT RAM that holds it is 16 deep in any case.

The batch also bounds the wait of a read behind the writer. Its longest
wait, derived in *Frame buffer and regions*, section Arbitration, stays
within the 48 SRAM cycles that the region engines are sized for.

Packet size
-----------

A packet on a link is a start block, one data block per 8 bytes of the
Ethernet frame, a terminate block carrying the last 0 to 7 bytes and at
least one idle block. The Ethernet frame is 32 header bytes, the payload,
padding up to 60 bytes and the 4-byte FCS, so a payload of ``P`` bytes gives
a frame of ``L = max(32 + P, 60) + 4`` bytes and ``floor(L / 8) + 3``
blocks of 66 bits. In the link buffer and on the packet path the same frame
takes ``ceil(L / 8)`` words.

.. list-table::
   :header-rows: 1

   * - Packet
     - Frame bytes
     - Blocks on the link
     - Buffer words
   * - stream, 1,280-byte payload
     - 1,316
     - 167
     - 165
   * - any packet with at most 28 payload bytes, including every control
       acknowledge and event
     - 64
     - 11
     - 8
   * - trailer, 40-byte payload
     - 76
     - 12
     - 10

A full stream packet spends 1,336 bytes of block payload on 1,280 bytes of
pixels. The 56 bytes of overhead are the start block (8), the header (32),
the FCS (4), the unused part of the terminate block (4) and one idle block
(8).

Link load
---------

A link sends 600 / 66 = 9.09 M blocks/s, 582 Mb/s of block payload. Eight
links carry 4.65 Gb/s and seven carry 4.07 Gb/s.

One full-frame region sends two 1,280-byte packets a line, 4,096 packets a
frame. The heaviest layout under the area cap is six regions 4 pixels wide
and 2048 lines high, one region 1,028 pixels wide and 2048 lines high, and
one 1,028 wide and 1,984 high, with an area of 4,194,048 pixels. Each 4-pixel
line is a minimum packet, which is the most link time per pixel of area, and
each 1,028-pixel line is a full packet followed by a minimum one. That gives
20,352 packets a frame, 16,320 of them at the 64-byte minimum. A search over
widths and heights under the cap found no heavier layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Packets a frame
     - Blocks a frame
     - Block payload at 64 frames/s
     - Eight links
     - Seven links
   * - one full-frame region
     - 4,096
     - 684,032
     - 2.80 Gb/s
     - 60%
     - 69%
   * - heaviest layout
     - 20,352
     - 852,864
     - 3.49 Gb/s
     - 75%
     - 86%

Decimation lowers the link load of a region and leaves its packet count
unchanged. Trailers add one packet per region frame. Their load grows with
the frame rate, so a region frame gets one only when it sends at least 7
lines, derived in *Decimation and exposure trailer*, section Trailer load,
which keeps the heaviest layout with one link down at 89.7% of seven links
for frames of any height.

Control traffic
---------------

Control acknowledges and events are minimum packets of 11 blocks, and they
go ahead of the stream. Their rate is bounded by the 90% rule at the
heaviest stream load with one link down, which is the heaviest layout in
frames of 7 lines with trailers, 422 x 131,072 + 96 x 131,072 / 7 =
57,109,943 blocks/s (*Decimation and exposure trailer*, section Trailer
load). 90% of seven links is 57,272,727 blocks/s, which leaves

``57,272,727 - 57,109,943 = 162,784 blocks/s``, or 14,798 minimum packets
a second.

Register acknowledges and events together must stay within 14,798 a second
for the stream to hold with one link down, whatever sends the accesses. The
host module of the field update keeps them at 14,700 a second or fewer,
counting each flash command twice for its acknowledge and its event
(*Field update*, section Access rate). In full frames of 2,048 lines the
heaviest layout would leave room for about 244 k a second, but the limit
must hold for every frame height. The uplink carries up to about 1.67 M
register reads a second (two 7-symbol reads in every 15 symbols), so the
links and not the uplink set the limit.

.. list-table:: Link load with one link down, short frames
   :header-rows: 1

   * - Load
     - Blocks/s
     - Seven links
   * - heaviest layout, 7-line frames with trailers
     - 57.11 M
     - 89.7%
   * - acknowledges and events of a field update, 14,700 a second
     - 0.16 M
     - 0.3%
   * - both
     - 57.27 M
     - 90.0%

Packet path
-----------

The packet path moves one 64-bit word a cycle at 90 MHz, 90 M words/s. One
full-frame region takes 4,096 x 165 words a frame, 43.3 M/s (48%). The
heaviest layout takes 12,288 x 8 + 4,032 x (165 + 8) = 795,840 words a
frame, 50.9 M/s (57%), or 58% if the framer loses one cycle between packets.

Buffers
-------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Entry
     - Depth
     - Sized by
   * - sensor to pixel FIFO
     - 8 pixels and line flags
     - at least 16
     - written at 60 M entries/s during a line and read at one entry every
       2 pixel cycles (62.5 M/s). A line leaves the pixel side without gaps
       only if 256 x (1 - 60 / 62.5) = 10.2 entries, 11 in practice, plus
       the pointer latency of about 3 are in before it starts. The receiver
       collects 32 in a FIFO of 63, and starts a line with fewer only when
       the frame ends behind them.
   * - writer FIFO, pixel to SRAM
     - 4 pixels and 6 flags, 46 bits
     - at least 16
     - the writer takes every beat as it arrives, except a frame start,
       which waits until the frame before it is complete. That takes at
       most about 50 SRAM cycles (0.33 us) after the frame end, while the
       sensor sends no pixel for at least 3.23 us after a line, so the wait
       falls in the gap. The depth covers the pointer latency and clock
       jitter. The last entry is kept for an overflow mark, so a frame is
       dropped when 15 entries are in use.
   * - writer queue, per bank
     - one group and its address, 181 bits
     - at least 4, 8 built
     - see Frame buffer bandwidth
   * - line store, per region
     - 36 bits (32 used)
     - 3 banks of 1024
     - one region line is at most 128 groups, 640 words, per bank. One bank
       fills while one empties and one is held full.
   * - link buffer, per link
     - 72 bits
     - 1024 (8 KB of data)
     - 40 us of retention, 364 words, plus one maximum packet being sent
       and one being written (165 words each), leaving 330 words
   * - acknowledge FIFO
     - 64 bits
     - at least 256
     - one entry for each of the 256 tags, so that acknowledges can wait
       while no link is up. Two 512 x 36 EBR give 512.
   * - event FIFO
     - 112 bits
     - at least 64
     - the events of one fault at once (eight link downs and ups, symbol
       lock lost and regained, a frame dropped, eight regions skipped, a
       sensor error, a time set and two per trigger) with room to spare.
       Four 512 x 36 EBR give 512.

The writer has to keep up with a line by itself. Writing one group after
another gives 150 M / 5 = 30 M groups/s, exactly the sensor rate with no
room for a wait, so the writer must write a group to one bank while the
next group goes to the other. Each bank is then busy with writes 5 cycles in
every 10 during a line.

The link buffer retention covers the time to detect a lost link. The grabber
reports a loss within 20 us, and its link status message may wait on the
uplink behind an 11-symbol register write and inserted trigger and marker
symbols, about 1.4 us in all. Crossing into the packet domain and stopping
the link takes under 0.1 us, so detection is complete 21.5 us after the loss
at the grabber. Link 0 is also declared down 16 symbol times (1.28 us) after
the uplink loses its commas. Retention of 40 us leaves 18.5 us for the fiber
delay in both directions, about 1.8 km of fiber at 5 ns/m. TX_FAULT can take
100 us and is not counted, because a failed transmitter also loses block
lock at the grabber.

The sensor forwarded clock follows the grabber once the sensor reference
tracks the uplink (see *Uplink, time base and trigger*, section Sampling at
the sensor). The sensor rates can then differ from the local clocks by
200 ppm, which the 4% margin of the pixel path covers.
