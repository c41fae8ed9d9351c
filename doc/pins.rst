Pin and bank plan
=================

The controller places its 160 port bits on 178 package pins. The LVDS
interfaces sit on the left and right banks at 2.5 V, the sensor on the
right side and the SFP lanes and the uplink on the left, because the sensor
flex and the SFP cages are at opposite ends of the board. The SRAM ports,
the sensor control and SFP status pins, the management signals, the
configuration flash and the reboot output take the top and bottom banks,
which are full.
Every port bit has its pin and I/O standard in ``constraints/camera.lpf``.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used
     - Pins in package
   * - 0
     - top, left half
     - 2.5 V
     - SRAM A
     - 56
     - 56
   * - 1
     - top, right half
     - 2.5 V
     - SRAM B, except address bits 20 to 13
     - 48
     - 48
   * - 2
     - right, upper half
     - 2.5 V
     - unused
     - 0
     - 48
   * - 3
     - right, lower half
     - 2.5 V
     - sensor clock pair and 8 data pairs
     - 18
     - 64
   * - 4
     - bottom, right end
     - 2.5 V
     - SRAM B address bits 20 to 13, sensor reference, exposure request,
       sensor reset and SPI, SFP TX_FAULT 0 to 7, link 0 LOS
     - 24
     - 24
   * - 6
     - left, lower half
     - 2.5 V
     - link transmit pairs 0 to 7, 25 MHz oscillator
     - 17
     - 64
   * - 7
     - left, upper half
     - 2.5 V
     - uplink receive pair
     - 2
     - 48
   * - 8
     - bottom, left end
     - 3.3 V
     - I2C, expander interrupt, LEDs, configuration flash, reboot
     - 13
     - 13

Bank 5 is not bonded in this package. Every bank on the left and right can
take LVDS, and a bank at 2.5 V takes LVCMOS25 beside it, so one VCCIO per
bank serves the whole plan. Bank 2 carries no port, and ``make
check-pins`` takes it at 2.5 V like the other side banks.

Bank rule and pin count
-----------------------

The package has 365 user I/O pins. Counted from the Trellis database
(``iodb.json`` of the LFE5U-85F, package CABGA756), the top and bottom banks
hold 141 of them and the left and right banks 224.

.. list-table:: Top and bottom banks
   :header-rows: 1

   * - Use
     - Pins
   * - SRAM A: 21 address, 32 data, clock, CE#, WE#
     - 56
   * - SRAM B, the same
     - 56
   * - sensor reference, exposure request, sensor reset, 4 SPI
     - 7
   * - SFP TX_FAULT 0 to 7, link 0 LOS
     - 9
   * - I2C (2), expander interrupt, 4 LEDs
     - 7
   * - configuration flash: CS#, D0 to D3
     - 5
   * - reboot (PROGRAMN net)
     - 1
   * - total, of 141
     - 141

The left and right banks need 37 pins: 18 for the sensor, 16 for the link
lanes, 2 for the uplink and 1 for the oscillator. With the top and bottom
banks full, the bank rule allows 141 + 37 = 178 used pins, against the
estimate of about 230 in the requirements. The bank rule is kept and the
estimate is not reached, and release 1.2 uses all 178. The ports were
fitted into the 141 top and bottom pins in four ways:

* ADV/LD#, OE#, the byte writes and ZZ of both SRAMs are tied on the
  board, so every cycle loads a new address and the device turns its bus
  around by itself.
* The four parity bits of each SRAM word are not connected.
* SFP TX_DISABLE and MOD_ABS are reached through an I2C expander.
* Bank 1 holds 48 pins and SRAM B needs 56, so address bits 20 to 13 of
  SRAM B go to bank 4 (see SRAM ports below).

Banks 4 and 8 are then full. The last free pin, DOUT/CSON (AK3) of bank 8,
takes ``led[1]`` in release 1.2, because its former pin drives the reboot
net (see Configuration pins below).

