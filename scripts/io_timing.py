#!/usr/bin/env python3
import argparse
import re
import sys

PHASES = 4

HEADER_LINE = re.compile(r'^\s*\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)\s*$')
CLOSE_LINE = re.compile(r'^\s*\)\s*$')
FIELD_LINE = re.compile(r'^\s*\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE|CELLTYPE)\b\s*(.*?)\)\s*$')
INSTANCE_LINE = re.compile(r'^\s*\(INSTANCE\s*(.*?)\)\s*$')
TRIPLE = r'\((-?\d+):(-?\d+):(-?\d+)\)'
INTERCONNECT_LINE = re.compile(r'^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+' + TRIPLE + r'\s+' + TRIPLE + r'\)\s*$')
IOPATH_LINE = re.compile(r'^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+' + TRIPLE + r'\s+' + TRIPLE + r'\)\s*$')
SETUPHOLD_LINE = re.compile(r'^\s*\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+'
                            + TRIPLE + r'\s+' + TRIPLE + r'\)\s*$')

PAD_INPUT = "uplink_rx_p$tr_io"
SAMPLE_CELL = re.compile(r'(^|\.)sampler\.uplink_sample_phase_(\d)_TRELLIS_FF_Q$')
TRACKING_FLOPS = (("edge", "uplink.tracking.sampler.tracking_edge_sample_TRELLIS_FF_Q", "posedge"),
                  ("centre", "uplink.tracking.sampler.tracking_centre_sample_TRELLIS_FF_Q", "negedge"))
SRAM_IOLOGIC = re.compile(r'^sram_([ab])_(address|dq|ce_n|we_n|clock)(?:\[(\d+)\])?\$tr_io\$IOL$')
# the DQ pads are BB instances in a generate loop, so their cells are named after the loop
SRAM_DQ_IOLOGIC = re.compile(r'^sram_dq_pads\[(\d+)\]\.sram_([ab])_pad\$IOL$')
SRAM_DQ_PINS = {"A": 32, "B": 32}
FAR_ADDRESS = re.compile(r'^sram_b_address\[(1[3-9]|20)\]')
# flash SPI outputs and the reboot drive enable from their I/O cells, D1 taken by the input register
FLASH_REGISTERS = (("CS#", "flash_cs_n$tr_io$IOL", "TXDATA0", "into"),
                   ("D0", "flash_d0$tr_io$IOL", "TXDATA0", "into"),
                   ("D1", "flash_d1$tr_io$IOL", "INFF", "out_of"),
                   ("reboot drive enable", "reboot_pad$IOL", "TSDATA0", "into"))


class ReportError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def split_pin(reference):
    # the cell name may hold escaped dividers, so split at the last bare one
    match = re.match(r'^(.*[^\\])/([^/]+)$', reference)
    if not match:
        raise ReportError("cannot split pin reference %s" % reference)
    return unescape(match.group(1)), unescape(match.group(2))


def span(groups):
    values = [int(value) for value in groups]
    return min(values) / 1000.0, max(values) / 1000.0


def parse_sdf(lines):
    cells = {}
    arcs = {}
    seen = set()
    depth = 0
    cell_type = None
    instance = None
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip("\n")
        if not line.strip():
            continue
        match = HEADER_LINE.match(line)
        if match:
            depth += 1
            seen.add(match.group(1))
            if match.group(1) == "CELL":
                cell_type = None
                instance = None
            continue
        if CLOSE_LINE.match(line):
            depth -= 1
            if depth < 0:
                raise ReportError("line %d: unbalanced parenthesis" % number)
            continue
        match = FIELD_LINE.match(line)
        if match:
            key, value = match.group(1), match.group(2).strip()
            seen.add(key)
            if key == "TIMESCALE" and value != "1ps":
                raise ReportError("line %d: timescale %s, only 1ps is read" % (number, value))
            if key == "CELLTYPE":
                cell_type = value.strip('"')
            continue
        match = INSTANCE_LINE.match(line)
        if match:
            instance = unescape(match.group(1).strip())
            if cell_type is None:
                raise ReportError("line %d: instance before its cell type" % number)
            cells.setdefault(instance, {"type": cell_type, "paths": {}, "edges": {}})
            continue
        match = INTERCONNECT_LINE.match(line)
        if match:
            source = split_pin(match.group(1))
            sink = split_pin(match.group(2))
            arcs[(source, sink)] = span(match.groups()[2:])
            seen.add("INTERCONNECT")
            continue
        match = IOPATH_LINE.match(line)
        if match:
            if not instance:
                raise ReportError("line %d: IOPATH outside a cell instance" % number)
            cells[instance]["paths"][(match.group(1), match.group(2))] = span(match.groups()[2:])
            continue
        match = SETUPHOLD_LINE.match(line)
        if match:
            if not instance:
                raise ReportError("line %d: SETUPHOLD outside a cell instance" % number)
            cells[instance]["edges"].setdefault(match.group(1), set()).add((match.group(2), match.group(3)))
            continue
        raise ReportError("line %d: unparsed: %s" % (number, line.strip()))
    if depth != 0:
        raise ReportError("unbalanced parentheses at the end of the file")
    for section in ("DELAYFILE", "TIMESCALE", "CELL", "INTERCONNECT"):
        if section not in seen:
            raise ReportError("no %s section" % section)
    return cells, arcs


