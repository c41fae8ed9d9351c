Frame buffer and regions
========================

The frame buffer keeps three frames in two banks of 2M x 36 synchronous
SRAM, SRAM A and SRAM B. The writer stores each corrected frame into the
oldest free buffer, and up to eight region engines read their regions from
the newest complete one into their own line stores. From there each region
line is sent as Mono10p payload in one or two stream packets. Both banks run
on the SRAM clock.

The two banks are at opposite top corners of the device, so the logic of
each bank is kept in its own side of the frame store. A side holds the bank
controller and one half of every region engine, which reads only that bank
and fills only that bank's part of the line store. The parts shared by both
sides (writer, buffer manager, register window and the sequencer and packet
side of each engine) talk to the sides through registers only.

Layout
------

Sixteen pixels form a group of five 32-bit words, in the bit order of
*Unit interfaces and data formats*, section Stream formats. A line is 128
groups. Group ``g`` of line ``l`` is on SRAM A when ``g`` is even and on
SRAM B when it is odd, so each bank holds 320 words of every line. Its first
word in buffer ``b`` is at

``base(b) + 320 l + 5 floor(g / 2)``

.. list-table::
   :header-rows: 1

   * - Buffer
     - Base, in words
     - Last word
   * - 0
     - 0
     - 655,359
   * - 1
     - 655,360
     - 1,310,719
   * - 2
     - 1,310,720
     - 1,966,079

Three buffers take 1,966,080 of the 2,097,152 words of each bank. The device
is 36 bits wide and only DQ[31:0] are used. The 4 parity bits are not
connected.

SRAM ports
----------

Each port loads a new address every cycle, as a read, a write or no access,
and the device turns its data bus around by itself. The I/O registers, the
clocks and the timing budget of the port are given in *I/O timing*, section
SRAM ports. Counted in rising edges of ``clock_sram`` after the edge at
which the port takes an access from its bank controller, the access is seen
as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - SRAM A
     - SRAM B
   * - address, CE# and WE# leave
     - 2
     - 3
   * - write data leaves and the drive enable is asserted
     - 4
     - 5
   * - drive enable released, unless the next cycle also carries write data
     - 5
     - 6
   * - read data taken by IDDRX1F
     - 5
     - 6
   * - ``return_valid`` with the word, from
     - 7
     - 8

A read therefore returns 8 cycles after its command on SRAM A and 9 on
SRAM B. The last row assumes that IDDRX1F presents a sample at the rising
edge after it was taken, which is the latency of the simulation model and
must be confirmed on the board. Every I/O register is free-running, so an access
already issued finishes at the pins even when ``reset_sram`` is asserted,
and the bank controller issues nothing while it is in reset.

The drive enable of each DQ pin is the tristate register of its I/O cell,
clocked by ``clock_sram`` and set by configuration, so the pins are released
until the first write. It is asserted for exactly the cycles that carry
write data and changes on the same rising edge as the write data. The port
has one enable output per pin (``sram_dq_oe[31:0]``, high to drive), and the
top level connects pin ``i`` to the T input of its bidirectional buffer as
``~sram_dq_oe[i]``, which synthesis folds into the register. No fabric logic
lies between the register and the pad.

An access in one direction never follows an access in the other direction
in the next cycle. The bank controller leaves one cycle with CE# high
between them (see Arbitration). The pin sequence of SRAM A for a read, a
write and a read, one word each, is below. Edge ``n`` is a rising edge of
``clock_sram`` at the FPGA, and device edge ``n`` is the edge of the
forwarded clock that follows it by the clock phase (4.44 ns). On SRAM B
every row is the same, one edge later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Address, CE#, WE#
     - DQ drive enable
     - Data bus
   * - 0
     - read address ``r1``, CE# low, WE# high
     - released
     -
   * - 1
     - CE# high, no access
     - released
     - the device may drive the word of ``r1`` from 1.5 ns after device
       edge 1
   * - 2
     - write address ``w``, CE# low, WE# low
     - released
     - the word of ``r1`` is valid at device edge 2 and the device turns
       off within 3.0 ns of it
   * - 3
     - CE# high, no access
     - released
     - the IDDRX1F takes the word of ``r1`` at edge 3
   * - 4
     - read address ``r2``, CE# low, WE# high
     - asserted
     - the port drives the word of ``w``, which the device takes at
       device edge 4
   * - 5
     - next access, or CE# high
     - released
     - the device may drive the word of ``r2`` from 1.5 ns after device
       edge 5
   * - 6
     -
     - released
     - the word of ``r2`` is valid at device edge 6

