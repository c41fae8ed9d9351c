Link protocol
=============

The distributor spreads the camera's packets over eight links and keeps
every packet until the grabber can no longer have missed it. When a link is
lost, the packets still held for it are copied onto the other links with
their original sequence number, epoch and FCS, and the grabber discards
whichever copy arrives second. A lost link comes back at a frame boundary.

Link buffers
------------

Each link has a buffer of 1,024 words of 72 bits in four DP16KD cells, in
the entry format of the *Unit interfaces and data formats* chapter. Port A
runs on the packet clock and writes packets or reads them for a replay.
Port B runs on the link word clock and feeds the link transmitter. Four
pointers describe the buffer, each with one wrap bit.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Domain
     - Meaning
   * - ``write``
     - packet
     - next word to be written
   * - ``commit``
     - packet
     - end of the last whole packet written
   * - ``read``
     - link
     - next word to be sent, so every word before it has been sent
   * - ``free``
     - link
     - end of the retained words, so every word before it may be written again

The packet domain works from held copies of ``free`` and of the link
transmitter's acknowledgements, and the link domain from a held copy of
``commit``. The two pointers move by whole packets, which a Gray code
cannot carry, so each crosses as a value held stable through a request and
acknowledge handshake. A held copy is always a value the pointer really
had, never a word inside a packet.

Normal operation
----------------

The framer offers a packet with its length in words. The distributor picks
the up link with the most free space, the lowest index on a tie, among those
with room for the whole packet. The free space is 1,024 words less
``write - free``, counted in the buffer with the word written in the same
cycle, and it passes three more registers before the choice. A packet is
therefore placed only after five cycles in which nothing was written and
the same source waited, so that the choice includes the last word of the
previous packet. If no up link has room, the framer waits.

A packet is written one word a cycle and ``commit`` moves to its end with
the last word. The link transmitter sends committed packets in order and
moves ``read``. The words of a sent packet are freed at least 40 us after
its last byte was sent, in the order they were sent, one whole packet at a
time. 40 us is about 2.9 KB at 72.7 MB/s.

Link states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves when
     - Next state
   * - up
     - takes new packets and replayed packets
     - any detection cause in the next table
     - draining
   * - draining
     - takes nothing new, and ``free`` is no longer sampled
     - no packet is being written into the link and the replay engine is idle
     - replaying
   * - replaying
     - the replay engine copies its packets to the up links
     - the last packet up to the held ``commit`` has been copied
     - flushing
   * - flushing
     - the transmitter finishes the packet it has begun, then sends idle
       blocks while the link domain sets ``read`` and ``free`` to ``commit``
     - the held ``free`` equals ``write`` and the link domain has
       acknowledged the down
     - down
   * - down
     - idle blocks, waiting for block lock to be reported
     - block lock reported under the rules below, and TX_FAULT low
     - ready
   * - ready
     - waits for the frame boundary
     - the first packet of the next frame is taken, or no link is up
     - joining
   * - joining
     - up is signalled to the link domain
     - the link domain has acknowledged the up
     - up

A detection cause in ready or joining returns the link to down.
``LINKS_UP`` shows the links that are up.

The down and up signals to the link domain are levels, and so is their
acknowledgement. A link that is flushed while empty can reach ready before
the link domain has seen the down, and its old up acknowledgement would let
new packets in while the flush is still setting ``read`` and ``free``. The
distributor therefore waits in flushing for the down acknowledgement, and in
joining for the up acknowledgement that follows it.

Detection
---------

.. list-table::
   :header-rows: 1

   * - Cause
     - Links
     - Bound
     - Counted
   * - link reported unlocked in a link status message
     - all
     - 20 us from the loss
     - yes
   * - loss of uplink symbol lock
     - 0
     - 16 symbol times (1.28 us)
     - yes
   * - LOS of the link 0 module
     - 0
     - set by the module
     - no
   * - TX_FAULT
     - all
     - up to 100 us
     - no

