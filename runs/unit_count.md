# Unit counts with the hierarchy kept

The budget of the decimation and trailer change is counted on a synthesis that keeps the hierarchy (`flow/unit_count.tcl`, `synth_ecp5 -nowidelut -noflatten`), because the release flow flattens the design and its counts cannot be split by unit. `scripts/unit_count.py` gives each leaf cell to the first unit whose instance path matches, and counts a CCU2C and a TRELLIS_DPR16X4 as two LUT4 each.

## Baseline, release 1.0

`make unit-count-baseline` synthesizes the RTL of commit 81413b6 (release 1.0) and compares the counts with `runs/unit_count_1.0.tsv`. Run on 2026-12-22 with Yosys 0.69+post, 51 s; two runs gave the same counts.

| Unit | LUT4 | FF | EBR |
|---|---|---|---|
| sensor receiver | 3,823 | 2,793 | 0 |
| pixel correction | 1,851 | 1,644 | 16 |
| region engines, sequencer and drain side (8) | 8,280 | 6,264 | 0 |
| region engines, halves beside bank A (8) | 2,104 | 4,032 | 24 |
| region engines, halves beside bank B (8) | 2,104 | 4,032 | 24 |
| SRAM bank controller A | 439 | 879 | 0 |
| SRAM bank controller B | 439 | 951 | 0 |
| frame writer, buffer manager, region registers | 2,119 | 3,482 | 0 |
| packet framer with FCS | 3,311 | 1,261 | 0 |
| distributor | 1,846 | 709 | 0 |
| link buffers and transmitters (8) | 5,216 | 5,416 | 32 |
| packet path, FIFOs and registers | 889 | 710 | 6 |
| uplink, trigger, time base, management | 4,326 | 5,541 | 0 |
| clocks and resets | 328 | 182 | 0 |
| top level, pads and the rest | 64 | 0 | 0 |
| whole design | 37,139 | 37,896 | 102 |

The region engines with their line stores and the packet framer together take 15,799 LUT4, so the change may add at most 1,579. Kept apart, the units are optimized separately, which gives 37,139 LUT4 and 102 EBR against 38,899 LUT4 and 105 EBR in the flattened synthesis of the release; the budget compares like with like, so only this count is used for it.

## Release 1.1 design

`make unit-count` on commit 1246032, the same script and synthesis settings, against the baseline above:

| Unit | Release 1.0 LUT4 | 1246032 LUT4 | Growth | EBR |
|---|---|---|---|---|
| region engines, sequencer and drain side | 8,280 | 8,728 | +5.4% | 0 |
| region engines, halves beside bank A | 2,104 | 2,120 | +0.8% | 24 |
| region engines, halves beside bank B | 2,104 | 2,120 | +0.8% | 24 |
| packet framer with FCS, decimator and trailer builder | 3,311 | 4,150 | +25.3% | 0 |
| frame writer, buffer manager, region registers | 2,119 | 2,180 | +2.9% | 0 |
| uplink, trigger, time base, management | 4,326 | 5,513 | +27.4% | 0 to 1 |
| every other unit | unchanged | unchanged | 0 | unchanged |
| whole design | 37,139 | 39,706 | +6.9% | 102 to 103 |

```
PASS: region engines and packet framer 15799 -> 17118 LUT4 (+8.35%, limit +10%), block RAM +1 (limit +1)
```

The region engines and the framer together grew by 1,319 LUT4, 8.35% against the limit of 10%. The decimator is about 480 LUT4 of the framer's growth and the trailer payload multiplexer about 270. The uplink unit's growth, the exposure records and the record ring, is reported and not bounded; its one block RAM is the ring. The region registers grew by the factor field and the width rule. An earlier integration (f29e3ff) counted 8.88%, before the trailer word shared the header bus.

`make unit-count-selftest` fails the budget check on purpose against a baseline whose framer is 40% of its size (`FAIL: region engines and packet framer 13812 -> 15799 LUT4 (+14.39%, limit +10%)`).
