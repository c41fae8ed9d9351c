Field update
============

Release 1.2 lets the grabber write a new image into the configuration flash
over the uplink and restart the device from it. A flash controller in the
uplink domain serves register window 7. It runs one flash command at a time
on its own, answers every register access at once without waiting for the
flash, and raises event 0x0C when a command ends. Streaming, triggers and
the other register windows are not affected by any flash command. The
device loads the primary image at address 0. The golden image in the upper
half of the flash is never written by the controller, and the device falls
back to it when the primary does not configure. ``VERSION`` reads
0x00010002.

Flash
-----

The configuration flash is a 128 Mbit (16 MB) quad SPI NOR part with the
common JEDEC command set, 3-byte addresses, 256-byte pages and 64 KB
sectors. Its non-volatile quad-enable bit and its block-protect bits are set
at production (section Programming a flash in production). The controller
uses the part in single-bit SPI mode 0 and sends only these commands: 0x9F
(JEDEC ID), 0x05 (read status register 1), 0x06 (write enable), 0xD8
(64 KB sector erase), 0x02 (page program) and 0x03 (read). The part is not
chosen, so its times are assumed, from common parts:

.. list-table:: Flash times, all assumed
   :header-rows: 1

   * - Operation
     - Typical
     - Maximum
   * - page program, 256 bytes
     - 0.7 ms
     - 3 ms
   * - 64 KB sector erase
     - 150 ms
     - 2 s

.. list-table:: Flash layout
   :header-rows: 1

   * - Address
     - Content
   * - 0x000000
     - primary image, the release bitstream as packed. The device loads it
       at power-up and when PROGRAMN is pulled low.
   * - 0x800000 (``GOLDEN_BASE``)
     - golden image
   * - 0xFFFF00 to 0xFFFFFF
     - dual-boot jump command to the golden image

The primary must end below ``GOLDEN_BASE``. An uncompressed LFE5U-85F
bitstream without block RAM contents is 1,927,699 bytes (``ecppack`` of an
empty LFE5U-85F configuration, Trellis 1.4), and this design initializes no
block RAM, so every image of it fits in the 8 MB with room to spare. The
release flow packs with ``--compress``, which makes the image smaller.

When the primary has no preamble, or fails a check of the bitstream while
it loads, the device reads the jump command in the last page and loads the
golden image. This fallback, and the time that the device spends on a
failed primary before it loads the golden image, are taken from the
device's configuration behaviour. They are assumptions, because they cannot
be shown on this machine. The release flow sets no configuration clock, so
the device reads the flash at its default master clock, assumed to be
2.4 MHz. An image of 1,927,699 bytes then loads in 6.4 s, and a fallback
is assumed to take at most twice that.

Commands
--------

A write to ``FLASH_COMMAND`` starts a command. Bits [2:0] give the command
and bit 4 the page buffer of a program or read command. The registers are
listed in *Register map*, window 7.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Flash commands after the busy poll
     - Address rule
     - Key
   * - 1
     - read the JEDEC ID into ``FLASH_ID`` and status register 1 into
       ``FLASH_STATUS`` [23:16]
     - 0x9F with 3 bytes read. Status register 1 is the value that
       ended the busy poll.
     - none
     - no
   * - 2
     - erase the 64 KB sector at ``FLASH_ADDRESS``
     - 0x06, 0xD8 with the address, busy poll
     - 64 KB aligned, below ``GOLDEN_BASE``, not in the jump sector
     - yes
   * - 3
     - program the page at ``FLASH_ADDRESS`` from the selected buffer, then
       read it back and compare it with the buffer
     - 0x06, 0x02 with the address and 256 bytes, busy poll, 0x03 with the
       address and 256 bytes read
     - 256-byte aligned, below ``GOLDEN_BASE``, not in the jump sector
     - yes
   * - 4
     - read the page at ``FLASH_ADDRESS`` into the selected buffer
     - 0x03 with the address and 256 bytes read
     - 256-byte aligned
     - no
   * - 5
     - CRC-32 of ``FLASH_LENGTH`` bytes from ``FLASH_ADDRESS`` into
       ``FLASH_CRC``
     - 0x03 with the address and ``FLASH_LENGTH`` bytes read
     - ``FLASH_ADDRESS`` + ``FLASH_LENGTH`` <= 16,777,216
     - no
   * - 0, 6, 7
     - unknown, ends at once with error 6
     -
     -
     -

