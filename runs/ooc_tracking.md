# Out-of-context runs: tracking domain and uplink wrapper

These runs place and route this change on 2144469: the tracking clock, its
phase detector and step controller, the trigger decoded in the tracking
domain with the request from an ODDRX1F, the sensor reference from CLKOS2 of
the pixel PLL, and the uplink-domain trigger unit that now only stamps the
tracking domain's reports. The tracking domain (`tracking_control`) ran
alone, and the uplink wrapper (`uplink_control`, which contains it) ran with
every clock a third above its own frequency: the four uplink phases, the
tracking clock and the pixel clock at 166.7 MHz, sensor word, SRAM and link
word at 200 MHz, packet at 120 MHz and the 25 MHz reference at 33.3 MHz.

```
yosys -p "read_verilog rtl/common/*.v rtl/uplink/*.v rtl/management/*.v;
          synth_ecp5 -nowidelut -top tracking_control; setattr -set keep 1 t:TRELLIS_FF;
          delete t:ODDRX1F; opt_clean; write_json tracking_control.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed 1 --pre-pack clocks_tracking.py --json tracking_control.json --report tracking_seed1.json
```

`clocks_tracking.py` holds `ctx.addClock("clock", 166.7)` and
`ctx.addClock("clock_reference", 33.3)`, and the wrapper's script one line
for each of its clock ports. The two ODDRX1F cells (request and reference)
are deleted before place and route, because nextpnr packs an ODDRX1F only
against a pad. The flip-flops are kept first, so the request register and
the logic in front of it stay in the netlist.

## Miss and fix

The first netlist of the tracking domain missed on both seeds. The step
controller formed the signed distance of the reference from its target
(a subtraction, a wrap at 160 and a compare) and decided the walk step from
it in one cycle, into the clock enables of the step selects.

```
ERROR: Max frequency for clock           'clock': 138.91 MHz (FAIL at 166.72 MHz)
Info:   clk-to-q  0.40  0.40 Source steps.difference_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.20 Source steps.phase_select_TRELLIS_FF_Q.CE
```

The distance is now registered, and the walk decision (walk due, target
valid, distance not zero) is registered beside it. A walk step waits at
least 16 cycles for the next, so neither is used stale.

The first uplink wrapper run then missed on phase 0, in the new trigger
unit: the head of the stamp queue was read, aged by a 16-bit subtraction,
compared and used to pop the queue and select the event argument in one
cycle (130.4 MHz on seed 2). The expiry test is now registered and cleared
by every pop, and the timestamp used when no stamp is queued is registered
from the time base.

```
ERROR: Max frequency for clock             'clock': 130.41 MHz (FAIL at 166.72 MHz)
Info:   clk-to-q  0.40  0.40 Source trigger.head_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.67 Source trigger.received_argument_TRELLIS_FF_Q_21.DI
Info: Max frequency for clock             'clock': 175.07 MHz (PASS at 166.72 MHz)
Info: Max frequency for clock    'clock_tracking': 205.30 MHz (PASS at 166.72 MHz)
```

| Unit | Run | Seed 1 | Seed 2 |
|---|---|---|---|
| `tracking_control`, tracking clock | first netlist | 138.9 MHz | 149.5 MHz |
| `tracking_control`, tracking clock | distance and walk decision registered | 224.4 MHz | 231.4 MHz |
| `uplink_control`, phase 0 | tracking fix, first trigger unit | 125.8 MHz | 130.4 MHz |
| `uplink_control`, phase 0 | expiry registered | 175.1 MHz | 175.0 MHz |
| `uplink_control`, tracking clock | expiry registered | 205.3 MHz | 213.7 MHz |

