# Netlist simulation

The synthesized netlist is simulated with the fabric cell models in `rtl/sim/ecp5`, which are written from the documented behaviour of the ECP5 primitives. The I/O and clock primitives (PLL, edge clock, dividers, DDR cells, delays) use the models in `rtl/sim`. A model in `rtl/sim/ecp5` replaces a file of the same name in `rtl/sim`, because the fabric model covers every mode that synthesis emits.

## Commands

```
make netlist          # synthesize camera_top, check models and elaboration, compare units
make netlist-units    # unit comparisons only
```

`make netlist` writes `build/netlist/camera_top_syn.v` with

```
yosys -p "read_verilog -defer <RTL sources>; synth_ecp5 -nowidelut -top camera_top; write_verilog -noattr build/netlist/camera_top_syn.v"
```

and the model file list `build/netlist/models.f`, one path a line, for `iverilog -c` or `verilator -f`. A top-level testbench runs on the netlist by compiling `build/netlist/camera_top_syn.v` and the files in `build/netlist/models.f` in place of the RTL sources. Internal signals keep their hierarchical names only as escaped flat identifiers (for example `\clocks.clock_sram`), so a testbench that probes inside the design needs its own netlist variant of those probes.

## Unit comparisons

Each unit in `tests/cases/cells_netlist_units.txt` is synthesized alone, and `make_compare_tb.py` writes a testbench that drives the RTL and the netlist with the same random inputs, including resets, and compares every output bit that the RTL has at a known value. `ram_probe.v` makes synthesis use DP16KD in its x9, x18 and x36 modes, which the design units alone do not all reach. Each entry of `tests/cases/cells_netlist_mutants.txt` breaks one model and must make its unit comparison fail.

| Unit | Cells exercised |
|---|---|
| fcs_generator | LUT4, TRELLIS_FF |
| pixel_correction | LUT4, TRELLIS_FF, CCU2C, DP16KD x18 |
| async_fifo, 8 x 16 and 72 x 512 | LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 |
| ram_probe | DP16KD x9, x18 (read before write), x36 |

Every cell parameter value that appears in the `camera_top` netlist is modelled. The DP16KD output register (`REGMODE` OUTREG), chip-select decoding other than `0b000`, mixed port widths and widths below x9 are modelled but appear in no netlist, so no comparison covers them. The `camera_top` netlist also contains 64 TRELLIS_IO cells, to which synthesis maps the BB pads of the SRAM DQ pins, and two `$_TBUF_` cells for the I2C pins. They are covered by the top-level testbench only. No netlist from `synth_ecp5 -nowidelut` contains PFUMX or L6MUX21, so those cells have no model.

## Top-level testbench

```
make tb-netlist-smoke      # tb_smoke on build/netlist/camera_top_syn.v
make tb-netlist-selftest   # tb_smoke on a copy with one DQ pad left driven, which must fail
```

The top-level testbench is compiled with `NETLIST` defined. The netlist has no drive enable net for the SRAM DQ pins, because the T input of each DQ cell comes straight from its own tristate register (`drive_pins[i].released` in `sram_port`). The testbench therefore reads the data and the drive enable of every DQ pin at the I and T inputs of the TRELLIS_IO cell on that pin. `pad_probes.py` finds the 64 cells by the port bit on their B pins and writes the assignments into `build/netlist/sram_pad_probes.svh`. A pin without exactly one bidirectional cell stops the build. The SRAM models then check overlap, setup and hold at the device pins with the same assumed figures as in RTL simulation.

The other monitors inside the design are left out, because their signals exist only in the RTL. Note that seven checks of `tb_smoke` depend on them and pass on the netlist without seeing any event: link buffers, frame store rules and the five checks of register transfers into a domain in reset.

`plant_pad_fault.py` writes the self-test copy. Its `sram_a_dq[7]` cell releases the pad only when the tristate register and a copy of it one cycle later both release it, so the pad is driven for one more cycle after each write, which is the idle cycle before a read. The self-test passes only if `tb_smoke` fails on the SRAM A pins alone and reports an enable at an edge that takes no write data.

Results on the netlist of commit 44e44e2 follow. The two testbench builds ran at once with TB_JOBS=2 each.

| Target | Result | Wall time |
|---|---|---|
| `netlist` | 16 passed, 0 failed | synthesis 444 s, checks 425 s |
| `tb-netlist-smoke` | 76 passed, 0 failed, the same 76 checks and SRAM counts as `tb-smoke` in RTL | build 893 s, run 76 s |
| `tb-netlist-selftest` | `tb_smoke` 75 passed, 1 failed, as required: SRAM A pins, 512 enables at an edge without write data and 113 device turn-ons before the camera released the bus | build 931 s, run 76 s |

