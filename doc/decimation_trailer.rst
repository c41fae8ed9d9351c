Decimation and exposure trailer
===============================

Release 1.1 adds two features to the region streams, on the pins and clocks
of release 1.0. A region can send every second, fourth or eighth pixel of its
lines, and each region frame can end with a trailer packet that carries the
exposure that made the frame and the region's settings for it. Both are off
after configuration, so a grabber written for release 1.0 receives the same
stream until it enables them. ``VERSION`` of release 1.1 reads 0x00010001.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x3010
     - ``TRAILER_CONTROL``
     - RW
     - 0
     - bit 0 trailer enable, for every region
   * - 0x3114 + 0x20r
     - ``REGION_FACTOR`` r
     - RW
     - 1
     - [3:0] horizontal decimation factor N, 1, 2, 4 or 8
   * - 0x0050
     - ``EXPOSURE_STALE``
     - RO
     - 0
     - pending exposure entries discarded unpaired
   * - 0x0054
     - ``READOUT_WINDOW``
     - RW
     - 3125
     - [23:0] pairing window R beyond the exposure width, in uplink cycles
       of 8 ns, 1 to 16,777,215

A write to ``REGION_FACTOR`` with any value other than 1, 2, 4 or 8 in bits
[3:0], or with any other bit set, is refused with an error acknowledge. The
width of a region must be a multiple of 4N, so a write to ``REGION_WIDTH``
that breaks this rule for the region's factor, and a write to
``REGION_FACTOR`` that breaks it for the region's width, are refused in the
same way, and the register keeps its value. The other rules of
``REGION_WIDTH`` (*Register map*, window 3) are unchanged, and the origin
stays a multiple of 4 for every factor. A write of 0 to ``READOUT_WINDOW``
is refused.

The factor and the trailer enable take effect with the geometry, at the
next frame that the region starts. A region frame in progress keeps the
settings that it started with, including its trailer. ``EXPOSURE_STALE``
returns to 0 in an uplink domain reset, and ``READOUT_WINDOW`` keeps its
value like every setting.

Decimation
----------

A region decimated by N sends pixels x, x + N, x + 2N and so on of each line,
where x is its origin, so its lines are w / N pixels long for a width w.
Because w is a multiple of 4N, every sent line is a whole number of 4-pixel
Mono10p groups. The line is still cut into packets at 1,024 sensor pixels,
so packet p of a line covers sensor pixels 1,024p to min(1,024(p + 1), w) - 1
of the region and carries the kept pixels among them, 1,024 / N of them in
a full packet. Each packet starts on a kept pixel, and its payload is the
Mono10p bit stream of its kept pixels. A region line of 5w / 4 bytes
therefore sends 5w / 4N bytes, and packet p carries ``b / N`` bytes, where
``b`` is the length that the same packet has undecimated. The header's line
number and packet index are those of the undecimated line.

The region engines, their line stores, the SRAM reads and the area cap are
unchanged. An engine reads, stores and drains every pixel of its region, and
one decimator on the packet path drops the pixels that are not sent (see
Packet path below).

Trailer packet
--------------

With ``TRAILER_CONTROL`` bit 0 set when a region frame starts, and when that
region frame sends at least 7 lines (section Trailer load), the region
frame ends with one trailer packet after its last line packet. The trailer
takes the last-packet flag, which the last line packet then does not carry.
A region frame that sends 1 to 6 lines, or that started with trailers off,
ends as in release 1.0, with the last-packet flag on its last line packet.
The grabber tells the two apart from the packet type of the packet with the
flag.

The trailer is a stream packet of its region in every frame rule. It carries
the region's stream number and frame number, takes a sequence number,
is kept in the link buffers and replayed after a link loss like any packet,
and belongs to its region frame when a link joins at a frame boundary. It
is dropped with its region frame when no link is up, and it waits with the
other streams while ``PACKET_CONTROL`` bit 0 is clear.