A write to ``FLASH_COMMAND`` while no command runs and no reboot is pending
is accepted and acknowledged OK, whatever its checks give. The accepted
write clears the done and refused bits of ``FLASH_STATUS``, puts its code in
``FLASH_STATUS`` [14:12] and is what ``FLASH_COMMAND`` reads from then on.
The command takes ``FLASH_ADDRESS``, ``FLASH_LENGTH`` and the buffer bit as
they are when it is accepted, so a later write to them applies to the next
command. The checks are made at acceptance, in this order:

.. list-table::
   :header-rows: 1

   * - Error
     - Meaning
     - Checked
   * - 0
     - none
     -
   * - 6
     - unknown command
     - first
   * - 1
     - refused address: at or above ``GOLDEN_BASE`` or in the jump sector
       (erase and program), or beyond the flash (CRC)
     - second
   * - 2
     - misaligned address
     - third
   * - 5
     - no key (erase and program)
     - fourth
   * - 3
     - flash time-out
     - while the command runs
   * - 4
     - compare mismatch after a program
     - while the command runs

A command that fails a check at acceptance ends at once. Busy is never set,
done is set, the error is shown in ``FLASH_STATUS`` [11:8] and event 0x0C is
raised. A command that passes sets busy, which clears when the command ends
with done, its error and its event.

A write to ``FLASH_COMMAND`` while a command runs or a reboot is pending is
refused with an ERROR acknowledge. It sets the refused bit and changes
nothing else, so the running command keeps its own error field and raises
its own event.

Busy poll and time-outs
~~~~~~~~~~~~~~~~~~~~~~~

Every command begins by reading status register 1 (0x05) until bit 0 (WIP)
is clear. An uplink domain reset may have cut a program or erase that the
flash then finishes by itself, and a command sent meanwhile would be
ignored by the flash. This first poll has the erase time-out, because an
erase is the longest operation that a reset can leave running. Erase and
program poll WIP again after their own flash command.
A poll is one transaction, 0x05 followed by status bytes until WIP is
clear, and ``FLASH_STATUS`` [23:16] follows every status byte. The time-out
is judged at each status byte, so it can end up to one byte time (256 ns)
late. CS# stays high for at least 16 uplink cycles (128 ns) between
transactions.

Each time-out is the assumed maximum time of its operation (table Flash
times) with a quarter added, counted in uplink cycles of 8 ns. The
parameters can be shortened in a testbench.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Wait
     - Time-out
     - Uplink cycles
   * - ``PROGRAM_TIMEOUT``
     - page program
     - 3.75 ms
     - 468,750
   * - ``ERASE_TIMEOUT``
     - sector erase, and the poll that starts every command
     - 2.5 s
     - 312,500,000

A time-out ends the command with error 3 and raises CS#. The flash may
still be busy, and the next command waits for it in its first poll.

Read-back, CRC and page buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a program the controller reads the page back with 0x03 and compares
every byte with the buffer. A mismatch ends the command with error 4. A
NOR program only clears bits, so a page programmed over old data that was
not erased reads back as the AND of the two and fails the compare wherever
the new data has a 1 over an old 0. A program that the flash ignored, for
instance in a block-protected range, fails it as well. An erase is not
read back, so an erase that the flash ignored ends with error 0. The host
procedure finds it in the CRC of the image.

