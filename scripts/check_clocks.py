#!/usr/bin/env python3

import argparse
import re
import sys

# clock targets of the specification (clocks and resets chapter)
TARGETS = {
    "oscillator_25m": 25.0,
    "sensor_clock_p": 300.0,
    "clock_sensor_edge": 300.0,
    "clock_sensor_word": 150.0,
    "clock_pixel": 125.0,
    "clock_sram": 150.0,
    "clock_packet": 90.0,
    "clock_link_edge": 300.0,
    "clock_link_word": 150.0,
    "clock_uplink[0]": 125.0,
    "clock_uplink[1]": 125.0,
    "clock_uplink[2]": 125.0,
    "clock_uplink[3]": 125.0,
    # 125 MHz, constrained so that half a period is the 3.75 ns left by a phase step
    "clock_tracking": 133.33,
    "clock_reference": 25.0,
}
OPTIONAL = {"clock_sram_capture": 150.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    arguments = parser.parse_args()
    found = {}
    problems = []
    with open(arguments.lpf) as handle:
        for number, line in enumerate(handle, 1):
            if "FREQUENCY" not in line.upper():
                continue
            match = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;\s*$', line, re.IGNORECASE)
            if not match:
                problems.append("line %d: unparsed FREQUENCY line: %s" % (number, line.strip()))
                continue
            name, value = match.group(2), float(match.group(3))
            if name in found:
                problems.append("line %d: %s constrained twice" % (number, name))
            found[name] = value
    for name, target in sorted(TARGETS.items()):
        if name not in found:
            problems.append("%s has no FREQUENCY constraint" % name)
        elif abs(found[name] - target) > 1e-6:
            problems.append("%s constrained at %g MHz, the specification says %g MHz" % (name, found[name], target))
    for name, value in sorted(found.items()):
        if name not in TARGETS and name not in OPTIONAL:
            problems.append("%s is constrained but is not a clock of the specification" % name)
        if name in OPTIONAL and abs(value - OPTIONAL[name]) > 1e-6:
            problems.append("%s constrained at %g MHz, expected %g MHz" % (name, value, OPTIONAL[name]))
    for problem in problems:
        print("FAIL " + problem)
    print("%d clocks checked, %d problems" % (len(TARGETS), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
