Design review
=============

Each row is a fault in the architecture, shown by a failing case, with the
change made for it and the test or run that covers it. Later changes to the
architecture add rows here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 38 20

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 1
     - The duplex cord of link 0 is pulled in mid-frame. The grabber's loss
       report travels on the same cord, TX_FAULT stays low or comes after
       the 40 us retention, and link 0 keeps taking packets that are lost.
     - high
     - Link 0 is also declared down on loss of uplink symbol lock
       (16 symbols, 1.28 us) or on LOS. TX_FAULT is not counted in the
       retention. Link 0 rejoins after symbol lock returns and the grabber
       reports block lock on it.
     - tb_link_cord0_cut, unit-link-loss, Murphi message model of *Link
       protocol*. The full-size case is not written.
   * - 2
     - A link domain reset in mid-frame takes every link down. Replay has no
       link to go to, the framer stalls in mid-frame, and relocked links
       wait for a frame start that never comes.
     - high
     - With no link up, the rest of the frame in flight is discarded, the
       link buffers are flushed, a frame-dropped event follows once a link
       is back, and the first link back joins at once.
     - tb_link_domain_reset, unit-link-loss, Murphi message model (no link
       up)
   * - 3
     - The SRAM domain resets while a line-store bank is read. The toggles
       disagree, the line is sent twice and the next is overwritten. The
       pixel FIFO shows stale words the same way after a sensor reset.
     - high
     - Every crossing is held flushed on both sides while either side is in
       reset and restarts at the next frame start. No port accepts a
       transfer while the logic behind it is in reset.
     - tb_resets (each domain alone, with an access right after each
       reset; it fails after the SRAM reset, see the known issues), the
       reset cases of every unit testbench
   * - 4
     - The trigger budget of 2 ns bin and 1.3 ns output skew leaves 0.03 ns.
       A 0.3 ns longer route to one sampling flip-flop breaks it, and PLL
       phase error, uplink jitter and the sensor's sampling are not counted.
     - high
     - Input spread, output spread, PLL phase error and uplink jitter share
       1.33 ns, each read from the routed report or marked assumed. Both
       flip-flop groups are locked into neighbouring tiles beside their pads
       (a slice's two flip-flops share one clock), and the delay is
       counted in uplink bits. The sensor's sampling is row b.
     - scripts/io_timing.py on every routed seed (input spread), uplink-test
       placement sweep and the trigger spread check of the top-level cases.
       The output join was replaced by the I/O register of row 27, and
       tb_trigger_resets and the restarts cover random uplink phases and
       resets.
   * - 5
     - Scheduled triggers step with the 8 ns bit time. Cameras with
       corrections of 100 and 104 ns expose 4 ns apart.
     - high
     - Scheduled triggers are removed. A rig is aligned by when the grabber
       sends each camera its trigger symbol, and the time base keeps a 2 ns
       sub-bit part for timestamps.
     - uplink-test (arrival timestamps within 2 ns of grabber time plus
       the delay correction)
   * - 6
     - A packet domain reset at sequence 0x4000_0000 restarts the count at
       0, and the grabber discards every new packet as old for about
       68 minutes.
     - medium
     - Covered by the epoch of row a.
     - tb_link_packet_reset, unit-framer and unit-link-loss (the epoch
       replaces the kept count, see row a)
   * - 7
     - Only A[20:13] of SRAM B get the extra register. When the writer hands
       the bank to a reader, the device sees the reader's low address bits
       with the writer's high bits, reads the wrong frame and writes into
       the frame being read.
     - high
     - Every SRAM B output gets the same extra stage, and its read latency
       is one cycle longer than that of SRAM A.
     - tb_sram_b with the pin-level SRAM model, unit-framebuffer (the
       planted fault that stages only bits 20 to 13 gives 18,591 errors)
   * - 8
     - The rates understated the worst region layouts. Two 1,028-pixel and
       six 4-pixel regions give 20,352 packets a frame and 86% of seven
       links, and read rounding reaches 15.6% on one bank.
     - low
     - *Rates and buffers* derives these cases, and every budget still
       closes.
     - the derivation in *Rates and buffers*. The full-size run with these
       layouts and one link down is not written.
   * - 9
     - Carrying the 25 MHz reference to three PLLs takes an eleventh global
       clock.
     - low
     - *Clocks and resets* counts eleven of sixteen, and thirteen with the
       tracking clock and the sensor reference of row 24.
     - make pnr-seeds: the global clock count is checked on every routed
       seed (13 DCCA cells)
   * - a
     - A link domain or packet domain reset flushes packets and leaves a
       gap in the sequence numbers, and the grabber's reordering waits for
       packets that will never come.
     - high
     - Every header carries an 8-bit epoch. It increments on every flush of
       the link buffers and every packet domain reset, the sequence restarts
       at zero, and the first packet of the epoch has the epoch start flag.
       The restart flag at power-up is kept.
     - tb_link_domain_reset, tb_link_packet_reset, tb_link_epoch_skip,
       unit-link-loss
   * - b
     - The sensor samples the exposure request on its own 300 MHz clock,
       whose phase to the grabber's bit grid is arbitrary and drifts, so
       trigger-to-exposure latency varies by almost two sensor clocks.
     - high
     - The budget is taken to the sensor's sampling edge. The sensor
       reference follows the uplink bit edges by dynamic PLL phase steps
       and is aligned to symbol boundaries (rows 24 to 27).
     - make tb-trigger and tb-trigger-restarts (latency at the sensor
       model's sampling edge over nine runs), tracking-test
   * - c
     - A fault on the receive fiber of link 0 alone. Status messages that
       report only changes are lost while the uplink is down, and link 0
       never rejoins.
     - high
     - The grabber sends the lock state of all eight links at least every
       10 us, and after an uplink outage the camera uses only states
       received since symbol lock returned.
     - tb_link_uplink_only, unit-link-loss, Murphi message model
   * - d
     - The sensor stops its forwarded clock and a register access to
       window 1 never completes, which hangs the register bus.
     - high
     - The register crossing ends an access after 256 uplink cycles with
       TIMEOUT. A clock monitor treats a missing sensor clock as a sensor
       domain reset and repeats the ECLKSYNCB and CLKDIVF start sequence
       when the clock returns.
     - tb_sensor_clock_stop
   * - 10
     - Each SRAM data pin had its output register on the SRAM clock and its
       capture register on the capture clock. An ECP5 I/O cell has one
       clock, so the design did not pack.
     - high
     - Every register of a data pin runs on the SRAM clock, and only the
       forwarded device clock uses the phase-shifted clock.
     - make pnr (packing), unit-framebuffer
   * - 11
     - The device model had read data one edge late. Read then write on
       one bank made the controller and the device drive the bus together.
     - high
     - The model is corrected in *I/O timing*. The controller leaves one
       idle cycle at each change of bus direction, and each DQ pin takes
       its drive enable from the tristate register of its own I/O cell, so
       the budget closes on the assumed figures (*I/O timing*, section SRAM
       ports).
     - unit-framebuffer and unit-framebuffer-planted (the old read edge and
       the removed idle cycle are planted faults), the SRAM pin checks of
       the top-level testbench with fault F05
   * - 12
     - A unit reset after the unit had taken a register request left the
       crossing's toggles apart for good, and every later access to that
       window timed out.
     - high
     - The unit side answers a taken request with IN_RESET in reset, and the
       master always takes the unit side's answer or times out.
     - formal register_crossing, cells-test, uplink-test
   * - 13
     - A two-cycle domain reset from a PLL lock glitch was too short for a
       FIFO flush to reach the other side, and a word written before the
       reset was read after it.
     - medium
     - Every domain reset is held at least 16 cycles of its clock.
     - formal async_fifo short resets, cells-test
   * - 14
     - After a loss that the camera causes itself (link reset, disable,
       TX_FAULT), the grabber may still report the link locked for 20 us,
       so a one-message holdoff let a stale report bring it back.
     - medium
     - Lock reports are ignored for the first message and for 22 us after
       the down.
     - unit-link-loss, link-domain reset case
   * - 15
     - nextpnr left uplink phases 1 to 3 on fabric routing, 1.9 to 2.3 ns
       behind phase 0, which spent the whole trigger budget.
     - high
     - Every phase has its own DCCA. The sampling flip-flops are placed in
       neighbouring tiles beside their pad. The exposure request now leaves
       from an I/O register (row 27).
     - scripts/io_timing.py on every routed seed
   * - 16
     - A region engine whose fetch side had stopped ignored a grant
       and held a buffer for good.
     - medium
     - It releases the grant.
     - unit-framebuffer (idle claim assertion)
   * - 17
     - A link that was already down took a link domain reset or TX_FAULT.
       Its holdoff was armed only when a link in use was taken down, so an
       older timer ended before the grabber saw the new loss, and a lock
       report from before it brought the link back alone.
     - medium
     - Every cause restarts the holdoff of its link, whatever the link's
       state.
     - Murphi message model (the unarmed holdoff is a planted fault),
       tb_link_reset_down_link
   * - 18
     - A cut of 2 us that falls 9 and 9 blocks into two lock windows kept
       block lock at the grabber, so the packet destroyed on the fiber was
       never reported or replayed.
     - high
     - The grabber reports a link unlocked after a lost frame (bad FCS, a
       frame broken by a bad header or block) as well as after a loss of
       block lock.
     - tb_link_short_outage
   * - 19
     - A sensor line of the wrong length was padded, and the frame reached
       the grabber as a complete image with wrong pixels.
     - medium
     - The receiver flags the frame, pixel correction carries the flag, and
       the frame store drops the frame with event 0x03.
     - tb_errors, unit-sensor, unit-pixel, unit-framebuffer
   * - 20
     - An SRAM domain reset cleared the region settings, and the stream did
       not resume until the host wrote them again.
     - medium
     - Host-written settings of every window survive domain resets and
       take their reset values only at configuration.
     - tb_resets, unit-framebuffer (planted settings-reset fault),
       unit-link-registers, unit-pixel, unit-sensor, unit-framer, uplink-test
   * - 21
     - With the bit edge in the picked sample's own bin, the uplink
       recovery counted no vote and kept sampling on the edge, and at 0 ppm
       it never moved off. The second bit of a two-bit cycle was also
       stamped 2 ns early.
     - high
     - An edge in that bin counts as a late vote, and the second bit is
       stamped one bin later.
     - uplink-test (two transmitter runs that fail on the old recovery)
   * - 22
     - The event collector decided each write on the full flag of the cycle
       before. When it wrote on two cycles in a row and the first write
       filled the 16-entry crossing, the second event was lost and not
       counted in ``EVENTS_DISCARDED``.
     - medium
     - A write that meets a full crossing is repeated from a held copy
       until it is taken.
     - unit-queue-rate, unit-queue-rate-planted
   * - 23
     - An uplink domain reset cleared ``I2C_DATA``, which is a setting and
       must survive the reset.
     - low
     - The reset keeps ``I2C_DATA`` like every other setting.
     - management-test, unit-management-planted
   * - 24
     - The fiber of link 0 is out for 0.7 ms at 64 frames/s. At 200 ppm the
       grabber's bit grid moves 140 ns against the free-running tracking
       clock, and after relock the symbol boundary lies 2 or 3 bits from
       the reference edges. Realigning the reference at once jumps it 16 ns
       in mid-frame and the sensor loses its clock. Leaving it moves the
       sampling grid against the trigger. A late grabber and a tracking
       domain reset do the same.
     - high
     - The reference is its own pixel PLL output and takes every phase step
       of the tracking clock from the first lock after the pull-in. It is
       walked onto the new symbol grid one 0.25 ns step per walk interval,
       triggers before the walk ends are flagged not aligned, and only a
       loss of pixel PLL lock resets it.
     - tb_trigger_outage, tb_trigger_late_grabber, tb_trigger_resets,
       tracking-test (0.7 ms outage at 200 ppm)
   * - 25
     - With one block RAM per half and the halves read group by group
       through one multiplexer, an engine gives the packet side 32 bits a
       cycle, and the worst link layout needs more packet cycles than there
       are.
     - medium
     - The packet side reads the same entry of both halves in one cycle
       into a ten-word register and takes 64 bits a cycle from it, with no
       extra block RAM.
     - unit-engine-packet (with five planted faults), tb_full_link_worst
   * - 26
     - A request leaves only on 8 ns tracking edges and the sensor samples
       every 3.33 ns, so for some delay settings the request lies within
       0.33 ns of a sampling edge and the sampled edge changes from trigger
       to trigger.
     - medium
     - The delay counts whole reference periods, plus a fixed residue of 0
       to 4 bits derived from the budget, which a register can override.
     - tb_trigger_residues (residue 0 lies within 0.08 ns of a sampling
       edge, the derived residue keeps 1.33 ns)
   * - 27
     - The phase detector aligns the tracking clock to the bit edges as they
       reach its flip-flops after a fabric route, whose drift moves the
       request one for one.
     - low
     - nextpnr-ecp5 refuses an IDDRX1F on a pad that also feeds fabric
       flip-flops, so the two detector flip-flops are placed beside the pad
       and their route, at most 0.67 ns, is a term of the budget. The
       request leaves from an ODDRX1F on the tracking clock.
     - flow/place_io.py self-test, scripts/io_timing.py on every routed
       seed
   * - 28
     - Sixteen nets that cross between clocks left LUTs: the OR of a hold
       register and the PLL locks into each reset synchronizer, the OR at
       each synchronizer's output, the status multiplexer of the register
       crossings and two uplink flags. A LUT output can glitch into the
       other domain.
     - medium
     - A lost lock sets the hold register asynchronously, each synchronizer
       output is one flip-flop, the unit status is sampled ahead of the
       multiplexer and both flags leave registers.
     - the crossing check of make pnr-seeds, which refuses a crossing net
       driven by a LUT (flow self-test on a real net)
   * - 29
     - During the walk the reference did not take the tracking clock's
       steps, so it drifted against the grabber's grid at the oscillator
       offset, and a drift of one step per walk interval the other way
       would have held the walk still.
     - medium
     - Steps are copied to the reference from the first lock of the
       tracking clock.
     - tb_trigger_outage, tb_trigger_late_grabber (both failed before)
   * - 30
     - The camera has run 20 s unsynchronized when the first time message
       sets its time base to the time of day plus the delay correction,
       about 1.7 x 10^18 ns. A request that rose 0.5 ms before then looks
       1.7 x 10^18 ns old at its frame start, its entry is discarded as
       stale and the trailer reports no exposure. A new delay correction
       or the time set after an uplink outage breaks any narrower window,
       and a step backwards leaves an entry that is neither paired nor
       discarded.
     - medium
     - Requests and frame starts are stamped from a free-running count of
       uplink cycles that no time message changes, and the pairing window
       is applied to that count. The corrected time is only reported.
     - tb_trailer_time (time sets forwards by 1.7 x 10^18 ns and backwards
       by one second, corrections of 9 us and -3 us, each between a request
       and its frame start), tb_trailer_pairing, the pairing tests of make
       ref-test. Both cases fail on the release 1.0 RTL, which has no
       trailer.
   * - 31
     - The sensor sends 2-line frames in its 7.63 us line slots. The worst
       layout with one link down then takes 87% of seven links, and eight
       trailers of 127 payload bytes add 12.1 M blocks/s, 106% in all, so
       regions skip frames with one link down.
     - low
     - A trailer follows a region frame only when it sent at least 7 lines,
       derived in *Decimation and exposure trailer*, section Trailer load,
       which keeps the worst layout with one link down at 89.7% of seven
       links. A shorter region frame ends as in release 1.0.
     - tb_trailer_short_frames (7-line and 6-line frames back to back with
       the heaviest layout and link 3 down, the rate of each run and no
       region frame skipped), tb_full_trailer_link_worst. The short case
       fails on the release 1.0 RTL, which has no trailer.
   * - 32
     - The host reads the flash status in a loop through each of about 30
       erases of 0.15 to 2 s. The uplink carries about 1.5 M reads a
       second, each answered by an acknowledge of 11 blocks that goes ahead
       of the stream, and the heaviest layout with one link down then needs
       112% of seven links, so regions skip frames.
     - medium
     - Every flash command raises event 0x0C when it ends, so the host does
       not poll. *Rates and buffers*, section Control traffic, derives
       14,798 acknowledges and events a second as the most that the
       heaviest layout with one link down carries within 90% of seven
       links, and gives the row of an update. The host module keeps to
       14,700 a second and counts each command twice.
     - tb_flash_update (a few pages and one erase at shortened busy times
       while streaming at the heaviest layout with one link down, no frame
       skipped), the rate check of make host-test
   * - 33
     - The host writes the image sector by sector from address 0, and power
       fails after sector 12. The new preamble and frames sit in front of
       the old frames, every frame carries its own check and two releases
       share the frame layout, so the device can load a mix of two designs
       and never falls back to the golden image.
     - high
     - The host erases the sector of the preamble first, programs the first
       page last after the CRC of the rest has matched, checks the CRC of
       the whole image and only then reboots (*Field update*, section
       Order).
     - the power-loss test of make host-test, which cuts power at every
       step of the sequence and requires a whole image or no preamble at
       address 0, and fails on a planted sequence that programs the first
       page early; tb_flash_uplink_loss (resume after an uplink loss)
   * - 34
     - A camera is rolled back to release 1.1. The image is written,
       checked and configures, so the golden image never loads, and 1.1
       has no flash window, so the camera can then be changed only over
       JTAG. An image of another product that drives the reboot pin low
       after start-up restarts configuration without end, and a reboot
       drive on DOUT/CSON is pulsed by configuration itself.
     - high
     - USERCODE carries the product code and release, and the host module
       refuses, before any erase, another IDCODE, another product, a
       release older than 1.2, the master SPI port set to persist and an
       image larger than the space below the golden image. Window 7 stays
       as it is from release 1.2 on. The reboot drive is open drain on
       SN/CSN, which configuration never drives, with a board pull-up on
       PROGRAMN, and ``led[1]`` takes DOUT/CSON.
     - the refusal tests of make host-test (each wrong image refused before
       any flash access), make check-pins and its self-test, which refuses
       ``reboot_n`` on DOUT/CSON, tb_flash_reboot (no pulse in any reset,
       at power-up or after a refused write)
   * - 35
     - The trigger budget leaves out loop dither because the reference
       takes every tracking step together with it. A slew limiter that lets
       a copy wait, after a relock with walk steps filling its window,
       moves a request edge 0.25 ns per waiting step against the sampling
       grid, and two waiting steps exceed the 0.28 ns left in the residue
       table.
     - medium
     - The limiter gates the tracking steps themselves. A tracking step
       starts only when the window has room for its copy, the pair goes out
       together inside the existing guard, and walk steps use only the
       spare (*Uplink, time base and trigger*).
     - the window bound proved by k-induction on the step unit, with a
       cover and two mutants that must fail (``tracking_slew`` in make
       formal), the slew check at the PLL port of make tracking-test with a
       raised limit that must fail, and the outage and restart cases over 18
       start seeds of the PLL models with the latency checked at the
       sampling edge (make tb-trigger-phases)
   * - 36
     - A whole update takes about 40 s of simulated time at the host's
       access rate, and the full-device simulation runs about 23 s for
       each simulated millisecond, so one run would take about eleven days,
       and a check that cannot run fails.
     - medium
     - The whole image runs on a smaller testbench of the uplink side, the
       flash controller and a flash model, with acknowledges held to the
       rate of the heaviest layout with one link down. The whole camera
       runs a few pages and one erase at shortened busy times while it
       streams. *Field update*, section Update time, derives the total
       from the per-page and per-sector times, 40.3 s at typical and
       95.8 s at maximum flash times.
     - make update-time (the whole release bitstream at typical and maximum
       flash times, against 60 s at typical times), tb_flash_update
