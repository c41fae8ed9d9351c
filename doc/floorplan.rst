Floorplan
=========

The design is placed so that each block that runs close to its clock limit
sits beside the pins it serves. The link transmitters are held on the left
edge beside bank 6 and the sensor receiver on the right edge beside bank 3.
The uplink sampling and tracking flip-flops are locked beside the uplink
pad, and the exposure request and sensor reference leave from the I/O cells
of their own pads. Everything else is left to the placer, which puts the two
sides of the frame store along the top third of the device, beside their
SRAM banks.

Device grid
-----------

Locations are given in nextpnr's tile coordinates, X across from the left
edge and Y down from the top edge. The LFE5U-85F is 127 by 96 tiles
(X0 to X126, Y0 to Y95), with the I/O pads in the edge columns X0 and X126
and the edge rows Y0 and Y95.

.. list-table::
   :header-rows: 1

   * - Resource
     - Location
   * - slice tiles, 8 LUTs and 8 flip-flops each
     - X2 to X124, rows Y2 to Y93 except the rows below, 85 rows of 123
       tiles (10,455 tiles, 83,640 LUTs)
   * - block RAM rows
     - Y22, Y46, Y70, Y82
   * - DSP rows
     - Y10, Y34, Y58
   * - PLLs
     - X1/Y4 (upper left, uplink), X125/Y4 (upper right, SRAM and packet),
       X2/Y94 (lower left, link), X124/Y94 (lower right, pixel, tracking
       and sensor reference)

The grid was read from the Trellis database of the LFE5U-85F, and the PLL
sites are set by ``BEL`` attributes in ``clock_reset``.

Pins on the grid
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Bank
     - Pad tiles
   * - SRAM A
     - 0
     - top edge, X4 to X65
   * - SRAM B
     - 1
     - top edge, X69 to X121
   * - SRAM B address bits 20 to 13
     - 4
     - bottom edge, X105 to X114
   * - link lanes 0 to 7
     - 6
     - left edge, Y53 to Y74
   * - 25 MHz oscillator
     - 6
     - X0/Y92
   * - uplink
     - 7
     - X0/Y35
   * - sensor clock and lanes
     - 3
     - right edge, Y47 to Y77
   * - exposure request and sensor reference
     - 4
     - X121/Y95, PIO A and PIO B
   * - sensor reset and SPI, SFP status
     - 4
     - bottom edge, X96 to X121
   * - management
     - 8
     - bottom edge, X4 to X18

Pins, banks and I/O standards are given in *Pin and bank plan*.