``FLASH_CRC`` is the IEEE 802.3 CRC-32 of the flash bytes in address order,
as ``zlib.crc32`` of Python computes it (reflected, polynomial 0x04C11DB7,
initial value 0xFFFFFFFF, final inversion). A ``FLASH_LENGTH`` of 0 gives
0x00000000. ``FLASH_CRC`` is written only by a CRC command that ends with
error 0.

The two 256-byte page buffers share one block RAM. Word k of a buffer holds
page bytes 4k to 4k + 3, byte 4k in bits [31:24]. A program or read command
holds its buffer from its acceptance until it ends, and a register access
to that buffer meanwhile gets an ERROR acknowledge and has no effect. The
other buffer stays free, so the host fills one while the other is
programmed. The buffers have no reset and keep their contents through an
uplink domain reset.

Event 0x0C
~~~~~~~~~~

Every accepted command raises event 0x0C once, in the cycle it ends,
including a command that ends at once on a check. A refused write raises
none, and a command abandoned in a reset raises none. The timestamp is the
time base in the cycle the command ends.

.. list-table::
   :header-rows: 1

   * - Argument bits
     - Field
   * - [2:0]
     - command code
   * - [3]
     - zero
   * - [7:4]
     - error code
   * - [31:8]
     - ``FLASH_ADDRESS`` [23:0] of the command

Key
---

Erase and program need the key, which a write of 0x55504454 to
``FLASH_KEY`` arms. It is cleared:

* when an erase or program command is accepted, including one that then
  fails a check, so each erase and each program needs its own key write,
* by a write of any other value to ``FLASH_KEY``,
* in every uplink domain reset,
* ``KEY_TIMEOUT`` = 2^27 uplink cycles (1.07 s) after the last write to
  ``FLASH_KEY`` or ``FLASH_COMMAND``.

A key write is never refused, also while a command runs, so the key of the
next program can be written while the current one runs. The other commands
neither need nor clear the key.

Protection
----------

Three constants of the controller bound what it can change. They are module
parameters that ``camera_top`` never overrides, so that a unit test can move
``GOLDEN_BASE`` to 16 MB and test the jump sector alone.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``GOLDEN_BASE``
     - 0x800000
   * - ``JUMP_SECTOR``
     - 0xFF0000, the 64 KB sector that holds the jump command in its last
       256 bytes
   * - ``FLASH_SIZE``
     - 16,777,216 bytes (128 Mbit)

