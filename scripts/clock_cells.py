#!/usr/bin/env python3
"""Cut the clock structure out of a synthesized netlist for the crossing check's self-test.

Keeps the PLL and global buffer cells of the top module and the nets that the crossing
check reads (the clocks that the report names and the PLL's dynamic phase controls).
"""
import argparse
import json

NETS = ("clock_link_word", "clock_packet", "clock_pixel", "clock_reference", "clock_sensor_word", "clock_sram",
        "clock_sram_capture", "clock_tracking", "clock_uplink", "oscillator_25m", "phase_direction",
        "phase_select", "phase_step")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="camera_top")
    parser.add_argument("--commit", required=True, help="commit that the netlist was synthesized from")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        top = json.load(handle)["modules"][arguments.top]
    cells = {name: {key: cell[key] for key in ("connections", "parameters", "port_directions", "type")}
             for name, cell in top["cells"].items() if cell["type"] in ("DCCA", "EHXPLLL")}
    missing = [name for name in NETS if name not in top["netnames"]]
    if missing:
        raise SystemExit(f"clock_cells: nets missing from the netlist: {', '.join(missing)}")
    netnames = {name: {"bits": top["netnames"][name]["bits"]} for name in NETS}
    module = {"attributes": {"top": top["attributes"]["top"]}, "cells": cells, "netnames": netnames}
    with open(arguments.output, "w") as handle:
        creator = f"scripts/clock_cells.py from the synthesized netlist of commit {arguments.commit}"
        json.dump({"creator": creator, "modules": {arguments.top: module}}, handle, indent=1, sort_keys=False)
        handle.write("\n")


if __name__ == "__main__":
    main()
