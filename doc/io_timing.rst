I/O timing
==========

The controller has six groups of external interfaces. The two SRAM ports
run at 150 MHz with a forwarded clock, the sensor lanes and the link lanes
carry 600 Mb/s on LVDS, the uplink is sampled at 125 Mb/s on four clock
phases and places the exposure request, the configuration flash runs SPI at
31.25 MHz from the uplink clock, and the management ports are slow.
Each group has a timing budget in this chapter. A figure is either read from
a routed design, with the run named, or marked as assumed, with its basis.
The trigger timing requirement is the limit that matters most.

Routed delays
-------------

nextpnr times fabric routing, slice cells and the routes from the PLL outputs
to the clock buffers. It gives the I/O buffers no delay, gives the IOLOGIC
cells fixed placeholder figures (0.5 ns from clock to the fabric outputs,
0.1 ns setup, no hold) with no path to the pad, and treats the global clock
network as having no delay. Delays at the pads are therefore assumed
throughout. What the routed design does give is the difference between
paths that share a pad, a PLL and the same kind of cell, which is what the
uplink and exposure budgets need.

These differences are read from the SDF file that nextpnr writes with
``--sdf``. The ``--report`` file is not enough, because its arrival times
carry the launching clock route but not the capturing one.
``scripts/io_timing.py`` reads the SDF file and prints the terms below. It
stops with exit code 2 on a missing section, net, flip-flop, clock path or
SRAM port and on any line that it cannot parse, and with exit code 1 when a
spread or a route exceeds its allowance or when a DQ pin of either SRAM port
does not have its tristate register in its I/O cell. ``make pnr`` and ``make pnr-seeds`` run it on the
SDF file of every routed seed (``build/pnr/<seed>/camera_top.sdf``), and CI
runs its self-test. ``scripts/io_timing.py --self-test`` runs it on a
small routed sample and on sixteen broken copies of it, one with a DQ drive
enable left in the fabric, and fails unless the
sample is read to the expected figures and every broken copy is refused
with its own message.

.. list-table::
   :header-rows: 1

   * - Term
     - Computed as
   * - uplink bin edge of phase k
     - clock route from the PLL output to the sampling flip-flop of phase k,
       less the route from ``uplink_rx_p`` to its data input
   * - input spread
     - largest less smallest bin edge, at the slower of the two corners
   * - tracking sample routes
     - route from ``uplink_rx_p`` to the data input of the edge and the
       centre sample flip-flops of the tracking detector, each at most
       0.67 ns, with the edge sample on the rising and the centre sample on
       the falling edge of one PLL output
   * - SRAM registers
     - clock route to the output registers and to the forwarded clock
       register of each port, the slowest route into an output register
       (bank 4 bits of SRAM B listed apart), out of a capture register and
       into each DQ tristate register, and the number of DQ pins whose
       tristate register is in the I/O cell, which must be all 32 of each
       port

The figures below were measured before the SRAM data pins moved to one clock
per I/O cell, when the full design did not yet pack. They come from an
I/O probe. It contains the production ``clock_reset``, ``uplink_sampler``,
``exposure_output``, ``reference_clock`` and ``sensor_capture`` modules on
the production pins and LPF, with the other ports tied off, and was placed
and routed by nextpnr 0.11.1 with the static placer. The probe shows what
the I/O structure can reach. It does not show where the full design will
put unlocked cells, so the figures must be read again from the full design
on every seed.

SRAM ports
----------

Each port drives its address and write data from ODDRX1F registers on
``clock_sram``, with both data inputs equal so that they act as single-rate
output registers. Write data leaves two cycles after its address. CE# and
WE# leave from the single-rate output register of their I/O cells, a fabric
flip-flop marked ``syn_useioff`` that nextpnr packs into the IOLOGIC with its
set value. An ODDRX1F has no set value and would hold both pins low until
the SRAM clock runs, while these registers start high, so the device sees
no access before the port issues one. Read data is taken by the
IDDRX1F of each DQ pin on the rising edge of ``clock_sram`` (output Q0),
three cycles after its address left.

The DQ drive enable of each pin comes from the tristate register of its own
I/O cell on ``clock_sram``, also a ``syn_useioff`` flip-flop that nextpnr
packs into the IOLOGIC (``TSREG``, with the pad's tristate input taken from
it), set by configuration. It is asserted for exactly the cycles that carry
write data and changes on the same rising edge as the write data, so no
fabric route lies between the enable and the pad. The bank controller
leaves one idle cycle at each change of bus direction. The pin sequence is
given in *Frame buffer and regions*, section SRAM ports.

