Clocks and resets
=================

The controller runs in seven clock domains: sensor word, pixel, SRAM,
packet, link word, uplink and tracking. The sensor and link sides each have
a 300 MHz edge clock with a 150 MHz word clock divided from it, the SRAM
and packet clocks share one PLL, the uplink uses four phases of one 125 MHz
clock, and the tracking clock shares the pixel PLL and follows the uplink
bit edges. A 25 MHz board oscillator on bank 6 is the reference of all four
PLLs. The sensor runs from a 25 MHz reference that the camera makes from
the pixel PLL, so its forwarded clock is locked to the same oscillator.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Signal
     - Frequency
     - Source
     - Network
   * - sensor edge
     - ``clock_sensor_edge``
     - 300 MHz
     - sensor forwarded clock on PCLKT3_0 through the right-side ECLKSYNCB
     - right edge clock
   * - sensor word
     - ``clock_sensor_word``
     - 150 MHz
     - CLKDIVF, divide by 2, of the sensor edge clock
     - global
   * - pixel
     - ``clock_pixel``
     - 125 MHz
     - lower-right PLL
     - global
   * - SRAM
     - ``clock_sram``
     - 150 MHz
     - upper-right PLL
     - global
   * - SRAM device
     - ``clock_sram_capture``
     - 150 MHz, lagging ``clock_sram`` by the phase set in *I/O timing*,
       section SRAM ports
     - upper-right PLL
     - global
   * - packet
     - ``clock_packet``
     - 90 MHz
     - upper-right PLL
     - global
   * - link edge
     - ``clock_link_edge``
     - 300 MHz
     - lower-left PLL through the left-side ECLKSYNCB
     - left edge clock
   * - link word
     - ``clock_link_word``
     - 150 MHz
     - CLKDIVF, divide by 2, of the link edge clock
     - global
   * - uplink
     - ``clock_uplink[3:0]``
     - 125 MHz at 0, 90, 180 and 270 degrees
     - upper-left PLL
     - four globals
   * - reference
     - ``oscillator_25m``
     - 25 MHz
     - board oscillator, bank 6
     - global to the three PLLs away from bank 6
   * - uplink tracking
     - ``clock_tracking``
     - 125 MHz, moved in dynamic phase steps of 0.25 ns to follow the
       uplink bit edges
     - lower-right PLL, CLKOS
     - global
   * - sensor reference
     - ``clock_reference``, forwarded to ``sensor_reference_clock`` (pin,
       bank 4) by an ODDRX1F
     - 25 MHz, takes every step of the tracking clock and is walked onto
       the symbol grid
     - lower-right PLL, CLKOS2
     - global

.. list-table::
   :header-rows: 1

   * - PLL
     - VCO
     - Outputs
   * - upper left
     - 500 MHz
     - CLKOP, CLKOS, CLKOS2 and CLKOS3 at 125 MHz, one VCO period (2 ns)
       apart
   * - upper right
     - 450 MHz
     - CLKOP 150 MHz (SRAM), CLKOS 150 MHz (SRAM device clock), CLKOS2
       90 MHz (packet)
   * - lower right
     - 500 MHz
     - CLKOP 125 MHz (pixel, feedback), CLKOS 125 MHz (tracking), CLKOS2
       25 MHz (sensor reference), rising edges together at lock. CLKOS and
       CLKOS2 take dynamic phase steps, CLKOP never.
   * - lower left
     - 600 MHz
     - CLKOP 300 MHz (link edge)

Thirteen of the sixteen global clocks are used, each through a DCCA in
``clock_reset``: the two word clocks, pixel, SRAM, SRAM device, packet, the
four uplink phases, the 25 MHz oscillator, the tracking clock and the
sensor reference. The oscillator needs its own global because only the
lower-left PLL, next to bank 6, takes the oscillator pin directly. The
uplink phases have two or three clock loads each, too few for nextpnr to
promote them, so their DCCA cells are instantiated. The two edge clocks use
the edge clock networks of their sides and take no global. The route of
the full design on seed 1 recorded in ``runs/ooc_tracking.md`` reports 13
DCCA cells in use.

