Uplink, time base and trigger
=============================

The grabber sends the uplink on the receive fiber of link 0 as an 8b/10b
stream at 125 Mb/s with no clock of its own. The camera receives it twice.
Four phases of its own 125 MHz uplink clock sample the pad for data
recovery, and the register master, the time base and the event collector
run on uplink phase 0 with no elastic buffer, so every symbol reaches them
a fixed number of cycles after the pin and its arrival is known to 2 ns.
A tracking clock from the pixel PLL follows the grabber's bit edges by PLL
phase steps. The trigger is decoded and the exposure request is made in
that clock's domain, and the sensor's 25 MHz reference comes from the same
PLL and is kept on the grabber's symbol grid. Symbols, message formats and
the symbol lock rules are given in *Unit interfaces and data formats*,
section Uplink protocol.

Sampling and data recovery
--------------------------

Four flip-flops, one on each of the phases 0, 90, 180 and 270 degrees, sample
the pad. They are locked into one slice next to the pad, so their data paths
are nearly equal. Each uplink cycle yields four samples in 2 ns bins, which
are retimed into phase 0 (see *Clocks and resets*, section Clock crossings).

The data recovery unit finds the transitions between neighbouring samples
and takes each bit from the bin farthest from them. Transitions found in
the bin of the chosen sample itself move the choice later, like those one
bin before it, so the unit never rests on the edge. When the chosen bin
wraps past phase 0 a cycle yields no bit or two bits, so a cycle gives 0, 1
or 2 bits. A frequency offset of 200 ppm between grabber and camera moves
the bit edge by one bin every 1,250 bits (10 us). Every recovered bit
carries the bin it was taken in. The second bit of a two-bit cycle is taken
in phase 3 but lies 8 ns after the first in grabber time, so its timestamps
count it one bin later (8 ns).

Symbol lock is kept as the Uplink protocol section states. Its loss and
return are reported by events 0x06 and 0x07.

Tracking clock
--------------

The tracking clock ``clock_tracking`` is CLKOS of the lower-right PLL, 125
MHz from the 500 MHz VCO. Its phase is moved by the PLL's dynamic phase
steps, one eighth of a VCO period (0.25 ns) each, so 32 steps make one
uplink bit. Its rising edge is kept on the uplink bit edges, so one
tracking cycle is one grabber bit for as long as the loop follows.