Erase and program are refused at any address at or above ``GOLDEN_BASE``
and in the jump sector. The command set has no chip erase, no status
register write and no protection command, so no register access can reach
the golden image, the jump command or the block-protect bits. As a second
guard, production sets the block-protect bits over the upper half of the
flash, which the controller cannot clear. D2 (WP#) and D3 (HOLD# or RESET#)
are held high. WP# high leaves the status register writable to a status
register write command, which the controller never sends.

Reboot
------

A write of 0x424F4F54 to ``FLASH_REBOOT`` while no command runs and no
reboot is pending is acknowledged OK and sets reboot pending
(``FLASH_STATUS`` bit 4). The controller waits ``REBOOT_WAIT``, so that the
acknowledge leaves on the links, then pulls ``reboot_n`` low for
``REBOOT_PULSE`` and releases it. Both are counted from the cycle in which
the write is accepted.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Time
     - Uplink cycles
   * - ``REBOOT_WAIT``
     - 200 us
     - 25,000
   * - ``REBOOT_PULSE``
     - 1 us
     - 125

A reboot write while a command runs or a reboot is pending is refused like
a command write, with ERROR and the refused bit. A write of any other value
gets ERROR and changes nothing. Reboot pending clears when ``reboot_n`` is
released, so the window works again if the device did not restart, and
until then every command and reboot write is refused. An uplink domain reset
cancels a pending reboot and releases ``reboot_n`` at once.

Wait
~~~~

The acknowledge of the reboot write is queued when the write is accepted.
Its way out is set by the link buffers (*Link protocol*, section Normal
operation). The distributor writes it into the up link with the most free
space, and it leaves after the unsent words ahead of it in that buffer. A
link that has had words waiting for the last 40 us has sent without a gap
for that time and still retains every packet that it finished in it. A
link sends 364 blocks in 40 us (*Rates and buffers*, sections Packet size
and Link load), so it retains at least 2 maximum packets (330 words). With
maximum packets ahead, the wait is then:

.. list-table::
   :header-rows: 1

   * - Term
     - Time
   * - crossing into the packet domain and the acknowledge FIFO
     - 0.2 us
   * - stream packet already started at the framer (165 words at 90 MHz)
     - 1.8 us
   * - unsent words ahead, 1,024 less 330 retained and 8 of the
       acknowledge: 686 words, 694 blocks
     - 76.4 us
   * - the acknowledge, 11 blocks
     - 1.2 us
   * - total
     - 79.6 us

A buffer backed up with minimum packets takes longer. These take 11 blocks
for 8 words, and when narrow regions are read out with one link down the
framer makes them faster than seven links carry them (6.9 M against 5.8 M a
second, at 8 words and 5 settling cycles each). The retained part is then
33 packets (264 words), and the 752 words ahead take 113.7 us, or up to
153.7 us ahead of a link that has just rejoined and retains nothing. With
the other terms the acknowledge has left within 157 us, and ``REBOOT_WAIT``
is this rounded up to 200 us. A link lost during the wait delays the
acknowledge by the replay of *Link protocol*, section Reorder distance, and
the pulse can then cut the acknowledge off. The host therefore takes a
missing acknowledge of a reboot write as a reboot that may have started
(section Host procedure).

Pulse and pin
~~~~~~~~~~~~~

``reboot_n`` drives the board's PROGRAMN net, which a board pull-up holds
high. The port is open-drain. Its output is tied to 0, and its drive enable
comes from the tristate register of its I/O cell, which configuration sets
to high impedance, so no fabric route or glitch reaches the pin and no
reset or configuration can pulse it. The pulse of 1 us is 40 times the
minimum low time of PROGRAMN, assumed to be 25 ns, and far above its
assumed glitch rejection of 12 ns. Once the device has taken PROGRAMN, it
clears its configuration and releases its user pins, which may end the
pulse early without harm. The pull-up must hold the net high
against the weak pull of the pin during configuration, for example
4.7 kOhm or less to 3.3 V against an assumed weak pull of 100 uA.

The pin is SN/CSN (AG3) of bank 8, the chip select input of the slave SPI
port, which the configuration logic never drives in SPI master mode. It
carried ``led[1]`` before release 1.2, and that LED moves to DOUT/CSON
(AK3). WRITEN (AL3) was the first choice, but the bitstream tools cannot
set the I/O logic of its tile, so the tristate register could not be packed
there. DOUT/CSON cannot drive PROGRAMN, because the configuration logic can
drive it during and at the end of configuration, which would pull PROGRAMN low
again and restart configuration without end.

Resets
------

Configuration includes the restart after a reboot. An uplink domain reset
comes from ``power_up`` or a loss of uplink PLL lock (*Clocks and resets*).

.. list-table::
   :header-rows: 1

   * - Item
     - After configuration
     - Uplink domain reset
     - Any other domain reset
   * - CS#, SCK
     - CS# high, SCK low
     - CS# high and SCK low at once, while the reset lasts
     - unaffected
   * - D2, D3
     - high
     - high
     - unaffected
   * - ``reboot_n``
     - released
     - released at once, a pending reboot cancelled
     - unaffected
   * - command in progress
     - none
     - abandoned with no event. A program or erase that the flash has
       started is finished by the flash, and the next command waits for it
       in its first poll.
     - unaffected
   * - key
     - clear
     - cleared
     - unaffected
   * - ``FLASH_STATUS``, ``FLASH_ID``, ``FLASH_CRC``, ``FLASH_COMMAND``
     - 0
     - 0
     - unaffected
   * - ``FLASH_ADDRESS``, ``FLASH_LENGTH``
     - 0
     - kept
     - unaffected
   * - page buffers
     - not defined
     - kept
     - unaffected

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to ``FLASH_COMMAND`` while a command runs
     - ERROR, refused bit set, the running command goes on with its own
       error field and event
   * - a write to ``FLASH_COMMAND`` in the cycle in which the running
       command ends
     - refused or accepted, the order is free. After event 0x0C of the
       command the write is always accepted.
   * - an access to the page buffer of a running program or read
     - ERROR and no effect. The other buffer is served normally.
   * - a write to ``FLASH_REBOOT`` with the key while a command runs or a
       reboot is pending
     - ERROR, refused bit set, nothing else
   * - a write to ``FLASH_REBOOT`` with another value while a command runs
     - ERROR and nothing else changes. Whether the refused bit is set is
       free.
   * - the key expiring in the cycle of an erase or program write
     - the order is free: accepted, or ended at once with error 5
   * - a write to ``FLASH_ADDRESS``, ``FLASH_LENGTH`` or ``FLASH_KEY``
       while a command runs
     - taken at once. The running command keeps the address and length it
       was accepted with, and the key applies to the next erase or program.
   * - an uplink domain reset during a command
     - the command is abandoned as in the reset table, and the host finds
       ``FLASH_STATUS`` at 0 with no event
   * - an uplink domain reset during the reboot wait or pulse
     - the reboot is cancelled and ``reboot_n`` released at once
   * - event 0x0C and other events in the same cycle
     - the order of *Interface*, section Where requests meet
   * - uplink lost during a command
     - the command goes on and its event is sent on the links. Accesses
       sent while the uplink is lost get no acknowledge.

Image identity
--------------

The release flow packs the bitstream with a USERCODE of 0x4358MMNN: bits
[31:16] are the product code 0x4358, bits [15:8] the major release and
bits [7:0] the minor release. Release 1.2 packs 0x43580102 (``ecppack
--usercode 1129840898``), beside ``VERSION`` 0x00010002. The LFE5U-85F
IDCODE is 0x41113043. The registers, keys and commands of window 7 stay as
they are from release 1.2 on, so that a later host can update any camera of
release 1.2 or later, also one that has fallen back to its golden image.

Host procedure
--------------

The host module (``host/``) turns a release bitstream into this sequence of
register accesses and checks every acknowledge, status and event:

1. Read the image and refuse it, before any flash access, when its IDCODE
   is not 0x41113043, its USERCODE product code is not 0x4358, its release
   is older than 1.2, it sets the master SPI port to persist (SYSCONFIG
   ``MASTER_SPI_PORT=ENABLE``, bit F64B1 of tile EFB1_PICB1), or it does
   not fit below ``GOLDEN_BASE``.
2. Read the ID and status (command 1) and check the JEDEC ID.
3. Erase the sector that holds the preamble (sector 0) first, then every
   other sector that the image covers.
4. Program every page except the first one, alternating the two buffers.
   Each program is preceded by its own key write, and each page's command
   is acknowledged and its event 0x0C received with error 0 before the
   next command.
5. Check the CRC of the image from byte 256 to its end against the host's
   own CRC.
6. Program the first page, which holds the preamble.
7. Check the CRC of the whole image.
8. Reboot with the key, and read ``VERSION`` once the camera is back.

A reboot write that gets no acknowledge may have started the reboot
(section Reboot). The host then waits for the time of a fallback (section
Flash) and reads ``VERSION`` and ``FLASH_STATUS``. A camera that still runs
the old release with no reboot pending did not take the write, which is
then sent again.

Order
~~~~~

The device loads an image only from a preamble at address 0, and the
preamble is in the first page of every bitstream (0xFFFFBDB3, at byte 3 of
an ``ecppack`` image). Sector 0 is erased first and the first page is
programmed last, after the rest of the image has been checked, so at any
point address 0 holds the whole old image, the whole new image or no
preamble. A power loss or an uplink loss therefore leaves either an image
that is whole or a flash from which the device loads the golden image.

Without this order, an update written sector by sector from address 0 and
cut after sector 12 leaves the new preamble and the new frames of the first
13 sectors in front of the old frames. Two releases share their frame
layout and every frame carries its own check, so the device could load a
mix of two designs and never fall back. With the order above, the same cut
finds sector 0 erased, the device finds no preamble and loads the golden
image, and the host repeats the update through it.

Two steps rest on the flash and the device beyond this argument. An erase
of sector 0 or a program of the first page cut by a power loss can leave
that sector or page partly written. The device must then fail the check of
the partial header or find no preamble, which is assumed.

After an uplink loss the host resumes. It reads ``FLASH_STATUS``, checks
each page already written (read page or CRC) and goes on from the first
page that does not match. The flash state is not changed by an uplink loss,
and a command that was running ends on its own with its event.

Refusals
~~~~~~~~

Each refusal of step 1 keeps a camera from being stranded by an image that
the flash takes and the device loads:

.. list-table::
   :header-rows: 1

   * - Image
     - Without the refusal
   * - another IDCODE
     - the device refuses the bitstream, and the camera falls back to the
       golden image on every start
   * - another product code
     - a design for another board configures, may drive the reboot pin or
       others, and has no flash window of this kind
   * - a release older than 1.2
     - it configures but has no flash window, so the camera could then be
       changed only over JTAG
   * - master SPI port set to persist
     - USRMCLK does not work in the loaded design, so the flash window
       cannot reach the flash again
   * - larger than ``GOLDEN_BASE``
     - the writes would be refused at the golden base and the image cut

Access rate
~~~~~~~~~~~

Every register access returns an acknowledge, and every command an event,
each a minimum packet that goes ahead of the stream. The host waits for
event 0x0C and does not read ``FLASH_STATUS`` in a loop. The host module keeps
acknowledges and events together at or below 14,700 a second, the rounded
figure of the limit derived in *Rates and buffers*, section Control
traffic. It counts a write to ``FLASH_COMMAND`` twice, once for its
acknowledge and once for its event.

Update time
~~~~~~~~~~~

The time of a whole update is derived for the largest image, 1,927,699
bytes (7,531 pages in 30 sectors), with the access rate above and an SPI
clock of 31.25 MHz (32 ns a bit). The access rate sets the time of every
page. A page takes 64 buffer writes, its address, its key and its command,
68 packets with the command's event, or 4.63 ms at 14,700 a second. On the
flash the same page takes 0.84 ms at the typical program time and 3.14 ms
at the maximum (the busy polls, the write enable, 2,080 SCK periods each for
the program and the read-back, and the program time). The next buffer is
filled meanwhile, and the fill alone takes 4.35 ms, so the flash is never
what the host waits for. An erase takes its flash time, four packets and
one return of its event over the links, which is taken as 0.2 ms. A CRC of
the whole image reads 15.4 Mbit from the flash in 0.49 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Count
     - Typical times
     - Maximum times
   * - checks and ID
     - 1 command
     - under 0.01 s
     - under 0.01 s
   * - erase
     - 30 sectors
     - 4.51 s
     - 60.01 s
   * - program
     - 7,530 pages
     - 34.83 s
     - 34.83 s
   * - CRC from byte 256
     - 1 command
     - 0.49 s
     - 0.49 s
   * - first page
     - 1 page
     - 0.01 s
     - 0.01 s
   * - CRC of the whole image
     - 1 command
     - 0.49 s
     - 0.49 s
   * - total
     -
     - 40.3 s
     - 95.8 s

The whole update takes 40.3 s at the typical flash times, within the 60 s
target, and 95.8 s at the maximum times, most of it in the erases. At the
flash's own pace, with no limit on the access rate, it would take 11.8 s at
typical times. The reboot and the load of the new image come on top (section
Flash). The release image is compressed and shorter than the image of this
derivation, and ``make update-time`` measures the update of the release
bitstream itself (section Verification).

Updating a camera
-----------------

The host module runs on the grabber's computer and reaches the camera
through the grabber's register access. It takes the release bitstream as
packed by ``make pack`` (``build/pack/camera_top.bit``):

.. code-block:: text

   python3 host/camera_update.py --transport MODULE:CLASS --connect ADDRESS build/pack/camera_top.bit
   python3 host/camera_update.py --check build/pack/camera_top.bit

The transport is the grabber driver's class with the module's register
access calls, constructed with the ``--connect`` argument. ``--check``
checks the image alone. The module refuses a wrong image before it touches
the flash, prints each step, and ends after it has read ``VERSION`` from the
camera restarted on the new image. The camera streams on during the update.
The module resumes by itself after an uplink loss. An update cut by a power
loss or a stopped host is started again with the same command, which runs
the whole sequence again from the erase of the preamble's sector.

When the new image does not configure, the device loads the golden image,
and the host reads the golden image's ``VERSION`` in place of the new
release. The update has then failed, and the camera can be updated again
from the golden image, whose flash window is that of release 1.2. When the
new image has the same release as the golden image, ``VERSION`` cannot tell
the two apart.

A primary that configures but cannot receive the uplink, or cannot reach
the flash, keeps the device from falling back, because it configured. Such a
camera can be recovered only over JTAG, by a programmer on the board's JTAG
connector that loads a working image or writes the flash.

Programming a flash in production
---------------------------------

``make flash-image`` builds the 16 MB production image from the packed
release bitstream and a golden image and checks it against the flash layout
above. Both bitstreams are placed as packed, the primary at 0 and the golden
image at ``GOLDEN_BASE``, and the last 256 bytes hold the dual-boot jump
command: a preamble, control register 0 cleared, and JUMP with the SPI read
opcode 0x03 and the address 0x800000. The Trellis multi-boot assembler
(``ecpmulti``) is not used for the image, because it moves every image 256
bytes up and rewrites each bitstream's boot address. Its jump command is
the same, and ``make flash-layout-selftest`` compares the two. The golden
image is a release bitstream of release 1.2 or later, made by the release
flow. The image is written with an SPI flash programmer. The programmer then
sets the quad-enable bit and the block-protect bits over the upper half of
the flash (0x800000 to 0xFFFFFF), which for the common status register map
is BP2 to BP0 = 110 with TB = 0, status register 1 reading 0x18 (assumed, to
be checked against the chosen part). Command 1 shows status register 1 in
``FLASH_STATUS`` [23:16], so the block-protect bits can be checked over the
uplink.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - unit testbench of the controller (``tb/unit/flash/``)
     - every command, error, check order, key rule, time-out, reset and
       reboot rule of this chapter against a NOR flash model, at shortened
       flash times, with planted variants of the controller that it must
       catch
   * - ``tb_flash_update``
     - a few pages and one erase at shortened busy times while the camera
       streams at the worst link layout with one link down, no frame
       skipped
   * - ``tb_flash_reboot``
     - the reboot acknowledge, the wait and the pulse at ``reboot_n``, and
       no pulse in any reset, at power-up or after a refused write
   * - ``tb_flash_uplink_loss``
     - an uplink loss during an update and the host's resume
   * - ``make host-test``
     - each refused image, the order of the sequence, the access rate, and
       a power loss at every step of the sequence, with a planted sequence
       that programs the first page early and must fail
   * - ``make update-time``
     - the whole release bitstream written, compared and CRC-checked at the
       typical and maximum flash times, against 60 s at typical times