A counted cause always declares the link down well inside the 40 us
retention, so a packet lost on the fiber is still held when its replay
starts. LOS and TX_FAULT also take the link down, but retention does not
rely on them. A transmitter fault stops block lock at the grabber, which
reports it within 20 us.

The grabber reports a link unlocked in the next status message when, since
the previous message, the link lost block lock or lost a frame. The report
is made even when the link has locked again before the message is sent,
because a short outage between two messages would otherwise lose packets
that no cause ever reports. A lost frame is one of the following:

- a frame that fails its FCS,
- a frame broken off by a bad sync header or by a block that is invalid at
  its place (an unknown type, a start or idle block before the terminate
  block, or a terminate block followed by characters other than idle),
- a start block with a bad preamble,
- a data block outside a frame, which follows a start block that was lost.

Block lock alone does not cover short cuts. The receiver drops lock after 16
bad sync headers in one window of 64, so a cut of 2 us (18 blocks) that
falls 9 and 9 into two windows keeps the lock and still destroys the packet
on the fiber. A lost frame makes the camera replay that packet from
retention. Errors in the idle blocks between frames lose nothing and are not
reported, unless they break block lock. A bit error inside a frame therefore
takes its link down. At an assumed bit error ratio of 10^-12 and a link use
of 60% to 75%, this happens to one of the eight links about once in five
minutes, and the link rejoins at the next frame boundary while the other
seven carry the stream.

A link that goes down may be reported locked by a message that was sent
before the grabber saw the loss, because the grabber may take 20 us to see
a loss that the camera caused itself (a link domain reset, a disable or
TX_FAULT). The distributor therefore starts a holdoff of 22 us whenever it
takes a link down, and restarts it in every cycle in which a link domain
reset, TX_FAULT or a disable is present on a link, whatever the state of
that link. Lock reports for the link are ignored while the holdoff runs and
in the first status message received after it ends. Only later messages can
move the link from down to ready. The holdoff counts microseconds of the
packet clock from an arbitrary phase, so it ends 21 to 22 us after it was
last started. The link domain is in reset after configuration, so the links
join at the first status message received after their holdoff has ended.
The stored status, the holdoff and the symbol-lock state survive a
packet-domain reset and are cleared only by ``power_up``. A link disabled in
``LINK_CONTROL`` cannot rejoin until it is enabled again and its holdoff has
ended.

Link 0 and the uplink
---------------------

The uplink arrives on the receive fiber of link 0. When the camera loses
symbol lock, link 0 is declared down and the stored link status is
discarded. After symbol lock returns, only status messages received since
then are used, so link 0 rejoins when such a message reports block lock on
it. This covers a pulled duplex cord, which breaks both directions, and a
fault of the receive fiber alone. In the second case the grabber keeps
block lock on link 0, receives the packets sent on it before the loss, and
removes their replayed copies as duplicates.

A loss of another link while the uplink has no symbol lock cannot be
reported in time. This second fault is outside what the retention covers.

Replay
------

The replay engine serves one down link at a time, the lowest index first.
It starts once no packet is being written into that link, so a packet that
was being written when its link went down is finished there and replayed
with the rest. The range copied runs from the held ``free``, which is a
packet start, to the held ``commit``. The held ``free`` of a down link is
not updated again until the replay ends, because the flush in the link
domain frees the whole buffer and a later sample would skip packets that
were never delivered. No word of a down link is written while it is being
replayed, so its retained words stay intact.

Packets are copied oldest first. The engine reads up to seven words ahead
into an eight-word FIFO, and each word arrives four cycles after its read. Before the first word of each packet the engine
picks the up link with the most free space that has room for a maximum
packet (165 words), and waits if there is none. Replay has priority over
new packets. The framer finishes the packet it is writing and then waits
until every down link has been replayed. A full buffer of maximum packets
takes about 11.5 us to copy at 90 MHz, and one of minimum packets about
25 us, because every packet waits five settling cycles.