The device clock is forwarded by an ODDRX1F on ``clock_sram_capture`` that
drives 1 in the high half and 0 in the low half, so the device edge follows
the rising edge of that clock. This clock is CLKOS of the upper-right PLL
with CPHASE 4 and FPHASE 0 at a VCO of 450 MHz, two VCO periods after CLKOP,
so the device clock lags ``clock_sram`` by 4.44 ns (240 degrees). This lag
is called the clock phase p below. The clock pin is alone in its I/O cell,
so every IOLOGIC of the port has a single clock.

Device
~~~~~~

The device is a 2M x 36 pipelined no-turnaround (NoBL) SRAM. Address, CE#
and WE# are taken at device edge k. The write data of that access is taken
at edge k+2. The read data of that access is driven from edge k+1 and held
until after edge k+2, so it is valid at edge k+2. The device turns its
outputs on and off by itself. The part is not yet chosen, so every figure
below is assumed, typical of a 200 MHz device. The unit testbench model
(``tb/unit/framebuffer/sram_device.v``) follows this table at its pins.

.. list-table:: Device figures, all assumed
   :header-rows: 1

   * - Figure
     - Value
   * - setup of address, CE#, WE# and write data
     - 1.4 ns
   * - hold of address, CE#, WE# and write data
     - 0.4 ns
   * - read data clock to output after edge k+1, maximum
     - 3.2 ns
   * - read data hold after edge k+2, minimum
     - 1.5 ns
   * - outputs turned on after an edge, minimum
     - 1.5 ns
   * - outputs turned off after the edge that ends the read slot, maximum
     - 3.0 ns

.. list-table:: Board and I/O figures, all assumed
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - I/O register clock to pad, LVCMOS25
     - 1.0 ns to 1.5 ns
     - assumed, the unit testbench takes 1.25 ns
   * - tristate register clock to pad, enable and disable
     - 1.0 ns to 1.5 ns
     - assumed, as for an output register
   * - pad to IDDRX1F
     - 0.3 ns to 0.5 ns
     - assumed
   * - board flight, each way
     - 0.45 ns to 0.55 ns
     - assumed, 0.5 ns in the testbenches, each trace matched to its
       clock within 0.1 ns
   * - skew between the ``clock_sram`` and ``clock_sram_capture`` networks
     - 0.1 ns
     - assumed, nextpnr models both as zero
   * - IDDRX1F setup and hold
     - 0.5 ns each
     - assumed, nextpnr has placeholders only

Address, control and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output leaves on a rising edge of ``clock_sram`` and is taken by the
device edge p later, and the next value arrives one period (6.67 ns) after
the launch. The forwarded clock passes an I/O register of the same range as
the data. With the worst cases of the figures above, less 0.5 ns of I/O
register spread, 0.1 ns of flight mismatch and 0.1 ns of network skew,

* setup slack = p - 2.10 ns
* hold slack = 5.57 ns - p

The drive enable leaves with the first word of write data and has the same
range from clock to pad, so the first word has the same setup slack. The
driver turns off at the edge after the last word, at the time the next
word would arrive, so the last word has the same hold slack.

Read data
~~~~~~~~~

Counted from the rising edge of ``clock_sram`` that launches the write data
slot two cycles after the address, device edge k+2 comes p later. The data
of edge k is valid at the IDDRX1F from p - 0.27 ns (p - 6.67 + 1.5 + 0.55 +
3.2 + 0.55 + 0.5 + 0.1) to p + 3.60 ns (p + 1.0 + 0.45 + 1.5 + 0.45 + 0.3 -
0.1). The next rising edge, at 6.67 ns, takes it, so

* setup slack = 6.43 ns - p
* hold slack = p - 3.57 ns

The window is 3.87 ns wide, and its middle lies 1.67 ns after the device
edge, or a quarter period. With the device clock forwarded on ``clock_sram``
itself, its edge on the falling edge of that clock (p = 3.33 ns, no network
skew), the middle falls midway between two edges of ``clock_sram`` and
neither sample closes. A second clock phase for the clock pin is what moves
the window onto a ``clock_sram`` edge.