Placement of the units
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Placement
     - Reason
   * - frame store, the side of each SRAM bank (bank controller and that
       bank's half of every region engine)
     - free
     - Held in regions on the top edge beside their banks, the two sides
       put all 48 line-store block RAMs into the block RAM row at Y22, and
       router1 stalled on every seed with 143,000 of 182,000 arcs still
       unrouted after 2,600 s. It stalled as well with the block RAMs left
       free. Without the regions the placer still puts both sides along the
       top third, and two or three of four seeds meet the SRAM clock
       (``runs/pnr_closure.md``).
   * - link transmitters, link buffers, the link register window, the
       link edge clock start sequencer and the link word reset
       synchronizer
     - region on the left edge, around the bank 6 pins
     - The 66:4 gearbox runs at 150 MHz beside ODDRX2F serializers on the
       300 MHz edge clock of the left side.
   * - sensor receiver, the sensor edge clock start sequencer and the
       sensor word reset synchronizer
     - region on the right edge, around the bank 3 pins
     - The lane capture, word alignment and deskew run at 150 MHz behind
       IDDRX2F cells on the edge clock of the right side. Left out of the
       region, the reset synchronizer was placed at X61 and the worst
       sensor word path ran from it to the sensor register window at X92
       and back, at 145.7 MHz (``runs/pnr_floorplan.md``).
   * - tracking edge and centre sample flip-flops
     - locked at X2/Y35 and X3/Y35, each SLICEA.FF1, with their routes
       from the pad
     - The route from the pad to the edge sample sets the request time,
       and its drift is a term of the latency budget (see *I/O timing*,
       section Trigger to exposure).
   * - uplink sampling flip-flops, phases 0 to 3
     - locked at X5/Y35 FF1, X3/Y32 FF0, X3/Y38 FF0 and X4/Y35 FF1, each
       in SLICEA, with their routes from the pad
     - Data recovery needs nearly equal routes from the pad to the four
       phases, and a tile has one clock, so each phase takes a tile of its
       own.
   * - exposure request and sensor reference
     - ODDRX1F in the IOLOGIC of their pads, X121/Y95
     - No fabric route sets their timing.
   * - SRAM ports
     - every pin registered in its own I/O cell
     - See *I/O timing*, section SRAM ports.
   * - pixel correction, frame writer, buffer manager, region sequencers
       and packet sides, packet framer and distributor, uplink receiver,
       register bus and management
     - free
     - Every clock met its target without a region on seeds 3 and 4 of
       efd4769 and seeds 2, 3 and 4 of 8f01764 (``runs/pnr_closure.md``).

Each region engine was first built as one block that served both banks.
The banks are at the two top corners, so every signal that both sides of
an engine used crossed about 40 columns. The SRAM clock reached
137.2 MHz on seed 1 of 2c80b39 and 132.9 MHz on seed 1 of 561ee7e against
150 MHz, with an engine's state register driving the credit count of its
bank B side through 6.66 ns of routing (``runs/pnr_reset_tree.md``). Each
engine is therefore built as a sequencer, a packet side and one half for
each bank (see *Frame buffer and regions*, section Region engines). Only
registers lie between the sequencer and a half, so a half can be placed
beside its bank with the whole cycle for the route.

Regions
-------

The regions are set before placement by ``flow/floorplan.py``
(``nextpnr-ecp5 --pre-place``) from the table in ``flow/floorplan.tsv``.

.. list-table:: ``flow/floorplan.tsv``
   :header-rows: 1

   * - Region
     - Side
     - Span (tiles)
     - Fill
     - Instances
   * - ``link``
     - left
     - Y40 to Y90
     - 0.35
     - ``packets.lane``, ``packets.registers``,
       ``packets.leaf_reset_link_registers``, ``clocks.link_start``,
       ``clocks.sync_reset_link``
   * - ``sensor``
     - right
     - Y30 to Y94
     - 0.35
     - ``sensor``, ``clocks.sensor_start``, ``clocks.sync_reset_sensor``

Each region starts as one tile row or column along its side of the device,
over the given span, and is made one tile deeper until its cells fill no
more than the given fraction of the LUT, flip-flop and LUT RAM sites in it
and all of its block RAMs fit. An instance path takes every cell below it,
and a path written with a leading minus is taken back out. A slice or carry
chain goes whole into the region of its cells, and one whose cells are
named in two regions is left to the placer. The script stops the run when
a path matches no cell, a cell is named in two regions, a region cannot be
filled within half the device or two regions overlap. Cells that already
have a location are not counted.

The fill is 0.35 because the heap placer legalises a region by walking
every cell spread out of it back in, one tile at a time. At a fill of 0.6
its first two iterations took 360 s and 299 s, against 79 s and 21 s
without regions, and at 0.35 the later iterations matched the run without
them (``runs/pnr_floorplan.md``). The static placer is not used, because it
honours regions only when it legalises and then puts the cells on the
nearest edge of their region.

The sensor span covers the sensor pairs (X126, Y47 to Y77) with 17 tiles to
spare on either side. At Y40 to Y86 the receiver of release 1.6 (7,592 LUT
and 4,263 flip-flop cells) needed more than half the device width at this
fill, so the span was widened, and the region then comes out as X79/Y30 to
X126/Y94.

On the netlist of 81413b6 the regions came out as follows on every seed.

.. list-table::
   :header-rows: 1

   * - Region
     - Box
     - LUT4 and flip-flops, of sites
     - Block RAMs, of sites
   * - ``link``
     - X0/Y40 to X48/Y90
     - 6,155 and 5,843 of 17,672
     - 32 of 60
   * - ``sensor``
     - X92/Y40 to X126/Y86
     - 3,902 and 2,735 of 11,352
     - 3 of 39

.. figure:: ../runs/placement_81413b6_seed4.png
   :alt: placement of seed 4 of 81413b6 with the regions outlined

   Seed 4 of 81413b6, the committed seed of release 1.0, drawn from its
   routed netlist by
   ``flow/placement_picture.py`` (``runs/placement_81413b6_seed4.png``).
   Each tile takes the colour of the unit with most cells in it: sensor
   receiver orange, pixel correction yellow, region engines green, frame
   store and SRAM ports light blue, link transmitters pink, packet framer
   and distributor vermilion, uplink, register bus and trigger blue,
   clocks and resets black, other logic grey. The regions are outlined in
   purple.

The address stages of the SRAM B port feed the output registers of address
bits 20 to 13 in bank 4 on the bottom edge. While the bank controller was
held in a region on the top edge, the route from the second stage into
those registers grew from 1.6 ns to 4.96 ns (``runs/pnr_floorplan.md``). Left
to the placer, it took 3.12 ns on seed 2 of 8f01764.

Locked cells
------------

nextpnr takes no fabric locations from the LPF, so the uplink flip-flops
are locked by setting their ``BEL`` attributes before placement, on the
flip-flops with the fastest routes from the pad, and those routes are bound
and locked before routing (``flow/place_io.py``, ``nextpnr-ecp5
--pre-place`` and ``--pre-route``). The exposure request and the sensor
reference need no lock, because an ODDRX1F is packed into the I/O cell of
the pad it drives.

The locked routes give the same delays on every seed (``runs/pnr_io_locks.md``).

.. list-table::
   :header-rows: 1

   * - Sink
     - Routed delay, slow corner
   * - edge sample
     - 0.438 ns
   * - centre sample
     - 0.426 ns
   * - sampling phases 0 to 3
     - 0.451 to 0.456 ns

Status
------

Before the routes were locked, the regions and locks above were run on four
seeds of 8f01764 and of efd4769 (``runs/pnr_closure.md``). The route from the
uplink pad to a tracking sample flip-flop took 0.730 ns on seed 3 of 8f01764
and 0.799 ns on seed 4 of efd4769 against the 0.67 ns of the latency budget,
and the uplink input spread was 0.378 ns on seed 2 of efd4769 against
0.35 ns. With the routes locked, all four seeds of the efd4769 netlist gave
0.438 ns and 0.018 ns (``runs/pnr_io_locks.md``).