Two flip-flops placed beside the ``uplink_rx_p`` pad sample it, one on the
rising edge of the tracking clock (the edge sample) and one on the falling
edge (the centre sample). The IDDRX1F of the pad's own I/O cell cannot be
used, because nextpnr-ecp5 refuses an IDDRX1F whose input also feeds the
four sampling flip-flops of data recovery ("D input must be connected only
to a top level input"). The route from the pad to the two flip-flops is
therefore a term of the latency budget.

The phase detector compares the centre samples of two neighbouring bits.
When they differ, the edge sample between them votes early if it equals
the earlier bit (the tracking edge came before the bit edge) and late if it
equals the later bit. Early votes add one to a score and late votes
subtract one. At +8 the tracking clock is stepped later, at -8 earlier, and
the score then returns to 0 and ignores votes until the step has been taken
and 8 more cycles have passed. With the transition density of 8b/10b the
loop can take a step about every 40 bits, and 200 ppm needs one every 156
bits (1.25 us). The detector runs only while the uplink domain has symbol
lock.

The tracking domain aligns the centre samples to symbols by K28.5 commas on
its own. Its symbol lock is gained after three commas at one alignment with
no comma at another alignment between them, and it is lost when 16 symbol
times pass without a comma at that alignment or a comma is found at another
one. The tracking clock is called locked when this symbol lock is held and
the detector has seen at least one early and one late vote in each of the
last two complete windows of 256 cycles. Once locked, it stays locked while
every window has votes of both signs. In the pull-in after the detector
starts, every vote has the same sign, so the loop is not locked until its
edge has reached the bit edges.

The first window starts when the detector is enabled. If the tracking edge
then lies near the middle of a bit, the centre samples fall on the bit
edges and the first votes have either sign, although the pull-in still has
up to 16 steps to go. A lock taken from that window alone would let the
reference copy the rest of the pull-in (see Sensor reference). Inside the
pull-in the votes have one sign, so the second window has both only when it
holds the end of the pull-in, and lock comes after its last step. The edge
would have to stay near mid-bit for a whole window to defeat this.

Sensor reference
----------------

``sensor_reference_clock`` is driven by an ODDRX1F (D0 = 1, D1 = 0, no
reset) clocked by ``clock_reference``, which is CLKOS2 of the same PLL at
25 MHz (divide by 20). Its rising edges coincide with every fifth rising
edge of the tracking clock when the PLL locks. Nothing in the fabric
divides it, so no domain reset can stop it or move it. Only a loss of
pixel PLL lock does.

The step controller issues every phase step of the PLL and is reset only
by a loss of pixel PLL lock. It counts the tracking clock in a free mod-5
grid and keeps the position of the reference's rising edge on that grid,
in steps from 0 to 159 (one reference period). After the PLL locks it
finds the position from a flip-flop that toggles on every reference rising
edge, whose change is seen at the same grid value four times in a row. A
step of the tracking clock alone moves the position by one step, and so
does a step of the reference alone. A step of both leaves it.

The reference is aligned when its rising edges fall on symbol boundaries,
that is on the tracking edge at which the first bit of a symbol starts. A
symbol is 80 ns, two reference periods and 24 sensor clocks, so the
reference edges alternate between the first and the sixth bit edge of every
symbol. The tracking domain reports the grid value of the symbol boundary
while its symbol lock is held, and the target position is 32 steps times
that value.

Once the tracking clock has locked, every step of the tracking clock is
followed at once by the same step of the reference, so the two keep their
relation. This goes on through the walk and through a tracking domain
reset, and ends only when the tracking domain loses its symbol lock while
out of reset, which an uplink outage causes. The pull-in steps after the
uplink starts or returns come before the lock and are not copied, because
they come at up to one every 40 bits. Their sum appears as a distance
between the reference position and its target, and the walk removes it.
The walk must follow the tracking steps too. Otherwise a drift of the
grabber's bit grid of one step per walk interval in the other direction
(25 ppm at the default interval) would hold the distance still.

A reference that is not on its target is walked there in single steps of
0.25 ns, one every ``TRACKING_CONTROL`` walk interval (1,250 tracking
cycles, 10 us, after configuration), by the shorter way round the 160
steps, while the tracking clock is locked. It is never moved by more than
one step at a time. The longest walk is 80 steps, 0.8 ms at the default
interval. The walk adds at most 25 ppm to the reference frequency, on top
of the 200 ppm that the tracking already gives it. The sensor's PLL is
assumed to follow a reference that changes phase by 0.25 ns steps at up to
250 ppm on average over its measuring time of 20 us without losing lock or
slipping a cycle (sensor figure, assumed). The walk interval register exists
for sensors that need a slower walk, and testbenches can shorten it.

Slew limit
~~~~~~~~~~

Every step of the reference, copy or walk, passes one slew limiter, which
bounds the reference by construction. Within any 2,500 consecutive tracking
cycles (20 us, the sensor PLL's measuring time) the positions that the
reference takes differ by at most 20 steps (5 ns, 250 ppm of 20 us). The
limit counts only steps of the reference. The camera's own clock offset is
outside it.

The limiter keeps, for the later and the earlier side of the present
position, each position held in the last 2,500 cycles and the cycle at which
the reference last left it. The last leave of a position is never later than
that of any position between it and the present one, so each side is a
stack whose oldest entry expires first. The positions in the window span the
two stack depths. A step is allowed when the span after it is at most 20.
A step towards a side whose nearest position is still in the window leaves
the span as it is.

A tracking step that is copied starts only when the limiter has room for
its copy, and the two go out together as before, never while the trigger's
step hold is asserted. A request with no room is refused: the step
controller answers it without a step, and the detector settles and votes
again from zero. A request held until the window frees could keep its
direction for up to 20 us, while the drift turns the loop's need the other
way. At 200 ppm the loop needs 16 of the 20 steps in each window, plus up
to two more of dither, and a step towards positions still in the window is
never refused. A walk step is taken only from the spare: at most one in
1,250 tracking cycles (two in a window, the share that 250 ppm leaves
beside 200 ppm of tracking and two steps of dither), only when the span
after it is at most 19 steps, and never while a tracking request is
pending. A shorter walk interval therefore gives no faster walk. The
spacing matters as much as the span. A walk that filled the window in a
burst at a short interval left the tracking no room until the burst's
first positions expired, up to 20 us later, and the tracking edge then
fell more than 0.5 ns behind the bit edge.

A step is counted in the limiter when its ``PHASESTEP`` pulse ends, which
is the same cycle of the operation for copies and walk steps, so the counts
keep the spacing of the steps at the PLL. The room for a step can only grow
between its start and its count, because entries only expire in that time.
The limiter is reset with the step controller, at a loss of pixel PLL lock,
when the reference stops.

The reference is reported aligned (``TRACKING_STATUS`` bit 1) when the
position has been measured, the tracking clock is locked and the position
equals the target. A trigger accepted while the reference is not aligned
is flagged as not aligned in its events.

The step controller holds ``PHASESEL`` and ``PHASEDIR`` for 2 tracking
cycles, then drives ``PHASESTEP`` low for 2 cycles and high again, and
keeps both selects for 4 more cycles, so one step takes 8 cycles and a
copied step 16. ``PHASELOADREG`` is held high. ``PHASESEL`` is 0 for the
tracking clock (CLKOS) and 1 for the reference (CLKOS2). ``PHASEDIR`` is 0
to move the selected output later and 1 to move it earlier. CLKOP, the
pixel clock and the PLL's feedback, is never stepped.

Trigger
-------

A trigger symbol (K28.4) may stand between any two symbols, inside a message
too. The parser in the uplink domain removes it without disturbing the
message, counts it in ``TRIGGER_COUNT`` and records its arrival time with
its 2 ns bin. The tracking domain finds the same symbol in its centre
samples at a symbol boundary and decides the request.

When the trigger is enabled and no request is pending or high in the
tracking domain, the trigger is accepted and raises event 0x02. The request
then rises at the ``sensor_exposure`` pin exactly

    N = 20 + 5 x ``TRIGGER_DELAY`` + R

tracking cycles after the tracking edge at which the trigger symbol's first
bit starts. ``TRIGGER_DELAY`` counts reference periods (40 ns, five bits),
20 bits is the fixed pipeline of the tracking domain (a multiple of five,
so the pipeline keeps the request's place on the reference grid), and R is
the residue of 0 to 4 bits. The request leaves from the output register of
its own I/O cell (an ODDRX1F with both data inputs equal) on the tracking
clock. It stays high for ``EXPOSURE_WIDTH`` tracking cycles (a width of 0
acts as 1) and raises event 0x01 when it rises. An enabled trigger that
comes while a request is pending or high is ignored and raises event 0x08
instead, and a trigger while disabled raises no event.

The residue is 1 after configuration and can be overridden in
``TRACKING_CONTROL`` (see Latency budget for the derivation). It is taken
with ``TRIGGER_DELAY`` when the trigger is accepted.

Every trigger symbol that the uplink domain receives while the trigger is
enabled gives exactly one event 0x02 or 0x08. A trigger that the tracking
domain does not decode (it has no symbol lock) makes no request and raises
event 0x08 with the not-aligned flag, 512 ns after its arrival. A trigger
that the tracking domain decodes but the uplink domain did not receive
(it has no symbol lock) raises its events with the not-aligned flag and a
timestamp taken from the uplink time base on the report's arrival, less
160 ns.

Events 0x01, 0x02 and 0x08 carry as their argument ``TRIGGER_COUNT``
including their own trigger, so the first trigger symbol after configuration
or an uplink domain reset carries 1. A trigger that only the tracking domain
decoded carries the count as it stands at its report. Bit 1 of the event
flags byte is the not-aligned flag. The flag is set when, at the cycle the
tracking domain decides the trigger, the tracking clock is not locked or the
reference is not aligned, and in the cases above. Event 0x01 takes the flag
of its trigger. Its timestamp is that of its trigger plus 8 ns x N, the
nominal time of the request edge at the pin with the pad delays left out.

Because the delay counts tracking cycles, which follow the grabber's bits,
it does not drift with the local oscillator. There are no scheduled
triggers. A time base that steps 8 ns per bit would place a trigger at a
set time only to 8 ns, so the cameras of a rig are aligned by the times at
which the grabber sends each of them its trigger symbol.

Register bus
------------

Register write and read messages are served one at a time, in the order they
arrive, and up to four wait in a queue behind the one being served. The
register master sends the access through the register crossing of its window
and queues a control acknowledge when the window answers. Every access that
reaches the master returns exactly one acknowledge, with the
status codes given in *Unit interfaces and data formats*, section Register
bus. A window that is running answers within 0.3 us, and the crossing gives
up after 256 uplink cycles (2.05 us). The acknowledge is queued as soon as
the access ends, unless the acknowledge FIFO is full. A message that is discarded, by the parser or because the queue is
full, never reaches the master, gets no acknowledge and is counted in
``UPLINK_ERRORS``.

Link status messages update the block lock mask that the distributor uses.
While symbol lock is lost, link 0 is shown down. After symbol lock returns,
link 0 stays down until a link status message received since then reports
it locked, and links 1 to 7 keep their last state until the first such
message replaces it. Because the grabber repeats the full mask at least
every 10 us, a change lost during an outage is recovered by the next
message.

Time base
---------

The time base counts nanoseconds in 64 bits with a resolution of 2 ns. While
the uplink has symbol lock it advances 8 ns for every recovered bit, so it
follows the grabber clock, and the bin of each bit gives the part below 8 ns.
A time message stores its value, and the next time marker (K28.3) sets the
time base at the marker's first bit to that value plus
``DELAY_CORRECTION``. The sub-bit part comes from the bin in which that bit
edge was sampled. The set raises event 0x09 and marks the time base
synchronized.

A marker with no time message since the previous marker leaves the time
base alone, and of two time messages before one marker the later is used.
When symbol lock is lost, a time message waiting for its marker is dropped
and the time base runs on at 8 ns per phase-0 cycle of the local clock, with
the synchronized flag cleared. The flag returns only at the next time set.

Event timestamps come from this time base, with the 2 ns resolution and the
delay correction included. The grabber computes each camera's correction and
writes it, and the camera applies it where the time is set, which is how a
global timestamp is distributed with per-board corrections in
*Deterministic Timing and High-Throughput Data Acquisition with TD-Link in
Large-Scale Detector Systems*, section "Integrated Data Transport and
Deterministic Command Execution". A trigger event is stamped with the bin
of the trigger symbol at the pin, and an exposure event with that stamp
plus the request's fixed latency (see Trigger). Any other event is stamped
when it reaches the uplink domain.

Events
------

The event collector holds one entry for each source and passes the held
entries to the event FIFO one a cycle, lowest source first. Bit 0 of the
flags byte of every event is the time base synchronized flag, and bit 1 is
the not-aligned flag of events 0x01, 0x02 and 0x08 (see Trigger), which is
0 in every other event.

Every link joins at once after power-up, and the distributor reports each
join. Event 0x05 is sent only when a link joins after its loss was reported
by event 0x04, so the joins at power-up raise none, and neither does the join
after a packet domain reset of a link that was up. The collector keeps the
set of lost links on the packet clock with no reset, so a loss is remembered
through every domain reset until the link joins again.

Start-up, loss and resets
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Tracking clock
     - Reference
     - Pending or high request
   * - pixel PLL locks (configuration, or lock regained)
     - Runs at the PLL's phase, not stepped until the reference position
       is measured and the uplink domain has symbol lock
     - Starts with the PLL, rising edges on the tracking grid. Its
       position is measured within 1 us.
     - none, the tracking domain is in reset until the PLL is locked
   * - uplink first reaches symbol lock, or the grabber starts after the
       camera
     - Pulled in to the bit edges (at most 16 steps, under 10 us), then
       locked once its own symbol lock is held
     - Not stepped during the pull-in. Walked onto the symbol grid after
       the tracking clock locks, at most 80 steps.
     - Triggers before the walk ends are accepted and flagged not aligned
   * - uplink lost (symbol lock lost in the uplink domain)
     - Runs free, not stepped. Locked is cleared when its own symbol lock
       is lost (16 symbol times).
     - Runs free with the tracking clock, keeping its relation
     - A pending request still rises after its count of tracking cycles,
       and a high request ends after its width. Their events keep the
       trigger's flag.
   * - uplink returns
     - As at the first symbol lock. The pull-in may move a pending
       request by up to 4 ns.
     - Walked onto the new grid after the tracking clock locks (140 ns of
       grid drift in 0.7 ms at 200 ppm needs at most 80 steps)
     - As above. Triggers before the walk ends are flagged.
   * - tracking domain reset (``DOMAIN_RESET`` bit 6)
     - Keeps its phase. The detector and symbol lock restart after the
       reset.
     - Unaffected, keeps running and stays on the grid. Aligned returns
       with the tracking lock, and no walk is needed.
     - A pending request is dropped with no event 0x01. A high request
       ends, the pin is low within 2 tracking cycles of the reset.
   * - uplink domain reset (``power_up``, uplink PLL lock lost)
     - Resets the tracking domain too, as above
     - Unaffected
     - As for a tracking domain reset. The events of the dropped request
       are lost with the uplink domain.
   * - pixel PLL lock lost
     - Stops with the PLL, and the tracking domain and the step
       controller are reset
     - Stops with the PLL, the sensor loses its clock
     - Dropped, the pin is low
   * - pixel domain reset (``DOMAIN_RESET`` bit 1)
     - Unaffected
     - Unaffected
     - Unaffected

Latency budget
--------------

The requirement is that the latency from the trigger at the uplink pin to
the sensor's sampling edge varies by less than one sensor clock (3.33 ns)
across resets and power cycles. The sensor samples the request on its
300 MHz clock, twelve times the reference. Its sampling edges are assumed
to fall on the reference rising edge at its pin and every 3.33 ns after it
(sensor figure, assumed), so the reference edge and the sampling edges
keep a fixed phase to the grabber's symbol grid once the reference is
aligned.

Residue
~~~~~~~

The request rises on a tracking edge, 8 ns apart, and the pipeline and the
delay are whole reference periods, so it rises R x 8 ns after a reference
rising edge. Against the 3.33 ns sampling grid the five residues fall on a
0.67 ns grid:

.. list-table::
   :header-rows: 1

   * - R
     - After the reference edge
     - After the sampling edge before it
     - Before the sampling edge that takes it
   * - 0
     - 0 ns
     - 0.00 ns
     - 3.33 ns (on an edge)
   * - 1
     - 8 ns
     - 1.33 ns
     - 2.00 ns
   * - 2
     - 16 ns
     - 2.67 ns
     - 0.67 ns
   * - 3
     - 24 ns
     - 0.67 ns
     - 2.67 ns
   * - 4
     - 32 ns
     - 2.00 ns
     - 1.33 ns

R = 1 and R = 4 lie nearest the middle of a sensor period, 0.33 ns from it
and 1.33 ns from the nearer edge. R = 1 is the default, because its larger
margin (2.00 ns) is on the setup side of the edge that takes the request.
A board on which the request and reference paths differ, or a sensor whose
sampling edges are offset from its reference, can set another residue in
``TRACKING_CONTROL``.

The sampling edge that takes the request stays the same as long as the
request moves against the sampling grid by less than the 1.33 ns margin.
Loop dither does not count here, because the reference takes every step of
the tracking clock. The step controller starts no step while a request
edge is due within 24 tracking cycles, so a request edge never falls
between a tracking step and its copy on the reference.

.. list-table:: Request against the sampling grid
   :header-rows: 1

   * - Term
     - Deviation
     - Source
   * - request and reference outputs (two ODDRX1F in bank 4 on globals
       of one PLL, matched board traces)
     - +/-0.15 ns
     - assumed
   * - phase error between CLKOS and CLKOS2 of the pixel PLL
     - +/-0.10 ns
     - assumed
   * - sensor's reference-to-sampling variation
     - +/-0.50 ns
     - sensor figure, assumed
   * - sensor setup or hold time
     - 0.30 ns
     - sensor figure, assumed
   * - total, against 1.33 ns
     - 1.05 ns
     -

Variation at the sampling edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the sampled edge fixed, the latency at the sampling edge is

    8 ns x (20 + 5 x ``TRIGGER_DELAY`` + R) + t_in + t_out + 2.00 ns

for R = 1, where t_in is the path from the uplink pin to the edge sample
flip-flop, to which the loop aligns the tracking clock, and t_out the path
from the tracking clock to the reference pin and through the sensor to its
sampling edge. Its variation is the sum of these terms, peak to peak:

.. list-table:: Trigger to sampling edge, variation (ns)
   :header-rows: 1

   * - Term
     - Peak to peak
     - Source
   * - loop dither and step, the tracking edge within +/-0.50 ns of the
       mean bit edge
     - 1.00
     - ``make tracking-test`` asserts it at up to 200 ppm with 0.3 ns of
       jitter
   * - uplink edge jitter at the pad, counted in full although the loop
       averages it
     - 0.30
     - assumed
   * - input path, pad buffer and the route to the edge sample flip-flop,
       over temperature and voltage
     - 0.30
     - assumed, 0.20 for the buffer and 15% of the routed delay (read
       from the routed design, see *I/O timing*)
   * - reference output path over temperature and voltage
     - 0.20
     - assumed
   * - phase error between CLKOS and CLKOS2 across power cycles
     - 0.20
     - assumed
   * - sensor's reference-to-sampling variation
     - 1.00
     - sensor figure, assumed
   * - which sampling edge takes the request
     - 0.00
     - fixed by the residue margin above
   * - total, against 3.33 ns
     - 3.00
     -

The budget closes with 0.33 ns to spare on these assumed figures. It holds
only while the reference is aligned, and triggers accepted before then are
flagged. At the pins alone (trigger at ``uplink_rx_p`` to the request at
``sensor_exposure``) the variation is the first three terms and the
request output path, 1.75 ns. In simulation the pad and output delays are
zero, so the request rises 8 ns x N after the trigger symbol's first bit
edge at the pin, within the loop's +/-0.50 ns, and the sensor model's
sampling edge follows 2.00 ns later for R = 1.