The PLL sites are fixed by ``BEL`` attributes in ``clock_reset``:
X1/Y4 (upper left), X125/Y4 (upper right), X124/Y94 (lower right) and
X2/Y94 (lower left).

Edge clock start
----------------

The word clock of each LVDS side must have the same phase to its edge clock
after every start, so that the IDDRX2F and ODDRX2F word boundary and the
gearbox behind it line up the same way each time. A start sequencer on the
uplink clock (``edge_clock_start``) takes each side through these steps,
holding each for 16 cycles:

1. Assert STOP of the ECLKSYNCB, which stops the edge clock.
2. Assert RST of the CLKDIVF.
3. Release RST of the CLKDIVF.
4. Release STOP of the ECLKSYNCB.

CLKDIVF then starts on the first edge clock edge after the restart, so the
divided word clock always takes the same edge. The sequencer takes steps 1
and 2 in the same cycle, because only the order of the two releases sets
the phase. Each output of the sequencer is one bit of its state register,
so neither control can glitch.
A clock that has just returned may begin with a runt pulse, so the sequence
runs once more after the first word clock edge, and only then is the side
running. The domain reset of that side is held until it is running.

The sequence runs for the link side after the uplink domain leaves reset and
whenever the lower-left PLL regains lock. It runs for the sensor side until
the sensor forwarded clock is present, which includes the first start after
the sensor reset pin is released. A soft reset from ``DOMAIN_RESET`` leaves
the clocks running and does not repeat the sequence.

Resets
------

Every domain has its own reset (see *Unit interfaces and data formats*,
section Clock domains and resets). The sources of each are:

.. list-table::
   :header-rows: 1

   * - Domain
     - Sources
     - Released
   * - sensor word
     - sensor clock missing, ``DOMAIN_RESET`` bit 0
     - when the sensor side is running and no soft reset is held
   * - pixel
     - lower-right PLL lock lost, ``DOMAIN_RESET`` bit 1
     - when the PLL is locked and no soft reset is held
   * - SRAM
     - upper-right PLL lock lost, ``DOMAIN_RESET`` bit 2
     - when the PLL is locked and no soft reset is held
   * - packet
     - upper-right PLL lock lost, ``DOMAIN_RESET`` bit 3
     - when the PLL is locked and no soft reset is held
   * - link word
     - lower-left PLL lock lost, ``DOMAIN_RESET`` bit 4
     - when the link side is running and no soft reset is held
   * - uplink
     - ``power_up``, upper-left PLL lock lost
     - when the PLL is locked
   * - tracking (``reset_tracking``)
     - ``power_up``, upper-left or lower-right PLL lock lost,
       ``DOMAIN_RESET`` bit 6
     - when both PLLs are locked and no soft reset is held
   * - tracking step controller (``reset_tracking_steps``)
     - lower-right PLL lock lost only
     - when the PLL is locked
   * - sensor reference (``clock_reference`` and its ODDRX1F)
     - none
     - stops only with the lower-right PLL

``power_up`` and a loss of uplink PLL lock reset every domain, because the
soft reset counters, the start sequencers and the register master all run
on the uplink clock. The step controller of the tracking clock and the
sensor reference are the exception. They keep running through every domain
reset, so that the sensor's clock is never stopped or moved by one.
``power_up`` is high from configuration until 64 uplink cycles after the
uplink PLL first locks, and never again. A lost PLL lock asserts its
resets at once, without waiting for a clock edge.

Each reset leaves a ``reset_sync`` in its own clock, and every block takes
its own copy through a ``reset_leaf`` register, so no reset net spans the
device.

Tracking clock and sensor reference
-----------------------------------

