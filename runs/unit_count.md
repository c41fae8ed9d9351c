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
