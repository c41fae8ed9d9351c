Unit interfaces and data formats
================================

This chapter fixes the boundaries between units: module names, clock domains,
stream formats, register windows and the shared cells that every crossing uses.
The behaviour behind each boundary is specified in the unit chapters.

Clock domains and resets
------------------------

Every domain has one active-high reset, asserted asynchronously and released
synchronously by a two-flop synchronizer in its own clock. Logic uses it as a
synchronous reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock signal
     - Reset signal
     - Frequency
   * - sensor word
     - ``clock_sensor_word`` (``clock_sensor_edge`` at 300 MHz beside it)
     - ``reset_sensor``
     - 150 MHz
   * - pixel
     - ``clock_pixel``
     - ``reset_pixel``
     - 125 MHz
   * - SRAM
     - ``clock_sram`` (``clock_sram_capture`` drives the forwarded device clock)
     - ``reset_sram``
     - 150 MHz
   * - packet
     - ``clock_packet``
     - ``reset_packet``
     - 90 MHz
   * - link word
     - ``clock_link_word`` (``clock_link_edge`` at 300 MHz beside it)
     - ``reset_link``
     - 150 MHz
   * - uplink
     - ``clock_uplink[3:0]`` (phases 0, 90, 180, 270 degrees)
     - ``reset_uplink``
     - 125 MHz
   * - tracking
     - ``clock_tracking`` (``clock_reference`` at 25 MHz beside it)
     - ``reset_tracking``
     - 125 MHz

A domain reset comes from power-up, loss of lock of its own PLL or of the
uplink PLL, a missing source clock (sensor only), or a soft reset bit in
``DOMAIN_RESET``. A soft reset holds the domain in reset for 64 cycles of
the uplink clock. The phase step controller of the tracking domain has a
reset of its own, ``reset_tracking_steps``, which only a loss of pixel PLL
lock asserts, and the logic on ``clock_reference`` has no reset at all
(see *Clocks and resets*).

A second signal, ``power_up`` (uplink domain, high from configuration until
64 uplink cycles after the uplink PLL first locks), resets only the state
that survives domain resets: the packet epoch and the restart flag.
Register settings (fields that the host writes) also survive domain resets.
They take their reset values from the configuration and are not cleared by
a domain reset, while status, counters and the state of the data path are.

Shared cells
------------

All crossings use these cells from ``rtl/common``. No unit writes its own.

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``sync_bit #(STAGES=2)``
     - level synchronizer (``clock``, ``in``, ``out``)
   * - ``reset_sync``
     - asynchronous assert, synchronous release (``clock``, ``reset_in``,
       ``reset_out``), released on the 18th rising edge of ``clock`` after
       ``reset_in`` falls (two synchronizer stages, then 16 cycles), so that
       a glitch on ``reset_in`` is seen on both sides of every crossing
   * - ``pulse_crossing``
     - one-cycle pulse from ``clock_in`` to ``clock_out`` through a toggle.
       Pulses closer than four cycles of the slower clock can be lost, so
       every source spaces them at least eight cycles apart. A pulse sent
       while the receiver is in reset is dropped, and so can one sent in the
       first two cycles of ``clock_in`` after that reset ends, because the
       sender sees the reset through two flops. Every other pulse comes out
       within three cycles of ``clock_out``.
       Ports: ``clock_in``, ``reset_in``, ``pulse_in``, ``clock_out``,
       ``reset_out``, ``pulse_out``
   * - ``async_fifo #(WIDTH, DEPTH_LOG2)``
     - Gray-pointer FIFO with show-ahead read data. Both sides are held empty while either side is in
       reset. Ports: ``write_clock``, ``write_reset``, ``write_enable``,
       ``write_data``, ``write_full``, ``write_level``, ``read_clock``,
       ``read_reset``, ``read_enable``, ``read_data``, ``read_empty``,
       ``read_level``
   * - ``count_crossing #(WIDTH)``
     - count of one-cycle events in ``clock_in``, never cleared, that reaches
       ``clock_out`` as a Gray count through two flops and then in binary, a
       cycle after a FIFO write pointer that changed at the same edge.
       Ports: ``clock_in``, ``event_in``, ``clock_out``, ``count_out``
   * - ``register_crossing``
     - the register request from the uplink domain into one unit window, see
       below