LVDS pairs
----------

Each differential port is placed on the true pin of its pair (PIO A of an
A/B pair or PIO C of a C/D pair), and its complement is implied by the LVDS
I/O standard. The pins in parentheses in the port tables are the
complements, which carry no port of their own.

The ECP5 has one true LVDS driver per A/B pair on the left and right sides
and none on the C/D pairs (*ECP5 and ECP5-5G sysIO Usage Guide*, section
sysIO Buffer Overview). The eight link lanes therefore use A/B pairs of
bank 6. The sensor data and uplink pairs are inputs and could use either
kind of pair, and they use A/B pairs as well. The constraints set no
on-chip differential termination, so the board terminates the sensor
lanes, the sensor clock and the uplink pair.

Clock, reference and trigger pins
---------------------------------

The 25 MHz oscillator enters on AD1, the LLC_GPLL0T_IN pin of bank 6,
which feeds the lower-left PLL directly. The other three PLLs take the
oscillator through a global clock buffer (see *Clocks and resets*).

The sensor forwarded clock enters on PCLKT3_0 (R26), a C/D pair in bank 3,
whose dedicated path reaches the right-side ECLKSYNCB and the bank 3 edge
clock.

The uplink enters on H6, PIO A of the I/O tile X0/Y35 in bank 7. Its I/O
cell has no register. The four sampling flip-flops of data recovery and the
edge and centre sample flip-flops of the tracking clock take the pad's
input from slices locked beside it (see *Floorplan*). An IDDRX1F in the
pad's own cell cannot be used, because nextpnr-ecp5 refuses an IDDRX1F
whose input also feeds fabric flip-flops (see *I/O timing*, section
Placement).

The exposure request (``sensor_exposure``, AJ29) and the sensor reference
(``sensor_reference_clock``, AJ30) are PIO A and PIO B of one I/O tile,
X121/Y95 in bank 4. Each leaves from an ODDRX1F in its own I/O cell, the
request on ``clock_tracking`` and the reference on ``clock_reference``,
which are two outputs of the lower-right PLL. No fabric route sets the
timing of either pin. The board must match the two traces to the sensor,
because the latency budget counts their skew as one assumed term (see
*Uplink, time base and trigger*, section Latency budget).

SRAM ports
----------

