# Out-of-context run: exposure_records

The exposure records (pending entries, pairing, the frame start crossing and
the record ring) were placed and routed alone at 170 MHz, a third above the
125 MHz uplink clock. `flow/ooc.sh` gives one target to every clock, so the
SRAM side of the crossing ran at 170 MHz too, and its seed is fixed at 1.
Seed 2 was placed from the same netlist with the command of `flow/ooc.sh`
and `--seed 2`.

```
make ooc UNIT=exposure_records FREQ=170
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/ooc/exposure_records/exposure_records.json \
    --out-of-context --freq 170 --placer static --seed 2 \
    --report build/ooc/exposure_records_seed2/report.json --log build/ooc/exposure_records_seed2/pnr.log --quiet
python3 scripts/timing_report.py --target 170 build/ooc/exposure_records_seed2/report.json
```

## Misses and fixes

The first netlist reached 141.8 MHz. The settle count fed the pairing and
expiry decisions, the popcount of the discarded entries and the 32-bit
`EXPOSURE_STALE` adder in one cycle. The discards are now added a cycle
later, so the register shows them 8 ns later.

The second reached 148.0 MHz. The order matrix chose the push target (a
free slot, or the oldest entry when all four are full), and the target drove
the enables of the 154 entry bits in the same cycle. The target is now
registered every cycle, and a push waits one cycle after any change of the
slots, so it never acts on a stale target. Requests are at least eight
cycles apart, and a push waits at most a few cycles.

The third reached 205.8 MHz on seed 1 and 203.9 MHz on seed 2, with a 32-bit
age and a 25-bit limit (W + R) per entry. Each entry now keeps its stamp
plus its width instead, so the pairing test is one subtraction from the
reference and one compare with R per entry. This halves the carry chains.

```
ERROR: Max frequency for clock      'clock': 141.80 MHz (FAIL at 170.00 MHz)
  Source quiet_TRELLIS_FF_Q.Q ... settled ... stale_count CCU2C chain
ERROR: Max frequency for clock      'clock': 148.04 MHz (FAIL at 170.00 MHz)
  Source older_TRELLIS_FF_Q_8.Q ... target ... older_TRELLIS_FF_Q_5.CE   6.76 ns
Info: Max frequency for clock      'clock': 183.32 MHz (PASS at 170.00 MHz)
  state_TRELLIS_FF_Q_1 -> older_TRELLIS_FF_Q_5, 3 LUT levels, 0.94 ns logic, 4.52 ns routing
Info: 	              DP16KD:       1/    208     0%
```

| Run | Change | Worst path on `clock` | Seed 1 | Seed 2 |
|---|---|---|---|---|
| 1 | first netlist | settle count into the discard adder | 141.8 MHz | not run |
| 2 | discards added a cycle late | order matrix into the push enables | 148.0 MHz | not run |
| 3 | registered push target | reference into the 32-bit ages | 205.8 MHz | 203.9 MHz |
| 4 | end stamp per entry | push enable fan-out, reference into the ages | 183.3 MHz | 208.5 MHz |

| Figure, run 4 | Seed 1 | Seed 2 |
|---|---|---|
| `clock` (uplink) | 183.3 MHz | 208.5 MHz |
| `clock_sram` | 291.6 MHz | 269.8 MHz |
| hold violations | 0 | 0 |
| logic cells, flip-flops | 1,169, 1,330 | 1,169, 1,330 |
| DP16KD | 1 | 1 |

Run 4 used 1,330 flip-flops and 1,169 logic cells, against 1,430 and 1,424
in run 3. Yosys maps the ring to one DP16KD in its 512 x 36 mode, with the
initial frame numbers of words 0 and 7 in its INITVAL parameters. The
uplink wrapper synthesized flat by `flow/synth.tcl` grew from 3,021 LUT4,
546 CCU2C and 5,338 flip-flops to 3,969 LUT4, 724 CCU2C, 6,726 flip-flops
and one DP16KD.

## Crossings

Seed 1 was routed again with `--detailed-timing-report`, and
`scripts/crossing_report.py` read it with a scratch LPF that gives the three
clock ports their design frequencies. It found 33 nets from `clock_sram` to
`clock` (the held frame number and the request toggle, worst 1.200 ns) and
2 from `clock` to `clock_sram` (the done toggle and the ready level, worst
0.908 ns), all driven by flip-flops, against a bound of 6.667 ns, one period
of the SRAM clock. In the full design these nets join the existing SRAM and
uplink pairs, which the script bounds at the same 6.667 ns, below the 16 ns
of the crossing table. The ring has no net between the two clocks, because
its crossing lies inside the DP16KD, so the script neither sees nor bounds
it.

## Not met or not checked

The full design was not placed, because the new ports are not yet wired in
`camera_top`, so no in-context figure and no full crossing report exist for
this unit. The packet side of the ring has no register path in the unit and
got no figure. The SRAM side was timed at 170 MHz, not at a third above its
150 MHz, and passed with margin.
