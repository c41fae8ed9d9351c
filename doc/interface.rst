Interface
=========

The grabber sees the controller through its pins, through the packets on the
eight links and through the register bus carried by the uplink. The port list
is given in *Unit interfaces and data formats*, section Top-level ports, the
pins and I/O standards in *Pin and bank plan*, the packet and message formats
in *Unit interfaces and data formats*, and the register fields in *Register
map*. What follows is the behaviour at those boundaries that a testbench
checks.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``sensor_reference_clock``
     - 25 MHz while the pixel PLL is locked, through every domain reset.
       Its phase moves only in steps of 0.25 ns, with every step of the
       tracking clock and in the walk onto the symbol grid at one step per
       walk interval, and never jumps (see *Uplink, time base and
       trigger*, section Sensor reference). Once aligned, its rising edges
       fall on the first and the sixth bit edge of every uplink symbol.
   * - ``sensor_reset_n``
     - low while ``SENSOR_RESET`` bit 0 is 1, which is its reset value, so
       the sensor stays in reset until the grabber releases it
   * - ``sensor_clock_p``, ``sensor_data_p[7:0]``
     - lane protocol as in *Unit interfaces and data formats*. A stopped
       clock resets the sensor domain (see *Clocks and resets*, section
       Sensor clock monitor).
   * - ``sensor_exposure``
     - low after configuration and during a tracking domain reset. A
       request rises 8 ns x (20 + 5 x ``TRIGGER_DELAY`` + R) after the
       first bit edge of its trigger symbol at the uplink pin, R being the
       residue (1 unless overridden), plus the pad delays, within +/-0.5 ns
       of tracking error, and stays high for ``EXPOSURE_WIDTH`` bits of
       8 ns (see *Uplink, time base and trigger*, sections Trigger and
       Latency budget)
   * - ``sensor_spi_*``
     - one 16-bit transfer per start, select low for the transfer, clock
       idle low at 125 MHz / 16, data changed on the falling edge and sampled
       on the rising edge, most significant bit first
   * - ``link_tx_p[7:0]``
     - 64b/66b blocks as in *Unit interfaces and data formats*, section Link
       coding. A link sends idle blocks when it has no packet, when it is
       disabled in ``LINK_CONTROL`` and when it is down. In a link domain
       reset the lanes carry no valid blocks.
   * - ``uplink_rx_p``
     - 8b/10b at 125 Mb/s, 200 ppm from the camera's clock at most
   * - ``sram_a_*``, ``sram_b_*``
     - one access or none every SRAM cycle. An access never follows one in
       the other direction in the next cycle, and the cycle between them
       has CE# high. DQ is driven only in the cycles that carry write data.
       Every SRAM B output passes one more register than its SRAM A
       counterpart (see *Frame buffer and regions*, section SRAM ports).
   * - ``sfp_tx_fault[7:0]``, ``sfp_los_0``
     - read in ``SFP_STATUS``. TX_FAULT declares its link down, and LOS
       declares link 0 down.
   * - ``i2c_scl``, ``i2c_sda``
     - 100 kHz. A start sends one register write or one register read of a
       single byte at ``I2C_CONTROL`` device address and register, with a
       repeated start before a read.
   * - ``expander_interrupt_n``
     - read in ``SFP_STATUS`` bit 9
   * - ``led[3:0]``
     - follow ``LEDS``
   * - ``flash_cs_n``, ``flash_d0``, ``flash_d1``, MCLK
     - SPI mode 0 with the flash, one command at a time as in *Field
       update*. CS# is high and MCLK low after configuration and from the
       first uplink edge of an uplink domain reset (*Clocks and resets*,
       section Flash SPI clock). SCK is 125 MHz / ``DIVIDER``, low for the
       first half of each period. D0 and CS# change with the falling SCK edge,
       and D1 is taken at the end of the period (*I/O timing*, section
       Configuration flash).
   * - ``flash_d2``, ``flash_d3``
     - always high
   * - ``reboot_n``
     - released (high impedance) except for one low pulse of
       ``REBOOT_PULSE`` that starts ``REBOOT_WAIT`` after an accepted
       ``FLASH_REBOOT`` write (*Field update*, section Reboot). Never
       driven low in any reset or at power-up.

Packets
-------

The framer builds packets one at a time and numbers them in that order. An
acknowledge or event that is waiting goes ahead of the next stream packet,
but a stream packet already started is finished first. Between an
acknowledge and an event waiting together, the order is free. Which link
carries a packet is free as well. The grabber restores the order from the
epoch and sequence number.

A packet replayed after a link loss keeps its epoch, sequence number and
FCS, so the grabber can receive it twice (see *Link protocol*). The first
packet after power-up carries both the restart and the epoch start flags.