The lower-right PLL gives three outputs of one 500 MHz VCO. CLKOP is the
pixel clock and the PLL's feedback, and it is never stepped, because a step
of the feedback would break lock. CLKOS (``clock_tracking``) and CLKOS2
(``clock_reference``) start with their rising edges on a CLKOP edge and are
the only outputs that take dynamic phase steps of 0.25 ns. The step
controller in the tracking domain issues every step, so the PLL's phase
controls (``PHASESEL``, ``PHASEDIR``, ``PHASESTEP``) are driven from
``clock_tracking`` and stay out of every reset but ``reset_tracking_steps``.
The loop, the walk and the trigger are specified in *Uplink, time base and
trigger*. The table gives what each event does to the two clocks and to the
resets around them.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clock_tracking``
     - ``clock_reference`` and its pin
     - Resets
   * - configuration, pixel PLL locks
     - starts at the PLL's phase and is not stepped until the reference
       position is measured and the uplink domain has symbol lock
     - starts with the PLL, rising edges on every fifth tracking edge
     - ``reset_tracking_steps`` is released once the PLL is locked, and
       ``reset_tracking`` once ``power_up`` has ended with both the pixel
       and the uplink PLL locked
   * - uplink first reaches symbol lock, or the grabber starts after the
       camera
     - pulled in to the uplink bit edges, then locked
     - not stepped during the pull-in, then walked onto the symbol grid
       one step at a time, and from the tracking lock on it takes every
       tracking step
     - none
   * - uplink lost
     - runs free, not stepped
     - runs free, keeping its relation to the tracking clock
     - none. The tracking domain stays out of reset, so a pending request
       still rises.
   * - uplink returns
     - as at the first symbol lock
     - walked onto the new symbol grid, never jumped
     - none
   * - tracking domain reset (``DOMAIN_RESET`` bit 6)
     - keeps its phase, and the loop starts again after the reset
     - unaffected, stays on the grid
     - ``reset_tracking`` only
   * - ``power_up`` or uplink PLL lock lost
     - as for a tracking domain reset
     - unaffected
     - every domain but the step controller
   * - reset of the sensor word, pixel, SRAM, packet or link domain
     - unaffected
     - unaffected
     - that domain only
   * - pixel PLL lock lost
     - stops
     - stops, and the sensor loses its clock
     - pixel and tracking domains and the step controller

The reference pin therefore changes phase only in single steps of 0.25 ns,
and only the pixel PLL can stop it.

A step moves both edges of ``clock_tracking`` by 0.25 ns. A step earlier
shortens the cycle in which it is taken to 7.75 ns and the half cycle that
contains it to 3.75 ns, so every tracking path must close in these windows
rather than in the 8 ns and 4 ns of the nominal clock. The paths of the
domain run from a rising edge to the next rising edge, those into the
request ODDRX1F and the phase controls of the PLL included, with one
exception. The centre sample (``tracking_centre_sample``) is taken from the
pad on the falling edge and retimed into the domain on the next rising edge
in ``tracking_sampler``, which is a fabric path of half a cycle. nextpnr
times a path between opposite edges against half the constrained period,
so the tracking clock is constrained at 7.5 ns (133.33 MHz), whose half is
the 3.75 ns window of the centre sample. The full-cycle paths are then timed
0.25 ns tighter than they need. The route from the pad to the two sample
flip-flops is not timed by nextpnr and has its own limit in *I/O timing*.

Sensor clock monitor
--------------------

The sensor word domain runs a free counter that no reset clears. Bit 3 of it
crosses into the uplink domain through ``sync_bit`` and changes every 8 word
cycles. The start sequencer declares the sensor clock missing when that bit
has not changed for 64 uplink cycles (512 ns) while the sensor side is
started or running, and present again at its next change.