Register bus
------------

The register master sits in the uplink domain. An address is 16 bits, bytes,
aligned to 4, with bit 15 zero. Bits [14:12] select a window, bits [11:0] are
the offset inside it. Windows 1 to 5 are served in their own clocks through a
``register_crossing``. Windows 0, 6 and 7 are in the uplink domain and are
served directly.

.. list-table::
   :header-rows: 1

   * - Window
     - Base
     - Unit
     - Domain
   * - 0
     - 0x0000
     - system: uplink, time base, trigger, domain resets
     - uplink
   * - 1
     - 0x1000
     - sensor receiver
     - sensor word
   * - 2
     - 0x2000
     - pixel correction
     - pixel
   * - 3
     - 0x3000
     - frame buffer and region configuration
     - SRAM
   * - 4
     - 0x4000
     - packet framer and distributor
     - packet
   * - 5
     - 0x5000
     - link transmitters
     - link word
   * - 6
     - 0x6000
     - management: sensor SPI and reset, SFP, I2C, LEDs
     - uplink
   * - 7
     - 0x7000
     - flash controller: configuration flash and reboot
     - uplink

Every unit window has the same port, in the unit's own clock:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``register_request``
     - in
     - one-cycle pulse, the fields below are stable until ``register_done``
   * - ``register_write``
     - in
     - 1 for a write
   * - ``register_address[11:0]``
     - in
     - byte offset, bits [1:0] are zero
   * - ``register_write_data[31:0]``
     - in
     -
   * - ``register_done``
     - out
     - one-cycle pulse, at most 16 cycles after the request
   * - ``register_read_data[31:0]``
     - out
     - valid with ``register_done``
   * - ``register_error``
     - out
     - with ``register_done``: no such register, or a write refused

Unknown offsets return ``register_error``. Reserved bits read as zero.

``register_crossing`` gives the master a status with every completion:

.. list-table::
   :header-rows: 1

   * - Status
     - Code
     - Cause
   * - OK
     - 0x00
     -
   * - ERROR
     - 0x01
     - the unit answered ``register_error``
   * - IN_RESET
     - 0x02
     - the unit domain was in reset when the request came, had left it less
       than 8 of its own cycles before, or entered reset before answering a
       request it had taken. If the unit clock has stopped, IN_RESET comes
       at the 256-cycle timeout when the domain is then in reset
   * - TIMEOUT
     - 0x03
     - no answer in 256 uplink cycles while the unit domain is out of reset
       (a stopped clock or a unit that never answers), or an earlier request
       to the window timed out and is still unanswered
   * - BAD_WINDOW
     - 0x04
     - not returned from release 1.2, in which window 7 became the flash
       window
   * - BAD_MESSAGE
     - 0x05
     - given by the master itself for an address that is not a multiple of
       4 or has bit 15 set. The access reaches no window and returns zero
       data, and it is not counted in ``UPLINK_ERRORS``.

After IN_RESET or TIMEOUT the crossing stays flushed until the unit domain has
been out of reset for 8 of its own cycles, so the first request after that is
served normally.

Flash controller
----------------

The flash controller (``flash_controller``) serves window 7 and drives the
configuration flash and the reboot net. Its behaviour is specified in
*Field update*. It runs in the uplink domain on ``clock_uplink[0]`` with
``reset_uplink``, and the register master serves its window directly, like
windows 0 and 6. Its page buffers take one block RAM.

.. list-table::
   :header-rows: 1

   * - Interface
     - Behaviour
   * - register port
     - address, write flag and data from the register master, read data
       and an error flag back. Every access is answered at once, and ERROR
       marks each refusal of *Field update*.
   * - event
     - one request at the end of every accepted command, with code 0x0C
       and its argument, into a slot of its own in the event collector,
       after that of event 0x09
   * - SPI clock
     - the USRMCLKI input of a USRMCLK cell, whose USRMCLKTS is tied to 0
   * - ``flash_cs_n``, ``flash_d0``
     - from the output registers of their I/O cells
   * - ``flash_d1``
     - into the input register of its I/O cell
   * - ``flash_d2``, ``flash_d3``
     - tied high
   * - ``reboot_n``
     - drive enable into the tristate register of its I/O cell, output
       tied to 0

