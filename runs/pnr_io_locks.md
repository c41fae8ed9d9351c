# Uplink sample routes locked

The uplink input spread and the route from the uplink pad to the tracking samples changed with the seed. On the four seeds of efd4769 the spread was 0.378 ns on seed 2 (allowance 0.35 ns) and the longest tracking route 0.799 ns on seed 4 (allowance 0.67 ns), and seed 3 of 8f01764 had given 0.730 ns.

## Cause

The pad net has no timing constraint, so the router does not weigh the delay of its arcs, and it favours wires that the net already holds. The arc order depends on the seed, so a later arc could branch off an earlier one by a longer path. Read from the routed netlists of efd4769:

- seed 2, phase 3 at X3/Y36: branched from `X2/Y35/H02E0501` through `V02S0501`, `H02E0501` and `V00B0100` to M0, 8 pips, 793 ps, where seed 1 took a direct route of 504 ps;
- seed 4, edge sample at X2/Y33: `V01N0001`, `H02E0201`, `V02N0201`, `V00B0000` to M0, 789 ps, where seeds 1 to 3 took 597 ps.

No other net held the wires of the fast routes in the final routes (one unrelated wire on seed 4). The old sites were not the fastest either: SLICEA.FF0 through `V00B` takes 388 ps from the nearest wire, FF1 through `H00R` 375 ps, and the tracking rows Y33 and Y37 needed an extra vertical hop (585 to 598 ps).

## Fix

`flow/place_io.py` searches the routing graph within five tiles of the pad for the fastest route to a flip-flop in each free slice tile, gives the two fastest tiles to the tracking samples and the next four to the phases, one tile each because a tile takes one clock and one polarity, and after placement binds and locks the route tree of 22 pips (`nextpnr-ecp5 --pre-route`). The router leaves locked wires alone. Sites: edge X2/Y35 SLICEA.FF1, centre X3/Y35 SLICEA.FF1, phases 0 to 3 at X5/Y35 FF1, X3/Y32 FF0, X3/Y38 FF0 and X4/Y35 FF1. The flow now stops if the pad net has any load besides the six samples.

## Run

The netlist of efd4769, `flow/pnr.sh` on seeds 1 to 4 side by side at load averages of 7.7 to 20, 1,580 to 1,651 s each, with `scripts/io_timing.py`, `scripts/crossing_report.py` and `scripts/timing_report.py` on each.

| Seed | Spread before (ns) | after | Tracking route before (ns) | after | SRAM MHz before | after |
|---|---|---|---|---|---|---|
| 1 | 0.114 | 0.018 | 0.610 | 0.438 | 142.7, fail | 150.2 |
| 2 | 0.378, fail | 0.018 | 0.637 | 0.438 | 148.0, fail | 149.1, fail |
| 3 | 0.177 | 0.018 | 0.624 | 0.438 | 160.7 | 156.2 |
| 4 | 0.117 | 0.018 | 0.799, fail | 0.438 | 161.6 | 153.6 |

The phase routes are 0.451 to 0.456 ns, the edge route 0.438 ns and the centre route 0.426 ns. Every other clock met on every seed, no hold violation was listed, every crossing was inside its bound (largest 4.44, 3.94, 4.23 and 4.13 ns against 8 ns) and all 64 DQ tristate registers were packed. Seed 3 packed with ecppack.

## Not checked

The sites are chosen from nextpnr's pip delays without the fanout terms that it adds later, which raise the spread to 18 ps. Every seed now gives the same routes, so the per-seed check tests nextpnr's delay model rather than the router, and an error in that model would repeat on every seed. The 22 locked pips are unavailable to other nets near the pad, with no effect seen. The self-test of `flow/place_io.py` runs on a small routing graph of its own, not the device, and one of its planted faults (the already-routed check removed) ends in a Python traceback rather than a FAIL line. The SRAM misses on seeds 1 and 2 were on the region sequencer path, which this change does not touch and 90762b1 fixed.

## Router time with the lock

The CI route of the release netlist (commit 81413b6, seed 4, `--no-tmdriv`) was run twice side by side on an otherwise quiet machine, once with `--pre-route flow/place_io.py` and once without it. Router1 took 1,144 s with the lock and 1,177 s without, and the whole runs 1,642 s and 1,673 s, so the lock does not slow routing.