A missing clock is treated as a sensor-domain reset. The reset is asserted
asynchronously, so it takes effect without the sensor clock, and
``DOMAIN_RESET`` reads bit 0 and bit 5 set. Every crossing of the sensor
domain is flushed, and a register access to window 1 ends with IN_RESET.
The sequencer keeps repeating the start sequence while the clock is missing.
Once the clock is present and the sequence has run the second time, the
sensor domain leaves reset and starts training.

The monitor detects a stopped clock well inside the 256 uplink cycles after
which the register crossing gives up. TIMEOUT is the backstop for a unit
that has a clock but does not answer.

Flash SPI clock
---------------

The flash controller of the field update (*Field update*) runs in the
uplink domain on phase 0 and adds no clock. Its SPI clock is a register of
that domain, low for the first half and high for the second half of every
``DIVIDER`` uplink cycles (4 by default, 31.25 MHz), which a USRMCLK cell
puts on the dedicated MCLK pin. To nextpnr it is data, and it takes no
global. CS# and D0 leave from I/O registers on uplink edges, and D1 is taken
by an I/O register on an uplink edge, so the SPI is a timed interface of the
uplink domain with no crossing (*I/O timing*, section Configuration flash).

An uplink domain reset raises CS# and holds SCK low from the next uplink
edge, abandons the command in progress and clears the key. A reset that
comes from a stopped oscillator has no such edge until the uplink clock
returns, so a low CS# stays low until then, about 0.4 us after the
oscillator starts again in simulation. SCK keeps its level meanwhile and,
if high, falls at that first edge, so the flash sees no rising SCK edge
before CS# rises. The flash finishes a program or erase that it has
started, and the next command waits for it. The same reset releases
``reboot_n`` and cancels a pending reboot. A pulse in progress when the
oscillator stops is released in the same way only at that first edge, so
``reboot_n`` stays low until the uplink clock returns. Resets of the other
domains do not reach the controller, and a flash command goes on through
them.

Clock crossings
---------------

Every crossing between different clocks uses a cell from ``rtl/common`` or a
dual-clock EBR with the same pointer or toggle rules. nextpnr does not time
paths between clocks, so the routed delay of each crossing is read from the
report and compared with its bound. The skew between the bits of a Gray
pointer bus, from the launching flip-flops to the first synchronizer stage,
must be below one period of the faster clock. Held data that crosses with a
toggle must reach its capturing register within two periods of the receiving
clock. A single synchronized bit has no bound. A phase-related path must
arrive before the capturing edge less setup. Two clocks are phase-related
when they are outputs of one PLL whose phases differ or can be moved by
dynamic steps, which the crossing check reads from the synthesized netlist.
The check refuses such a pair with a crossing net unless its bound is given.

