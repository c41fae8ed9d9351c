# Reference model

The reference model is a bit-exact description of the camera data path, written from the chapters *Unit interfaces and data formats* and *Register map* without reference to the RTL. It is a small C++17 library (`camera_reference.h`) with no dependencies beyond the standard library, and a command-line tool, `camera_ref`, that turns a case into the outputs the camera must produce. The testbench models in `tb/models` (grabber, uplink encoder, sensor lane encoder) are built on the same library.

The library covers pixel correction, the frame buffer word layout, region cutting with the register geometry checks, stream packet building with the FCS, Mono10p packing, CRC-32 and the CRC-8 of the uplink, 8b/10b coding with running disparity, and 64b/66b block coding with the `x^58 + x^39 + 1` scrambler. For release 1.1 it adds the rules of *Decimation and exposure trailer*: the decimation factor and its register rules, decimated packets, the trailer layout and when a trailer is due, the pairing of requests and frame starts (`ExposurePairing`) and the record ring (`RecordRing`). The command-line tool does not use them yet.

## Building and running

`make ref` builds `build/ref/camera_ref` and the test runner `build/ref/reference_tests`, and `make ref-test` runs the tests. Both are run from the repository root. The cross-check in the tests needs `python3`.

```
build/ref/camera_ref [--banks] RAW.pgm SETTINGS OUTPUT_DIRECTORY
```

The tool exits with 0 on success, 1 on a file or syntax error and 2 when the case is refused. A refused case prints the reason, for example `refused: region 5: region crosses the frame edge`.

## Case files

The raw frame is a binary PGM (`P5`) with maxval 1023, two bytes a sample, most significant byte first. It is 2048 pixels wide and 1 to 2048 lines high.

The settings file has one key and its values on each line. Numbers are decimal or `0x` hexadecimal, and `#` starts a comment. Keys that are not given keep the register reset values.

| Key | Values | Default | Meaning |
|---|---|---|---|
| `frame` | number | 0 | frame number carried by the packets |
| `buffer` | 0 to 2 | 0 | frame buffer used for the bank images |
| `sequence` | number | 0 | sequence number of the first packet listed |
| `epoch` | 0 to 255 | 0 | epoch carried by every packet |
| `flags` | byte | 0 | flag bits set in every packet, bit 2 excepted |
| `black_level_enable` | 0 or 1 | 0 | `CORRECTION_CONTROL` bit 1 |
| `black_level` | 0 to 1023 | 0 | `BLACK_LEVEL` |
| `column_offset_enable` | 0 or 1 | 0 | `CORRECTION_CONTROL` bit 2 |
| `column_offset` | column, offset | 0 | signed offset of one column, -512 to 511 |
| `defect_enable` | 0 or 1 | 0 | `CORRECTION_CONTROL` bit 0 |
| `defect` | line, column | | one defect list entry, in list order |
| `defect_count` | number | entries given | `DEFECT_COUNT` |
| `region` | index, x, y, width, height, enable | 0 0 0 2048 2048 0 | one region |
| `destination_mac` | `aa:bb:cc:dd:ee:ff` | `ff:ff:ff:ff:ff:ff` | destination MAC |
| `source_mac` | `aa:bb:cc:dd:ee:ff` | `02:00:00:00:00:01` | source MAC |
| `ethertype` | number | 0x88B5 | `ETHERTYPE` |

A case is refused when the region geometry would be refused by the registers, when an enabled region reaches past the last line of the frame, or when the defect entries in use are out of range or not in strictly ascending order of line, then column.

## Outputs

| File | Contents |
|---|---|
| `corrected.pgm` | the corrected frame |
| `region<r>.pgm` | the image of each enabled region |
| `packets.txt` | one line per stream packet |
| `bank0.hex`, `bank1.hex` | with `--banks`, the words of each SRAM bank in `$readmemh` form, from the buffer base address |
| `summary.txt` | frame height, `UNCORRECTED_COUNT` increment, `AREA_TOTAL` and the packet count |

Each line of `packets.txt` holds the frame number, stream, line within the region, packet index, flags, payload length, FCS and the payload, all decimal except the flags, FCS and payload, which are hexadecimal. The packets are listed region by region, and the sequence numbers are counted from `sequence` in that order. The FCS holds only for those sequence numbers and the `epoch` and `flags` given, because they are inside the checked bytes. A testbench that sees other sequence numbers compares the payload and header fields, and recomputes the FCS with `reference::build_packet`.

## Conventions

The specification leaves these points open, and the model fixes them as follows.

- The 10-bit 8b/10b code is held with bit a in bit 0, and K28.5 is 0x17C at negative running disparity.
- Sync header values follow clause 49, so data blocks are 0 then 1 on the line (value 2) and control blocks 1 then 0 (value 1).
- Full frame words go into data blocks, and the last 0 to 7 bytes go into the terminate block.
- The CRC-8 is not reflected and has no final XOR, so the check value of `123456789` is 0xF4.
- Multi-byte fields of uplink messages and of acknowledge and event payloads are most significant byte first, like the header.
- A write of 0 to `REGION_ENABLE` is never refused, and the geometry registers are checked on bits [11:0] of the written value.

