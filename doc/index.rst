Fiber camera controller
=======================

The controller takes a 2048 x 2048 global-shutter sensor on eight LVDS lanes
at 64 frames/s, corrects its defect pixels, black level and column offsets,
and keeps three frames in two external SRAM banks. Up to eight regions of
interest are cut from the newest frame, and each region line goes to the
frame grabber as Mono10p payload in sequence-numbered Ethernet-framed
packets. The packets are spread over eight 600 Mb/s fiber links with
64b/66b coding, and the grabber puts them back in order. The receive fiber
of link 0 carries a 125 Mb/s uplink from the grabber with register accesses,
triggers and time of day.

The device is the LFE5U-85F in the CABGA756 package, speed grade 8, and the
RTL is Verilog-2005. Pixels pass through the sensor receiver, pixel
correction, frame buffer writer, region engines, packet framer, distributor
and link transmitters in that order. The uplink receiver serves the
register bus, the time base and the trigger, and a flash controller on the
register bus lets the grabber write a new image into the configuration
flash and restart the device from it.

.. toctree::
   :maxdepth: 2

   units
   registers
   clocks_resets
   pins
   floorplan
   rates
   frame_buffer
   link_protocol
   uplink
   io_timing
   interface
   decimation_trailer
   field_update
   design_review
