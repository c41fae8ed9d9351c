# Out-of-context run: flash_controller

The flash controller was placed and routed alone with its clock at 166 MHz, a third above the 125 MHz uplink clock.

```
make ooc UNIT=flash_controller FREQ=166
```

The out-of-context synthesis drops the `syn_useioff` attribute of the controller's I/O registers, because nextpnr refuses to pack an I/O register that has no pad. On the full device those registers sit in their I/O cells, which `scripts/io_timing.py` checks on every seed.

| Run | Max frequency | Worst path |
|---|---|---|
| page buffer read straight from the block RAM output | 130.5 MHz | block RAM output into the command logic |
| block RAM output registers on | 176.2 MHz, then 188.1 MHz on the final RTL | `crc_bits` into `receive_index`, 5 LUT levels |

```
Info: Max frequency for clock 'clock': 188.08 MHz (PASS at 166.00 MHz)
```

The unit synthesizes to 754 LUT4, 98 CCU2C, 576 flip-flops and one DP16KD, 992 TRELLIS_COMB after placement, above the plan's estimate of 800 LUTs. Most of it is wide counters: two 26-bit transfer counters, a 29-bit timer and the 27-bit key timer. No hold violation was listed. The first run is not in the design.