class Design:
    def __init__(self, cells, arcs):
        self.cells = cells
        self.arcs = arcs
        self.into = {}
        self.out_of = {}
        for (source, sink), delay in arcs.items():
            self.into.setdefault(sink, []).append((source, delay))
            self.out_of.setdefault(source, []).append((sink, delay))

    def arc(self, source, sink):
        if (source, sink) not in self.arcs:
            raise ReportError("no net from %s.%s to %s.%s" % (source + sink))
        return self.arcs[(source, sink)]

    def driver(self, sink):
        sources = self.into.get(sink, [])
        if len(sources) != 1:
            raise ReportError("%s.%s has %d drivers in the report" % (sink[0], sink[1], len(sources)))
        return sources[0]

    def cell_path(self, cell, source_pin, sink_pin):
        paths = self.cells.get(cell, {}).get("paths", {})
        if (source_pin, sink_pin) not in paths:
            raise ReportError("cell %s has no %s to %s delay" % (cell, source_pin, sink_pin))
        return paths[(source_pin, sink_pin)]

    def clock_arrival(self, cell, pin="CLK"):
        # back through clock buffers to the PLL output, summing routing and buffer delays
        low = high = 0.0
        sink = (cell, pin)
        for _ in range(8):
            (source, delay) = self.driver(sink)
            low += delay[0]
            high += delay[1]
            source_type = self.cells.get(source[0], {}).get("type")
            if source_type == "EHXPLLL":
                return low, high, "%s.%s" % source
            if source_type == "DCCA":
                buffer = self.cell_path(source[0], "CLKI", "CLKO")
                low += buffer[0]
                high += buffer[1]
                sink = (source[0], "CLKI")
                continue
            raise ReportError("clock of %s.%s comes from %s (%s), not a PLL output"
                              % (cell, pin, source[0], source_type))
        raise ReportError("clock of %s.%s: too many buffers" % (cell, pin))

    def find_phases(self, pattern, what):
        found = {}
        for name in self.cells:
            match = pattern.search(name)
            if match:
                phase = int(match.group(2))
                if phase in found:
                    raise ReportError("two %s flip-flops for phase %d" % (what, phase))
                found[phase] = name
        missing = [str(phase) for phase in range(PHASES) if phase not in found]
        if missing:
            raise ReportError("no %s flip-flop for phase %s" % (what, ", ".join(missing)))
        return [found[phase] for phase in range(PHASES)]


def data_pin(design, source, cell):
    for pin in ("M", "DI"):
        if (source, (cell, pin)) in design.arcs:
            return pin
    raise ReportError("no net from %s.%s to %s" % (source[0], source[1], cell))


def spread(values):
    return max(values) - min(values)


def input_paths(design):
    flops = design.find_phases(SAMPLE_CELL, "uplink sampling")
    pad = (PAD_INPUT, "O")
    rows = []
    for phase, cell in enumerate(flops):
        data = design.arc(pad, (cell, data_pin(design, pad, cell)))
        clock_low, clock_high, source = design.clock_arrival(cell)
        # a later clock or an earlier data arrival moves the bin edge later at the pad
        rows.append((phase, cell, source, (clock_low, clock_high), data,
                     (clock_low - data[0], clock_high - data[1])))
    return rows