``rtl/sim/USRMCLK.v`` is the project's own simulation model of the USRMCLK
cell. The module parameters are ``DIVIDER``, ``PROGRAM_TIMEOUT``,
``ERASE_TIMEOUT``, ``KEY_TIMEOUT``, ``REBOOT_WAIT``, ``REBOOT_PULSE``,
``GOLDEN_BASE``, ``JUMP_SECTOR`` and ``FLASH_SIZE``, with the defaults that
*Field update* gives and derives. ``camera_top`` never overrides them, and a
testbench may shorten the times or move ``GOLDEN_BASE``.

Stream formats
--------------

Pixels are 10 bits. In every bus that carries several pixels, pixel ``k``
(counting from the left) is at bits ``[10k+9:10k]``. Memory words, Mono10p
payload and Ethernet bytes all use the same little-endian bit order: pixel
``i`` of a line is bits ``10i .. 10i+9`` of the line bit stream, and byte
``j`` is bits ``8j .. 8j+7``. Byte ``j`` of a 64-bit beat is at bits
``[8j+7:8j]`` and is sent first when ``j`` is lowest.

Sensor receiver to pixel correction (pixel domain)
   ``pixel_valid``, ``pixel_frame_start``, ``pixel_line_start``,
   ``pixel_line_end``, ``pixel_frame_end``, ``pixel_data[39:0]``. Four pixels
   a beat, 512 beats a line, lines 0 .. H-1 in order. ``pixel_frame_start``
   comes with the first beat of line 0, ``pixel_line_start`` with the first
   beat of every line, ``pixel_line_end`` with the last beat of every line,
   ``pixel_frame_end`` with the last beat of the last line. The 512 beats of a
   line come on consecutive cycles. No back pressure. A frame that a frame
   start cuts between two lines has no ``pixel_frame_end``, and the first
   beat of the new frame follows the last line of the cut frame.
   ``pixel_frame_error`` is valid with ``pixel_frame_end`` and is high when
   the receiver raised a stream error (event 0x0A) for any line of the frame,
   or cut the frame because its lanes lost their alignment, which a retrain
   or clearing ``SENSOR_CONTROL`` bit 0 also does. A frame cut by a sensor
   domain reset may carry either value. A cut frame ends within 5 us of
   the cut, however few pixels of its last line arrived.
   A line of the wrong length is still padded or cut to 512 beats, so the
   frame keeps its shape and the frame store drops it.
   The sensor line length is 2048; the frame height H (1 to 2048) is whatever
   the sensor sends between its frame start and frame end codes.

Pixel correction to frame buffer (pixel domain)
   The same signals, prefixed ``corrected_``, with a fixed latency.

Frame buffer to region engines (SRAM domain)
   See the frame buffer and region chapters for the read port and the buffer
   claim. Each region engine has a read request port towards each bank:
   ``read_request``, ``read_address[20:0]`` (first of five words),
   ``read_tag[9:0]`` (line-store address of the first word), ``read_accept``
   (pulse). Each bank returns ``return_valid``, ``return_region[2:0]``,
   ``return_tag[9:0]``, ``return_word[2:0]`` (0 to 4) and
   ``return_data[31:0]``, the five words of a burst in order.

Region engines to framer (packet domain)
   Header fields, valid while ``stream_header_valid`` is high:
   ``stream_frame[31:0]``, ``stream_line[11:0]`` (line within the region),
   ``stream_packet_index[0:0]``, ``stream_payload_bytes[10:0]`` (5 to 1280),
   ``stream_frame_last`` (last packet of the region frame). Payload beats:
   ``stream_valid``, ``stream_ready``, ``stream_data[63:0]``, ``stream_last``,
   ``stream_last_bytes[2:0]`` (valid bytes in the last beat, 0 means 8).
   ``stream_header_valid`` rises only when the whole payload can be read, and
   falls after the last beat is taken.

Control acknowledge and event entries (uplink to packet domain)
   Both cross in ``async_fifo`` cells. An acknowledge entry is 64 bits:
   ``{tag[7:0], status[7:0], address[15:0], data[31:0]}``. An event entry is
   112 bits: ``{code[7:0], flags[7:0], argument[31:0], timestamp[63:0]}``.
   After its crossing each entry waits in a 512-entry block RAM FIFO in the
   packet domain, which a packet domain reset empties.