## Testbench models

| Model | Use |
|---|---|
| `Grabber` | deserializes each link, finds block lock, descrambles, decodes frames, checks the FCS and the camera header, reorders by epoch and sequence number, drops duplicates, assembles region images and parses acknowledges and events |
| `UplinkEncoder` | builds the uplink symbol stream with idle commas, messages, triggers and time markers, and keeps a comma in every 16 symbols |
| `SensorEncoder` | builds the eight sensor lane bit streams of a raw frame with line and frame blanking and per-lane skew |

The grabber locks after 64 consecutive valid sync headers and slips one bit on an invalid one while unlocked. It loses lock on 16 invalid headers in a window of 64. Bits seen before the first idle or start block after lock are dropped without an error, because they belong to a frame that was cut. A packet is a duplicate when its sequence number was already delivered or held in the current epoch. A packet from a newer epoch, or any packet with the restart flag from another epoch, delivers what the window holds, counts its holes as gaps and starts the new epoch at sequence number 0. A packet from an older epoch, or one whose sequence number the window has already passed, is dropped and counted as an order violation. A region image is finished at the packet with the last-packet flag, or at a trailer (packet type 4), which also closes its region frame without the flag, or when a packet of its stream comes with another frame or epoch. It is complete only when every line and packet index up to that packet was delivered exactly once, a packet before the last of its line holds 1,280 / N bytes for a factor N of 1, 2, 4 or 8, all lines are equally long and the size matches any size given with `expect_region`. A trailer that comes after its region frame was closed by a line packet is added to that image as a problem.

The uplink encoder places a requested trigger or time marker at the next symbol boundary, unless that would leave the rest of a message in progress no room before the comma that is due. It then waits until after that comma, and `deferred_inserts` counts such cases. `trigger_symbols` gives the symbol index at which each trigger was sent, for latency checks. Inserted symbols go ahead of queued messages, so a time marker that must follow its time message is requested once `messages_queued` is 0.

## Tests

`reference_tests` runs every test and ends with one line, `N passed, N failed`. The inputs in `tests/cases/ref_small` and `tests/cases/ref_refused` are written by `ref/tests/make_cases.py` (`make ref-cases`). `ref/tests/cross_check.py` recomputes the small case in Python, with `zlib.crc32` for the FCS, and must also reject a copy of the packet list with one corrupted payload byte.

| Test | Checks |
|---|---|
| `crc32_vectors`, `crc32_residue`, `crc8` | check values, the Ethernet residue 0x2144DF1C |
| `fcs_corruption` | every single-bit error in a packet fails the FCS |
| `mono10p` | a hand-packed group, round trip of a full line |
| `black_level_and_column_offset` | clamping at 0 and 1023, each enable alone |
| `defects`, `defects_after_first_step`, `defect_list_order` | columns 0, 1, 2046 and 2047, pairs, runs of three and four, no usable neighbour, `DEFECT_COUNT`, list order |
| `frame_buffer_words` | bank, address and bit position of single pixels |
| `region_geometry` | every refusal of the region registers |
| `packet_layout` | header bytes, padding, FCS, packet split at 1280 bytes |
| `region_factor` | `REGION_FACTOR` values, a factor that the width does not allow and a width that the factor does not allow, refused writes keeping the register |
| `decimation` | every factor with the origin at each multiple of 4 modulo 32, widths of 4N, 1,024 + 4N and the widest that fits, against pixels picked by index; factor 1 equal to release 1.0 |
| `trailer_layout`, `trailer_frames` | the trailer bytes of a hand-filled record, no exposure and record lost, layout errors refused, a trailer at 7 and 12 lines and none at 1 and 6, a region reaching below or starting below a shorter frame |
| `exposure_pairing`, `record_ring` | the window ends, the oldest entry first, a younger one kept, four pending, stale counts, the uplink reset; ring entries overwritten 16 frames later |
| `8b10b` | every code from both disparities, run length, bit errors detected |
| `scrambler` | round trip, resynchronization, three errors from one line error |
| `block_round_trip` | frames of 64 to 72 bytes through every terminate type |
| `grabber_end_to_end` | four links with random delays, one duplicate, one reordering, images, acknowledge and event |
| `grabber_link_errors` | a line bit error fails the FCS, lock and loss of lock counts |
| `grabber_epochs` | epoch change with reordering, stragglers, window overrun, a repeated line |
| `grabber_trailer` | a decimated region frame closed by its trailer, a replayed trailer removed, a trailer after a frame closed by its last line packet, a trailer of the wrong length and one without the flag |
| `uplink_encoder` | messages and CRC-8, comma spacing with inserted symbols, code error |
| `sensor_encoder` | lane order, sync codes, blanking, skew, the frame start reported when lane 0 sends its code |
| `tool_small_case`, `tool_refusals` | the command-line tool and the Python cross-check |