Each side's reset must also reach the other side's synchronizer no later than
the first pointer change that the reset causes, to avoid the far side seeing
a cleared pointer before it sees the reset. Because the reset is asserted
asynchronously and the pointer clears on the next clock edge, this holds
when the reset net is no slower than the pointer bus of that FIFO.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Carries
     - Cell
     - Synchronizer
     - Bound
   * - sensor word to pixel
     - 8 pixels with line and frame flags and the frame error flag
     - ``async_fifo``, 64 entries with a registered full flag one entry
       early, so 63 are used
     - Gray pointers, two flops each way
     - 6.67 ns skew
   * - sensor word to pixel
     - count of frame ends written into the pixel FIFO, which lets a line
       cut early leave without the preload of 32 entries
     - ``count_crossing``
     - Gray count, two flops
     - 6.67 ns skew
   * - sensor reset to pixel
     - the sensor domain reset level, which marks the open frame cut, and
       which the pixel output of the receiver also watches
     - ``sync_bit`` in the frame writer and in the sensor receiver
     - two flops
     - none, a level held 16 cycles or more
   * - pixel to sensor word
     - pixel FIFO underflow, for event 0x0A
     - ``pulse_crossing``
     - toggle
     - none, a pulse
   * - pixel reset to SRAM
     - the pixel domain reset level, which cuts the open frame
     - ``sync_bit`` in the frame writer
     - two flops
     - none
   * - pixel to SRAM
     - 4 pixels with line and frame flags, the cut mark and the overflow
       mark (writer FIFO)
     - ``async_fifo``
     - Gray pointers, two flops each way
     - 6.67 ns skew
   * - SRAM to packet
     - line-store bank contents and its line descriptor, three banks per
       region
     - dual-clock EBR, ``pulse_crossing`` for each bank filled
     - toggle
     - 22.2 ns for the descriptor
   * - packet to SRAM
     - line-store bank released
     - ``pulse_crossing``
     - toggle
     - none
   * - SRAM to packet, packet to SRAM
     - the fetch running level of each region engine, and the flushed
       level of its packet side
     - ``sync_bit``
     - two flops
     - none
   * - packet reset to SRAM
     - the packet domain reset level, which stops each region engine's
       fetch
     - ``sync_bit`` in each region engine
     - two flops
     - none
   * - packet to link
     - link buffer entries and the committed write pointer
     - dual-clock EBR, pointer held under a request and acknowledge
       handshake
     - ``sync_bit`` on the request
     - 6.67 ns skew
   * - link to packet
     - read pointer and retention pointer of each link buffer
     - held under a request and acknowledge handshake
     - ``sync_bit`` on the request
     - 6.67 ns skew
   * - packet to link
     - write side reset request of each link buffer
     - level
     - ``sync_bit``
     - none
   * - link to packet
     - link side hold and link domain reset of each link buffer
     - level
     - ``sync_bit``
     - none
   * - packet to link, link to packet
     - link in use by the distributor, and its acknowledge, for each link
       buffer
     - level
     - ``sync_bit``
     - none
   * - link to packet
     - link domain reset, for the distributor
     - level
     - ``sync_bit``
     - none
   * - link to packet
     - transmit enable of links 7 to 0 (``LINK_CONTROL``)
     - level, one per link
     - ``sync_bit``
     - none, each link is taken down on its own bit
   * - uplink to windows 1 to 5
     - request, write flag, address, write data
     - ``register_crossing``
     - request toggle
     - 13.3 ns (sensor word, SRAM, link word), 16 ns (pixel), 22.2 ns
       (packet)
   * - windows 1 to 5 to uplink
     - read data and error
     - ``register_crossing``
     - done toggle, ready and reset levels; the done toggle's match with
       the request toggle is registered once more before a new request is
       judged on it
     - 16 ns
   * - uplink to packet
     - acknowledge entries, 64 bits
     - ``async_fifo``, 16 entries with a registered full flag one entry
       early, so 15 are used
     - Gray pointers, two flops each way
     - 8 ns skew
   * - uplink to packet
     - event entries, 112 bits
     - ``async_fifo``, 16 entries with a registered full flag one entry
       early, so 15 are used
     - Gray pointers, two flops each way
     - 8 ns skew
   * - uplink to packet
     - block lock of links 7 to 0, bit 0 cleared while symbol lock is lost
     - level, one per link, sampled three packet cycles after the status
       strobe has crossed
     - ``sync_bit``
     - 25 ns of skew to the strobe (three packet cycles less the uplink
       cycle by which the bits follow it)
   * - uplink to packet
     - link status message received (strobe)
     - ``pulse_crossing``
     - toggle
     - none, a pulse
   * - uplink to packet
     - ``power_up`` (packet epoch and restart flag), time base
       synchronized (packet flag bit 3), link 0 down for uplink symbol
       lock lost
     - level
     - ``sync_bit``
     - none
   * - packet to uplink
     - links in use, 8 bits (``LINK_STATUS`` bits [15:8])
     - level, one per link, status only
     - ``sync_bit``
     - none
   * - sensor word, SRAM, packet to uplink
     - events with their argument (frame dropped, region skipped, sensor
       error, link down, link up)
     - ``async_fifo``, four entries for each kind of event
     - Gray pointers, two flops each way
     - 6.67 ns skew (sensor word, SRAM), 8 ns (packet)
   * - SRAM to uplink
     - frame start report with its frame number, 32 bits
     - ``register_crossing`` with the SRAM side as master, answered once
       the record is written
     - request toggle
     - 16 ns
   * - uplink to SRAM
     - answer to a frame start report, ready and reset levels of the
       uplink side
     - ``register_crossing``
     - done toggle, ready and reset levels
     - none
   * - SRAM reset to uplink
     - the SRAM domain reset level, which drops a frame start report that
       arrives during the reset
     - ``sync_bit`` in the exposure records
     - two flops
     - none
   * - uplink to packet
     - exposure records, 16 entries of eight 32-bit words
     - dual-clock EBR (``record_ring``)
     - none, the reader checks the frame number in words 0 and 7
     - none, the crossing lies inside the EBR and a torn read fails the
       check (*Decimation and exposure trailer*, section Record ring)
   * - every domain to uplink
     - domain reset levels and PLL lock, read in ``DOMAIN_RESET`` and
       ``STATUS``
     - ``sync_bit``
     - two flops
     - none
   * - sensor word to uplink
     - clock monitor bit
     - ``sync_bit``
     - two flops
     - none
   * - uplink to every domain
     - soft resets, clock-missing reset, lock-lost resets
     - ``reset_sync``
     - asynchronous assertion, two-flop release
     - none
   * - pins to uplink and packet
     - ``sfp_tx_fault[7:0]``, ``sfp_los_0``, ``expander_interrupt_n``,
       ``i2c_scl``, ``i2c_sda``, ``sensor_spi_miso``
     - ``sync_bit``
     - two flops
     - none
   * - uplink phases 90 and 180 to phase 0, phase 270 to phase 90
     - input samples, the phase 270 sample retimed into phase 90 before
       phase 0
     - phase-related, no synchronizer
     - none
     - 5.5 ns (90 to 0) and 3.5 ns (180 to 0, 270 to 90), the windows of
       6 and 4 ns less setup
   * - ``uplink_rx_p`` to tracking
     - edge and centre samples
     - two flip-flops beside the pad, on the rising and the falling edge
     - none, the loop puts the rising edge on the data edges and the
       falling edge in the bit centre
     - none
   * - tracking falling edge to rising edge
     - centre sample
     - inside the tracking domain
     - none
     - 3.75 ns less setup, the half cycle that a step leaves
   * - uplink to tracking
     - trigger enable, delay, width, residue and walk interval
     - held data with toggle, copied every 16 uplink cycles
     - ``sync_bit`` on the toggle
     - 16 ns
   * - uplink to tracking
     - uplink symbol lock (detector enable)
     - level
     - ``sync_bit``
     - none
   * - tracking to uplink
     - trigger accepted, trigger ignored, request risen, with the
       not-aligned flag, delay and residue of the trigger
     - ``pulse_crossing`` each, held data
     - toggle
     - 16 ns
   * - tracking to uplink
     - ``TRACKING_STATUS``
     - held data with toggle, copied every 32 tracking cycles
     - ``sync_bit`` on the toggle
     - 16 ns
   * - tracking to uplink
     - tracking domain in reset
     - level
     - ``sync_bit``
     - none
   * - sensor reference to tracking
     - reference toggle, for the position measurement
     - phase-related at lock, the reference edge on a tracking edge
     - ``sync_bit``
     - 8 ns less setup