Its header is the stream header of *Unit interfaces and data formats*,
section Packet format, with packet type 4, the last-packet flag set, line
number 0, packet index 0 and a payload length of 40. The payload is
big-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 .. 3
     - exposure number, the trigger count of the trigger that made the
       exposure request (the argument of its event 0x01)
   * - 4 .. 11
     - request time in nanoseconds on the corrected time base (the
       timestamp of its event 0x01)
   * - 12 .. 15
     - exposure width in uplink bits of 8 ns, ``EXPOSURE_WIDTH`` when the
       request rose, [31:24] zero
   * - 16 .. 19
     - frame number, equal to the header's
   * - 20
     - flags: bit 0 time base synchronized when the request rose, bit 1
       trigger aligned (the inverse of the not-aligned flag of event 0x01),
       bit 2 no exposure record, bit 3 record lost, bits 7 to 4 zero
   * - 21
     - decimation factor N
   * - 22 .. 23
     - origin column x
   * - 24 .. 25
     - origin line y
   * - 26 .. 27
     - width w
   * - 28 .. 29
     - height h, as set
   * - 30 .. 31
     - sent line width w / N in pixels
   * - 32 .. 33
     - lines sent in this region frame
   * - 34 .. 35
     - packets sent in this region frame, trailer excluded: the lines sent,
       doubled when w exceeds 1,024
   * - 36 .. 39
     - zero

With bit 2 set, bytes 0 to 15 and flag bits 0 and 1 are zero. With bit 3
set, bytes 0 to 15 and flag bits 0 to 2 are zero. The region fields of bytes
21 to 35 are always filled. Lines sent is the region's height, or fewer when
the region reaches below the last line of a shorter frame.

Exposure records
----------------

Records are formed in the uplink domain, which holds the time base, the
trigger and the event 0x01 of each request. A free-running count of uplink
cycles, 32 bits, gives every record its stamps. No time message, delay
correction or uplink loss changes it, and an uplink domain reset clears it.

A request leaves a pending entry when its event 0x01 is formed. The entry
holds its trigger count, its request time from the corrected time base, its
exposure width, its time-synchronized and aligned flags, and the count as
its stamp. Four entries can be pending. A fifth request discards the oldest
entry, which is counted in ``EXPOSURE_STALE``.

The SRAM domain reports every frame that the writer starts to the uplink
domain, with its frame number, through a handshake crossing. This includes a
frame that the buffer manager refuses or that is cut later, because the frame
number is spent on it. The report takes the count as its stamp when it
arrives. The entry of a request for that frame was stamped at most its
width plus the sensor's readout delay earlier, and no earlier than its
width, because the frame cannot start before the exposure ends. An entry of
age ``a`` cycles at the frame start, with exposure width ``W`` in bits,
pairs when

``W <= a <= W + R``

where R is ``READOUT_WINDOW``. The frame start takes the oldest pending
entry that pairs. An entry older than ``W + R`` is discarded and counted in
``EXPOSURE_STALE``, at a frame start or as soon as it is seen, so no entry
stays pending for longer than its window and the 32-bit age never wraps. An
entry younger than ``W`` stays pending for a later frame. A frame start
with no entry that pairs gets a record with the no-exposure flag.

The window is measured on the cycle count, never on the corrected time,
because a time message or a new delay correction moves the time base by any
amount, forwards or backwards. The corrected time is only reported.

R covers the sensor's delay from the end of its exposure to the start of
the first line of the frame, which is an assumed figure of at most 20 us,
the receiver, pixel correction and writer up to the start decision, at most
2 us at the lane and pixel rates of *Rates and buffers*, and the report
crossing, under 0.2 us. The sum, 22.2 us, is rounded up to the reset value
of 25 us, 3,125 cycles. A sensor with another readout delay needs another
``READOUT_WINDOW``. Two requests inside one window both pair only if the
sensor makes a frame for each: the first frame start takes the older one,
and the younger one pairs with the next frame start or is discarded.

Record ring
-----------

The record of frame f is written to entry f modulo 16 of a ring in one
dual-clock block RAM, written in the uplink domain and read in the packet
domain. An entry is eight 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - frame number
   * - 1
     - exposure number
   * - 2
     - request time [63:32]
   * - 3
     - request time [31:0]
   * - 4
     - [23:0] exposure width
   * - 5
     - bit 0 time synchronized, bit 1 trigger aligned, bit 2 no exposure
       record
   * - 6
     - zero
   * - 7
     - frame number