SRAM A takes all 56 pins of bank 0, along the top edge from X4 to X65.
SRAM B takes the 48 pins of bank 1, from X69 to X121, and address bits 20
to 13 are on the bottom edge in bank 4, from X105 to X114, about 95 rows
from the rest of the port. Every output of the SRAM B port (address, CE#,
WE#, write data and its drive enable) therefore passes one more register
stage than its SRAM A counterpart, so all of its pins change on the same
clock edge, and a read on SRAM B returns one SRAM cycle later than on
SRAM A (see *Frame buffer and regions*, section SRAM ports).

Every SRAM pin is registered in its own I/O cell, on ``clock_sram`` except
the forwarded device clock (``sram_a_clock`` on C10, ``sram_b_clock`` on
A25), which comes from an ODDRX1F on ``clock_sram_capture``. The board must
match each address, control and data trace of a port to its clock trace,
and the longer traces of the bank 4 address bits are covered in *I/O
timing*, section SRAM B address bits in bank 4.

Configuration pins
------------------

The device configures itself from the flash through the configuration pins
of bank 8 and MCLK, a dedicated pin outside the 13 of bank 8. Once it is
configured, the flash pins are ports of the flash controller (*Field
update*), with the pins and functions of the table Configuration flash and
reboot below. The SPI clock has no port. The controller drives the USRMCLKI
input of a USRMCLK cell, with USRMCLKTS tied to 0, which puts the clock on
MCLK after configuration. The constraints must not set SYSCONFIG
``MASTER_SPI_PORT=ENABLE``, because USRMCLK does not work with the master
SPI port kept. ``flash_cs_n`` and ``flash_d0`` leave from the output
registers of their I/O cells, ``flash_d1`` is taken by the input register
of its cell, and the drive enable of ``reboot_n`` comes from the tristate
register of its cell, as the SRAM DQ drive enables do.

``reboot_n`` pulls the board's PROGRAMN net low and is otherwise released,
and a board pull-up holds the net high. It is on SN/CSN (AG3), the chip
select input of the slave SPI port, which configuration never drives in SPI
master mode. It took that pin from ``led[1]``, which moves to DOUT/CSON
(AK3). DOUT/CSON can be driven by the configuration logic during and at the
end of configuration, so it never carries the reboot net (*Field update*,
section Pulse and pin). WRITEN (AL3), the other candidate, lies in a tile
whose I/O logic the bitstream tools cannot set, so the tristate register of
``reboot_n`` could not be packed there, and ``make check-pins`` refuses it.
The other management ports use D4 to D7, CS1N and WRITEN, which the master
SPI mode does not use after configuration.

Checks
------

``make check-pins`` reads the LPF with ``scripts/check_pins.py`` against
the top-level ports and the Trellis database, and fails when a port bit
has no pin or I/O standard, a pin is not in the package or is used twice,
a pin is not in the bank of this plan, a differential port is on a
complement pin or its complement is used, an LVDS output is not on PIO A
of a left or right bank, the sensor clock is not on PCLKT3_0, a
single-ended standard does not match its bank VCCIO, ``reboot_n`` is on
DOUT/CSON or on another pin that configuration can drive, or a flash or
reboot register would sit in an I/O cell whose logic the bitstream tools
cannot set. ``make
check-pins-selftest`` runs it on copies of the LPF with one fault each and
fails unless every copy is refused, among them a copy with ``reboot_n``
on DOUT/CSON. Release 1.1 passed both on deb1752 with 154 port bits on 172
pins and 7 in bank 8. For release 1.2 the check must report:

.. code-block:: text

   constraints/camera.lpf: 160 port bits on 178 pins, per bank 0: 56, 1: 48, 3: 18, 4: 24, 6: 17, 7: 2, 8: 13

Port pins
---------

Directions are those of ``camera_top``. ``i2c_scl`` and ``i2c_sda`` are
driven low or released, and the board pulls them up.

.. list-table:: Clocks and references
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``oscillator_25m``
     - AD1
     - 6
     - in
     - LVCMOS25
   * - ``sensor_clock_p``
     - R26 (T26)
     - 3
     - in
     - LVDS
   * - ``sensor_reference_clock``
     - AJ30
     - 4
     - out
     - LVCMOS25

.. list-table:: Sensor lanes
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``sensor_data_p[0]``
     - R29 (T28)
     - 3
     - in
     - LVDS
   * - ``sensor_data_p[1]``
     - P31 (P30)
     - 3
     - in
     - LVDS
   * - ``sensor_data_p[2]``
     - N32 (P32)
     - 3
     - in
     - LVDS
   * - ``sensor_data_p[3]``
     - R32 (T31)
     - 3
     - in
     - LVDS
   * - ``sensor_data_p[4]``
     - T32 (U32)
     - 3
     - in
     - LVDS
   * - ``sensor_data_p[5]``
     - Y26 (Y27)
     - 3
     - in
     - LVDS
   * - ``sensor_data_p[6]``
     - Y29 (W29)
     - 3
     - in
     - LVDS
   * - ``sensor_data_p[7]``
     - AB28 (AB27)
     - 3
     - in
     - LVDS

.. list-table:: Links and uplink
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``link_tx_p[0]``
     - R4 (T5)
     - 6
     - out
     - LVDS
   * - ``link_tx_p[1]``
     - U4 (V4)
     - 6
     - out
     - LVDS
   * - ``link_tx_p[2]``
     - P2 (P3)
     - 6
     - out
     - LVDS
   * - ``link_tx_p[3]``
     - N1 (P1)
     - 6
     - out
     - LVDS
   * - ``link_tx_p[4]``
     - R1 (T2)
     - 6
     - out
     - LVDS
   * - ``link_tx_p[5]``
     - T1 (U1)
     - 6
     - out
     - LVDS
   * - ``link_tx_p[6]``
     - Y7 (Y6)
     - 6
     - out
     - LVDS
   * - ``link_tx_p[7]``
     - Y4 (W4)
     - 6
     - out
     - LVDS
   * - ``uplink_rx_p``
     - H6 (H5)
     - 7
     - in
     - LVDS

.. list-table:: Trigger and sensor control
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``sensor_exposure``
     - AJ29
     - 4
     - out
     - LVCMOS25
   * - ``sensor_reset_n``
     - AG32
     - 4
     - out
     - LVCMOS25
   * - ``sensor_spi_clock``
     - AG30
     - 4
     - out
     - LVCMOS25
   * - ``sensor_spi_select_n``
     - AK29
     - 4
     - out
     - LVCMOS25
   * - ``sensor_spi_mosi``
     - AK30
     - 4
     - out
     - LVCMOS25
   * - ``sensor_spi_miso``
     - AH32
     - 4
     - in
     - LVCMOS25

.. list-table:: SRAM A
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``sram_a_address[0]``
     - B3
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[1]``
     - B4
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[2]``
     - A2
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[3]``
     - A3
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[4]``
     - A4
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[5]``
     - A5
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[6]``
     - D7
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[7]``
     - C7
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[8]``
     - B7
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[9]``
     - A7
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[10]``
     - F8
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[11]``
     - E8
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[12]``
     - D8
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[13]``
     - C8
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[14]``
     - B8
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[15]``
     - A8
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[16]``
     - F9
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[17]``
     - D9
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[18]``
     - C9
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[19]``
     - A9
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_address[20]``
     - F10
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_dq[0]``
     - B10
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[1]``
     - A10
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[2]``
     - F11
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[3]``
     - E11
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[4]``
     - D11
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[5]``
     - C11
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[6]``
     - B11
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[7]``
     - A11
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[8]``
     - F13
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[9]``
     - D13
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[10]``
     - C13
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[11]``
     - A13
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[12]``
     - F14
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[13]``
     - E14
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[14]``
     - D14
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[15]``
     - C14
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[16]``
     - B14
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[17]``
     - A14
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[18]``
     - F15
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[19]``
     - D15
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[20]``
     - C15
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[21]``
     - A15
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[22]``
     - F16
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[23]``
     - E16
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[24]``
     - D16
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[25]``
     - C16
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[26]``
     - B16
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[27]``
     - A16
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[28]``
     - A17
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[29]``
     - B17
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[30]``
     - C17
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_dq[31]``
     - D17
     - 0
     - inout
     - LVCMOS25
   * - ``sram_a_clock``
     - C10
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_ce_n``
     - E10
     - 0
     - out
     - LVCMOS25
   * - ``sram_a_we_n``
     - D10
     - 0
     - out
     - LVCMOS25

.. list-table:: SRAM B
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``sram_b_address[0]``
     - D25
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[1]``
     - E25
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[2]``
     - F25
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[3]``
     - A26
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[4]``
     - B26
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[5]``
     - C26
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[6]``
     - D26
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[7]``
     - A28
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[8]``
     - A29
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[9]``
     - A30
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[10]``
     - A31
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[11]``
     - B29
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[12]``
     - B30
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_address[13]``
     - AJ31
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_address[14]``
     - AM31
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_address[15]``
     - AL32
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_address[16]``
     - AG28
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_address[17]``
     - AG29
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_address[18]``
     - AJ28
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_address[19]``
     - AH28
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_address[20]``
     - AH30
     - 4
     - out
     - LVCMOS25
   * - ``sram_b_dq[0]``
     - E17
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[1]``
     - F17
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[2]``
     - A18
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[3]``
     - C18
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[4]``
     - D18
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[5]``
     - F18
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[6]``
     - A19
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[7]``
     - B19
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[8]``
     - C19
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[9]``
     - D19
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[10]``
     - E19
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[11]``
     - F19
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[12]``
     - A20
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[13]``
     - C20
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[14]``
     - D20
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[15]``
     - F20
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[16]``
     - A22
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[17]``
     - B22
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[18]``
     - C22
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[19]``
     - D22
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[20]``
     - E22
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[21]``
     - F22
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[22]``
     - A23
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[23]``
     - B23
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[24]``
     - C23
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[25]``
     - D23
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[26]``
     - E23
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[27]``
     - F23
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[28]``
     - A24
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[29]``
     - C24
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[30]``
     - D24
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_dq[31]``
     - F24
     - 1
     - inout
     - LVCMOS25
   * - ``sram_b_clock``
     - A25
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_ce_n``
     - B25
     - 1
     - out
     - LVCMOS25
   * - ``sram_b_we_n``
     - C25
     - 1
     - out
     - LVCMOS25

.. list-table:: SFP status
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``sfp_tx_fault[0]``
     - AM28
     - 4
     - in
     - LVCMOS25
   * - ``sfp_tx_fault[1]``
     - AM29
     - 4
     - in
     - LVCMOS25
   * - ``sfp_tx_fault[2]``
     - AL28
     - 4
     - in
     - LVCMOS25
   * - ``sfp_tx_fault[3]``
     - AK28
     - 4
     - in
     - LVCMOS25
   * - ``sfp_tx_fault[4]``
     - AK32
     - 4
     - in
     - LVCMOS25
   * - ``sfp_tx_fault[5]``
     - AJ32
     - 4
     - in
     - LVCMOS25
   * - ``sfp_tx_fault[6]``
     - AM30
     - 4
     - in
     - LVCMOS25
   * - ``sfp_tx_fault[7]``
     - AL30
     - 4
     - in
     - LVCMOS25
   * - ``sfp_los_0``
     - AK31
     - 4
     - in
     - LVCMOS25

.. list-table:: Management
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - Dir
     - I/O standard
   * - ``i2c_scl``
     - AG1
     - 8
     - inout
     - LVCMOS33
   * - ``i2c_sda``
     - AH1
     - 8
     - inout
     - LVCMOS33
   * - ``expander_interrupt_n``
     - AJ1
     - 8
     - in
     - LVCMOS33
   * - ``led[0]``
     - AK1
     - 8
     - out
     - LVCMOS33
   * - ``led[1]``
     - AK3
     - 8
     - out
     - LVCMOS33
   * - ``led[2]``
     - AH3
     - 8
     - out
     - LVCMOS33
   * - ``led[3]``
     - AL3
     - 8
     - out
     - LVCMOS33

.. list-table:: Configuration flash and reboot
   :header-rows: 1

   * - Port
     - Pin
     - Function of the pin
     - Bank
     - Dir
     - I/O standard
   * - ``flash_cs_n``
     - AJ3
     - CSSPIN
     - 8
     - out
     - LVCMOS33
   * - ``flash_d0``
     - AK2
     - D0/MOSI
     - 8
     - out
     - LVCMOS33
   * - ``flash_d1``
     - AJ2
     - D1/MISO
     - 8
     - in
     - LVCMOS33
   * - ``flash_d2``
     - AM2
     - D2
     - 8
     - out, held high (WP#)
     - LVCMOS33
   * - ``flash_d3``
     - AL1
     - D3
     - 8
     - out, held high (HOLD# or RESET#)
     - LVCMOS33
   * - ``reboot_n``
     - AG3
     - SN/CSN
     - 8
     - out, open drain
     - LVCMOS33