A second loss during a replay is handled in turn. A packet being copied
into the newly lost link is finished there, and that link is replayed after
the current one, together with the copies it has just received.

Rejoin
------

The use level towards the link domain falls on entry to draining, so the
transmitter stops after its current packet while the held ``free`` stays
frozen. The link domain flushes once its transmitter has been idle for 24
link cycles after the level falls. The retention samples the end of the
last packet read, so ``free`` is always a packet start. A detection cause in
joining sends the link to flushing, so that the up acknowledgement falls
before it waits in down. With no link in use, every ready link joins at once.

A ready link joins with the first packet of the next frame, which is the
first stream packet whose frame number differs from that of the previous
stream packet. Control acknowledges and events do not open a frame. A link
joins at once only when no link is up, because the boundary would otherwise
never come.

No link up
----------

When the last up link goes down and no link is ready, the distributor

- flushes every link buffer, including packets waiting for replay,
- has the framer drop every open region frame and open a new epoch, and
- sends a frame-dropped event for each dropped region frame, as the first
  packets of the new epoch, once a link is back.

If a link is ready at that moment, it joins at once and takes the replay
instead.

A region frame is open from its first packet until its last, which is the
line packet with the last-packet flag or, with trailers on, the trailer.
The framer keeps one open flag per region, set and cleared as it numbers
the region's packets, so regions that interleave their lines are tracked
apart. The flush turns every set flag into a drop of that region frame
and a frame-dropped event owed for it, and clears the flags. After the
events the framer takes the rest of each dropped region frame from its
engine and discards it before numbering, until the region offers a packet
with another frame number. That packet is the region's next frame start,
and the region goes on from it as usual. A region whose flag was clear
loses nothing in the framer, so a region that had closed its frame, or had
not yet started it, sends its next frame whole in the new epoch. The
events, their fields and their order are given in *Interface*, section
Events.

A region frame whose last packet left the framer before the flush gets no
event, even when some of its packets were still in the link buffers. The
grabber drops it with the other incomplete frames of the old epoch (section
Epoch and sequence number). The distributor discards the old-epoch packets
still in its pipeline up to the first packet flagged epoch start,
acknowledges and events among them. Link events leave the packet domain at
most one every eight cycles, so that the event crossing is never overrun. A
reset of the link domain flushes the link buffers through their crossings
and is handled the same way.

A reset of the packet domain also flushes the link buffers, clears every
open flag and opens a new epoch, but sends no frame-dropped event. Each link
finishes the packet it is sending and takes new packets only 18.5 us after
it saw the reset, so that no packet of the new epoch overtakes one of the
old. Links that are reported locked, under the rules of the detection
section, are then up at once, since no frame is in flight. The same hold
follows configuration, so the first packet leaves 18.5 us after the resets
end.

Epoch and sequence number
-------------------------

The sequence number counts every packet of every type across all links.
Every flush of the link buffers and every reset of the packet domain opens a
new epoch. The epoch increments, the sequence number restarts at zero and
the first packet of the epoch carries the epoch-start flag. The epoch and
the restart flag are cleared only at power-up, and the first packet after
power-up carries the restart flag.

The grabber removes duplicates by epoch and sequence number together. A
packet of a newer epoch (a difference of 1 to 127 modulo 256) opens that
epoch, sets the next expected sequence number to zero and drops every frame
of the old epoch that is not complete. A packet of an older epoch is
discarded. Note that an epoch can pass without a single packet, for example
when the packet domain resets before any link is back after a link domain
reset, so the grabber must accept a jump of more than one.

Reorder distance
----------------

The grabber must hold every packet that arrives ahead of a missing one. The
worst case is a link that is lost with its buffer full of retained and
unsent packets, whose replayed copies arrive after the other links have
moved on. Let ``s`` be the oldest such packet. Because ``s`` went to the
link with the most free space, every other link then held at least as much,
and at most 40 us of sent data plus one packet of that was retained. A
newer packet on another link is therefore sent no earlier than 58.4 us
before ``s``.