The uplink domain writes the eight words of a record in one burst, one word
a cycle in ascending order. The framer reads the record of a trailer's frame
in ascending order, one word a cycle, without a gap, before the trailer's
first beat. When words 0 and 7 both hold the trailer's frame number, the
record is sent. Otherwise the entry was rewritten, is being rewritten or was
never written for this frame, and the trailer is sent with the record-lost
flag.

A torn read always shows in word 0 or word 7. A burst that starts after the
framer has read word 0 and ends before it reads word 7 cannot happen,
because the writer takes 64 ns for the eight words and the reader 89 ns. A
writer that overtakes the reader has written word 7 before it is read, and
a writer that does not overtake leaves the reader the old record whole. A
burst that reaches word 7 in the cycle in which it is read gives an unknown
word 7, which fails the check unless it happens to read the old frame
number, and then words 0 to 6 were all read before the writer reached them.

A record is overwritten 16 frames after its frame started. The trailer of a
region frame is built soon after its last line, so a record is lost only
when the stream waits that long, for instance while ``PACKET_CONTROL`` bit 0
is clear, or when the frame start report or the record write was lost in a
reset.

Trailer load
------------

A trailer has a 40-byte payload, a frame of 76 bytes and 12 blocks on a
link (*Rates and buffers*, section Packet size). Its load grows with the
frame rate, and the sensor can send frames of very few lines. The worst case
is the heaviest layout of *Rates and buffers*, section Link load, with one
link down and frames of n lines sent back to back in line slots of 7.63 us
(131,072 lines/s). The layout costs 6 x 11 + 2 x (167 + 11) = 422 blocks a
line, 55.31 M blocks/s, against 63.64 M blocks/s for seven links. Eight
trailers add 96 blocks a frame, ``96 x 131,072 / n`` blocks/s. The load must
stay at or below 90% of seven links, 57.27 M blocks/s:

``55.31 + 12.58 / n <= 57.27``, so ``n >= 6.42``

A region frame therefore gets a trailer only when it sends at least 7 lines.
At 7 lines the load is 57.11 M blocks/s (89.7%), and at 6 lines, without
trailers, 55.31 M blocks/s (86.9%). At 64 frames/s of 2,048 lines the
trailers add 6,144 blocks a second, under 0.02% of seven links.

The heaviest layout bounds a frame's packets because the area cap bounds a
frame's region lines. In frames shorter than the regions, the cap no longer
bounds the lines of each line slot: eight full-width regions 256 lines high
meet the cap but send eight lines in every line slot of a short frame, which
no number of links carries. Such layouts skip frames with or without
trailers.

Decimation raises no load of the rate table. The packet path spends the
cycles of the raw region on a decimated one, and a frame has the same
number of packets, each no longer than undecimated. A decimated region
sends fewer blocks on the links.

Packet path
-----------

The framer chooses a stream packet, fixes its header and payload length,
and then takes the stream's beats through the decimator, which sits between
the framer's stream multiplexer and its beat stage. The decimator takes one
raw 64-bit word a cycle, keeps every Nth pixel counted from the packet's
first pixel, and packs the kept pixels into 64-bit words again. Its output
therefore has gaps but never more words than its input. The last word of a
packet leaves the decimator after the packet's last raw word, at most 8
cycles later, and the decimator is then empty. At N = 8 the raw words at the
end of a packet can hold no kept pixel (the last word of a packet of 256
pixels), so the decimator counts its words from the payload length and holds
a last word that is complete early until the last raw word. The framer fills the
beat FIFO only with whole beats, and the FCS and the distributor take beats
with gaps between them. A link transmitter starts a packet only when the
packet is whole in its link buffer, so no gap reaches a lane.

A decimated packet takes the cycles of its raw payload on the packet path,
at most 160 for a full packet. With N = 1 the decimator passes the words
through with the same latency, so release 1.0 streams keep their timing.

