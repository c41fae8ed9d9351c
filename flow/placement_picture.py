#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

# tile grid of the LFE5U-85F, pads included (X 0 to 126, Y 0 to 95)
WIDTH = 127
HEIGHT = 96
SCALE = 6

UNITS = [
    ("sensor receiver", re.compile(r"^sensor\."), (230, 159, 0)),
    ("pixel correction", re.compile(r"^correction\."), (240, 228, 66)),
    ("region engines", re.compile(r"^store\.regions\["), (0, 158, 115)),
    ("frame store and SRAM ports", re.compile(r"^(store\.|sram_[ab]_)"), (86, 180, 233)),
    ("link transmitters", re.compile(r"^packets\.lane\["), (204, 121, 167)),
    ("packet framer and distributor", re.compile(r"^packets\."), (213, 94, 0)),
    ("uplink, register bus, trigger", re.compile(r"^(uplink\.|sensor_exposure)"), (0, 114, 178)),
    ("clocks and resets", re.compile(r"^clocks\."), (0, 0, 0)),
]
OTHER = (150, 150, 150)
EMPTY = (255, 255, 255)
OUTLINE = (120, 0, 60)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
REGION = re.compile(r"^floorplan: (\S+) X(\d+)/Y(\d+) to X(\d+)/Y(\d+),")


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.search(name):
            return index
    return len(UNITS)


def png(pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="one pixel block per tile, coloured by the unit that has most "
                                                 "cells in it, from a routed nextpnr --write netlist")
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("--regions", help="log of flow/floorplan.py, whose regions are outlined")
    arguments = parser.parse_args()

    regions = []
    if arguments.regions:
        with open(arguments.regions) as handle:
            for line in handle:
                match = REGION.match(line)
                if match:
                    regions.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
        if not regions:
            print("FAIL: no floorplan region in %s" % arguments.regions)
            return 1

    with open(arguments.routed) as handle:
        design = json.load(handle)
    modules = [module for module in design["modules"].values() if "cells" in module]
    tiles = {}
    placed = 0
    for module in modules:
        for name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = BEL.match(bel)
            if not match:
                continue
            x, y = int(match.group(1)), int(match.group(2))
            if x >= WIDTH or y >= HEIGHT:
                print("FAIL: %s of %s lies outside the %d by %d tile grid" % (bel, name, WIDTH, HEIGHT))
                return 1
            placed += 1
            counts = tiles.setdefault((x, y), [0] * (len(UNITS) + 1))
            counts[unit_of(name)] += 1
    if not placed:
        print("FAIL: no placed cell in %s" % arguments.routed)
        return 1

    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = [EMPTY] * (width * height)
    for (x, y), counts in tiles.items():
        winner = max(range(len(counts)), key=lambda index: counts[index])
        colour = UNITS[winner][2] if winner < len(UNITS) else OTHER
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row * width + column] = colour
    for _, x0, y0, x1, y1 in regions:
        for column in range(x0 * SCALE, (x1 + 1) * SCALE):
            pixels[y0 * SCALE * width + column] = OUTLINE
            pixels[((y1 + 1) * SCALE - 1) * width + column] = OUTLINE
        for row in range(y0 * SCALE, (y1 + 1) * SCALE):
            pixels[row * width + x0 * SCALE] = OUTLINE
            pixels[row * width + (x1 + 1) * SCALE - 1] = OUTLINE
    with open(arguments.picture, "wb") as handle:
        handle.write(png(pixels, width, height))

    totals = [0] * (len(UNITS) + 1)
    for counts in tiles.values():
        for index, count in enumerate(counts):
            totals[index] += count
    for index, (label, _, colour) in enumerate(UNITS):
        print("%-32s #%02x%02x%02x %7d cells" % ((label,) + colour + (totals[index],)))
    print("%-32s #%02x%02x%02x %7d cells" % (("other",) + OTHER + (totals[-1],)))
    for region in regions:
        print("%-32s #%02x%02x%02x X%d/Y%d to X%d/Y%d" % (("region " + region[0],) + OUTLINE + region[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
