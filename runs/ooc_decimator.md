# Decimator and packet framer out of context

The decimator and the packet framer that contains it, with the trailer
builder, were placed and routed alone at 120 MHz, a third above the 90 MHz
packet clock. `flow/ooc.sh` places with seed 1 only, so seed 2 is the same
nextpnr command on the same netlist with `--seed 2` and its own output
folder.

```
make ooc UNIT=decimator FREQ=120
make ooc UNIT=packet_framer FREQ=120
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/ooc/<unit>/<unit>.json --out-of-context \
    --freq 120 --placer static --seed 2 --report build/ooc/<unit>_seed2/report.json \
    --log build/ooc/<unit>_seed2/pnr.log --quiet
python3 scripts/timing_report.py --target 120 build/ooc/<unit>_seed2/report.json
```

## Results

| Unit | Seed | Fmax (MHz) | Hold | LUT4 | FF |
|---|---|---|---|---|---|
| decimator | 1 | 206.4 | 0 violations | 501 | 317 |
| decimator | 2 | 199.1 | 0 violations | 501 | 317 |
| packet_framer | 1 | 142.8 | 0 violations | 4,291 | 1,829 |
| packet_framer | 2 | 148.2 | 0 violations | 4,291 | 1,829 |

LUT4 and FF are the placed TRELLIS_COMB and TRELLIS_FF counts that
`timing_report.py` prints, so LUT4 here also counts carry and RAM cells and
route-through LUTs.

```
decimator      Info:   clk-to-q  0.40  0.40 Source raw_select_TRELLIS_FF_Q_14.Q
  seed 1       Info:      setup  0.00  4.84 Source fill_TRELLIS_FF_Q_1.DI
packet_framer  Info:   clk-to-q  0.40  0.40 Source fifo_read_TRELLIS_FF_Q_1.Q
  seed 1       Info:      setup  0.29  7.00 Source extra_data_TRELLIS_FF_Q_30.LSR
packet_framer  Info:   clk-to-q  0.40  0.40 Source payload_bytes_TRELLIS_FF_Q.Q
  seed 2       Info:      setup  0.00  6.75 Source length_words_TRELLIS_FF_Q_7.DI
```

The decimator's worst path is the fill adder, from the case select through
the count of kept bits. Both framer limits lie in release 1.0 logic, the beat
FIFO head into the FCS append and the length arithmetic.

## Size

The framer was synthesized alone before and after the change with the flow's
settings (`synth_ecp5 -nowidelut`, flattened), the release file taken from
`git show 81413b6:rtl/packet/packet_framer.v` with its `fcs_generator`.

| Netlist | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|
| packet_framer, release 1.0 | 3,091 | 73 | 28 | 1,261 |
| packet_framer with decimator and trailer | 3,905 | 78 | 28 | 1,829 |
| decimator alone | 481 | 5 | 0 | 317 |

Inside the framer the decimator takes about 540 LUT4 and the trailer payload
multiplexer about 270. The release masked the last raw beat at the issue
stage, which is no longer needed.

## Causes and fixes

The first decimator packed the kept bits of each word to bit 0 and shifted
them into the output word by the fill, any even count from 0 to 62, so the
shifter had five stages over 98 bits. It took 766 LUT4. Every group of five
raw words keeps a whole number of bytes at every factor, so the offset of a
word's kept bits modulo 8 depends only on the factor and the word's phase.
That offset is now part of the packing table and only whole bytes are
shifted, in three stages that move 16, 24 and 40 bits. The placed bits then
end by bit 72, so the overflow is 8 bits instead of 34.

The last raw word can hold kept pixels from beyond the packet, and a table
of counts by end byte cost about 50 LUT4. The decimator now takes the end
from the decimated length, which the framer has before the payload. The
input mask went the same way, because the framer cuts the last decimated
word to the payload.

| Step | LUT4 |
|---|---|
| five-stage bit shift, input mask | 766 |
| mask removed, empty select on bubbles | 678 |
| byte shift after the packing offset | 547 |
| last word counted from the length | 495 |
| one-hot factor and phase | 481 |

## Not checked

The framer's ports to the region engines and to the record ring are not
timed out of context. Neither `packet_path` nor the full design was placed
with these units, and seeds 3 and 4 were not run.
