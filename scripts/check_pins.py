#!/usr/bin/env python3
import argparse
import os
import json
import re
import sys

PACKAGE = "CABGA756"
PORT_BITS = 160

# bank of every port, and of single bits where a bus is split
PLAN = {
    "oscillator_25m": 6,
    "sensor_clock_p": 3,
    "sensor_data_p": 3,
    "link_tx_p": 6,
    "uplink_rx_p": 7,
    "sram_a_address": 0,
    "sram_a_dq": 0,
    "sram_a_clock": 0,
    "sram_a_ce_n": 0,
    "sram_a_we_n": 0,
    "sram_b_address": 1,
    "sram_b_dq": 1,
    "sram_b_clock": 1,
    "sram_b_ce_n": 1,
    "sram_b_we_n": 1,
    "sensor_reference_clock": 4,
    "sensor_exposure": 4,
    "sensor_reset_n": 4,
    "sensor_spi_clock": 4,
    "sensor_spi_select_n": 4,
    "sensor_spi_mosi": 4,
    "sensor_spi_miso": 4,
    "sfp_tx_fault": 4,
    "sfp_los_0": 4,
    "i2c_scl": 8,
    "i2c_sda": 8,
    "expander_interrupt_n": 8,
    "led": 8,
    "flash_cs_n": 8,
    "flash_d0": 8,
    "flash_d1": 8,
    "flash_d2": 8,
    "flash_d3": 8,
    "reboot_n": 8,
}
PLAN.update({"sram_b_address[%d]" % bit: 4 for bit in range(13, 21)})

# pins with a fixed function, one of the names in the pin's function list
FUNCTION = {
    "sensor_clock_p": "PCLKT3_0",
    "flash_cs_n": "CSSPIN",
    "flash_d0": "D0",
    "flash_d1": "D1",
    "flash_d2": "D2",
    "flash_d3": "D3",
}

# The PROGRAMN drive must sit on a pin that configuration never drives, or
# configuration could restart itself. These functions are outputs of the
# configuration logic in some mode.
PROGRAMN_DRIVES = {"reboot_n"}
CONFIGURATION_OUTPUTS = {"BUSY", "CSON", "CSSPIN", "DOUT", "HOLDN", "MISO", "MISO2", "MOSI", "MOSI2"} | \
    {"D%d" % bit for bit in range(8)} | {"IO%d" % bit for bit in range(8)}

# These ports take their register in the I/O cell, so the bitstream tools must
# be able to set the I/O logic of their pin. The I/O logic of PIO A sits in the
# tile of the pin's column and that of PIO B in the next column's tile.
IO_REGISTER_PORTS = {"reboot_n", "flash_cs_n", "flash_d0", "flash_d1"}

# USRMCLK does not work while the master SPI port is kept after configuration
FORBIDDEN_SYSCONFIG = {("MASTER_SPI_PORT", "ENABLE")}

DIFFERENTIAL = {"sensor_clock_p", "sensor_data_p", "link_tx_p", "uplink_rx_p"}
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 4: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
SINGLE_ENDED = {2.5: "LVCMOS25", 3.3: "LVCMOS33"}
SIDE_BANKS = {2, 3, 6, 7}

PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*$")
LOCATE_PATTERN = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF_PATTERN = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY_PATTERN = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[\d.]+\s+MHZ\s*;$')
SYSCONFIG_PATTERN = re.compile(r'^SYSCONFIG((?:\s+\w+=\w+)+)\s*;$')


def read_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("%s: no module header" % path)
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        match = PORT_PATTERN.match(line)
        if not match:
            raise ValueError("%s: cannot parse port line: %s" % (path, line.strip()))
        direction, high, low, name = match.groups()
        bits = [None] if high is None else list(range(int(low), int(high) + 1))
        for bit in bits:
            ports[name if bit is None else "%s[%d]" % (name, bit)] = (name, direction)
    if not ports:
        raise ValueError("%s: no ports" % path)
    return ports


def read_lpf(path):
    locations = {}
    standards = {}
    errors = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        match = LOCATE_PATTERN.match(line)
        if match:
            port, pin = match.groups()
            if port in locations:
                errors.append("line %d: %s located twice" % (number, port))
            locations[port] = pin
            continue
        match = IOBUF_PATTERN.match(line)
        if match:
            port, settings = match.groups()
            values = dict(item.split("=") for item in settings.split())
            if "IO_TYPE" not in values:
                errors.append("line %d: IOBUF without IO_TYPE" % number)
            standards[port] = values.get("IO_TYPE")
            continue
        if FREQUENCY_PATTERN.match(line):
            continue
        match = SYSCONFIG_PATTERN.match(line)
        if match:
            for item in match.group(1).split():
                setting = tuple(item.split("="))
                if setting in FORBIDDEN_SYSCONFIG:
                    errors.append("line %d: SYSCONFIG %s=%s is not allowed, because USRMCLK then has no clock pin" %
                                  ((number,) + setting))
            continue
        errors.append("line %d: cannot parse: %s" % (number, line))
    return locations, standards, errors


def read_iodb(path):
    database = json.load(open(path))
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for pin, site in database["packages"][PACKAGE].items():
        entry = metadata[(site["row"], site["col"], site["pio"])]
        pins[pin] = {
            "bank": entry["bank"],
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "function": entry.get("function", ""),
        }
    return pins