.. list-table:: SRAM slack with the assumed figures (ns)
   :header-rows: 1

   * - Clocking
     - Output setup
     - Output hold
     - Read setup
     - Read hold
   * - device clock on ``clock_sram``, p = 3.33 ns, falling-edge sample (Q1)
     - 1.33
     - 2.33
     - -0.13
     - 3.20
   * - device clock on ``clock_sram``, p = 3.33 ns, rising-edge sample (Q0)
     - 1.33
     - 2.33
     - 3.20
     - -0.13
   * - device clock on ``clock_sram_capture``, p = 4.44 ns, rising-edge
       sample (Q0), as built
     - 2.34
     - 1.12
     - 1.99
     - 0.87

Read hold and output hold are equal at p = 4.57 ns, and the PLL steps the
phase by 0.28 ns, so 4.44 ns is the nearest setting below it.

Bus turnaround
~~~~~~~~~~~~~~

An access at device edge k may have the device driving the bus from 1.5 ns
after edge k+1 to 3.0 ns after edge k+2. Let m be the rising edge of
``clock_sram`` at which the drive enable changes and T the period of
6.67 ns. When the enable is asserted after a read, the idle cycle puts the
edge that ends the read slot at device edge m-2. When it is released before
a read, the device may drive from 1.5 ns after device edge m. A device edge
reaches the device pins p plus 1.45 ns to 2.05 ns (clock register and
flight) after its ``clock_sram`` edge, within 0.1 ns of network skew, and
the enable reaches them 1.45 ns to 2.05 ns after edge m. At the device pins,
counted from edge m:

* the device is off no later than p - 2T + 2.05 + 0.1 + 3.0 and the driver
  turns on no earlier than 1.45, so the turn-on margin is 9.63 ns - p
* the driver is off no later than 2.05 and the device turns on no earlier
  than p + 1.45 - 0.1 + 1.5, so the turn-off margin is p + 0.80 ns

At the FPGA pins the device's release arrives up to 0.55 ns later and its
drive at least 0.45 ns later, while the driver switches 0.45 ns to 0.55 ns
earlier than at the device, which gives 8.63 ns - p and p + 1.80 ns.
Without the idle cycle both relations lose one period.

.. list-table:: Turnaround margins with the assumed figures, p = 4.44 ns (ns)
   :header-rows: 1

   * - Relation
     - Device pins
     - FPGA pins
     - Device pins, no idle cycle
   * - turn-on, a read then the idle cycle then a write
     - 5.19
     - 4.19
     - -1.48
   * - turn-off, a write then the idle cycle then a read
     - 5.24
     - 6.24
     - -1.43

