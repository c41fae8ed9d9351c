#!/usr/bin/env python3
"""Write the testbench probes of the SRAM DQ pad cells of a camera_top netlist.

Synthesis keeps no drive enable net for the DQ pins, because each T input comes
straight from a tristate register. The testbench therefore reads every pin at
the I and T inputs of the bidirectional I/O cell on it, found here by the port
bit on its B pin. A pin without exactly one such cell stops the build."""
import argparse
import re
import sys

CELL = re.compile(r'^\s*TRELLIS_IO\s*#\(\s*\.DIR\("(\w+)"\)\s*\)\s*(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);',
                  re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
PORT_BIT = re.compile(r'^\\?(sram_[ab]_dq)\s*\[(\d+)\]$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--instance', default='dut')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        netlist = text.read()

    cells = {}
    for direction, name, connections in CELL.findall(netlist):
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        port_bit = PORT_BIT.match(pins.get('B', ''))
        if not port_bit:
            continue
        key = (port_bit.group(1), int(port_bit.group(2)))
        if key in cells:
            sys.exit(f'{arguments.netlist}: {key[0]}[{key[1]}] has more than one I/O cell')
        if direction != 'BIDIR':
            sys.exit(f'{arguments.netlist}: the I/O cell {name} on {key[0]}[{key[1]}] is {direction}')
        if 'I' not in pins or 'T' not in pins:
            sys.exit(f'{arguments.netlist}: the I/O cell {name} on {key[0]}[{key[1]}] has no I or T connection')
        cells[key] = name if not name.startswith('\\') else name + ' '

    lines = []
    for port in ('sram_a_dq', 'sram_b_dq'):
        for bit in range(32):
            if (port, bit) not in cells:
                sys.exit(f'{arguments.netlist}: no bidirectional I/O cell on {port}[{bit}]')
            cell = f'{arguments.instance}.{cells[(port, bit)]}'
            lines.append(f'assign {port}_cell_data[{bit}] = {cell}.I;')
            lines.append(f'assign {port}_cell_drive[{bit}] = !{cell}.T;')

    with open(arguments.output, 'w') as output:
        output.write(f'// written by tb/netlist/pad_probes.py from {arguments.netlist}\n')
        output.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
