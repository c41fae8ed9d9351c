Register map
============

Addresses are byte addresses on the register bus. RW registers read back what
was written. W1P bits are pulses: writing 1 acts, the bit reads as 0. A domain reset
returns the status and counter registers of its window to their reset
values. RW settings keep their values through a domain reset and take their
reset values only when the device is configured.

System, window 0 (uplink domain)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43585046
     -
   * - 0x0004
     - ``VERSION``
     - RO
     - 0x00010006
     - [31:16] major version, [15:0] minor version. This release reads
       1.5.
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     -
   * - 0x000C
     - ``DOMAIN_RESET``
     - W1P / RO
     - 0
     - bit 0 sensor, 1 pixel, 2 SRAM, 3 packet, 4 link, 6 tracking. Reads
       give the domains in reset now, bits 0 to 4 and 6, and bit 5 for the
       sensor clock missing.
   * - 0x0010
     - ``STATUS``
     - RO
     -
     - bit 0 symbol lock, bit 1 time base synchronized, bit 4 pixel PLL
       and SRAM/packet PLL both locked, bit 5 link PLL locked, bit 6
       uplink PLL locked. Bit 7 reads 0.
   * - 0x0014
     - ``LINK_STATUS``
     - RO
     -
     - [7:0] links reported locked by the grabber, [15:8] links in use by the
       distributor
   * - 0x0020
     - ``TIME_HIGH``
     - RO
     -
     - time base bits [63:32], captured when ``TIME_LOW`` is read
   * - 0x0024
     - ``TIME_LOW``
     - RO
     -
     - time base bits [31:0]
   * - 0x0028
     - ``DELAY_CORRECTION``
     - RW
     - 0
     - signed nanoseconds added when a time message is applied
   * - 0x0030
     - ``TRIGGER_CONTROL``
     - RW
     - 0
     - bit 0 enable
   * - 0x0034
     - ``TRIGGER_DELAY``
     - RW
     - 0
     - [23:0] delay from trigger symbol to exposure request, in reference
       periods of 40 ns (five uplink bits), added to the fixed pipeline and
       the residue (see *Uplink, time base and trigger*, section Trigger)
   * - 0x0038
     - ``EXPOSURE_WIDTH``
     - RW
     - 125
     - [23:0] exposure request pulse width, in tracking cycles (uplink
       bits)
   * - 0x003C
     - ``TRIGGER_COUNT``
     - RO
     - 0
     - trigger symbols received
   * - 0x0040
     - ``UPLINK_ERRORS``
     - RO
     - 0
     - [15:0] code errors, [31:16] discarded messages and requests
   * - 0x0044
     - ``EVENTS_DISCARDED``
     - RO
     - 0
     - events lost because the event FIFO was full
   * - 0x0048
     - ``TRACKING_CONTROL``
     - RW
     - 0x04E20000
     - [2:0] residue override, 0 to 4 bits, bit 3 override enable (0 uses
       the residue of 1), [31:16] walk interval of the sensor reference in
       tracking cycles (8 ns), 16 to 65535. The walk takes at most one
       step in 1,250 cycles whatever the interval (*Uplink, time base and
       trigger*, section Slew limit). A write with a residue of 5 to 7 or
       a walk interval below 16 is refused with ERROR and has no effect.
   * - 0x004C
     - ``TRACKING_STATUS``
     - RO
     -
     - bit 0 tracking clock locked, bit 1 reference aligned, bit 2
       reference walking, bit 3 reference position measured, bit 4
       tracking domain symbol lock, bit 5 tracking domain in reset, [15:8]
       reference distance from its target in steps of 0.25 ns (signed,
       -80 to 79, 0 when aligned), [23:16] tracking steps taken, later less
       earlier, modulo 256, [26:24] residue in use
   * - 0x0050
     - ``EXPOSURE_STALE``
     - RO
     - 0
     - pending exposure entries discarded unpaired (*Decimation and
       exposure trailer*, section Exposure records)
   * - 0x0054
     - ``READOUT_WINDOW``
     - RW
     - 3125
     - [23:0] pairing window beyond the exposure width, in uplink cycles of
       8 ns. A write whose bits [23:0] are 0 is refused with ERROR,
       whatever the upper bits.

``TRACKING_STATUS`` is a copy taken in the tracking domain at most 1 us
before the read. Bits [23:16] count since the pixel PLL last locked, so
their rate gives the grabber's frequency offset (one step every 1.25 us is
200 ppm, later steps for a slower grabber). Bit 3 and bits [23:16] keep
their values through a tracking domain reset, and bits 0 to 2 and [15:8]
return once the tracking clock is locked again. Settings written to
``TRIGGER_CONTROL``, ``TRIGGER_DELAY``, ``EXPOSURE_WIDTH`` and
``TRACKING_CONTROL`` reach the tracking domain within 1 us.