The margins do not depend on the routing, because the enable leaves from
the I/O cell. In a routed probe of the SRAM A port on its production pins,
nextpnr placed the register of every DQ pin in the IOLOGIC of that pin
(``TSREG`` set, the pad's tristate input on ``IOLTO``) beside its ODDRX1F and
IDDRX1F, and ``ecppack`` packed the result. Whether the device accepts the
three in one IOLOGIC has not been tried on hardware. The route from the fabric into the data input of each
tristate register is a ``clock_sram`` path with a whole cycle, timed by
nextpnr. nextpnr has placeholder figures only for the IOLOGIC, so the clock
to pad of the tristate register is assumed as above. The margins grow one
for one with the device's minimum turn-on time and shrink with its maximum
turn-off time, so they must be recomputed with the figures of the chosen
part.

A testbench must delay the enable exactly as it delays the write data. The
unit SRAM model reports contention at its pins and an access at the edge
after an access in the other direction.

SRAM B address bits in bank 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Address bits 20 to 13 of SRAM B leave from bank 4, at the bottom of the
device, while the rest of the port and its forwarded clock leave from bank 1
at the top. Every SRAM B output, the drive enable included, passes one more
register than on SRAM A (see *Frame buffer and regions*, section SRAM
ports), so the route from that register to the bank 4 I/O registers has a
whole SRAM cycle. It is timed by nextpnr in the ``clock_sram`` domain.
The slowest route into a bank 4 address register must be read from the
routed full design, which ``scripts/io_timing.py`` reports.
At the pins these bits have the same registers and clock as the
rest, so the slack above applies to them only if the board matches their
traces to the SRAM B clock within the assumed 0.1 ns and the global network
reaches banks 1 and 4 within the assumed 0.1 ns.

Sensor lanes
------------

Each lane is 600 Mb/s, a unit interval of 1.667 ns. The forwarded 300 MHz
clock enters on PCLKT3_0 and reaches the IDDRX2F cells of bank 3 through the
ECLKSYNCB, and every lane passes a DELAYF first. Training sweeps the DELAYF
over its 128 taps, finds the widest run of open taps that has a closed tap on
both sides and sets the tap to its middle (see *Register map*,
``LANE_DELAY``). The static offset between clock and data, on the sensor and
inside the device, is therefore trained out, and only the eye width and the
drift after training count.

A tap is judged only on training words, which the sensor also sends between
lines, so training completes while the sensor streams. The lane recognizes
them at any word boundary, as bits that repeat every 10 bits and hold the
training word or the training word turned by one bit. Pixel words can take
any value, and a run of pixels that equal one of the ten turns of the
training word forms the same pattern. The lane therefore also finds the sync
sequences (see *Units*, section Sensor lane protocol) at any bit boundary,
and judges a stretch of the pattern only when it knows what the stretch was.

Pixel words can also form sync sequences at any bit boundary. A line end
pairs with a line start found exactly one line earlier (650 cycles, 2,600
bits) at the same boundary. The receiver keeps the line starts of all eight
lanes for this in one block RAM. The pixels of one line cannot form such a
pair, because a line holds 2,560 pixel bits. When lines start less than
about 1,280 cycles apart, as at the sensor's line rate (1,144 cycles), a line
start formed by pixels near the end of one line and a line end formed by
pixels near the start of the next can. True lines keep to one boundary,
while such pairs fall wherever the pixels put them, so each lane scores the
ten boundaries, counted from its word boundary. A pair adds 2 to the score
of its own boundary, up to 7, and takes 1 from every other score. A line end
closes a line only when it pairs at a boundary that scored 5 or more before
it. A bit slip moves the boundaries, mostly by one bit, and the scores turn
by one bit with it. A tap load, at the start of the sweep and at the move to
the chosen tap, can move them by any number of bits, so it clears the
scores. From a line end that closes a line up to the next line start the
lane knows that it sees the line gap, where only training words and a frame
end arrive.

Lines are closed from the fourth line after a tap load, or from the sixth
when every line also holds a pair formed by pixels. When the sampling point
crosses a bit edge during the sweep, the lines at the new boundary are
closed again from the fourth, and for the first two lines a pair that pixels
form at the old boundary still closes a line, so a tap at that edge can be
judged on the pixels after it. After a slip that moves the boundaries by
more than one bit, a pair that pixels form at the turned score's boundary
likewise closes a line for the next two lines, and word alignment can judge
the pixels after it. A stream whose pixels repeat a pair at one fixed
boundary in every line, with the training word as seen from that boundary
between them, looks to a lane like a second stream of true lines until a
frame start arrives.

A stretch that a line start ends in the line gap was training words and is
judged at once. A stretch that meets any other sync was pixel words and is
dropped, and it does not count as one of the tap's stretches. A stretch
that lasts longer than any run of pixel words is judged when it ends without
a sync, or when the pattern holds long enough to open the tap. The rules are
counted in sensor word cycles (150 MHz).

.. list-table:: Tap judgement
   :header-rows: 1

   * - Rule
     - Cycles
   * - a stretch of training words starts when the pattern has held for
     - 16
   * - a tap is open when the pattern has held without a miss for
     - 1,024
   * - a tap is also open when a stretch that it saw without a miss ends after at least
     - 256
   * - a miss is an error when the pattern then matches again for
     - 8
   * - a stretch that no sync ends is judged once it has lasted
     - 704
   * - such a stretch ends when, after a miss, the pattern does not match again within
     - 128
   * - a tap is closed when no stretch starts within
     - 768

A tap is closed when a stretch that it judges holds an error. A tap is given
at most two stretches. A tap at which the training word arrives one bit
earlier or later than at the open tap before it also counts as closed,
because its sampling point has crossed a bit boundary. Every line gap of at
least 3.23 us (484 cycles) holds a stretch of 256 cycles. No line keeps a
lane off the pattern for 768 cycles, because a line with its frame end is
268 words (670 cycles), and no run of pixel words lasts 704 cycles, because
256 pixel words take 640 cycles.

A sync is found 11 or 12 cycles after its first bit arrives, and the
stretch is judged on its state in that cycle. Pixels that repeat the
pattern straight after a line start could make the sync's own break count
as an error 9 cycles later at the earliest. While the sensor streams at
its line rate the sweep judges one tap in each line slot that the lane
closes, whatever the pixel values, and training takes about 1.1 ms. It
can take up to about 1.5 ms when pixels form a pair across two lines in
every line, because a bit slip can move the boundaries by five or seven bits
rather than the one bit that the scores turn by, and the true boundary must
then score 5 again. From training words alone training takes about
0.95 ms.

The word boundary is then found by bit slips. Only words inside a run of
the pattern are checked, and only while the bits lie outside a line: from a
line end that closes a line, or from a run of the pattern of 704 cycles without a miss, up
to the next line start. A slip or a tap load can spoil a sync as it
passes, so the start of word alignment and every slip wait for the next line
end, at most one line slot, or for 704 cycles of training words.

A bit error inside a sync hides that sync, and the stretch then runs on into
the words after it. The stretch can then count as having an error and the
tap is closed, which is the right outcome for a tap with errors. A bit
error in a line start or line end leaves that line unclosed, and the next
line is used.

Once its word boundary is found the lane is locked and sets its aligned bit.
A locked lane follows its lines in its own words. A line start opens a line,
and the 260th word after it, where the code of the line end stands, closes
it. Inside a line the bits are pixels, and syncs that they form at any
boundary are ignored. Between lines only training words and syncs on the
word boundary arrive, and training words form no sync at any boundary. The
lane loses lock on either of these:

- no training word for 511 words (8.5 us), which is longer than any line
- a sync found at any bit boundary between lines that the lane's own words
  do not show as 0x3FF, 0x000, 0x000 and a sync code in the same cycle

The lane then raises ``lock_lost``, clears its aligned bit and trains again
from the tap sweep. The second rule is needed because a lane that slips while
its pixels all repeat one turn of the training word can read them as training
words (0x34D one bit late is 0x3A6) and never miss one for 511 words. It
meets the next line start or frame end off its word boundary, so it loses
lock within a line slot. A sync is reported two registers after the history
that holds its last bit. The code word is taken from that same history and
the word check adds one register, so a sync on the word boundary shows in
both in the same cycle, and the comparison allows no other cycle. A bit
error inside a sync hides it from both, so it cannot cause a loss.

.. list-table:: Sensor eye, all figures assumed
   :header-rows: 1

   * - Term
     - Value
     - Basis
   * - unit interval
     - 1.667 ns
     - 600 Mb/s
   * - sensor data jitter and skew variation against its clock
     - 0.40 ns
     - assumed, the specification gives no sensor figure
   * - IDDRX2F setup and hold window on the edge clock
     - 0.30 ns
     - assumed
   * - edge clock duty cycle error, both edges used
     - 0.10 ns
     - assumed
   * - open eye
     - 0.87 ns
     - 1.667 - 0.40 - 0.30 - 0.10
   * - DELAYF tap
     - 25 ps, 128 taps, 3.2 ns range
     - assumed, the value of the simulation model
   * - margin on each side after centring
     - 0.42 ns
     - half the open eye less half a tap

The margin on each side must cover the drift of the data against the clock
after training. A complete eye with a closed tap on each side lies within
any span of one unit interval plus one eye (2.53 ns), so the sweep finds it
wherever it starts as long as the tap is at least 20 ps. With a smaller tap
the sweep may fall back to a run cut off by the end of its range, which is
still centred but on a partly seen eye.

Skew between lanes needs no timing budget. Each lane is centred by its own
DELAYF, whole bits are absorbed by the bit slip of that lane, and whole
words by the deskew FIFO, which is 8 words deep for the 3 word times of lane
skew that the specification allows. The IDDRX2F outputs are timed by
nextpnr in the 150 MHz sensor word domain. The 300 MHz edge clock side is
not in its model.

The budget is met on assumed figures. It cannot be verified from the
routed design, and the eye is only measured in operation by the sweep.

Link lanes
----------

Each link leaves from an ODDRX2F on the left edge clock at 300 MHz, a unit
interval of 1.667 ns. Skew between lanes does not matter, because every
link has its own 64b/66b block lock and the grabber orders packets by
sequence number. The paths from the gearbox to the ODDRX2F inputs are timed
by nextpnr in the 150 MHz link word domain. What remains is the jitter that
reaches the SFP transmitter input.

.. list-table:: Link jitter, all figures assumed
   :header-rows: 1

   * - Term
     - Peak to peak
     - Basis
   * - lower-left PLL output jitter at 300 MHz
     - 0.10 ns
     - assumed, typical PLL figure
   * - 25 MHz oscillator jitter passed by the PLL
     - 0.02 ns
     - assumed
   * - edge clock tree and ODDRX2F duty cycle error
     - 0.05 ns
     - assumed
   * - LVDS driver, package and board to the SFP input
     - 0.08 ns
     - assumed
   * - total, summed linearly
     - 0.25 ns (0.15 UI)
     -
   * - allowance at the SFP transmitter input
     - 0.50 ns (0.3 UI)
     - assumed, no module figure is specified

The budget is met on assumed figures, 0.25 ns against 0.50 ns. It cannot
be verified from the routed design.

Uplink and exposure request
---------------------------

The uplink is 125 Mb/s, 8 ns a bit. Four flip-flops sample the pad on the
four phases of the 125 MHz uplink clock, which are 2 ns apart at the PLL.
Data recovery takes each bit two bins after its transition bin, so a bit is
sampled at least 2 ns away from either of its edges, less the jitter and the
input spread below. Their bins serve data recovery and the 2 ns event
timestamps only. The trigger timing is set in the tracking domain (see
*Uplink, time base and trigger*, sections Tracking clock and Latency
budget): two more flip-flops beside the pad take the edge and centre
samples on the tracking clock, and the request and the sensor reference
leave from ODDRX1F cells in their own I/O cells on bank 4.

Placement
~~~~~~~~~

Each uplink phase must be on its own global clock buffer. nextpnr promotes a
clock to a global only when it has at least five clock loads, and phases 1
to 3 have two or three, so without explicit DCCA cells they stay on fabric
routing. In a probe without those buffers (seed 1) the phase 1 to 3 clocks
reached their flip-flops 1.86 ns to 2.27 ns after leaving the PLL, against
0.15 ns for phase 0. The clock plan gives every phase a DCCA, and the
tracking clock and the sensor reference get one each too.

The sampling flip-flops must be placed beside the pad. A slice has one
clock for its two flip-flops, so the four phases cannot share a slice.
Locations are given as tile and cell and are applied before placement by
setting the ``BEL`` attribute of each cell, because nextpnr does not take
fabric locations from the LPF. ``flow/place_io.py`` does this (``nextpnr-ecp5
--pre-place``) for the cells below. It searches the routing graph near the
pad for the flip-flop with the fastest route in each free slice tile, gives
the two fastest tiles to the tracking samples, because their route is a
term of the trigger latency, and the next four to the phases. A tile takes
one clock and one clock polarity, so each sample has a tile of its own.
After placement the same script binds those six routes from the pad and
locks them (``--pre-route``). Left to the router, a later arc of the pad
net could branch off an earlier one by a longer path, because the router
favours wires that the net already holds and its order depends on the seed.
The tracking route then varied from 0.610 to 0.799 ns and the input spread
from 0.114 to 0.378 ns over eight routed seeds. With the locks every seed
gives the same routes (``runs/pnr_io_locks.md``).

.. list-table:: Locations
   :header-rows: 1

   * - Cell
     - Location
     - Pad
   * - edge sample (``tracking_edge_sample``, rising edge) and centre
       sample (``tracking_centre_sample``, falling edge)
     - X2/Y35 and X3/Y35, each SLICEA.FF1
     - ``uplink_rx_p``, X0/Y35
   * - sampling flip-flops, phases 0 to 3
     - X5/Y35 SLICEA.FF1, X3/Y32 SLICEA.FF0, X3/Y38 SLICEA.FF0,
       X4/Y35 SLICEA.FF1
     - ``uplink_rx_p``, X0/Y35
   * - request and reference output registers
     - the IOLOGIC of their pads (ODDRX1F), X121/Y95 PIOA and PIOB
     - ``sensor_exposure`` AJ29, ``sensor_reference_clock`` AJ30

The IDDRX1F of the ``uplink_rx_p`` I/O cell cannot take the detector
samples. nextpnr-ecp5 0.11.1 stops packing with "IDDRX1F 'iddr' D input
must be connected only to a top level input" when the pad also feeds a
fabric flip-flop, which a probe of an LVDS input on H6 with an IDDRX1F and
one more flip-flop showed. The same probe without the extra flip-flop packs
and routes.

A second probe placed the production ``clock_reset``, ``uplink_sampler``
and ``tracking_sampler`` on the production pins, with the six flip-flops in
SLICEA.FF0 of X2/Y35 to X3/Y37, before the locations above were chosen, and routed it on seeds 1 and 2 (nextpnr 0.11.1, heap
placer). The route from the pad to the edge sample flip-flop took 0.624 ns
and 0.533 ns at the slow corner, and to the centre sample flip-flop 0.627 ns
and 0.529 ns, against 0.428 ns to 0.617 ns for the four sampling
flip-flops. With both ODDRX1F cells added, the request and the reference
took the two PIOs of X121/Y95 on their two clocks, and the design routed
and packed.

Trigger to exposure
~~~~~~~~~~~~~~~~~~~

The budget is taken to the sensor's sampling edge in *Uplink, time base
and trigger*, section Latency budget, and is met at 3.00 ns against 3.33 ns
on assumed sensor and board figures. The routed design gives two of its
inputs. The route from ``uplink_rx_p`` to the edge sample flip-flop is the
only fabric route in the trigger path, and its drift is budgeted as 15% of
its routed delay within the 0.30 ns input path term, which holds for a
route up to 0.67 ns. The locked route of 0.438 ns holds with 0.23 ns to spare. The tracking clock and the sensor reference each reach
their ODDRX1F on a global, whose delay nextpnr does not model, so their
skew stays in the assumed output terms.

The four sampling phases no longer set the request time, and the input and
output spreads of the former four-phase request no longer enter the
budget. The input spread still bounds data recovery and the 2 ns timestamp
bins.

Configuration flash
-------------------

The flash controller runs SPI mode 0 from the uplink clock of 8 ns. An SCK
period P is ``DIVIDER`` uplink cycles, 4 by default (32 ns, 31.25 MHz) and 8
allowed, and SCK is low for its first half H and high for its second. At
the uplink edge that starts a period, a fabric register drives SCK low
through USRMCLK to MCLK, and the output registers of ``flash_cs_n`` and
``flash_d0`` change. The flash takes D0 at the rising SCK edge in the
middle of the period. It drives a bit on D1 after the falling edge that
starts the period, and the input register of ``flash_d1`` takes that bit at
the uplink edge that ends the period, which is also the edge that launches
the next falling SCK edge. The hold of D1 therefore rests on the USRMCLK
path and the flash's output hold, and it does not depend on the divider. A
capture at the uplink edge that raises SCK, in the middle of the period,
would leave -1.7 ns of setup with the figures below.

.. list-table:: Flash SPI figures, all assumed
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - uplink edge to MCLK pin (U), through the SCK register, USRMCLK and
       the configuration pad
     - 3.0 ns to 8.0 ns
     - assumed, nextpnr does not time the path through USRMCLK
   * - I/O register clock to pad (O), CS# and D0
     - 1.0 ns to 1.5 ns
     - as for the SRAM pins, assumed the same at LVCMOS33
   * - pad to input register (I), D1
     - 0.3 ns to 0.5 ns, setup and hold 0.5 ns each
     - as for the IDDRX1F of the SRAM pins
   * - board flight (F), each way
     - 0.1 ns to 0.3 ns
     - assumed, flash beside the device
   * - uplink clock network skew between the SCK register and the I/O
       registers
     - 0.1 ns
     - assumed
   * - flash data input setup and hold (tSU, tH)
     - 2 ns, 3 ns
     - assumed, common 133 MHz parts
   * - flash CS# setup before the first and hold after the last rising
       SCK edge
     - 5 ns each
     - assumed
   * - flash clock low to output valid (tV), maximum
     - 8 ns
     - assumed
   * - flash output hold after clock low (tHO), minimum
     - 1 ns
     - assumed
   * - flash CS# high between commands, minimum
     - 50 ns
     - assumed, the figure after a program or erase
   * - flash clock for command 0x03, maximum, and its high and low times
     - 50 MHz, 8 ns
     - assumed, 33 MHz on older parts

Counted from the uplink edge that starts a period, with the worst case of
each figure:

* D0 setup at the flash = H + U\ :sub:`min` + F\ :sub:`min` - O\ :sub:`max`
  - F\ :sub:`max` - skew - tSU
* D0 hold at the flash = P - H + O\ :sub:`min` + F\ :sub:`min` - skew -
  U\ :sub:`max` - F\ :sub:`max` - tH
* CS# setup and hold, the same with 5 ns in place of tSU and tH
* D1 setup at the input register = P - U\ :sub:`max` - 2F\ :sub:`max` - tV
  - I\ :sub:`max` - skew - 0.5 ns
* D1 hold at the input register = U\ :sub:`min` + 2F\ :sub:`min` + tHO +
  I\ :sub:`min` - skew - 0.5 ns

.. list-table:: Flash SPI slack with the assumed figures (ns)
   :header-rows: 1

   * - Relation
     - ``DIVIDER`` 4, 31.25 MHz
     - ``DIVIDER`` 8, 15.6 MHz
   * - D0 setup
     - 15.2
     - 31.2
   * - D0 hold
     - 5.7
     - 21.7
   * - CS# setup
     - 12.2
     - 28.2
   * - CS# hold
     - 3.7
     - 19.7
   * - D1 setup
     - 14.3
     - 46.3
   * - D1 hold
     - 3.9
     - 3.9

The budget closes at the default divider. The USRMCLK path sets the
tightest margin, the CS# hold, which holds for a path of up to 11.7 ns at a
divider of 4 and up to 27.7 ns at a divider of 8. If the path turns out
slower than 11.7 ns, the divider of 8 is the fallback. An update then
spends about 1 s more on its two CRCs, while its pages stay paced by the
access rate (*Field update*, section Update time). D1 hold would still
hold with no delay at all in the USRMCLK path (0.9 ns). SCK at 31.25 MHz is
below the limit of command 0x03, and its high and low times of 16 ns, less
an assumed 1 ns of duty cycle error on the USRMCLK path, are above 8 ns.
CS# must stay high for at least 50 ns between two commands, which is two SCK
periods at the default divider.

Reboot output
~~~~~~~~~~~~~

``reboot_n`` is open drain, its drive enable from the tristate register of
its I/O cell and its output tied to 0. The pulse at the pin is 125 uplink
cycles within the 0.5 ns spread of that register's clock to pad, and no
fabric route can shorten or glitch it. The pin has no other timing
requirement. That the tristate register of ``reboot_n`` and the registers of
``flash_cs_n``, ``flash_d0`` and ``flash_d1`` sit in their I/O cells must be
read from the routed design on every seed, as for the DQ tristate
registers.

Management ports
----------------

The sensor SPI runs at 7.8 MHz (half period 64 ns) on the uplink clock.
MOSI changes on the falling edge and is taken by the sensor 64 ns later.
MISO passes a two-flop synchronizer, so the bit taken at a rising edge was
at the pin 48 ns after the falling edge. Less 5 ns of output and input pad
delay (assumed), the sensor may take up to 43 ns from its falling clock to
its MISO output. The sensor figure is not specified and is assumed below
20 ns. I2C runs at 100 kHz in 2.5 us quarter periods, and its rise time
depends on the board pull-ups only. The SFP status and expander interrupt
inputs are asynchronous and pass ``sync_bit`` cells. These budgets are met
on assumed figures.

Status
------

.. list-table::
   :header-rows: 1

   * - Interface
     - Result
     - Reason
   * - SRAM A and B, address, control and write data
     - met on assumed figures
     - setup slack 2.34 ns, hold slack 1.12 ns at a clock phase of 4.44 ns
   * - SRAM A and B, read data
     - met on assumed figures
     - setup slack 1.99 ns, hold slack 0.87 ns
   * - SRAM A and B, bus turnaround
     - met on assumed figures
     - turn-on margin 5.19 ns, turn-off margin 5.24 ns at the device pins,
       with one idle cycle at each change of direction and the enable from
       the tristate register of each I/O cell
   * - SRAM B bank 4 address route
     - met in the routed design
     - slowest route into a bank 4 address register 1.40 ns to 1.89 ns of
       the 6.67 ns cycle (``make pnr-seeds``, seeds 1 to 3)
   * - sensor lanes
     - met on assumed figures
     - no sensor or I/O figure can be read from the routed design
   * - link lanes
     - met on assumed figures
     - no SFP figure is specified
   * - trigger to exposure, at the sensor's sampling edge
     - met on assumed figures
     - 3.00 ns of 3.33 ns (*Uplink, time base and trigger*, section
       Latency budget). The pad to edge sample route took 0.533 ns on seed
       1 of the full design and at most 0.624 ns in the probe, within
       0.67 ns. It is not yet read on every seed by ``make pnr-seeds``.
   * - configuration flash SPI
     - met on assumed figures
     - at 31.25 MHz, setup and hold slack of D0 15.2 ns and 5.7 ns, of CS#
       12.2 ns and 3.7 ns, of D1 14.3 ns and 3.9 ns. The USRMCLK path is
       not timed by nextpnr.
   * - reboot output
     - met by construction
     - 1 us pulse from the tristate register of its I/O cell
   * - management ports
     - met on assumed figures
     - sensor SPI output delay not specified