Framer to distributor (packet domain)
   ``frame_valid``, ``frame_ready``, ``frame_data[63:0]``, ``frame_start``,
   ``frame_end``, ``frame_end_bytes[2:0]`` (0 means 8), and
   ``frame_length_words[7:0]`` valid with ``frame_start``. A frame here is the
   Ethernet frame from the destination address through the FCS, at least 64
   bytes. Beats of one frame may have gaps.

Link buffer entries (packet domain writes, link domain reads)
   72 bits: ``data[63:0]``, bit 71 start of packet, bit 70 end of packet,
   bits [69:67] valid bytes in an end word (0 means 8), bits [66:64] zero.

Link transmitter to pins (link word domain)
   ``serial_nibble[3:0]`` into an ODDRX2F, bit 0 sent first.

Packet format
-------------

Every packet is an Ethernet frame. Multi-byte header and payload fields are
big-endian. Byte 0 of the destination MAC is bits [15:8] of
``DESTINATION_MAC_HIGH`` and byte 2 is bits [31:24] of
``DESTINATION_MAC_LOW``, and the source MAC is laid out the same way.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 .. 5
     - destination MAC (``DESTINATION_MAC_HIGH``, ``DESTINATION_MAC_LOW``)
   * - 6 .. 11
     - source MAC (``SOURCE_MAC_HIGH``, ``SOURCE_MAC_LOW``)
   * - 12 .. 13
     - EtherType (``ETHERTYPE``, reset value 0x88B5)
   * - 14
     - packet type in bits [7:4] (1 stream, 2 control acknowledge, 3 event,
       4 trailer), header version 1 in bits [3:0]
   * - 15
     - flags: bit 0 restart (first packet after power-up), bit 1 epoch start
       (first packet of an epoch), bit 2 last packet of the region frame,
       bit 3 time base synchronized
   * - 16
     - stream number (region 0 to 7; 0 for other types)
   * - 17
     - epoch
   * - 18 .. 21
     - sequence number
   * - 22 .. 25
     - frame number (0 for other types)
   * - 26 .. 27
     - line number within the region (0 for other types)
   * - 28
     - packet index within the line (0 or 1)
   * - 29
     - reserved, zero
   * - 30 .. 31
     - payload length in bytes
   * - 32 ..
     - payload, then zero padding up to byte 59 when shorter
   * - last 4
     - FCS

The FCS is the IEEE 802.3 CRC-32 over bytes 0 to the end of the padding, sent
least significant byte first (the value of ``zlib.crc32`` stored
little-endian).

A region line that lies beyond the last line of a shorter frame is not sent,
and the last line sent carries the last-packet flag. A region that starts
below the last line sends nothing for that frame.

Stream payload is the Mono10p bit stream of the region line: packet ``p`` of a
line carries bytes ``1280p`` to ``min(1280(p+1), 5w/4) - 1`` of the region
line, where ``w`` is the region width. A decimated region and the trailer
packet are described in *Decimation and exposure trailer*.

Control acknowledge payload, 8 bytes: tag, status, address[15:8],
address[7:0], data (4 bytes). A write returns the written data on success.

Event payload, 16 bytes: code, flags, two detail bytes, argument (4 bytes),
timestamp in nanoseconds (8 bytes). The detail bytes are zero except in a
region frame dropped at a flush (event 0x03).

