#!/usr/bin/env python3
"""Copy a camera_top netlist with one SRAM DQ pad left driven for a cycle after
each write, the idle cycle before a read, for the netlist testbench self-test."""
import argparse
import re
import sys

PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def cell_on(netlist, cell_type, pin, net):
    pattern = re.compile(rf'^\s*{cell_type}\s*#\((?:[^;]*?)\)\s*(\\\S+|[\w$]+)\s*\(([^;]*?)\);', re.MULTILINE)
    found = []
    for match in pattern.finditer(netlist):
        pins = {name: value.strip() for name, value in PIN.findall(match.group(2))}
        if pins.get(pin) == net:
            found.append((match, pins))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--pin', required=True, help='port bit, for example sram_a_dq[7]')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        netlist = text.read()

    pads = cell_on(netlist, 'TRELLIS_IO', 'B', arguments.pin)
    if len(pads) != 1:
        sys.exit(f'{arguments.netlist}: {len(pads)} I/O cells on {arguments.pin}')
    pad, pad_pins = pads[0]
    release = pad_pins['T']
    release_term = release + ' ' if release.startswith('\\') else release

    registers = cell_on(netlist, 'TRELLIS_FF', 'Q', release)
    if len(registers) != 1:
        sys.exit(f'{arguments.netlist}: T of {arguments.pin} ({release}) is not driven by one TRELLIS_FF')
    register, register_pins = registers[0]
    if 'CLKMUX("CLK")' not in register.group(0):
        sys.exit(f'{arguments.netlist}: the tristate register of {arguments.pin} is not on the rising edge')
    clock = register_pins['CLK']
    clock_term = clock + ' ' if clock.startswith('\\') else clock

    # the pad releases only when its register and the register one cycle later both release
    old_cell = pad.group(0)
    new_cell = re.sub(r'\.T\([^()]*\)', '.T(planted_release)', old_cell)
    copy = netlist[:pad.start()] + new_cell + netlist[pad.end():]

    header_end = copy.index(');\n', copy.index('module camera_top')) + 3
    declarations = '  wire planted_release;\n  reg planted_release_previous = 1\'b1;\n'
    logic = (f'  always @(posedge {clock_term}) planted_release_previous <= {release_term};\n'
             f'  assign planted_release = {release_term} & planted_release_previous;\n')
    end = copy.rindex('endmodule')
    copy = copy[:header_end] + declarations + copy[header_end:end] + logic + copy[end:]

    with open(arguments.output, 'w') as output:
        output.write(copy)


if __name__ == '__main__':
    main()