def tracking_paths(design):
    pad = (PAD_INPUT, "O")
    rows = []
    for sample, cell, edge in TRACKING_FLOPS:
        if cell not in design.cells:
            raise ReportError("no tracking %s sample flip-flop %s" % (sample, cell))
        pin = data_pin(design, pad, cell)
        edges = design.cells[cell]["edges"].get(pin, set())
        if edges != {(edge, "CLK")}:
            found = " and ".join("%s %s" % pair for pair in sorted(edges)) or "no clock edge"
            raise ReportError("%s takes %s on %s, not on %s CLK alone" % (cell, pin, found, edge))
        _, _, source = design.clock_arrival(cell)
        rows.append((sample, cell, source, edge, design.arc(pad, (cell, pin))))
    if rows[0][2] != rows[1][2]:
        raise ReportError("tracking sample flip-flops clocked from %s and %s" % (rows[0][2], rows[1][2]))
    return rows


def sram_paths(design, dq_pins):
    banks = {}
    dq_cells = {}
    for name, cell in design.cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        match = SRAM_IOLOGIC.match(name)
        dq_match = SRAM_DQ_IOLOGIC.match(name)
        if match:
            banks.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
            if match.group(2) == "dq":
                dq_cells.setdefault(match.group(1), {})[int(match.group(3))] = name
        elif dq_match:
            banks.setdefault(dq_match.group(2), {}).setdefault("dq", []).append(name)
            dq_cells.setdefault(dq_match.group(2), {})[int(dq_match.group(1))] = name
    for bank in sorted(set(dq_pins) | set(name.upper() for name in banks)):
        if bank not in dq_pins:
            raise ReportError("SRAM %s: I/O registers of a port that is not expected" % bank)
        if bank.lower() not in banks:
            raise ReportError("SRAM %s: no I/O registers" % bank)
        beyond = [pin for pin in dq_cells.get(bank.lower(), {}) if pin >= dq_pins[bank]]
        if beyond:
            raise ReportError("SRAM %s: DQ I/O cell for pin %d of %d" % (bank, max(beyond), dq_pins[bank]))
    results = []
    for bank in sorted(banks):
        ports = banks[bank]
        for needed in ("address", "dq", "ce_n", "we_n", "clock"):
            if needed not in ports:
                raise ReportError("SRAM %s: no I/O register on the %s pins" % (bank.upper(), needed))
        launch = [design.clock_arrival(name) for group in ("address", "dq", "ce_n", "we_n") for name in ports[group]]
        forwarded = design.clock_arrival(ports["clock"][0])
        into_registers = []
        for name in sum(ports.values(), []):
            for pin in ("TXDATA0", "TXDATA1"):
                for (source, delay) in design.into.get((name, pin), []):
                    # tied inputs of the forwarded clock register have no timing
                    if not source[0].startswith("$PACKER_"):
                        into_registers.append((delay[1], name))
        far_bits = [entry for entry in into_registers if FAR_ADDRESS.match(entry[1])]
        out_of_registers = [(delay[1], name) for name in ports["dq"]
                            for pin in ("RXDATA0", "RXDATA1")
                            for (_, delay) in design.out_of.get((name, pin), [])]
        into_enables = [(delay[1], name) for name in ports["dq"]
                        for (_, delay) in design.into.get((name, "TSDATA0"), [])]
        # the enable is in the I/O cell when it enters at TSDATA0 and nothing reaches the pad's own T
        in_cell = []
        outside = []
        for pin in range(dq_pins[bank.upper()]):
            name = dq_cells.get(bank, {}).get(pin)
            if name and design.into.get((name, "TSDATA0")) and not design.into.get((name[:-len("$IOL")], "T")):
                in_cell.append(name)
            else:
                outside.append(name or "DQ pin %d, which has no I/O cell" % pin)
        results.append({
            "bank": bank.upper(),
            "launch": (min(value[0] for value in launch), max(value[1] for value in launch),
                       sorted(set(value[2] for value in launch))),
            "forwarded": forwarded,
            "into": max(into_registers) if into_registers else None,
            "far": max(far_bits) if far_bits else None,
            "out_of": max(out_of_registers) if out_of_registers else None,
            "enable": max(into_enables) if into_enables else None,
            "enables": (len(in_cell), dq_pins[bank.upper()]),
            "outside": outside,
        })
    return results