.. list-table:: Event flags byte
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - time base synchronized when the event reached the event collector
   * - 1
     - not aligned, in events 0x01, 0x02 and 0x08 only: the tracking clock
       was not locked or the sensor reference not aligned when the tracking
       domain took the trigger, or the trigger was seen by only one of the
       uplink and tracking domains. 0 in every other event.
   * - 7 to 2
     - zero

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - Argument
   * - 0x01
     - exposure request issued
     - trigger count
   * - 0x02
     - trigger symbol received
     - trigger count
   * - 0x03
     - frame dropped
     - frame number. When the framer drops one region frame at the flush
       of no link up, the detail bytes (payload bytes 2 and 3) are 1 and
       the region index. They are zero when the writer drops the frame.
   * - 0x04
     - link down
     - link index in [7:0], cause in [15:8]: 1 grabber report, 2 uplink
       symbol lock lost, 3 LOS, 4 TX_FAULT, 5 link disabled, 6 link domain
       reset
   * - 0x05
     - link rejoined after a loss (not sent for a join at power-up or after
       a packet domain reset)
     - link index
   * - 0x06
     - uplink symbol lock lost
     - 0
   * - 0x07
     - uplink symbol lock gained, at the first lock too
     - 0
   * - 0x08
     - trigger ignored (during a pending request or exposure, or not
       decoded by the tracking domain)
     - trigger count
   * - 0x09
     - time base set
     - 0
   * - 0x0A
     - sensor stream error
     - flags: bit 0 sync code, bit 1 line length, bit 2 lane alignment lost,
       bit 3 pixel FIFO overflow or underflow
   * - 0x0B
     - region frame skipped
     - region index in [7:0]
   * - 0x0C
     - flash command ended
     - [2:0] command code, [7:4] error code, [31:8] ``FLASH_ADDRESS``
       [23:0] of the command

Sequence numbers count every packet of every type across all links. The epoch
increments, and the sequence number restarts at zero, on every flush of the
link buffers and on every reset of the packet domain. The epoch and the
restart flag survive domain resets and are cleared only by ``power_up``.
Packets after ``power_up`` carry epoch 0, and the packet domain reset that
comes with ``power_up`` does not increment it. Flag bit 3 is set in packets
of every type while the time base is synchronized.

Link coding
-----------

Each link sends 66-bit blocks as in IEEE 802.3 clause 49. A frame is a start
block (type 0x78, preamble bytes 0x55 x 6 and 0xD5), a data block for every
whole 8 bytes of the frame, and a terminate block that carries the last 0 to
7 bytes (types 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF). At least one idle block (type 0x1E)
follows every terminate block. All control characters are idle (0x00). The
64 payload bits of every block pass through the self-synchronous scrambler
``x^58 + x^39 + 1``; the two sync bits do not. A block is sent sync bit 0
first, then payload bit 0 to 63.

Sensor lane protocol
--------------------

Each lane carries 10-bit words, most significant bit first, at 600 Mb/s. Lane
``k`` carries pixels ``8j + k`` of a line, ``j`` from 0 to 255. Between lines
every lane sends the training word 0x3A6. A line is a sync sequence
0x3FF, 0x000, 0x000, code, then 256 pixel words, then 0x3FF, 0x000, 0x000,
0x09D (line end). The code is 0x0AB for the first line of a frame, 0x080 for
the other lines. After the line end of the last line every lane sends
0x3FF, 0x000, 0x000, 0x0B6 (frame end). All eight lanes send the same sync
sequence at the same time at the sensor, with up to 3 word times of skew
between lanes at the receiver.

Uplink protocol
---------------

8b/10b at 125 Mb/s, each symbol sent bit ``a`` first.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Use
   * - K28.5
     - idle comma, sent between messages
   * - K27.7
     - start of message
   * - K29.7
     - end of message
   * - K28.4
     - trigger, may stand between any two symbols, inside messages too
   * - K28.3
     - time marker, may stand between any two symbols, inside messages too

A message is K27.7, a type byte, the payload, a CRC-8 over type and payload,
and K29.7. The CRC-8 has polynomial 0x07 and initial value 0, is computed most
significant bit first without reflection or final XOR, and its check value
for the ASCII string 123456789 is 0xF4. Multi-byte payload fields are sent
most significant byte first. A message of an unknown type, or with a wrong
length, CRC, a code error or any other control symbol inside it, is discarded
and counted. A K27.7 inside a message discards that message and starts a new
one, which is then served or discarded on its own. The grabber sends a K28.5
at least once in every 16 symbols.

.. list-table::
   :header-rows: 1

   * - Type
     - Message
     - Payload
   * - 0x01
     - register write
     - tag, address (2 bytes), data (4 bytes)
   * - 0x02
     - register read
     - tag, address (2 bytes)
   * - 0x10
     - link status
     - links 7 to 0 reported locked (1 byte), sent at least every 10 us
   * - 0x20
     - time of day
     - time in nanoseconds (8 bytes), applied at the next time marker