A write to the MAC address or EtherType registers applies from the next
packet that the framer starts. When ``PACKET_CONTROL`` bit 0 is cleared, the
framer sends no stream packet after the one in progress, and the region
engines wait with their line stores full. Acknowledges and events are still
sent. When the bit is set again, each stream resumes where it stopped.

With decimation and trailers enabled (*Decimation and exposure trailer*), a
region frame may end with a trailer packet, which follows every rule of a
stream packet above. Where a trailer or an exposure record meets another
request on one resource (a ring entry written while it is read, a setting
written during a region frame, a ``PACKET_CONTROL`` pause, the flush of no
link up, a frame start report against an uplink reset, two frame starts
against one pending request), the outcome is given in that chapter, section
Where requests meet, and the effect of each domain reset in its section
Resets.

Register bus
------------

Accesses are served one at a time in the order their messages arrive, and
the acknowledge timing is given in *Uplink, time base and trigger*, section
Register bus. Beyond the statuses of *Unit interfaces and data formats*:

* A write to a read-only register and a read of a write-only register
  (``DEFECT_DATA``, ``COLUMN_DATA``) end with ERROR.
* An access that ends with any status but OK returns zero data and has no
  effect, except that a write which ends with TIMEOUT may or may not have
  been done.
* After a TIMEOUT, each access to that window ends with TIMEOUT at once
  until the window answers or its domain is reset.
* A domain reset returns the status and counter registers of its window to
  their reset values and keeps every setting, so the image resumes with the
  same regions, corrections and link settings. Settings return to their
  reset values only when the device is configured.

The flash window (window 7) answers every access at once and never waits
for the flash. A command is started by a write and runs on its own, and its
end raises event 0x0C. A write to ``FLASH_COMMAND`` or ``FLASH_REBOOT``
while a command runs or a reboot is pending, an access to the page buffer of
a running program or read, a ``FLASH_REBOOT`` write of another value than
its key and an access to an unused address of the window end with ERROR and
have no effect beyond the refused bit of ``FLASH_STATUS``. The commands,
checks and errors, the key, the reboot, what each reset does and the
outcome where flash requests meet are given in *Field update*. The
acknowledge and event rate that the stream carries with one link down is
given in *Rates and buffers*, section Control traffic.

When the acknowledge FIFO is full, the master holds its acknowledge until
there is room, and requests wait in its queue of four. A request that finds
the queue full is discarded. A grabber that reuses a tag only after its
acknowledge has arrived never fills the FIFO. Acknowledges are lost only in
a reset. A reset of the uplink domain loses the access in flight, a packet
domain reset loses the entries in the acknowledge FIFO, and a packet or link
domain reset loses the packets in the link buffers. The acknowledge of a
``DOMAIN_RESET`` write that resets the packet or link domain can be lost in
the flush it starts, so the grabber confirms such a reset by reading
``DOMAIN_RESET``.

Events
------

.. list-table::
   :header-rows: 1

   * - Code
     - Raised when
     - Timestamp
   * - 0x01
     - the exposure request rises. Flags bit 1 is the not-aligned flag of
       its trigger.
     - the trigger's timestamp plus 8 ns x (20 + 5 x ``TRIGGER_DELAY`` +
       R), the nominal request edge at the pin
   * - 0x02
     - a trigger symbol is accepted. Flags bit 1 is set when the tracking
       clock was not locked or the reference not aligned when the tracking
       domain accepted it.
     - the trigger's first bit at the pin
   * - 0x03
     - the writer drops a frame, for want of a buffer or because the frame
       was cut, an overflow of the pixel crossing included, or the framer
       drops an open region frame at the flush of no link up
     - arrival in the uplink domain, or 0 from the framer
   * - 0x04
     - the distributor stops using a link. The cause is 1 for the link
       reported unlocked by the grabber, 2 for uplink symbol lock lost (link 0), 3 for
       LOS (link 0), 4 for TX_FAULT, 5 for the link disabled in
       ``LINK_CONTROL`` and 6 for a link domain reset.
     - arrival in the uplink domain
   * - 0x05
     - a link rejoins
     - arrival in the uplink domain
   * - 0x06, 0x07
     - symbol lock is lost (0x06) or gained (0x07). The first lock after
       configuration or after an uplink domain reset also raises 0x07.
     - the cycle of the change
   * - 0x08
     - an enabled trigger symbol arrives while a request is pending or
       high, or the tracking domain did not decode it (flags bit 1 set)
     - the trigger's first bit at the pin
   * - 0x09
     - the time base is set at a time marker
     - the new time
   * - 0x0A
     - the sensor receiver finds a wrong sync code (argument bit 0), a wrong
       line length (bit 1), a lane that lost its word alignment (bit 2) or
       an overflow or underflow of the pixel FIFO (bit 3). A frame start
       before the frame end of the open frame is a wrong sync code, counted
       in ``SENSOR_ERRORS``. The open frame is dropped as cut and the new
       one is received. A lane that slips gives bit 2 at the first sync
       between lines that falls between its word boundaries, or once it has
       shown no training word for 511 words (8.5 us), and the receiver then trains
       that lane again (see *I/O timing*, section Sensor lanes). It also
       gives bit 0 if a wrong word reaches the framer before that, for
       example a training word turned by the slip in a line gap.
     - arrival in the uplink domain
   * - 0x0B
     - an enabled region misses a frame (see *Frame buffer and regions*,
       section Buffer ownership)
     - arrival in the uplink domain
   * - 0x0C
     - a flash command ends, once for every accepted command, also one
       that ends at once on a check (*Field update*, section Event 0x0C)
     - the cycle in which the command ends