.. list-table::
   :header-rows: 1

   * - Term
     - Time
   * - retention and one maximum packet (167 blocks)
     - 58.4 us
   * - detection by the grabber report
     - 20.0 us
   * - end of the packet being written (165 words, 1.8 us) and the copy of a
       full buffer of minimum packets with five settling cycles each
     - 26.8 us
   * - queue ahead of the copy on its new link (8,192 bytes at 72.7 MB/s)
     - 112.6 us
   * - total
     - 217.8 us

In 217.8 us the seven other links send at most 1,260 minimum packets
(11 blocks, 1.21 us each) and 111 KB of line data. The grabber must
therefore accept a packet 1,260 sequence numbers behind the newest one it
holds and keep up to 111 KB for reordering. A window of 2,048 packets and
128 KB covers both. The bound is for one loss at a time. Each further loss
during a replay adds the last three terms (159.4 us, 922 packets).

Model checking
--------------

The protocol is checked with two models for the rumur model checker in
``model/``, run by ``make model``. The target checks each model as written,
then each with one planted fault, and fails on any error, deadlock,
compile error, missing tool, or a run longer than 300 s. A planted fault
that is not reported fails the target too. Results and run times are kept
in ``build/model/``. Both models treat a state in which nothing can change
as a deadlock, except the end of the stream.

The message model (``link_messages.m``) covers the distributor, three links,
the uplink and the grabber at whole-packet steps. Two frames of two packets
are sent, each link buffer holds two packets, and at most two faults occur.
A fault is a cut of any duplex cord (link 0 takes the uplink with it), a cut
of the uplink fiber alone, TX_FAULT, a link domain reset or a packet domain
reset, and any cut or fault can be mended. At any point the plant may be
frozen with at most one link lost and every other link in use, and the
stream must then finish without repair. It checks that

- every packet of the current epoch is still held somewhere until the
  grabber has delivered it,
- a duplicate reaches the grabber only for a packet that was replayed,
- a link joins only at a frame boundary, or at once when no link is up,
- the stream finishes, with every packet of the final epoch delivered in
  order, and nothing deadlocks.

It leaves out time. The retention is modelled by never freeing a lost packet
while its link is up, which the detection bounds guarantee. Status messages
are sent only when they tell the camera something new, and a packet in
flight on a cut fiber is lost at once. Every cut in the model is seen by the
grabber as a loss. The lost-frame rule makes this true of every cut that
loses a packet, and a cut that loses none needs no report. A second fault on
another link while the uplink is down, or before a loss has been reported,
is not injected, for the reason given under *Link 0 and the uplink*. Control
acknowledges and events other than frame-dropped are left out, and the
grabber's window is the whole epoch.

The trailer packet of release 1.1 (*Decimation and exposure trailer*)
changes neither model. To the distributor, the link buffers and the
grabber's frame rule, a trailer is one more stream packet of its region
frame, and it is the packet with the last-packet flag. The message model
already sends frames of two packets whose second one closes the frame, so a
frame of one line packet and its trailer is a case it covers, with the
replay, duplicate and join rules applied to the trailer as to any packet.
The pipeline model has no frames. The models were therefore not changed
and not rerun for the trailer.

The message model sends one stream, so its flush drops one frame in flight
and owes one frame-dropped event. Several regions with open frames at one
flush, and the events owed for each, are not modelled. They are left to
simulation, and the models were not changed or rerun for them.

The pipeline model (``distributor_pipeline.m``) follows the distributor one
packet clock cycle at a time, with three links of four words, three packets
of one or two words and up to two losses. It has the link state table, the
four pointers of every link with their held copies in the other domain, the
link choice with its bypass, the writer, the replay engine with its one
cycle read latency, the transmitters, the retention, the flush and the
rejoin handshake. The link domain steps freely against the packet clock.
It checks that no word is overwritten before it is freed, that every packet
reaches the grabber whole and with its own words, that a replay starts at a
packet start, and that the stream finishes with every link back in use. It
leaves out the frame boundary and the no-link-up case, which the message
model covers, and the link status messages, since a loss is declared
directly.