Sensor receiver, window 1 (sensor word domain)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - ``SENSOR_CONTROL``
     - RW / W1P
     - 1
     - bit 0 enable, bit 1 start training again (W1P). Training also starts
       by itself whenever the receiver is enabled and not trained.
   * - 0x1004
     - ``SENSOR_STATUS``
     - RO
     -
     - bit 0 trained, [15:8] lanes word-aligned, bit 16 lanes deskewed
   * - 0x1008
     - ``SENSOR_ERRORS``
     - RO
     - 0
     - sync code and line length errors
   * - 0x100C
     - ``SENSOR_FRAMES``
     - RO
     - 0
     - frames closed by their frame end with no sync code, line length or
       pixel FIFO overflow error. A frame with a pixel FIFO underflow is
       still counted.
   * - 0x1020 + 4k
     - ``LANE_DELAY`` k
     - RO
     -
     - [6:0] DELAYF tap chosen for lane k, [11:8] bit slip

Pixel correction, window 2 (pixel domain)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x2000
     - ``CORRECTION_CONTROL``
     - RW
     - 0
     - bit 0 defect correction, bit 1 black level, bit 2 column offset
   * - 0x2004
     - ``BLACK_LEVEL``
     - RW
     - 0
     - [9:0]
   * - 0x2008
     - ``DEFECT_COUNT``
     - RW
     - 0
     - [13:0] entries in use, at most 8192. A write whose bits [13:0]
       exceed 8192 is refused with ERROR.
   * - 0x200C
     - ``DEFECT_ADDRESS``
     - RW
     - 0
     - [13:0] next entry written, increments after each ``DEFECT_DATA``
       write and stops at 8192 after entry 8191. While it reads 8192 or
       more, a ``DEFECT_DATA`` write ends with ERROR.
   * - 0x2010
     - ``DEFECT_DATA``
     - W
     -
     - [26:16] line, [10:0] column. Entries are sorted by line, then column.
   * - 0x2014
     - ``COLUMN_ADDRESS``
     - RW
     - 0
     - [10:0] next column written, increments after each ``COLUMN_DATA``
   * - 0x2018
     - ``COLUMN_DATA``
     - W
     -
     - [9:0] signed offset added to the column
   * - 0x201C
     - ``UNCORRECTED_COUNT``
     - RO
     - 0
     - defects passed through for lack of a good neighbour

Frame buffer and regions, window 3 (SRAM domain)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x3000
     - ``BUFFER_STATUS``
     - RO
     -
     - [1:0] buffer being written, [3:2] newest complete buffer, bit 4 newest
       valid, [15:8] readers of buffer 0, [23:16] of buffer 1, [31:24] of
       buffer 2
   * - 0x3004
     - ``FRAMES_WRITTEN``
     - RO
     - 0
     -
   * - 0x3008
     - ``FRAMES_DROPPED``
     - RO
     - 0
     -
   * - 0x300C
     - ``AREA_TOTAL``
     - RO
     - 0
     - pixels of all enabled regions, kept with the region settings through
       an SRAM domain reset
   * - 0x3010
     - ``TRAILER_CONTROL``
     - RW
     - 0
     - bit 0 trailer enable for every region
   * - 0x3014
     - ``CROSSING_OVERFLOWS``
     - RO
     - 0
     - [31:0] frames dropped because the pixel crossing overflowed (*Frame
       buffer and regions*, section Crossing overflow)
   * - 0x3100 + 0x20r
     - ``REGION_X`` r
     - RW
     - 0
     - [11:0] origin column, multiple of 4
   * - 0x3104 + 0x20r
     - ``REGION_Y`` r
     - RW
     - 0
     - [11:0] origin line
   * - 0x3108 + 0x20r
     - ``REGION_WIDTH`` r
     - RW
     - 2048
     - [11:0] multiple of 4, 4 to 2048
   * - 0x310C + 0x20r
     - ``REGION_HEIGHT`` r
     - RW
     - 2048
     - [11:0] 1 to 2048
   * - 0x3110 + 0x20r
     - ``REGION_ENABLE`` r
     - RW
     - 0
     - bit 0
   * - 0x3114 + 0x20r
     - ``REGION_FACTOR`` r
     - RW
     - 1
     - [3:0] horizontal decimation factor, 1, 2, 4 or 8

Geometry takes effect at the next frame that the region starts. A write is
refused with an error acknowledge, and the register keeps its value, when the
origin or width is not a multiple of 4, the width is 0 or the height is 0, the
written data exceeds 2048 as a 32-bit value (0x1010 is refused, not taken as
0x010), or, for an enabled region or a write to
``REGION_ENABLE``, the region would cross the frame edge or the enabled area
would exceed 2048 x 2048 pixels. ``REGION_ENABLE`` takes bit 0, and a write
that clears it is never refused. A write to ``REGION_FACTOR`` of any other
value, and a write to ``REGION_WIDTH`` or ``REGION_FACTOR`` that leaves the
width no multiple of four times the factor, is refused the same way. The
factor and ``TRAILER_CONTROL`` take effect with the geometry (*Decimation
and exposure trailer*).