Windows 0, 6 and 7 are in the uplink domain and have no crossing. Events cross
in small FIFOs rather than as pulses, so two events raised close together
are never merged.

Reset of one side
-----------------

While either side of a crossing is in reset, the crossing is held flushed on
both sides. The sending side sees it full or busy and hands nothing over,
the receiving side sees it empty, and data in flight is discarded. Once both
sides are out of reset, the stream through the crossing restarts at the next
frame start. The table gives what this means for traffic on each side.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Sending side in reset
     - Receiving side in reset
   * - sensor word to pixel
     - The frame in progress is cut. The writer sees the sensor reset
       through its own synchronizer and drops the frame with event 0x03
       (see *Frame buffer and regions*, section Cut frames).
     - Lines arriving from the sensor are discarded until the next frame
       start after the pixel domain is released. A line that the reset cuts
       in the sensor receiver raises event 0x0A with bit 3, at most once for
       each reset.
   * - pixel to SRAM
     - As above, the writer drops the cut frame. An overflow mark still in
       the crossing is lost and not counted.
     - Buffers are emptied and region engines lose their claims. Frame
       numbers carry on from the count kept through the reset. Pixels are
       discarded until the next frame start, with no overflow mark (see
       *Frame buffer and regions*, section Crossing overflow).
   * - SRAM and packet line stores
     - The packet side finishes the packet it has started, whose data is
       already in the EBR, then drops the rest of the region frame.
     - The SRAM side stops filling, releases its buffer claim and claims
       again at its next frame start.
   * - packet and link buffers
     - The link side starts no new packet and finishes the one it is
       sending at the pins from the words already in the buffer, then
       drops every retained and unsent packet and sends idle blocks. Each
       link holds its write side for 2,772 link word cycles (18.5 us, the
       longest packet and one block) after it sees the reset, so that no
       packet of the new epoch leaves before every link has ended its
       packet of the old epoch. The epoch increments.
     - Every link is down. The packet side treats this as no link up (see
       *Link protocol*).
   * - register crossings
     - Occurs only with every other domain. The access in flight gets no
       acknowledge.
     - See *Unit interfaces and data formats*, section Register bus, and
       the Interface chapter.
   * - acknowledge and event FIFOs
     - Occurs only with every other domain. Entries in the FIFO are lost.
     - Entries in the FIFO are lost, and new ones are refused until the
       packet domain is released.
   * - link lock mask and status strobe
     - Occurs only with every other domain (see Resets).
     - A strobe that arrives during the reset is dropped. The distributor
       takes the mask at the first link status message after its release,
       which the grabber sends at least every 10 us.
   * - transmit enable (``LINK_CONTROL``)
     - The setting is kept through the reset, and every link is down
       anyway (cause 6).
     - The level is sampled again after the release.
   * - links in use
     - ``LINK_STATUS`` bits [15:8] read 0.
     - Occurs only with every other domain.
   * - event FIFOs from other domains
     - Events in the FIFO are lost.
     - Occurs only with every other domain.
   * - uplink to tracking settings
     - Occurs only with every other domain. The settings are sent again
       after the reset.
     - The settings are taken again within 1 us of the release.
   * - tracking to uplink trigger reports
     - Reports in flight are lost. A trigger whose report is lost raises
       event 0x08 with flags bit 1 set.
     - Occurs only with every other domain.
   * - ``TRACKING_STATUS``
     - The copy goes on during the reset, with bit 5 set and bits 0 to 2,
       bit 4 and [15:8] cleared until the tracking clock is locked again.
     - Occurs only with every other domain.
   * - frame start reports
     - The SRAM side sends no report. A report that reaches the uplink
       side while it sees the SRAM reset is answered and dropped, and one
       that was taken before is paired and written as usual.
     - Occurs only with every other domain. A report in flight is lost,
       and reports are refused until the uplink side has been out of
       reset for 8 of its cycles, as seen through two SRAM flops.
   * - exposure record ring
     - Occurs only with every other domain. The ring keeps its contents,
       and a record burst in progress stops part written, so that entry
       fails the reader's check until it is written again.
     - A read in progress is abandoned. The ring is unchanged.

The phase-related paths of the four uplink phases lie inside the uplink
domain and reset with it.
``clock_sram_capture`` clocks only the forwarded SRAM clock registers and
carries no data path.
