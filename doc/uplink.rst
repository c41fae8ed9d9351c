Uplink, time base and trigger
=============================

The grabber sends the uplink on the receive fiber of link 0 as an 8b/10b
stream at 125 Mb/s with no clock of its own. The camera samples it at four
phases of its own 125 MHz uplink clock, recovers the bits in the phase-0
domain and decodes symbols with no elastic buffer. Every symbol therefore
reaches the logic a fixed number of cycles after it reached the pin, and its
arrival is known to 2 ns. The register master, the time base and the trigger
all run on uplink phase 0. Symbols, message formats and the symbol lock rules
are given in *Unit interfaces and data formats*, section Uplink protocol.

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
of the trigger symbol at the pin, and an exposure event with the bin of the
request edge at the pin. Any other event is stamped when it reaches the
uplink domain.

Trigger
-------

A trigger symbol (K28.4) may stand between any two symbols, inside a message
too, and the parser removes it without disturbing the message. Each trigger
symbol increments ``TRIGGER_COUNT``. When the trigger is enabled and no
request is pending or high, the trigger is accepted and raises event 0x02.
The exposure request then rises ``TRIGGER_DELAY`` recovered bits after the
trigger, plus a fixed pipeline delay, in the same 2 ns bin in which the
trigger symbol arrived. It stays high for ``EXPOSURE_WIDTH`` bits (a width
of 0 acts as 1) and raises event 0x01 when it rises. An enabled trigger that
comes while a request is pending or high is ignored and raises event 0x08
instead, and a trigger while disabled raises no event. Because the delay
counts recovered bits, it does not drift with the local oscillator. If
symbol lock is lost while a request is pending, the request still fires.

The request edge is placed by four output flip-flops, one on each uplink
phase, locked into one slice and joined in one LUT next to the
``sensor_exposure`` pad. The flip-flop of the trigger's bin makes the edge.

There are no scheduled triggers. A time base that steps 8 ns per bit would
place a trigger at a set time only to 8 ns, so the cameras of a rig are
aligned by the times at which the grabber sends each of them its trigger
symbol.

Events
------

The event collector holds one entry for each source and passes the held
entries to the event FIFO one a cycle, lowest source first.

Every link joins at once after power-up, and the distributor reports each
join. Event 0x05 is sent only when a link joins after its loss was reported
by event 0x04, so the joins at power-up raise none, and neither does the join
after a packet domain reset of a link that was up. The collector keeps the
set of lost links on the packet clock with no reset, so a loss is remembered
through every domain reset until the link joins again.

Latency budget
--------------

The latency from the trigger symbol at the uplink pin to the exposure request
at the sensor pin is ``D0 + 8 ns x TRIGGER_DELAY``, where ``D0`` is the fixed
pipeline delay. Its variation across resets and power cycles must stay below
one period of the 300 MHz sensor clock, 3.33 ns. The terms are:

.. list-table::
   :header-rows: 1

   * - Term
     - Allowance
     - Source
   * - sampling bin
     - 2.00 ns
     - four phases of 125 MHz
   * - input spread, the bin edges' deviation from 2 ns steps
     - 0.35 ns
     - routed report, not yet run
   * - output spread, the four output paths to the pad beyond their phase
       steps
     - 0.35 ns
     - routed report, not yet run
   * - phase error between the four PLL outputs at both flip-flop groups
     - 0.30 ns
     - assumed
   * - uplink edge jitter at the pad
     - 0.30 ns
     - assumed
   * - total
     - 3.30 ns
     -

The four terms after the bin share 1.33 ns. The two spreads are read from
the routed report on every seed and must stay within their allowances.

Sampling at the sensor
----------------------

The pin-to-pin budget alone does not meet the trigger timing requirement.
The sensor samples the request on its own 300 MHz clock, which it makes from
the 25 MHz reference. When that reference is made from uplink phase 0 by an
ODDRX1F, its phase to the grabber's bit grid is arbitrary after each start
and drifts with the frequency offset. The sensor's sampling then adds up to
one more sensor clock, and the latency at the sensor could vary by almost
two sensor clocks (3.30 + 3.33 ns).

The budget is therefore taken to the sensor's sampling edge. The sensor
reference must follow the recovered bit phase by dynamic phase steps of the
PLL output that drives it, and its edges are aligned to symbol boundaries.
A symbol is 80 ns, two reference periods and 24 sensor clocks, so the sensor
then samples the request at a fixed phase to the grabber's bit grid. The
reference needs a PLL output that no sampling phase uses, and a twelfth
global clock.

The phase-step tracking is not built yet. Until it is, the latency at the
sensor sampling edge is an open item, and the requirement is not met. The
residual terms of the tracking (the PLL phase step, the tracking error and
the sensor's own reference-to-sampling variation) must then be added to the
budget above, the last as the sensor's figure.