A trailer takes 10 words on the packet path: 8 cycles to read its record,
which overlap the four header beats, and 5 payload beats. The engine hands
the framer one beat with the region fields, which is the trailer's only
stream beat.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Pending entries and stamps
     - Records and the ring
     - Trailers in flight
     - Next trailer
   * - tracking
     - a request whose report had not crossed is lost; entries stay
     - unchanged
     - unchanged
     - a frame of a lost request has no exposure record
   * - uplink
     - cleared, the cycle count restarts and ``EXPOSURE_STALE`` is 0; frame
       start reports in flight are lost
     - a record burst in progress stops part written; the ring keeps its
       contents
     - unchanged
     - record lost for a frame whose report or record was lost, no
       exposure record for a frame whose request came before the reset
   * - sensor, pixel
     - unchanged
     - unchanged
     - unchanged
     - the cut frame's record is written and never read, because its frame
       is dropped
   * - SRAM
     - unchanged; a report in the handshake crossing is lost
     - unchanged
     - a trailer whose last line packet the engine has drained is still
       sent; a region frame cut before its last line sends no trailer
     - record lost for a frame whose report was lost
   * - packet
     - unchanged
     - unchanged; a read in progress is abandoned
     - lost with the packets in the framer and the link buffers
     - normal, in the new epoch
   * - link
     - unchanged
     - unchanged
     - lost with the packets in the link buffers
     - normal

No port takes a transfer while the logic behind it is in reset. The frame
start crossing is a ``register_crossing`` with the SRAM side as master, and
the uplink side answers a report once its record is written. A report is
refused, and lost, while either side is in reset, until the uplink side has
been out of reset for 8 of its cycles and the SRAM side has seen this
through two flip-flops (under 100 ns), and while the answer to the previous
report has not come back, which takes at most 40 SRAM cycles after that
report. Frame starts are at least a line slot apart, so only a reset can
lose a report. A report that the uplink side has taken before it sees an
SRAM reset, which reaches it through two flip-flops, is paired and written.
One that arrives later is dropped. The frame of a lost report keeps an
unwritten ring entry, and its trailer has the record-lost flag.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a ring entry written while the framer reads it
     - record-lost flag, from the check of words 0 and 7 (section Record
       ring)
   * - a write to ``REGION_FACTOR``, the geometry or ``TRAILER_CONTROL``
       during a region frame
     - the region frame keeps its settings, the write applies from the next
       frame that the region starts
   * - a trailer against a ``PACKET_CONTROL`` pause
     - the trailer waits with the other streams, and has the record-lost
       flag if its record was overwritten meanwhile
   * - a trailer against the flush of no link up
     - dropped with the rest of its region frame, which stays open until
       the trailer is sent, so a flush between the last line packet and the
       trailer drops the region frame with its event
   * - a frame start report against an uplink reset
     - lost if it has not been taken into the uplink domain before the
       reset; the frame's trailer has the record-lost flag
   * - two frame starts against one pending request
     - the first frame start takes it, the second gets no exposure record
       unless another entry pairs with it
   * - a request rising in the cycle of a frame start
     - the order is free. With an ``EXPOSURE_WIDTH`` above 0 the entry is
       younger than its width, so it cannot pair with that frame start.
       With a width of 0 it may pair.
   * - two trailers ready in the same cycle
     - the framer's round robin over the streams decides, as for line
       packets

Unit interfaces
---------------

The region registers give each engine ``geometry_factor`` (log2 N, 2 bits)
and ``trailer_enable``, taken with the geometry when the engine claims a
frame. Each engine adds two signals to its stream port, valid with
``stream_header_valid``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``stream_factor[1:0]``
     - log2 N of the region frame. ``stream_payload_bytes`` stays the
       undecimated length.
   * - ``stream_trailer``
     - the header is a trailer request. ``stream_line``,
       ``stream_packet_index`` are 0, ``stream_frame_last`` is 1 and
       ``stream_payload_bytes`` is 40. The request has exactly one beat,
       with ``stream_last`` set and ``stream_last_bytes`` 0.

The trailer beat carries the region fields, taken from the settings that
the region frame started with:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:52]
     - origin column x
   * - [51:40]
     - origin line y
   * - [39:28]
     - width w (2,048 is 0x800)
   * - [27:16]
     - height h
   * - [15:14]
     - log2 N
   * - [13:12]
     - zero
   * - [11:0]
     - lines sent

The buffer manager reports each frame start in the SRAM domain with
``frame_start_report``, a one-cycle pulse, and ``frame_start_number[31:0]``,
held until the next report. The uplink unit takes it through a
``register_crossing``-style handshake.

The ring's read port is in the packet domain: ``record_read_enable``,
``record_read_address[6:0]`` (frame number [3:0] and word [2:0]) and
``record_read_data[31:0]``, valid in the cycle after the read.