.. list-table::
   :header-rows: 1

   * - Model
     - Planted fault
     - Result
   * - message
     - none
     - no error, all ten cover points reached
   * - message
     - 1, retention ends before a lost packet is detected
     - a packet of the current epoch is no longer held
   * - message
     - 2, symbol loss and LOS leave link 0 up
     - deadlock with the cord of link 0 pulled
   * - message
     - 3, no handling of the no-link-up case
     - deadlock when the only link back after a link domain reset is lost
   * - message
     - 4, duplicates removed by sequence number alone
     - the first packet after a packet domain reset is taken for a duplicate
   * - message
     - 5, grabber reports only present block lock
     - deadlock after a transmitter fault on link 1 that clears before the
       next status message
   * - message
     - 6, a ready link joins in mid-frame
     - join in mid-frame
   * - message
     - 7, no holdoff after a link goes down
     - an extra flush, which runs out of epochs
   * - pipeline
     - none
     - no error, both cover points reached
   * - pipeline
     - 1, link choice without the bypass
     - word overwritten before it was freed
   * - pipeline
     - 2, replay starts before the packet being written ends
     - deadlock, the packet is never replayed
   * - pipeline
     - 3, flush leaves the retained words
     - deadlock, the link never empties
   * - pipeline
     - 4, rejoin without the acknowledgements
     - deadlock, a new packet is flushed
   * - pipeline
     - 5, ``free`` sampled until the replay starts
     - deadlock, the replay skips an undelivered packet

On a host with 16 threads the message model explores 13.5 million states in
30 to 95 s, and the pipeline model 22.1 million states in 50 to 95 s,
depending on the load.

Test cases
----------

Each counterexample and each rule above has a scenario for the top-level
testbench in ``tests/cases/link_*.txt``. The first line is a comment naming
the property, and every other line is one step.

.. list-table::
   :header-rows: 1

   * - Step
     - Meaning
   * - ``frames N``
     - send N frames of the default test region
   * - ``at frame F line L: ACTION``
     - act when the framer takes the first packet of line L of frame F
   * - ``when link K takes a packet: ACTION``
     - act in the cycle that starts writing a packet into link K
   * - ``after T us: ACTION``
     - act T us after the previous step
   * - ``expect: RESULT``
     - check at the end of the run, or from this point on
   * - ``# TEXT``
     - comment

.. list-table::
   :header-rows: 1

   * - Action
     - Effect
   * - ``cut link K``, ``mend link K``
     - break or restore the transmit fiber of link K
   * - ``cut link 0 and uplink``, ``mend link 0 and uplink``
     - the duplex cord of link 0
   * - ``cut uplink``, ``mend uplink``
     - the receive fiber of link 0 alone
   * - ``tx fault link K``, ``clear tx fault link K``
     - drive the TX_FAULT input of link K
   * - ``reset link domain``, ``reset packet domain``
     - soft reset through ``DOMAIN_RESET``
   * - ``hold status``, ``release status``
     - stop or resume the link status messages of the grabber model

.. list-table::
   :header-rows: 1

   * - Result
     - Check
   * - ``frame F complete``
     - every packet of frame F delivered exactly once, in order
   * - ``frame F dropped``
     - frame F incomplete and a frame-dropped event for it delivered
   * - ``no duplicate delivered``
     - duplicates only of replayed packets, all removed
   * - ``link K down within T us``
     - ``LINKS_UP`` bit K clear within T us of the action
   * - ``link K joins at frame F``
     - the first packet on link K after its loss belongs to frame F
   * - ``epoch E``
     - packets after this point carry epoch E, the first with epoch start
   * - ``no word overwritten``
     - the buffer monitor sees no write to a retained word