Every other clock of the wrapper passed on both seeds of the last run
(pixel 286.1 and 233.5 MHz, sensor word 252.3 and 269.3 MHz, SRAM 280.0 and
276.2 MHz, packet 240.3 and 237.7 MHz, link word 341.1 and 303.5 MHz). The
tracking domain alone takes 379 flip-flops and 647 logic cells. Phase 0 now
meets 166.7 MHz, where the last recorded run of the wrapper before this
change reached 161.0 MHz, because the old trigger unit with its four-phase
request left with it.

`make tracking-test` (five runs and the inverted-step run) and `make
uplink-test` (five transmitter runs) passed after the last change.

## Pad probe

An ECP5 IDDRX1F cannot take the detector samples in the uplink pad's own
I/O cell. A probe with an LVDS input on H6 driving an IDDRX1F and one fabric
flip-flop stops nextpnr 0.11.1 in packing, and the same probe with the
flip-flop fed from elsewhere routes:

```
ERROR: IDDRX1F 'iddr' D input must be connected only to a top level input
```

A second probe placed `clock_reset`, `uplink_sampler` and
`tracking_sampler` on the production pins, with the sampling flip-flops at
X2/Y35, X3/Y35, X2/Y36 and X3/Y36 and the edge and centre sample flip-flops
at X2/Y37 and X3/Y37 (SLICEA.FF0 each, set as `BEL` attributes; X3/Y34 has
no slice). Routes from the pad, read from the SDF file at the slow corner:

| Sink | Seed 1 | Seed 2 |
|---|---|---|
| edge sample | 0.624 ns | 0.533 ns |
| centre sample | 0.627 ns | 0.529 ns |
| sampling phases 0 to 3 | 0.428 to 0.617 ns | 0.401 to 0.526 ns |

With the request and reference ODDRX1F cells added on AJ29 and AJ30, which
are PIOA and PIOB of X121/Y95, the probe placed both IOLOGIC cells on their
own clocks, routed and packed with ecppack.

## Full design, seed 1

The full design of this change was synthesized with `make synth` and placed
and routed once (seed 1, heap placer, the production LPF) with the six pad
flip-flops locked by `BEL` attributes set in a copy of the netlist, because
`flow/place_io.py` still looks for the removed exposure flip-flops. Routing
ended with nextpnr's timing error, and the figures were read with
`scripts/timing_report.py` and `scripts/crossing_report.py`.

```
Info:     promoting clock net clock_reference to global network
Info:     promoting clock net clock_tracking to global network
Info: 	                DCCA:      13/     56    23%
Info: Max frequency for clock    'clock_tracking': 152.30 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   'clock_uplink[0]': 133.01 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock        'clock_sram': 147.54 MHz (FAIL at 150.01 MHz)
```

| Figure | Seed 1 |
|---|---|
| global clocks | 13 |
| tracking clock | 152.3 MHz |
| uplink phase 0 | 133.0 MHz |
| pixel, packet, sensor word, link word | 157.9, 108.1, 176.6, 183.4 MHz |
| SRAM | 147.5 MHz, misses 150 MHz |
| pad to edge sample, centre sample | 0.533 ns, 0.529 ns |
| tracking to uplink phase 0, worst of 60 nets | 3.73 ns (delay of the accepted trigger, held data) |
| uplink phase 0 to tracking, worst of 74 nets | 2.31 ns |
| reference toggle to its synchronizer | 0.92 ns, against 8 ns less setup |

The SRAM clock is outside this change, and its logic is being rebuilt
elsewhere. The crossings from uplink phase 0 to phases 2 and 3, which
carried the four-phase request, no longer exist.

## Not checked

The tracking domain has a half-cycle path from the falling-edge centre
sample flip-flop to its retiming register. The flip-flop is in the netlist
with an inverted clock, but nextpnr printed no falling-to-rising report for
it, so the path was not read. No hold figures are reported out of context.
The full design was routed on seed 1 only, without `make pnr`, because
`flow/place_io.py` and `scripts/io_timing.py` still looked for the four
exposure flip-flops that this change removes (both were brought up to date
afterwards). Hold was not read from that
route, and the other three seeds were not run.