def flash_paths(design):
    results = []
    for what, name, pin, direction in FLASH_REGISTERS:
        if design.cells.get(name, {}).get("type") not in ("IOLOGIC", "SIOLOGIC"):
            raise ReportError("flash %s: no I/O register cell %s" % (what, name))
        arcs = (design.into if direction == "into" else design.out_of).get((name, pin), [])
        if not arcs:
            raise ReportError("flash %s: nothing on %s.%s, so the register is not in its I/O cell" % (what, name, pin))
        results.append((what, name, pin, max(delay[1] for _, delay in arcs)))
    return results


def analyse(lines, input_allowance, tracking_allowance, out, dq_pins=SRAM_DQ_PINS):
    cells, arcs = parse_sdf(lines)
    design = Design(cells, arcs)
    inputs = input_paths(design)
    tracking = tracking_paths(design)
    srams = sram_paths(design, dq_pins)
    flash = flash_paths(design)

    print("uplink sampling, pad %s to the flip-flop of each phase (ns, min/max)" % PAD_INPUT, file=out)
    print("%5s  %-22s %15s %15s %15s" % ("phase", "clock from", "clock", "data", "bin edge"), file=out)
    for phase, cell, source, clock, data, edge in inputs:
        print("%5d  %-22s %7.3f/%7.3f %7.3f/%7.3f %7.3f/%7.3f"
              % (phase, source.split(".")[-1], clock[0], clock[1], data[0], data[1], edge[0], edge[1]), file=out)
    input_spread = max(spread([row[5][0] for row in inputs]), spread([row[5][1] for row in inputs]))
    print("input spread %.3f ns (allowance %.2f ns)" % (input_spread, input_allowance), file=out)

    print("", file=out)
    print("tracking detector, pad %s to each sample flip-flop (ns, max)" % PAD_INPUT, file=out)
    print("%6s  %-24s %-8s %7s" % ("sample", "clock from", "edge", "route"), file=out)
    for sample, cell, source, edge, route in tracking:
        print("%6s  %-24s %-8s %7.3f" % (sample, source, edge, route[1]), file=out)
    routes = [row[4][1] for row in tracking]
    print("edge less centre %.3f ns, longest %.3f ns (allowance %.2f ns)"
          % (routes[0] - routes[1], max(routes), tracking_allowance), file=out)

    print("", file=out)
    for bank in srams:
        low, high, sources = bank["launch"]
        forwarded = bank["forwarded"]
        print("SRAM %s: output registers clocked %.3f to %.3f ns after %s" % (bank["bank"], low, high, ", ".join(sources)),
              file=out)
        print("SRAM %s: forwarded clock register clocked %.3f ns after %s" % (bank["bank"], forwarded[1], forwarded[2]),
              file=out)
        for key, text in (("into", "slowest route into an output register"),
                          ("enable", "slowest route into a DQ tristate register"),
                          ("far", "slowest route into an address register in bank 4"),
                          ("out_of", "slowest route out of a capture register")):
            if bank[key] is not None:
                print("SRAM %s: %s %.3f ns (%s)" % (bank["bank"], text, bank[key][0], bank[key][1]), file=out)
        print("SRAM %s: tristate registers on %d of %d DQ pins" % ((bank["bank"],) + bank["enables"]), file=out)

    print("", file=out)
    for what, name, pin, delay in flash:
        print("flash %s: register in its I/O cell %s, route at %s %.3f ns" % (what, name, pin, delay), file=out)

    failures = []
    if input_spread > input_allowance:
        failures.append("input spread %.3f ns exceeds %.2f ns" % (input_spread, input_allowance))
    for sample, cell, source, edge, route in tracking:
        if route[1] > tracking_allowance:
            failures.append("route to the tracking %s sample %.3f ns exceeds %.2f ns"
                            % (sample, route[1], tracking_allowance))
    for bank in srams:
        if bank["outside"]:
            failures.append("SRAM %s: tristate registers on %d of %d DQ pins, not in the I/O cell of %s"
                            % ((bank["bank"],) + bank["enables"] + (", ".join(bank["outside"]),)))
    return input_spread, routes, failures