Packet framer and distributor, window 4 (packet domain)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x4000
     - ``PACKET_CONTROL``
     - RW
     - 1
     - bit 0 stream enable
   * - 0x4004
     - ``DESTINATION_MAC_HIGH``
     - RW
     - 0x0000FFFF
     - [15:0] bytes 0 and 1
   * - 0x4008
     - ``DESTINATION_MAC_LOW``
     - RW
     - 0xFFFFFFFF
     - bytes 2 to 5
   * - 0x400C
     - ``SOURCE_MAC_HIGH``
     - RW
     - 0x00000200
     - [15:0] bytes 6 and 7
   * - 0x4010
     - ``SOURCE_MAC_LOW``
     - RW
     - 0x00000001
     - bytes 8 to 11
   * - 0x4014
     - ``ETHERTYPE``
     - RW
     - 0x000088B5
     - [15:0]
   * - 0x4018
     - ``SEQUENCE``
     - RO
     -
     - next sequence number
   * - 0x401C
     - ``EPOCH``
     - RO
     -
     - [7:0]
   * - 0x4020
     - ``PACKETS_SENT``
     - RO
     - 0
     -
   * - 0x4024
     - ``LINKS_UP``
     - RO
     -
     - [7:0] links the distributor writes to
   * - 0x4040 + 4k
     - ``LINK_FREE`` k
     - RO
     -
     - [10:0] free words in the buffer of link k

Link transmitters, window 5 (link word domain)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x5000
     - ``LINK_CONTROL``
     - RW
     - 0xFF
     - [7:0] link transmit enable (a disabled link sends idle blocks)
   * - 0x5004
     - ``LINK_ACTIVE``
     - RO
     -
     - [7:0] links sending a frame now
   * - 0x5020 + 4k
     - ``LINK_FRAMES`` k
     - RO
     - 0
     - frames sent on link k

Management, window 6 (uplink domain)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x6000
     - ``SENSOR_RESET``
     - RW
     - 1
     - bit 0 drives the sensor reset pin low (reset asserted)
   * - 0x6004
     - ``SPI_DATA``
     - RW
     - 0
     - [15:0] word sent on the next transfer; reads give the last word
       received
   * - 0x6008
     - ``SPI_CONTROL``
     - RW / W1P
     - 0
     - bit 0 start a 16-bit transfer (W1P), bit 8 busy (RO)
   * - 0x600C
     - ``SFP_STATUS``
     - RO
     -
     - [7:0] TX_FAULT, bit 8 link 0 LOS, bit 9 expander interrupt, 1 while
       ``expander_interrupt_n`` is low
   * - 0x6010
     - ``I2C_CONTROL``
     - RW / W1P
     - 0
     - [6:0] device address, bit 7 read, [15:8] register, bit 16 start (W1P),
       bit 17 busy (RO), bit 18 no acknowledge (RO)
   * - 0x6014
     - ``I2C_DATA``
     - RW
     - 0
     - [7:0]
   * - 0x6018
     - ``LEDS``
     - RW
     - 0
     - [3:0]

Flash controller, window 7 (uplink domain)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x7000
     - ``FLASH_ID``
     - RO
     - 0
     - [23:0] JEDEC ID read by the last command 1: [23:16] manufacturer,
       [15:8] memory type, [7:0] capacity
   * - 0x7004
     - ``FLASH_STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 done, bit 2 key armed, bit 3 refused, bit 4 reboot
       pending, [11:8] error of the last command, [14:12] code of the last
       command, [23:16] status register 1 of the flash as last read
   * - 0x7008
     - ``FLASH_ADDRESS``
     - RW
     - 0
     - [23:0] flash byte address
   * - 0x700C
     - ``FLASH_LENGTH``
     - RW
     - 0
     - [24:0] byte count of a CRC command, 0 to 16,777,216
   * - 0x7010
     - ``FLASH_COMMAND``
     - RW
     - 0
     - [2:0] command, bit 4 page buffer. A write starts the command, and
       reads give the last command accepted.
   * - 0x7014
     - ``FLASH_CRC``
     - RO
     - 0
     - CRC-32 of the last CRC command
   * - 0x7018
     - ``FLASH_KEY``
     - W, RO
     - 0
     - a write of 0x55504454 arms erase and program, and a write of any
       other value disarms. Reads give bit 0 armed.
   * - 0x701C
     - ``FLASH_REBOOT``
     - W, RO
     - 0
     - a write of 0x424F4F54 restarts configuration. Reads give bit 0
       reboot pending.
   * - 0x7400 + 4k
     - ``FLASH_BUFFER_0`` word k, k = 0 to 63
     - RW
     -
     - page bytes 4k to 4k + 3, byte 4k in [31:24]
   * - 0x7500 + 4k
     - ``FLASH_BUFFER_1`` word k, k = 0 to 63
     - RW
     -
     - the same for buffer 1

Done is set when a command ends and cleared when the next one is accepted.
Refused is set when a write to ``FLASH_COMMAND`` or ``FLASH_REBOOT`` is
refused because a command runs or a reboot is pending, and cleared when a
command is accepted. Every other address of the window ends with ERROR.
The window answers every access at once and never waits for the flash.
Commands, checks, errors, the key and the reboot are specified in *Field
update*. ``FLASH_ADDRESS`` and ``FLASH_LENGTH`` keep their values through an
uplink domain reset like every setting, and the other registers of the
window return to 0.