def read_io_logic(iodb_path):
    folder = os.path.dirname(os.path.abspath(iodb_path))
    tiles = {}
    for name in json.load(open(os.path.join(folder, "tilegrid.json"))):
        location, kind = name.split(":")
        match = re.match(r"^\w+_R(\d+)C(\d+)$", location)
        if match and "PIC" in kind:
            tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(kind)
    database = os.path.join(folder, "..", "tiledata")
    settable = {}
    for kinds in tiles.values():
        for kind in kinds:
            if kind not in settable:
                text = open(os.path.join(database, kind, "bits.db")).read()
                settable[kind] = {pio for pio in "AB" if "IOLOGIC%s." % pio in text}
    return tiles, settable


def io_logic_settable(pin, io_logic):
    tiles, settable = io_logic
    column = pin["col"] + (1 if pin["pio"] == "B" else 0)
    kinds = tiles.get((pin["row"], column), [])
    return any(pin["pio"] in settable[kind] for kind in kinds), kinds


def planned_bank(port, base):
    return PLAN.get(port, PLAN.get(base))


def check(ports, locations, standards, pins, io_logic=None):
    errors = []
    by_site = {(pin["row"], pin["col"], pin["pio"]): name for name, pin in pins.items()}
    used = {}

    if len(ports) != PORT_BITS:
        errors.append("the top level has %d port bits, the pin plan has %d" % (len(ports), PORT_BITS))

    for port in sorted(set(locations) | set(standards)):
        if port not in ports:
            errors.append("%s is constrained but is not a port of the top level" % port)

    for port, (base, direction) in sorted(ports.items()):
        pin_name = locations.get(port)
        if pin_name is None:
            errors.append("%s has no LOCATE" % port)
            continue
        standard = standards.get(port)
        if standard is None:
            errors.append("%s has no IO_TYPE" % port)
        pin = pins.get(pin_name)
        if pin is None:
            errors.append("%s: pin %s is not in %s" % (port, pin_name, PACKAGE))
            continue
        if pin_name in used:
            errors.append("%s: pin %s is already used by %s" % (port, pin_name, used[pin_name]))
        used[pin_name] = port

        bank = planned_bank(port, base)
        if bank is None:
            errors.append("%s is not in the bank plan" % port)
        elif pin["bank"] != bank:
            errors.append("%s: pin %s is in bank %d, the plan says bank %d" % (port, pin_name, pin["bank"], bank))

        functions = pin["function"].split("/") if pin["function"] else []
        if base in FUNCTION and FUNCTION[base] not in functions:
            errors.append("%s: pin %s is %s, not %s" % (port, pin_name, pin["function"] or "a plain I/O", FUNCTION[base]))
        if base in IO_REGISTER_PORTS and io_logic is not None:
            ok, kinds = io_logic_settable(pin, io_logic)
            if not ok:
                errors.append("%s: pin %s has no I/O logic that the bitstream tools can set (tile %s)"
                              % (port, pin_name, ", ".join(kinds) or "none"))
        if base in PROGRAMN_DRIVES and CONFIGURATION_OUTPUTS & set(functions):
            errors.append("%s: pin %s (%s) can be driven by configuration" % (port, pin_name, pin["function"]))

        if base in DIFFERENTIAL:
            if standard != "LVDS":
                errors.append("%s: a differential port needs LVDS, not %s" % (port, standard))
            if pin["pio"] not in ("A", "C"):
                errors.append("%s: pin %s is the complement (PIO %s) of its pair" % (port, pin_name, pin["pio"]))
                continue
            complement_site = (pin["row"], pin["col"], "B" if pin["pio"] == "A" else "D")
            complement = by_site.get(complement_site)
            if complement is None:
                errors.append("%s: pin %s has no complement in the package" % (port, pin_name))
            elif complement in used or complement in locations.values():
                owner = used.get(complement) or [p for p, n in locations.items() if n == complement][0]
                errors.append("%s: complement %s is also used by %s" % (port, complement, owner))
            else:
                used[complement] = port + " (complement)"
            if direction == "output" and (pin["bank"] not in SIDE_BANKS or pin["pio"] != "A"):
                errors.append("%s: pin %s cannot drive true LVDS (only PIO A on the left and right banks)" %
                              (port, pin_name))
        elif standard is not None:
            expected = SINGLE_ENDED[BANK_VCCIO[pin["bank"]]]
            if standard != expected:
                errors.append("%s: %s on bank %d, which runs at %.1f V and needs %s" %
                              (port, standard, pin["bank"], BANK_VCCIO[pin["bank"]], expected))
    return errors, used


def main():
    parser = argparse.ArgumentParser(description="check an LPF against the ECP5 package database and the bank plan")
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("lpf")
    arguments = parser.parse_args()

    try:
        ports = read_ports(arguments.top)
        locations, standards, errors = read_lpf(arguments.lpf)
        pins = read_iodb(arguments.iodb)
        io_logic = read_io_logic(arguments.iodb)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        return 1

    found, used = check(ports, locations, standards, pins, io_logic)
    errors += found
    for error in errors:
        print("FAIL: %s" % error)
    if errors:
        print("%s: %d errors" % (arguments.lpf, len(errors)))
        return 1

    banks = {}
    for pin in used:
        banks[pins[pin]["bank"]] = banks.get(pins[pin]["bank"], 0) + 1
    print("%s: %d port bits on %d pins, per bank %s" %
          (arguments.lpf, len(ports), len(used), ", ".join("%d: %d" % item for item in sorted(banks.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