The flags byte of each event is given in *Unit interfaces and data
formats*, section Packet format. Every enabled trigger symbol that the uplink domain receives
gives exactly one event 0x02 or 0x08, and every request that rises gives one
event 0x01, after the event 0x02 of its trigger. A trigger that only the
tracking domain decoded is stamped from the uplink time base at the arrival
of its report, less 160 ns, and flagged.

A flush of no link up (*Link protocol*, section No link up) gives one
event 0x03 for every region frame that had sent its first packet and not
its last, which is the line packet with the last-packet flag or the
trailer, and none when no region frame was open. Each event carries the
frame number in its argument and the region in its detail bytes (*Unit
interfaces and data formats*, section Packet format), with a zero flags
byte and a zero timestamp. The events of one flush are the first packets
of the new epoch, with sequence numbers from 0 in ascending region order,
ahead of every acknowledge and every other event. No other packet of a
region frame dropped this way is sent, in the new epoch or a later one,
and its region resumes with the first packet of its next frame. A region
frame that had not started at the flush is sent whole in the new epoch.

An event from another domain reaches the uplink domain a few uplink cycles
after it is raised. Events are sent in the order they enter the event FIFO.
While no link is up they wait there, and an event raised while the FIFO is
full is discarded.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write and a hardware update of the same register
     - Counters and status registers are read-only, so no write meets them.
       ``DEFECT_ADDRESS`` and ``COLUMN_ADDRESS`` advance only on bus writes,
       which are served one at a time. A read in the cycle a counter
       increments returns the old value.
   * - W1P bit and the action it starts already running
     - A ``DOMAIN_RESET`` bit for a domain in soft reset restarts its
       64-cycle hold. ``SENSOR_CONTROL`` bit 1 during training restarts
       training. A start in ``SPI_CONTROL`` or ``I2C_CONTROL`` while busy
       ends with ERROR and the transfer in progress goes on, and so does a
       write to ``I2C_DATA`` while busy.
   * - ``TIME_LOW`` and ``TIME_HIGH`` around a time set
     - ``TIME_HIGH`` is the half captured with ``TIME_LOW``, so the pair is
       consistent when ``TIME_LOW`` is read first.
   * - ``DELAY_CORRECTION``, ``TRIGGER_DELAY``, ``EXPOSURE_WIDTH`` or
       ``TRACKING_CONTROL`` written while in use
     - The time set uses the correction held at its marker. A pending
       request keeps the delay and residue it was accepted with and takes
       the width held in the tracking domain when it rises, and a request
       already high keeps its width. A new walk interval applies from the
       next walk step. A write reaches the tracking domain within 1 us, so
       a trigger within 1 us of it may use the old or the new setting.
   * - write batch offered while a bank is reading
     - The read burst in progress ends, one idle cycle follows, and the
       batch takes the bank for its bursts back to back. A read request
       that was waiting keeps its place and goes after the batch. The
       writer and the region engines never share a buffer, so never an
       address.
   * - read accepted during a write batch
     - The read starts at the first burst boundary after the batch, behind
       one idle cycle. The writer's next batch waits until that read burst
       has started, so the read is never passed by a second batch. Its
       first word returns at most 34 SRAM cycles after its accept on
       SRAM A and 35 on SRAM B.
   * - writer queue with fewer than a batch of groups at a frame end
     - The queued groups are written as one shorter batch, and the frame
       is reported complete only when both bank queues are empty.
   * - frame start while the writer completes the frame before it, and
       frames of one line back to back
     - The frame start waits in the pixel crossing. A frame whose beats
       fill the crossing meanwhile is dropped with event 0x03 and counted
       in ``CROSSING_OVERFLOWS``, and the next frame start that finds room
       is written as usual (see *Frame buffer and regions*, section
       Crossing overflow).
   * - two region engines on one bank
     - Round robin by group. The order between engines is free, and the
       groups that one engine reads from one bank return in the order it
       asked for them.
   * - region claim and writer choice in one cycle
     - The claim first (see *Frame buffer and regions*, section Buffer
       ownership).
   * - link lost while a packet is written to it, or during a replay
     - Every packet written to that link, including the one being written,
       reaches the grabber on another link with its original epoch,
       sequence number and FCS, possibly twice. A link lost during a replay
       has its own packets replayed, including those it had taken from the
       replay. The order on the links is free within the reorder distance of
       *Link protocol*.
   * - link disabled in ``LINK_CONTROL`` during a packet
     - The link finishes the packet at the pins and then sends idle blocks.
       The distributor treats the link as down (cause 5).
   * - trigger during a pending or high request, and two triggers back to
       back
     - The later trigger is ignored with event 0x08 in place of 0x02, and
       ``TRIGGER_COUNT`` counts both.
   * - trigger while the tracking domain has no symbol lock of its own
       (after an uplink outage or a tracking domain reset, before its
       comma alignment)
     - No request. Event 0x08 with flags bit 1 set, 512 ns after the
       trigger's arrival.
   * - trigger while the tracking domain has symbol lock but the tracking
       clock is not yet locked (pull-in) or the reference is walking
     - The request is made at the normal delay. Events 0x02 and 0x01 have
       flags bit 1 set. The latency at the sensor's sampling edge may
       differ from the aligned one by up to the distance left to pull in
       or walk.
   * - uplink lost (tracking loss) with a request pending or high
     - The request rises after its count of tracking cycles, on the free
       running tracking clock, and ends after its width. Its events keep
       the flag of its trigger.
   * - uplink regained (relock) with a request pending or high
     - The pull-in steps the tracking clock but not the reference, so the
       request still rises after its count of cycles, moved by the steps
       taken before it (at most 4 ns). The walk that follows starts only
       when the tracking clock is locked.
   * - tracking step and walk step due together
     - The PLL takes one step at a time. The tracking step goes first,
       followed by its copy on the reference when the reference follows,
       and the walk step comes after them. The walk interval is counted
       from the previous walk step.
   * - tracking step or walk step due while a request is about to rise
     - The step waits while a pending request rises within 24 tracking
       cycles, so the rising edge never falls between a tracking step and
       its copy on the reference.
   * - tracking domain reset or uplink domain reset with a request pending
       or high
     - A pending request is dropped with no event 0x01. A high request ends
       and the pin is low within 2 tracking cycles of the reset. The
       reference keeps running, and a walk that was under way goes on
       once the tracking clock is locked again.
   * - several events held in the event collector at once
     - They enter the event FIFO one a cycle in this order: 0x01, 0x02 or
       0x08, 0x06 or 0x07, 0x09, 0x0C, then the events of other domains,
       0x03, 0x0B, 0x0A, 0x04 and 0x05. An event of another domain is
       stamped when it leaves its own four-entry FIFO. An uplink-domain
       event that finds the entry of its source still held or the event
       FIFO full is discarded, and so is an event of another domain that
       finds its own FIFO full. Both are counted in ``EVENTS_DISCARDED``.
   * - time message or marker during a trigger
     - The delay counts bits, so the request is unaffected. Events stamped
       after the marker carry the new time.
   * - trigger or marker symbol inside a message
     - The message is unaffected.
   * - access to a domain in reset, and in the first cycle after
     - IN_RESET with no effect while the master sees the domain in reset.
       An access that comes after the master sees the reset end waits until
       the domain has been out of reset for 32 uplink cycles and is then
       served normally.
   * - defect or column table written during a frame
     - Line 0 is read from the defect table while it arrives, and each
       later line during the line before it, so a ``DEFECT_DATA`` write
       acknowledged before a frame starts applies to the whole of that
       frame. The frame in progress may use the old or the new value of a
       written entry from any line on, the order being free, and keeps
       every entry that the write did not change. A column offset is used
       from the next beat of its column. Line 0 is corrected in full when
       its entries ascend by column, with at most five in any group of four
       columns and at most eight repeated entries in all. An entry of line
       0 out of column order may be missed, and so may the entries after
       it up to its column. Line 1 is read from the first entry that is
       not on line 0, which every write finds again before it is
       acknowledged.
   * - ``CORRECTION_CONTROL``, ``BLACK_LEVEL`` or ``DEFECT_COUNT`` written
       during a frame
     - Applies from the next frame start.
   * - region geometry or enable written during a region frame
     - Applies from the region's next frame start. ``AREA_TOTAL`` and the
       area check use the register values at once.
   * - ``SENSOR_CONTROL`` enable cleared during a frame
     - The receiver stops at once and the writer drops the cut frame.