# a routed design reduced to the cells that the analysis reads, in nextpnr's own layout
SAMPLE_SDF = r"""(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT uplink_rx_p\$tr_io/O uplink.sampler.uplink_sample_phase_0_TRELLIS_FF_Q/M (400:420:450) (400:420:450))
        (INTERCONNECT uplink_rx_p\$tr_io/O uplink.sampler.uplink_sample_phase_1_TRELLIS_FF_Q/M (400:430:500) (400:430:500))
        (INTERCONNECT uplink_rx_p\$tr_io/O uplink.sampler.uplink_sample_phase_2_TRELLIS_FF_Q/M (500:550:600) (500:550:600))
        (INTERCONNECT uplink_rx_p\$tr_io/O uplink.sampler.uplink_sample_phase_3_TRELLIS_FF_Q/M (300:320:350) (300:320:350))
        (INTERCONNECT uplink_rx_p\$tr_io/O uplink.tracking.sampler.tracking_edge_sample_TRELLIS_FF_Q/M (520:560:600) (520:560:600))
        (INTERCONNECT uplink_rx_p\$tr_io/O uplink.tracking.sampler.tracking_centre_sample_TRELLIS_FF_Q/M (470:500:530) (470:500:530))
        (INTERCONNECT clocks.pll_uplink/CLKOP \$gbuf\$clock_uplink\[0\]/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT clocks.pll_uplink/CLKOS \$gbuf\$clock_uplink\[1\]/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT clocks.pll_uplink/CLKOS2 \$gbuf\$clock_uplink\[2\]/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT clocks.pll_uplink/CLKOS3 uplink.sampler.uplink_sample_phase_3_TRELLIS_FF_Q/CLK (1900:2000:2100) (1900:2000:2100))
        (INTERCONNECT \$gbuf\$clock_uplink\[0\]/CLKO uplink.sampler.uplink_sample_phase_0_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_uplink\[1\]/CLKO uplink.sampler.uplink_sample_phase_1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_uplink\[2\]/CLKO uplink.sampler.uplink_sample_phase_2_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT clocks.pll_pixel/CLKOS \$gbuf\$clock_tracking/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clock_tracking/CLKO uplink.tracking.sampler.tracking_edge_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_tracking/CLKO uplink.tracking.sampler.tracking_centre_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT uplink.tracking.sampler.tracking_edge_sample_TRELLIS_FF_Q/Q uplink.tracking.sampler.edge_sample_TRELLIS_FF_Q/M (2094:2205:2316) (2094:2205:2316))
        (INTERCONNECT clocks.pll_sram_packet/CLKOP \$gbuf\$clock_sram/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT clocks.pll_sram_packet/CLKOS \$gbuf\$clock_sram_capture/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$clock_sram/CLKO sram_a_address\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_sram/CLKO sram_a_dq\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_sram/CLKO sram_a_dq\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_sram/CLKO sram_a_ce_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_sram/CLKO sram_a_we_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clock_sram_capture/CLKO sram_a_clock\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT store.bank_a.port.address_stage\[0\]_TRELLIS_FF_Q/Q sram_a_address\[0\]\$tr_io\$IOL/TXDATA0 (1190:1301:1412) (1190:1301:1412))
        (INTERCONNECT store.bank_a.port.address_stage\[0\]_TRELLIS_FF_Q/Q sram_a_address\[0\]\$tr_io\$IOL/TXDATA1 (1341:1459:1578) (1341:1459:1578))
        (INTERCONNECT store.bank_a.port.data_stage\[2\]_TRELLIS_FF_Q/Q sram_a_dq\[0\]\$tr_io\$IOL/TXDATA0 (842:956:1070) (842:956:1070))
        (INTERCONNECT store.bank_a.port.data_stage\[2\]_TRELLIS_FF_Q/Q sram_a_dq\[0\]\$tr_io\$IOL/TXDATA1 (807:920:1033) (807:920:1033))
        (INTERCONNECT store.bank_a.port.data_stage\[2\]_TRELLIS_FF_Q_1/Q sram_a_dq\[1\]\$tr_io\$IOL/TXDATA0 (652:756:860) (652:756:860))
        (INTERCONNECT store.bank_a.port.data_stage\[2\]_TRELLIS_FF_Q_1/Q sram_a_dq\[1\]\$tr_io\$IOL/TXDATA1 (641:739:838) (641:739:838))
        (INTERCONNECT store.bank_a.port.drive_stage_LUT4_D/F sram_a_dq\[0\]\$tr_io\$IOL/TSDATA0 (1128:1253:1378) (1128:1253:1378))
        (INTERCONNECT store.bank_a.port.drive_stage_LUT4_D/F sram_a_dq\[1\]\$tr_io\$IOL/TSDATA0 (632:733:834) (632:733:834))
        (INTERCONNECT sram_a_dq\[0\]\$tr_io\$IOL/IOLTO sram_a_dq\[0\]\$tr_io/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT sram_a_dq\[0\]\$tr_io\$IOL/IOLDO sram_a_dq\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_a_dq\[0\]\$tr_io/O sram_a_dq\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT sram_a_dq\[0\]\$tr_io\$IOL/RXDATA0 store.bank_a.port.read_data_TRELLIS_FF_Q/M (577:641:705) (577:641:705))
        (INTERCONNECT sram_a_dq\[1\]\$tr_io\$IOL/RXDATA0 store.bank_a.port.read_data_TRELLIS_FF_Q_1/M (560:610:660) (560:610:660))
        (INTERCONNECT store.bank_a.port.select_register_TRELLIS_FF_Q_DI_LUT4_Z/F sram_a_ce_n\$tr_io\$IOL/TXDATA0 (460:549:638) (460:549:638))
        (INTERCONNECT store.bank_a.port.write_register_TRELLIS_FF_Q_DI_LUT4_Z/F sram_a_we_n\$tr_io\$IOL/TXDATA0 (1047:1166:1286) (1047:1166:1286))
        (INTERCONNECT \$PACKER_VCC/F sram_a_clock\$tr_io\$IOL/TXDATA0 (5177:5503:5830) (5177:5503:5830))
        (INTERCONNECT \$PACKER_GND/F sram_a_clock\$tr_io\$IOL/TXDATA1 (5947:6300:6653) (5947:6300:6653))
        (INTERCONNECT \$PACKER_GND/F sram_a_dq\[0\]\$tr_io\$IOL/LSR (1053:1107:1162) (1053:1107:1162))
        (INTERCONNECT uplink.flash.spi.select_register_LUT4_Z/F flash_cs_n\$tr_io\$IOL/TXDATA0 (2263:2423:2584) (2263:2423:2584))
        (INTERCONNECT uplink.flash.spi.next_data_TRELLIS_FF_Q/Q flash_d0\$tr_io\$IOL/TXDATA0 (3289:3500:3712) (3289:3500:3712))
        (INTERCONNECT flash_d1\$tr_io\$IOL/INFF uplink.flash.spi.shift_in_TRELLIS_FF_Q/M (2951:3081:3211) (2951:3081:3211))
        (INTERCONNECT uplink.flash.release_register_LUT4_Z/F reboot_pad\$IOL/TSDATA0 (2029:2174:2320) (2029:2174:2320))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE clocks.pll_uplink)
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE clocks.pll_pixel)
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE clocks.pll_sram_packet)
  )
"""