In a burst the rows of one direction repeat for five consecutive addresses,
and the drive enable stays asserted from the first to the last write data
cycle of the bursts that follow each other. The address pins carry the
address of the next burst during the idle cycle, which the device ignores
because CE# is high.

Address bits [20:13] of SRAM B sit in bank 4, far from the rest of its port
(see *Pin and bank plan*). Every output of the SRAM B port (address, CE#,
WE#, write data and the drive enable) therefore passes one extra
register stage, so all of them change on the same clock edge. A read from
SRAM B returns its data one SRAM cycle later than the same read from SRAM A.
The return port marks each word with its region, tag and word index, so the
region engines do not depend on the latency.

Arbitration
-----------

Each bank has its own arbiter. Every grant is one group, a burst of five
words on consecutive addresses. The writer has priority, and the region
engines share the remaining cycles round robin. A burst whose direction
differs from the access in the cycle before it starts one cycle late, and
that cycle carries no access. Setting ``TURNAROUND_IDLE`` to 0 in
``sram_bank.v`` removes the idle cycle.

Writes and reads are batched so that the bus turns around rarely. The
writer keeps a queue of groups for each bank and offers the bank a batch
of four groups once four are queued, or whatever is queued after a frame
end. The bank writes a batch in four bursts that follow each other without
a gap. The offer then stays down for four cycles, which covers the next burst
boundary even when the last burst followed an idle cycle, so a read that
waits gets the bus before the next batch.
Between batches the bank reads groups back to back as long as the engines
request them. The batch length and the queue depth are derived in *Rates
and buffers*, section Frame buffer bandwidth.

.. list-table:: Writer queue, per bank
   :header-rows: 1

   * - Parameter
     - Value
   * - batch (``BATCH_GROUPS``)
     - 4 groups
   * - queue depth (``QUEUE_DEPTH``), head register excluded
     - 8 groups
   * - offer held down after a batch (``REST_CYCLES``)
     - 4 cycles

The writer stores each group into a stage register without waiting. The
stage follows the group being formed in every cycle and only its flag
depends on the store. In the next cycle the landing register of the group's
bank queue takes it from the stage, and moves it into the queue once the
queue has room. Groups for one bank are eight beats apart, so the landing
register is always free again in time as long as the queue has room. This
holds because every line is 512 beats, as *Unit interfaces and data
formats*, section Stream formats, requires. The unit and top-level
testbenches check that no group meets a staged group of the same bank or a
busy landing register.

The queue counts with a write and a read pointer. Its room and fill flags
are registered from the pointers alone, so a push or a refill only enables
flip-flops. Room is cleared at seven groups, because one more push can come
before the flag is seen. The fill flag follows a push one cycle late and is
low in the cycle after a refill, when no second refill can come. The bank's
accept is registered in the writer before it pops the head, so no route
from the bank controller ends in the queue's logic. The bank registers the
offer in turn, and starts a write burst only at a burst boundary, five
cycles apart, so the head that it has taken, still seen for three more
cycles, is never taken twice. The writer's simulation checks stop a run on
an accept within three cycles of the one before, a push into a full queue, a refill from an empty queue and an
accept of an empty head.

A frame is reported complete (``writer_complete``) only when the stage and
both bank queues with their landing registers are empty, because a region
engine may claim the frame and read its last line at once. A frame start that arrives before then waits in
the pixel crossing, and a stream that sends more beats meanwhile than the
crossing holds is handled as in Crossing overflow.

The round robin works ahead of the bursts. It chooses among the requests of
two cycles before, loads the chosen request into a next-read register and
accepts it at once, and the read starts at the next burst boundary that the
writer does not take. An engine moves its request or its address in the
second cycle after its accept, so the arbiter leaves the engine that it has
just loaded out of its next four choices. The unit testbench checks that
every engine moves its request in time.

A read waits longest when it is accepted while a read burst has just
started and a batch of writes takes the next boundary. It then waits out
the read burst, an idle cycle, four write bursts and a second idle cycle,
and its first word returns 34 SRAM cycles after its accept on SRAM A and
35 on SRAM B, counted from the cycle in which ``read_accept`` is high to the
cycle in which ``return_valid`` is high with word 0. An engine half counts
its words in flight from the accept and writes every returned word into its
line store at once, so a late start costs only latency.

The writer never writes a buffer that a region engine reads, so a write and
a read never meet on one address.

Buffer ownership
----------------

Each buffer is empty, being written or complete, and has a set of region
engines reading it (``BUFFER_STATUS``). The writer numbers frames as
*Unit interfaces and data formats*, section Frame numbers, states.

At every frame start at its input, the writer takes the oldest buffer that
no region engine reads, counting an empty buffer as oldest. If every buffer
it could take is being read, the frame is dropped. ``FRAMES_DROPPED``
increments, event 0x03 carries the frame number, and the writer discards
pixels until the next frame start. At a frame end the buffer becomes the
newest complete buffer and ``FRAMES_WRITTEN`` increments.

A region engine starts a region frame by claiming the newest complete
buffer when its frame is later than the last frame that the region claimed
and the region has not raised event 0x0B for it. Otherwise it waits. It
releases the claim when the last group of its last line has returned. An
enabled region misses a frame, and raises event 0x0B, when a complete frame
that it wants stops being the newest before it can claim it. Frames can be
shorter than 2048 lines, and a region then reads only the lines that the
frame has.

A frame stops being the newest when a later frame completes, or when the
writer takes its buffer because every other buffer is being read. Each
enabled region that has claimed neither that frame nor a later one then
raises event 0x0B once for it, four SRAM cycles after the completion or the
writer's choice. A claim granted in the cycle of the completion counts as a
claim. When the writer later takes the buffer of the frame that superseded
it, the older frame is the newest again, and it is not granted to a region
that has raised event 0x0B for it. The events of several regions leave one
at a time, 9 SRAM cycles apart, lowest region first and after any waiting
event 0x03. Up to seven events of each region can wait.

A region whose first line (``REGION_Y``) is at or below the end of a shorter
frame claims that frame like any other, sends no packet for it and releases
the claim at once. It raises no event 0x0B, because its geometry is legal
and it did not miss the frame.

Every start decision spends a frame number, whether the writer takes a
buffer or the frame is refused. The buffer manager reports each one on
``frame_start_report``, a one-cycle pulse in the SRAM domain, with the number
of that frame on ``frame_start_number[31:0]``, which is held until the next
report. The pulse comes one cycle after the decision, and none comes while
the buffer manager is in reset.

The writer's choice takes three cycles after its frame start reaches the
buffer manager. The free buffers are registered first, the choice next, and
the buffer state changes in the third cycle. No claim is granted from the
cycle after the frame start until the change is made, so a claim granted
just before is served first and the writer chooses among the rest. The
writer can therefore drop a frame rather than overwrite a buffer that has
just been claimed.

An engine decides whether to claim on its own copy of the newest frame
number, which is up to six SRAM cycles old when its request arrives. The
manager therefore grants a claim only when the newest buffer has not
changed for seven cycles, and an engine waits three cycles after a grant
before it compares again.

Cut frames
----------

A frame that is cut before its frame end is dropped like a frame with no
free buffer. Its buffer becomes empty, no region engine can claim it, and
event 0x03 carries its number. The writer sees a cut in five ways:

* a frame start comes before the frame end,
* the pixel domain resets, which flushes the pixel crossing,
* the sensor domain resets, or its clock stops, while the frame is open,
* the frame end comes with ``corrected_frame_error``, because the sensor
  receiver found a stream error in one of its lines, or
* the pixel crossing overflows (see Crossing overflow).

A frame with a stream error keeps its shape, since the receiver pads or cuts
a wrong line to 2048 pixels, but its pixels cannot be trusted. Its last
beat is marked as cut when it enters the pixel crossing, so the frame is
dropped at its frame end, and event 0x0A has already given the cause. A
frame start that follows a line end with no frame end is reported as a wrong
sync code. The frame that it cuts ends at its last line with no frame end
and is dropped when the new frame start reaches the writer, which takes the
new frame as usual.

The sensor receiver closes a frame that its own reset cuts with zero pixels
and a frame end, so that frame looks whole at the writer. The writer
therefore takes ``reset_sensor`` through its own synchronizer into the pixel
domain and marks every beat of the open frame from then on. The mark is
held for 31 pixel cycles after the reset ends, which covers the frames
already inside pixel correction, and the sensor cannot deliver a new frame
that soon because it must train again. The first marked beat drops the
frame. A cut that comes while the buffer manager is still choosing a buffer
for the frame drops it as soon as the choice is known, so the frame keeps
its number and its event.

An SRAM domain reset empties every buffer and ends every claim, and the
writer and the region engines start again at the next frame start. The
region settings of window 3 (geometry and enables) take their values from
configuration and are kept through the reset, so the regions resume with
the next frame without being written again. ``AREA_TOTAL`` follows the
enabled regions and is kept with them. ``BUFFER_STATUS``,
``FRAMES_WRITTEN``, ``FRAMES_DROPPED`` and ``CROSSING_OVERFLOWS`` return to
their reset values. The frame count is kept, so no number is used twice.

Crossing overflow
-----------------

The pixel crossing is the writer FIFO from the pixel domain into the SRAM
domain, 16 beats deep. The writer takes every beat as it arrives except a
frame start, which waits until the frame before it is complete, up to about
50 SRAM cycles after that frame end. A sensor that keeps its line and frame
gaps never fills the crossing in that time (*Rates and buffers*, section
Buffers). A malformed stream can, for example a frame start that comes
during the writer's completion or frames of one line sent back to back.

The overflow is detected on the pixel side of the crossing, before any beat
is lost. The pixel side counts the entries in use from the crossing's write
level, which lags the reads but never the writes, so it can only overstate
them. A beat that finds 15 entries in use, as the pixel side counts them,
takes the last entry and enters marked as an overflow and as cut. Every
later beat of that frame is dropped on the pixel side. The marked beat keeps
its flags, so a frame start that overflows still reaches the writer.

The writer handles the marked beat like any other cut (see Cut frames):

.. list-table::
   :header-rows: 1

   * - Writer state when it takes the marked beat
     - Outcome
   * - writing the frame
     - The frame is dropped at once. Its buffer becomes empty,
       ``FRAMES_DROPPED`` increments and event 0x03 carries its number.
   * - the marked beat is the frame start
     - The frame takes its number and is dropped as soon as the buffer
       choice is known, with event 0x03 carrying that number.
   * - the frame was already dropped, for want of a buffer or by a cut
     - No second event.
   * - no frame open, because an SRAM domain reset came during the frame
     - No event, as for the rest of any frame after that reset.

In every case ``CROSSING_OVERFLOWS`` increments as the writer takes the
marked beat, so it counts one per frame that overflowed. An overflow raises
no event 0x0A, which the sensor receiver keeps for the errors that it finds
itself. Every frame start that arrives outside a reset reaches the writer,
so a frame lost to an overflow always has its number and its event 0x03.

The drop ends at the next frame start that finds fewer than 15 entries in
use. That beat enters the crossing unmarked and the frame is written as
usual. After the marked beat the writer waits at most for one completion
and one buffer choice, and then reads the crossing faster than the pixel
side fills it, so the next frame start, a whole line of 512 beats later,
finds room.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Effect on an overflow
   * - pixel domain
     - The drop ends and the crossing is flushed. A marked beat still in
       the crossing or in the writer's stage is lost and not counted, and
       the writer drops its open frame, if any, for the reset (see Cut
       frames). The next frame start is written as usual.
   * - SRAM domain
     - ``CROSSING_OVERFLOWS`` returns to 0. A marked beat in the crossing
       is lost.
   * - either side, while it is held
     - The pixel side sees the crossing full and drops the beats of the
       open frame without a mark, so a reset is never counted as an
       overflow. The next frame start after the release is written as
       usual.
   * - sensor domain
     - No effect on the crossing beyond the cut frame of Cut frames.

Regions
-------

A region is given by its origin, width and height (``REGION_X``,
``REGION_Y``, ``REGION_WIDTH``, ``REGION_HEIGHT``). The origin column and the
width are multiples of 4 pixels, so every region line is a whole number of
5-byte Mono10p groups. The enabled regions together cover at most 2048 x 2048
pixels, counting overlaps twice. A write that breaks a rule is refused with
an error acknowledge (see *Register map*, section Frame buffer and regions,
and *Decimation and exposure trailer*, section Registers).
A region takes its geometry, its enable, its decimation factor and the
trailer enable of ``TRAILER_CONTROL`` at its next frame start, which is its
next buffer claim, and keeps them until that region frame ends.

The engines read, store and send every pixel of a decimated region, and the
header they give the framer carries the undecimated payload length. The
framer drops the pixels that are not sent.

Region lines to packets
-----------------------

A region engine reads the groups that cover each region line, from line
``REGION_Y`` onwards, into a line-store bank. The region line of width ``w``
is ``5w / 4`` bytes of Mono10p. Because the memory words hold the line bit
stream in the same order as Mono10p, the region line is a byte-aligned slice
of those groups, so extraction is a byte shift with no pixel repacking.

A stream packet carries at most 1,280 payload bytes (1,024 pixels). A region
line of up to 1,024 pixels is one packet, and a longer one is two, so a
2048-pixel line is two packets of 1,280 bytes. The bytes of each packet are
given in *Unit interfaces and data formats*, section Packet format. Lines are
sent in order, and the last packet of the region frame has its last flag
set. Packets of different regions interleave in an order that is free.

Region engines
--------------

Each region engine is built from a sequencer, a packet side and two halves.
The sequencer and the packet side are shared by both banks. Each half reads
one bank and fills that bank's part of the line store.

.. list-table::
   :header-rows: 1

   * - Part
     - Instance in ``frame_store``
     - Clock
     - Contents
   * - sequencer
     - ``regions[g].engine``
     - SRAM
     - buffer claim and release, region geometry, line sequencing, the
       count of free line-store banks, the fill and release toggles
   * - packet side
     - ``regions[g].engine``
     - packet
     - header load, packet setup, the selection of 64-bit words from the
       ten-word register, byte shift, trailer request and stream port
   * - half of SRAM A
     - ``side_a.halves[g].half``
     - SRAM, packet
     - reads of the even groups, the count of words in flight, the return
       register, three line-store EBR and words 0 to 4 of the ten-word
       register
   * - half of SRAM B
     - ``side_b.halves[g].half``
     - SRAM, packet
     - the same for the odd groups and words 5 to 9

The sequencer owns the region frame state. The claim, the grant and the
geometry come from the buffer manager and the register window, which serve
both banks, and every line needs both halves, so neither half is a better
owner. The sequencer sends each line to both halves as a line command and
waits for both done flags. The fields are registered in the sequencer and
registered again as they enter a half, and each half's flags are registered
in the half and again in the sequencer. A command therefore acts in a half
two cycles after the sequencer issues it, and a flag is seen two cycles
after the half raises it. The sequencer loads the command fields on every
cycle that it waits for a free bank, when none of their sources can change,
so their register enable is the state flip-flop itself. The halves take the
fields only with ``command_valid``, which also waits for the bank. In the
cycle after ``command_valid`` the sequencer puts the trailer beat on
``command_header`` and each half takes its word again. The beat is the same
for every line and is loaded once, in the cycle before the first line of the
region frame waits for a bank.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``half_running``
     - sequencer to halves
     - the fetch is allowed (``fetch_running``)
   * - ``command_valid``
     - sequencer to halves
     - one-cycle pulse, a line to fetch
   * - ``command_bank[1:0]``
     - sequencer to halves
     - line-store bank to fill
   * - ``command_address[20:0]``
     - sequencer to each half
     - SRAM address of the half's first group
   * - ``command_groups[6:0]``
     - sequencer to each half
     - number of the half's groups, 0 to 64
   * - ``command_skip``
     - sequencer to each half
     - the half's first group goes to pair 1, so its first entry is 5
   * - ``command_header[31:0]``
     - sequencer to each half
     - the half's word of the line header with ``command_valid``, and of the
       trailer beat in the next cycle (see Line store)
   * - ``line_done``
     - half to sequencer
     - one-cycle pulse, every word of the line, the header word and the
       beat word are written
   * - ``quiet``
     - half to sequencer
     - no line, no request, no accept pending and no word owed

For a line of region frame buffer ``b``, line ``l`` of the frame, first
group ``f`` and last group ``e``, with ``n = e - f + 1`` groups and
``q = floor(f / 2)``, the command fields are as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Half of SRAM A
     - Half of SRAM B
   * - groups
     - ``ceil(n / 2)`` if ``f`` is even, else ``floor(n / 2)``
     - ``floor(n / 2)`` if ``f`` is even, else ``ceil(n / 2)``
   * - first address
     - ``base(b) + 320 l + 5 q``, plus 5 if ``f`` is odd
     - ``base(b) + 320 l + 5 q``
   * - first entry
     - 5 if ``f`` is odd, else 0
     - 0

The sequencer issues a command when a line-store bank is free, moves to
the next line when both ``line_done`` pulses have arrived, and then flips
the fill toggle of the bank. It releases its claim after the last line, or
at once for a region that starts below a shorter frame.

Group reads
-----------

A half raises ``read_request`` with the address and tag of its next group
while it has groups left. The bank's accept is registered in the half, and
the request, address and tag move in the second cycle after the accept.
The tag is the line-store entry of the group's first word, which advances
by 5 for each group.

The bank returns at most one word a cycle, and the half writes each word
into its own line-store EBR two cycles after the word leaves the bank (one
return register and the write port register). The half therefore needs no
return queue and no credit limit, and the time from an accept to its first
word does not limit how many reads it has in flight. The words in flight
are counted, five for each accept and one less for each word taken, only to
tell when the half is quiet. With accepts at least five cycles apart and up
to 48 SRAM cycles from an accept to its first word, at most 12 groups
(60 words) are in flight, well within the 9-bit count.

The time from an accept to the first word is paid once for each line. A
command reaches the bank's first accept 7 cycles after the sequencer issues
it, and the sequencer issues the next command 7 cycles after the last word
of the line leaves the bank. With 48 cycles to the first word and 4 more
for the rest of the burst, a line costs 66 cycles more than the time between
its first and last accept. No grant is held during that time, so the other
engines use the bank. Over
a line slot of 1,144 SRAM cycles (see *Rates and buffers*, section Frame
buffer bandwidth) a bank writes 320 words, and even with a turnaround pair
for every two groups written (64 idle cycles) 760 cycles are left for reads.
The worst layout reads 370 words a line on one bank, so the largest region,
whose half may wait behind every other read, has its line within
760 + 66 = 826 cycles, 72% of the slot.

A half takes a returned word only while it owes words. After an SRAM
domain reset its count is zero, so the words of reads issued before the
reset are dropped.

Stopping and restarting
-----------------------

The sequencer stops on ``fetch_running``, which falls in the cycle after an
SRAM reset or a packet reset reaches it. It releases its claim and frees
every line-store bank. A half sees ``half_running`` fall two cycles later,
drops its request and its line without a done pulse, and keeps counting its
words in flight. Words that still arrive are written into the line store,
which the packet side has flushed.

A request that the bank has already chosen can still be accepted after it
falls, at most three cycles later, because the bank chooses among requests
registered twice. The sequencer therefore starts again only
after the packet side has reported flushed and both halves have been quiet
for 16 cycles in a row, so that a late accept or a late word clears
``quiet`` before the next line is issued.

Line store
----------

Each region engine has three line-store banks of 1024 x 36 words. Each bank
is two EBR of 512 x 36, one in each half, and only 32 bits of each word are
used. A line is stored by group pairs: pair ``p`` holds groups
``2(q + p)`` (SRAM A) and ``2(q + p) + 1`` (SRAM B), and word ``k`` (0 to
4) of each group is at entry ``5p + k`` of its half's EBR. A line of up to
128 groups takes entries 0 to 319. When the line starts on an odd group, the
first pair has no word from SRAM A, and when it ends on an even group, the
last pair has none from SRAM B.

Entry 511 of each half holds one word of the line header, and entry 510 one
word of the trailer beat of the region frame. The half writes them in the
two cycles after it takes its command, before any word of the line.

.. list-table::
   :header-rows: 1

   * - Half
     - Bits
     - Field
   * - SRAM A
     - [31:0]
     - frame number
   * - SRAM B
     - [11:0]
     - line within the region
   * - SRAM B
     - [20:12]
     - ``REGION_WIDTH / 4 - 1``
   * - SRAM B
     - [23:21]
     - ``REGION_X`` bits [4:2]
   * - SRAM B
     - [24]
     - last line of the region frame
   * - SRAM B
     - [25]
     - a trailer follows this line
   * - SRAM B
     - [27:26]
     - log2 of the decimation factor
   * - SRAM B
     - [31:28]
     - zero

Bit 25 is set on the last line of a region frame that started with the
trailer enable set and sends at least 7 lines. Entry 510 holds bits [31:0]
of the trailer beat in the half of SRAM A and bits [63:32] in the half of
SRAM B, in the layout of *Decimation and exposure trailer*, section Unit
interfaces, with the origin, width, height and factor that the region frame
started with and its number of lines.

Every line carries the beat, although only the last line of a region frame
with a trailer uses it. The settings of a region frame thus travel with its
lines, and the next claim, which can come while three banks of the previous
frame still wait to be drained, cannot change the beat of a trailer that has
not been sent. The beat crosses to the packet clock in the line-store EBR
with the header and needs no crossing of its own. The choice between header
and beat is made in the sequencer, so the halves beside the banks gain only
the write address and enable of the second word.

The sequencer flips the fill toggle of a bank after both halves have
written their last word. The packet side raises ``stream_header_valid`` for
a packet only when its bank is full, and flips the bank's release toggle
after the last packet of the line, or its trailer, has been read. The banks
are used in turn.

Packet side
-----------

The packet side reads entry ``e`` of both halves in the same cycle, so each
read gives the same word of the two groups of a pair. Each half registers
the output of each EBR beside it, selects the bank being read into a word
register, and loads that into its part of a ten-word register (slots 0 to 4
in the half of SRAM A, 5 to 9 in the half of SRAM B), from which a 64-bit
word is taken every cycle. Word ``j`` (0 to 4) of a pair is {A1, A0},
{A3, A2}, {B0, A4}, {B2, B1} and {B4, B3}, where A\ ``k`` and B\ ``k`` are
word ``k`` of the group on SRAM A and SRAM B. These are the 64-bit words of
the pair's 40 bytes in stream order.

A step is a packet clock cycle in which ``stream_valid`` is low or
``stream_ready`` is high. Every register from the read address to the stream
register moves only in a step, so a stall freezes the whole pipeline and the
schedule below counts steps. The read and load enables of both halves come
straight from this condition, so ``stream_ready`` reaches both sides within
one packet cycle, unlike the line commands. Step 0 is the first cycle after packet setup.
The first read is at entry ``e0``, which is 0 for the first packet of a line
and 160 (pair 32, byte 1280) for the second.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - ``s``, from 0
     - entry ``e0 + s`` is read from the EBR of both halves
   * - ``s``, from 1
     - the EBR output registers of each half take the words read in step
       ``s - 1``
   * - ``s``, from 2
     - the word register of each half takes the output register of the bank
       being read
   * - ``s``, from 3
     - slot ``(s - 3) mod 5`` of both halves takes its word register
   * - ``s``, from 6
     - aligned word ``s - 6`` of the packet (word ``(s - 1) mod 5`` of its
       pair) is taken from the slots into the aligned register
   * - ``8 + m + i``
     - beat ``i`` is taken into the stream register from aligned words
       ``m + i`` and ``m + i + 1``, shifted down by ``d`` bytes

A line starts ``o = 5 x[4:2]`` bytes into its first pair, where ``x`` is
``REGION_X``, because a pair starts on an even group and ``x[3:2]`` counts
5-byte steps within a group. Then ``m = floor(o / 8)`` and ``d = o mod 8``.
A packet of ``P`` payload bytes has ``ceil(P / 8)`` beats, and
``stream_valid`` is high with beat ``i`` from step ``9 + m + i``. Bytes after
the last payload byte of the last beat are zero.

Slot ``k`` of pair ``p`` (counted from the first pair of the packet) is
loaded at the end of step ``5p + k + 3`` and the next pair overwrites it at
the end of step ``5p + k + 8``. Aligned word 1 reads slot 3 in the first step
after it is loaded, and aligned word 2 reads slot 0 (B0) in the last step
before it is overwritten, so the reads of one pair must follow those of the
previous pair without a gap, and the pipeline stalls only as a whole.

With ``stream_ready`` high, every packet delivers one beat a cycle from its
first beat to its last. After the last beat of a packet is taken in cycle
``c``, the next packet starts as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Second packet of the line
     - First packet of the next line, bank already full
   * - ``c + 1``
     - packet setup
     - entry 511 read from both halves
   * - ``c + 2``
     - step 0
     - the EBR output registers take the header words
   * - ``c + 3``
     -
     - the word registers take the header words
   * - ``c + 4``
     -
     - all ten slots take the word registers
   * - ``c + 5``
     -
     - the header words ({B0, A4}) go into the aligned register
   * - ``c + 6``
     -
     - header fields taken
   * - ``c + 7``
     -
     - packet setup
   * - ``c + 8``
     -
     - step 0
   * - first beat valid
     - ``c + 11 + m``
     - ``c + 17 + m``

A full-width line (``m = 0``) therefore takes 2 x 160 + 11 + 17 = 348 of the
687 packet cycles of a line slot with ``stream_ready`` high.

The packet side is on its own leaf of ``reset_packet``. From the first
packet clock edge at which the leaf is high, ``stream_valid`` and
``stream_header_valid`` are low and the packet side waits in its flushed
state until the sequencer has stopped and started again.

Trailer
-------

When the header of a line has bit 25 set, the packet side keeps the bank
after the last packet of that line. It reads entry 510 of both halves as it
reads a header, so the beat arrives in the aligned register, and then
presents the trailer request with ``stream_trailer`` set. The header fields
are those of the last line except ``stream_line`` and
``stream_packet_index``, which are 0, ``stream_payload_bytes``, which is 40,
and ``stream_frame_last``, which is 1 (the last line packet carried 0).
One step later the beat moves to the previous word and is sent unshifted as
the request's only beat, with ``stream_last`` set and ``stream_last_bytes``
0. The bank is released when the beat is taken. With ``stream_ready`` high
the beat is valid in cycle ``c + 10`` after the last beat of the line was
taken in cycle ``c``.

``stream_factor`` gives log2 N from the header of each line and keeps it for
the trailer.

Once the last packet of the line has been taken, the trailer is sent even if
the fetch stops meanwhile, because its beat is already in the bank and the
sequencer cannot start again before the packet side has flushed. A region
frame stopped before its last packet sends no trailer. A packet domain reset
drops a trailer that has not been taken.

Hierarchy
---------

All logic of one bank in the SRAM domain sits under one instance, so that
each side can be placed next to its bank's pins. The placer does this
without a region (see *Floorplan*). After synthesis of the whole design the
cell names begin as follows.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Contents
   * - ``store.side_a.``
     - SRAM A: ``bank`` (bank controller and port), ``halves[g].half``
       (engine halves with their line-store EBR ``banks[0]`` to
       ``banks[2]``) and their reset leaves
   * - ``store.side_b.``
     - the same for SRAM B
   * - ``store.regions[g].engine.``
     - sequencer and packet side of engine ``g``
   * - ``store.writer.``, ``store.buffers.``, ``store.registers.``
     - writer, buffer manager and window 3 registers