Symbol lock is gained after three commas at one alignment with no code error
between them. It is lost when 16 symbol times pass without a comma, or on
the third code error since the last comma.

Pixel correction rule
---------------------

For the pixel at column ``c`` of line ``l`` with sensor value ``x``, the first
step gives ``v = clamp(x - B + O[c], 0, 1023)``, where ``B`` is
``BLACK_LEVEL`` when black level correction is enabled and 0 otherwise, and
``O[c]`` is the signed column offset when column correction is enabled and 0
otherwise.

When defect correction is enabled and ``(l, c)`` is in the defect list, the
output is made from the first-step values of its neighbours on the same line.
The left neighbour is ``c-1``, or ``c-2`` when ``c-1`` is itself a defect;
a neighbour outside the line or a defect is not used. The right neighbour is
found the same way. With both, the output is ``(left + right + 1) >> 1``, with
one it is that neighbour, and with none it is ``v`` and ``UNCORRECTED_COUNT``
increments. Every other pixel outputs ``v``. Defect entries beyond
``DEFECT_COUNT`` are ignored. The entries in use must be in strictly
ascending order of line, then column, or the correction of that frame is not
specified.

Frame numbers
-------------

The frame buffer writer numbers every frame that starts at its input, dropped
frames included. The count starts from 0 at ``power_up`` and is kept through
SRAM domain resets, so a frame cut by a reset never shares its number with a
later frame. Stream packets carry the number of the frame they were read
from, so a dropped frame leaves a gap that the frame-dropped event explains.

Top-level ports
---------------

LVDS pairs are named by their true pin (``_p``); the complement is implied by
the I/O standard. Pins, banks and I/O standards are given in *Pin and
bank plan*.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bank
     - Use
   * - ``oscillator_25m``
     - in
     - 6
     - 25 MHz board oscillator
   * - ``sensor_clock_p``
     - in
     - 3
     - sensor forwarded clock, 300 MHz, LVDS, on PCLKT3_0
   * - ``sensor_data_p[7:0]``
     - in
     - 3
     - sensor lanes, LVDS
   * - ``link_tx_p[7:0]``
     - out
     - 6
     - link transmit lanes, LVDS
   * - ``uplink_rx_p``
     - in
     - 7
     - uplink on the receive fiber of link 0, LVDS
   * - ``sram_a_address[20:0]``, ``sram_a_clock``, ``sram_a_ce_n``,
       ``sram_a_we_n``
     - out
     - 0
     - SRAM A address, clock and control
   * - ``sram_a_dq[31:0]``
     - inout
     - 0
     - SRAM A data
   * - ``sram_b_address[20:0]``, ``sram_b_clock``, ``sram_b_ce_n``,
       ``sram_b_we_n``
     - out
     - 1, and 4 for ``sram_b_address[20:13]``
     - SRAM B address, clock and control
   * - ``sram_b_dq[31:0]``
     - inout
     - 1
     - SRAM B data
   * - ``sensor_reference_clock``
     - out
     - 4
     - 25 MHz sensor reference
   * - ``sensor_exposure``
     - out
     - 4
     - exposure request
   * - ``sensor_reset_n``
     - out
     - 4
     - sensor reset
   * - ``sensor_spi_clock``, ``sensor_spi_select_n``, ``sensor_spi_mosi``
     - out
     - 4
     - sensor configuration
   * - ``sensor_spi_miso``
     - in
     - 4
     - sensor configuration
   * - ``sfp_tx_fault[7:0]``, ``sfp_los_0``
     - in
     - 4
     - SFP status
   * - ``i2c_scl``, ``i2c_sda``
     - inout, open drain
     - 8
     - I2C to the SFP management mux and the expander
   * - ``expander_interrupt_n``
     - in
     - 8
     - expander interrupt
   * - ``led[3:0]``
     - out
     - 8
     - status LEDs
   * - ``flash_cs_n``, ``flash_d0``, ``flash_d2``, ``flash_d3``
     - out
     - 8
     - configuration flash chip select, data to the flash, WP# and HOLD#
       held high
   * - ``flash_d1``
     - in
     - 8
     - configuration flash data from the flash
   * - ``reboot_n``
     - out, open drain
     - 8
     - PROGRAMN net, pulled low to restart configuration