SAMPLE_BUFFER = r"""  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$%s)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
"""

SAMPLE_FLOP = r"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE %s)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (%s CLK) (0:0:0) (200:210:230))
      (SETUPHOLD (negedge M) (%s CLK) (0:0:0) (200:210:230))
    )
  )
"""

# the DQ cells hold a tristate register, and the forwarded clock cell has no delay entry at all
SAMPLE_IOLOGIC = r"""  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE sram_a_%s\$tr_io\$IOL)
%s    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
%s    )
  )
"""

SAMPLE_CAPTURE = r"""    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
"""

SAMPLE_TRISTATE = r"""      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
"""


SAMPLE_FLASH_IOLOGIC = r"""  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE %s)
  )
"""


def sample_lines():
    text = SAMPLE_SDF
    for network in (r"clock_uplink\[0\]", r"clock_uplink\[1\]", r"clock_uplink\[2\]", "clock_tracking",
                    "clock_sram", "clock_sram_capture"):
        text += SAMPLE_BUFFER % network
    for phase in range(PHASES):
        text += SAMPLE_FLOP % ("uplink.sampler.uplink_sample_phase_%d_TRELLIS_FF_Q" % phase, "posedge", "posedge")
    for _, cell, edge in TRACKING_FLOPS:
        text += SAMPLE_FLOP % (cell, edge, edge)
    for pin in (r"address\[0\]", "ce_n", "we_n", "clock"):
        text += SAMPLE_IOLOGIC % (pin, "", "")
    for pin in (r"dq\[0\]", r"dq\[1\]"):
        text += SAMPLE_IOLOGIC % (pin, SAMPLE_CAPTURE, SAMPLE_TRISTATE)
    for cell in (r"flash_cs_n\$tr_io\$IOL", r"flash_d0\$tr_io\$IOL", r"flash_d1\$tr_io\$IOL", r"reboot_pad\$IOL"):
        text += SAMPLE_FLASH_IOLOGIC % cell
    return (text + ")\n").splitlines(True)


def self_test():
    import io

    # the sample has one SRAM port with two DQ pins
    pins = {"A": 2}

    # phase 3 of the sample is clocked off the global network, which puts its bin edge 2.20 ns late
    # at the slow corner, and its tracking routes are 0.600 ns (edge) and 0.530 ns (centre)
    failures = []
    good = sample_lines()
    try:
        report = io.StringIO()
        input_spread, tracking, budget = analyse(good, 0.35, 0.67, report, pins)
        if abs(input_spread - 2.20) > 1e-6 or abs(tracking[0] - 0.600) > 1e-6 or abs(tracking[1] - 0.530) > 1e-6:
            failures.append("sample read as %.3f ns spread, %.3f and %.3f ns tracking routes, expected 2.200, "
                            "0.600 and 0.530" % (input_spread, tracking[0], tracking[1]))
        if len(budget) != 1 or not budget[0].startswith("input spread"):
            failures.append("sample input spread not reported over 0.35 ns alone: %s" % budget)
        for expected in ("edge less centre 0.070 ns, longest 0.600 ns",
                         "SRAM A: slowest route into an output register 1.578 ns (sram_a_address[0]$tr_io$IOL)",
                         "SRAM A: slowest route into a DQ tristate register 1.378 ns (sram_a_dq[0]$tr_io$IOL)",
                         "SRAM A: slowest route out of a capture register 0.705 ns (sram_a_dq[0]$tr_io$IOL)",
                         "SRAM A: tristate registers on 2 of 2 DQ pins",
                         "flash D1: register in its I/O cell flash_d1$tr_io$IOL, route at INFF 3.211 ns",
                         "flash reboot drive enable: register in its I/O cell reboot_pad$IOL, route at TSDATA0 2.320 ns"):
            if expected not in report.getvalue():
                failures.append("sample report lacks '%s'" % expected)
        _, _, budget = analyse(good, 2.5, 0.67, io.StringIO(), pins)
        if budget:
            failures.append("sample failed a spread allowance of 2.5 ns and a route allowance of 0.67 ns: %s" % budget)
        slow = [line.replace("(520:560:600) (520:560:600)", "(600:650:700) (600:650:700)") for line in good]
        _, _, budget = analyse(slow, 2.5, 0.67, io.StringIO(), pins)
        if len(budget) != 1 or "tracking edge sample 0.700 ns" not in budget[0]:
            failures.append("tracking route of 0.700 ns not reported over 0.67 ns alone: %s" % budget)
        else:
            print("self-test: tracking route of 0.700 ns failed: %s" % budget[0])

        # a DQ enable left in the fabric reaches the pad's T input instead of TSDATA0
        fabric = [line.replace(r"store.bank_a.port.drive_stage_LUT4_D/F sram_a_dq\[1\]\$tr_io\$IOL/TSDATA0",
                               r"store.bank_a.port.drive_pins\[1\].released_TRELLIS_FF_Q/Q sram_a_dq\[1\]\$tr_io/T")
                  for line in good]
        for name, lines, expected, reason in (
                ("DQ enable in the fabric", fabric, pins, "tristate registers on 1 of 2 DQ pins, not in the I/O cell "
                                                          "of sram_a_dq[1]$tr_io$IOL"),
                ("DQ pin without its I/O cell", good, {"A": 3}, "tristate registers on 2 of 3 DQ pins, not in the I/O "
                                                               "cell of DQ pin 2, which has no I/O cell")):
            report = io.StringIO()
            _, _, budget = analyse(lines, 2.5, 0.67, report, expected)
            if len(budget) != 1 or reason not in budget[0]:
                failures.append("%s not reported alone: %s" % (name, budget))
            else:
                print("self-test: %s failed: %s" % (name, budget[0]))
    except ReportError as error:
        failures.append("sample refused: %s" % error)

    # each broken copy with the DQ pins it expects and a part of the message that must refuse it
    broken = {
        "missing pad net": ([line for line in good if "uplink_sample_phase_2_TRELLIS_FF_Q/M" not in line],
                            "no net from uplink_rx_p$tr_io.O"),
        "missing flip-flop": ([line.replace("uplink_sample_phase_1_", "uplink_spare_phase_1_") for line in good],
                              "no uplink sampling flip-flop for phase 1"),
        "missing tracking flip-flop": ([line.replace("tracking_centre_sample_", "tracking_spare_sample_")
                                        for line in good], "no tracking centre sample flip-flop"),
        "missing tracking route": ([line for line in good
                                    if not ("uplink_rx_p" in line and "tracking_edge_sample_TRELLIS_FF_Q/M" in line)],
                                   "no net from uplink_rx_p$tr_io.O to uplink.tracking.sampler.tracking_edge"),
        "centre sample on the rising edge": ([line.replace("(negedge CLK)", "(posedge CLK)") for line in good],
                                             "not on negedge CLK alone"),
        "tracking samples on two clocks": ([line.replace(r"\$gbuf\$clock_tracking/CLKO uplink.tracking.sampler."
                                                         "tracking_centre", r"\$gbuf\$clock_uplink\[0\]/CLKO "
                                                         "uplink.tracking.sampler.tracking_centre") for line in good],
                                           "tracking sample flip-flops clocked from"),
        "SRAM port without its clock register": ([line.replace("sram_a_clock", "sram_a_spare") for line in good],
                                                 "SRAM A: no I/O register on the clock pins"),
        "flash D0 register in the fabric": ([line.replace(r"flash_d0\$tr_io\$IOL/TXDATA0", r"flash_d0\$tr_io/I")
                                             for line in good], "flash D0: nothing on flash_d0$tr_io$IOL.TXDATA0"),
        "reboot drive without its I/O cell": ([line.replace(r"(INSTANCE reboot_pad\$IOL)", r"(INSTANCE reboot_spare)")
                                               for line in good], "flash reboot drive enable: no I/O register cell"),
        "missing section": ([line for line in good if "TIMESCALE" not in line], "no TIMESCALE section"),
        "unparsed line": (good[:12] + ["        (INTERCONNECT a/b c/d 1.0 2.0)\n"] + good[12:], "unparsed"),
        "other time unit": ([line.replace("1ps", "1ns") for line in good], "only 1ps is read"),
        "clock not from a PLL": ([line.replace("clocks.pll_uplink/CLKOS3", "uplink.divider/Q") for line in good],
                                 "not a PLL output"),
        "truncated": (good[:-40], "unbalanced parentheses"),
    }
    broken = {name: (lines, pins, reason) for name, (lines, reason) in broken.items()}
    broken["second SRAM port missing"] = (good, {"A": 2, "B": 2}, "SRAM B: no I/O registers")
    broken["DQ cell beyond the port"] = (good, {"A": 1}, "SRAM A: DQ I/O cell for pin 1 of 1")
    for name, (lines, expected, reason) in broken.items():
        try:
            analyse(lines, 0.35, 0.67, io.StringIO(), expected)
            failures.append("%s: accepted" % name)
        except ReportError as error:
            if reason not in str(error):
                failures.append("%s: refused for another reason: %s" % (name, error))
            else:
                print("self-test: %s refused: %s" % (name, error))
    for failure in failures:
        print("FAIL: self-test: %s" % failure)
    if not failures:
        print("self-test: sample read correctly, %d broken copies refused" % len(broken))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="I/O path delays of the uplink sampling and tracking flip-flops "
                                                 "and the SRAM ports from a routed nextpnr SDF file")
    parser.add_argument("--input-allowance", type=float, default=0.35, help="input spread allowance, ns")
    parser.add_argument("--tracking-allowance", type=float, default=0.67,
                        help="longest route from the uplink pad to a tracking sample flip-flop, ns")
    parser.add_argument("--self-test", action="store_true", help="check the reader on a sample and broken copies")
    parser.add_argument("sdf", nargs="?", help="nextpnr --sdf output of a routed design")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.sdf:
        parser.error("give an SDF file or --self-test")
    try:
        with open(arguments.sdf) as handle:
            lines = handle.readlines()
        _, _, failures = analyse(lines, arguments.input_allowance, arguments.tracking_allowance, sys.stdout)
    except (OSError, ReportError) as error:
        print("FAIL: %s: %s" % (arguments.sdf, error))
        return 2
    for failure in failures:
        print("FAIL: %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
