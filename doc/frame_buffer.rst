Frame buffer and regions
========================

The frame buffer keeps three frames in two banks of 2M x 36 synchronous
SRAM, SRAM A and SRAM B. The writer stores each corrected frame into the
oldest free buffer, and up to eight region engines read their regions from
the newest complete one into their own line stores. From there each region
line is sent as Mono10p payload in one or two stream packets. Both banks run
on the SRAM clock.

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

The writer stores each group into a slot for its bank without waiting, and
the slot moves into the bank queue in the next cycle. Groups for one bank
are eight beats apart, so the slot is always free again in time as long as
the queue has room. This holds because every line is 512 beats, as *Unit
interfaces and data formats*, section Stream formats, requires. The unit
testbench checks that no group meets a busy slot.

A frame is reported complete (``writer_complete``) only when both bank
queues and slots are empty, because a region engine may claim the frame and
read its last line at once. A frame start that arrives before then waits in
the pixel crossing.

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
cycle in which ``return_valid`` is high with word 0. The region engines are
sized for 48. The engine's credit
count covers the wait, because the count starts at the accept.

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
buffer that it has not read. With no such buffer it waits. It releases the
claim when the last group of its last line has returned. An enabled region
misses a frame, and raises event 0x0B, when a complete frame that it wants
stops being the newest before it can claim it. Frames can be shorter than
2048 lines, and a region then reads only the lines that the frame has.

A region whose first line (``REGION_Y``) is at or below the end of a shorter
frame claims that frame like any other, sends no packet for it and releases
the claim at once. It raises no event 0x0B, because its geometry is legal
and it did not miss the frame.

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
event 0x03 carries its number. The writer sees a cut in four ways:

* a frame start comes before the frame end,
* the pixel domain resets, which flushes the pixel crossing,
* the sensor domain resets, or its clock stops, while the frame is open, or
* the frame end comes with ``corrected_frame_error``, because the sensor
  receiver found a stream error in one of its lines.

A frame with a stream error keeps its shape, since the receiver pads or cuts
a wrong line to 2048 pixels, but its pixels cannot be trusted. Its last
beat is marked as cut when it enters the pixel crossing, so the frame is
dropped at its frame end, and event 0x0A has already given the cause.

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
``FRAMES_WRITTEN`` and ``FRAMES_DROPPED`` return to their reset values. The
frame count is kept, so no number is used twice.

Regions
-------

A region is given by its origin, width and height (``REGION_X``,
``REGION_Y``, ``REGION_WIDTH``, ``REGION_HEIGHT``). The origin column and the
width are multiples of 4 pixels, so every region line is a whole number of
5-byte Mono10p groups. The enabled regions together cover at most 2048 x 2048
pixels, counting overlaps twice. A write that breaks a rule is refused with
an error acknowledge (see *Register map*, section Frame buffer and regions).
A region takes its geometry and enable at its next frame start, which is its
next buffer claim, and keeps them until that region frame ends.

Region lines to packets
-----------------------

A region engine reads the groups that cover each region line, from line
``REGION_Y`` onwards, into a line-store bank. The region line of width ``w``
is ``5w / 4`` bytes of Mono10p. Because the memory words hold the line bit
stream in the same order as Mono10p, the region line is a byte-aligned slice
of those groups. It starts ``5 (x mod 16) / 4`` bytes into the first group,
where ``x`` is the origin column, so extraction is a byte shift with no
pixel repacking.

A stream packet carries at most 1,280 payload bytes (1,024 pixels). A region
line of up to 1,024 pixels is one packet, and a longer one is two, so a
2048-pixel line is two packets of 1,280 bytes. The bytes of each packet are
given in *Unit interfaces and data formats*, section Packet format. Lines are
sent in order, and the last packet of the region frame has its last flag
set. Packets of different regions interleave in an order that is free.

Line store
----------

Each region engine has three line-store banks of 1024 x 36 (two EBR each).
One region line fills at most 640 words of a bank. The SRAM side fills a
bank with the groups of one line, placing each word by its tag, and flips
the bank's fill toggle when the last word has arrived. The toggle comes with
a descriptor of the line: frame number, region line, first byte offset,
byte count and last-line flag. The packet side raises
``stream_header_valid`` for a packet only when its bank is full, and flips
the bank's release toggle after the last packet of the line has been read.
The banks are used in turn.
