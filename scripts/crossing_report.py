#!/usr/bin/env python3
import argparse
import io
import json
import os
import re
import sys
import tempfile

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
# a crossing must leave a flip-flop (Q) or a block RAM output register (DOA0, DOB17), never a LUT,
# whose output can glitch into the other domain
REGISTERED = re.compile(r"^(Q|DO[AB]\d+)$")
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
# PHASESEL[1:0] names the output that a dynamic phase step moves
STEPPED_OUTPUT = ("CLKOS", "CLKOS2", "CLKOS3", "CLKOP")


def clock_name(event):
    edge, _, name = event.partition(" ")
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    return name if name else edge


def read_periods(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = FREQUENCY.match(line)
            if match:
                periods[match.group(2)] = 1000.0 / float(match.group(3))
    if not periods:
        raise ValueError("%s: no FREQUENCY constraint" % path)
    return periods


def number(value):
    if isinstance(value, str) and value and set(value) <= set("01"):
        return int(value, 2)
    return value


def parameter(cell, name, default):
    return number(cell.get("parameters", {}).get(name, default))


def read_clock_sources(path):
    # each clock net back through DCCA buffers to its driver, and for a PLL output its
    # static phase in VCO periods and whether dynamic steps can move it
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist.get("modules", {}).values()
            if number(module.get("attributes", {}).get("top", 0)) == 1]
    if len(tops) != 1:
        raise ValueError("%s: %d top modules, expected one" % (path, len(tops)))
    top = tops[0]
    bits = {}
    for name, net in top.get("netnames", {}).items():
        if len(net["bits"]) == 1 and "offset" not in net:
            bits[name] = net["bits"][0]
            continue
        offset = net.get("offset", 0)
        order = list(reversed(net["bits"])) if net.get("upto") else net["bits"]
        for index, bit in enumerate(order):
            bits["%s[%d]" % (name, offset + index)] = bit
    drivers = {}
    for cell_name, cell in top.get("cells", {}).items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (cell_name, port)

    def source(name):
        if name not in bits:
            raise ValueError("%s: no net %s" % (path, name))
        bit = bits[name]
        for _ in range(4):
            if bit not in drivers:
                return None
            cell_name, port = drivers[bit]
            cell = top["cells"][cell_name]
            if cell["type"] == "DCCA":
                bit = cell["connections"]["CLKI"][0]
                continue
            if cell["type"] != "EHXPLLL" or port not in PLL_OUTPUTS:
                return None
            divider = parameter(cell, port + "_DIV", 8)
            phase = parameter(cell, port + "_CPHASE", 0) - (divider - 1) + parameter(cell, port + "_FPHASE", 0) / 8.0
            connections = cell["connections"]
            stepped = set()
            dynamic = parameter(cell, "DPHASE_SOURCE", "DISABLED") == "ENABLED"
            if dynamic and connections.get("PHASESTEP") not in (["0"], ["1"]):
                select = [connections.get(pin, ["0"])[0] for pin in ("PHASESEL0", "PHASESEL1")]
                choices = [index for index in range(4)
                           if all(value not in ("0", "1") or int(value) == (index >> position) & 1
                                  for position, value in enumerate(select))]
                stepped = set(STEPPED_OUTPUT[index] for index in choices)
            return cell_name, port, phase, port in stepped
        raise ValueError("%s: clock %s passes too many buffers" % (path, name))

    return source


def phase_related(first, second):
    # two outputs of one PLL whose edges are apart, or may be moved apart by dynamic steps
    if first is None or second is None or first[0] != second[0] or first[1] == second[1]:
        return False
    return first[2] != second[2] or first[3] or second[3]


def read_crossings(path):
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise ValueError("%s: no detailed_net_timings section (route with --detailed-timing-report)" % path)
    pairs = {}
    unregistered = []
    for net in report["detailed_net_timings"]:
        source = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            target = clock_name(endpoint["event"])
            # pads and asynchronous resets are not crossings between two clocks
            if source == target or "<async>" in (source, target):
                continue
            delay = float(max(endpoint["delay"]))
            entry = (delay, net["net"], "%s.%s" % (endpoint["cell"], endpoint["port"]))
            pairs.setdefault((source, target), []).append(entry)
            key = (source, target, net["net"], "%s.%s" % (net["driver"], net["port"]))
            if not REGISTERED.match(net["port"]) and key not in unregistered:
                unregistered.append(key)
    return pairs, unregistered


def run(arguments, out):
    try:
        periods = read_periods(arguments.lpf)
        pairs, unregistered = read_crossings(arguments.report)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL: cannot read %s: %s" % (arguments.report, error), file=out)
        return 1
    if not arguments.netlist:
        print("FAIL: no netlist, so phase-related clock pairs cannot be told apart", file=out)
        return 1
    try:
        clock_source = read_clock_sources(arguments.netlist)
        sources = {name: clock_source(name) for pair in pairs for name in pair}
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print("FAIL: cannot read %s: %s" % (arguments.netlist, error), file=out)
        return 1

    bounds = {(source, target): float(value) for source, target, value in arguments.bound}
    errors = []
    print("%-20s %-20s %5s %8s %8s  worst net" % ("from", "to", "nets", "max ns", "bound"), file=out)
    for (source, target), entries in sorted(pairs.items()):
        entries.sort(reverse=True)
        worst = entries[0]
        bound = bounds.get((source, target))
        if bound is None:
            missing = [name for name in (source, target) if name not in periods]
            if phase_related(sources[source], sources[target]):
                errors.append("%s -> %s: phase-related clocks of %s with no bound given"
                              % (source, target, sources[source][0]))
                bound = float("nan")
            elif missing:
                errors.append("%s -> %s: no frequency for %s, so no bound" % (source, target, ", ".join(missing)))
                bound = float("nan")
            else:
                bound = min(periods[source], periods[target])
        print("%-20s %-20s %5d %8.3f %8.3f  %s -> %s"
              % (source, target, len(entries), worst[0], bound, worst[1], worst[2]), file=out)
        if arguments.nets:
            for delay, net, sink in entries:
                print("    %8.3f  %s -> %s" % (delay, net, sink), file=out)
        if worst[0] > bound:
            errors.append("%s -> %s: %.3f ns on %s exceeds %.3f ns" % (source, target, worst[0], worst[1], bound))
    for source, target, net, driver in unregistered:
        errors.append("%s -> %s: %s is driven by %s, not a flip-flop or block RAM output"
                      % (source, target, net, driver))
    if not pairs:
        errors.append("no crossing nets in %s" % arguments.report)
    for source, target in bounds:
        if (source, target) not in pairs:
            errors.append("%s -> %s has a bound but no net" % (source, target))
    for error in errors:
        print("FAIL: %s" % error, file=out)
    return 1 if errors else 0


def sample(delay=3.0, pairs=(("clock_a", "clock_b"), ("clock_b", "clock_c"), ("clock_late", "clock_a")), port="Q"):
    nets = []
    for source, target in pairs:
        nets.append({"driver": "x", "event": "posedge %s" % source, "net": "%s_to_%s" % (source, target), "port": port,
                     "endpoints": [{"cell": "y", "port": "M", "event": "posedge $glbnet$%s" % target,
                                    "delay": [delay - 0.1, delay]}]})
    nets.append({"driver": "pad", "event": "<async>", "net": "pad", "port": "O",
                 "endpoints": [{"cell": "z", "port": "M", "event": "posedge clock_a", "delay": [9.0, 9.0]}]})
    return {"detailed_net_timings": nets}


def sample_netlist(dynamic=False, late_phase=5, late_divider=4):
    # clock_a and clock_late are two outputs of one PLL two VCO periods apart, and clock_b and
    # clock_c two outputs of another at the same phase, clock_b through a DCCA
    def cell(kind, connections, parameters=None):
        directions = {port: ("output" if port in PLL_OUTPUTS + ("CLKO",) else "input") for port in connections}
        return {"type": kind, "parameters": parameters or {}, "port_directions": directions,
                "connections": connections}

    first = {"CLKOP_DIV": format(4, "032b"), "CLKOP_CPHASE": format(3, "032b"),
             "CLKOS_DIV": format(late_divider, "032b"), "CLKOS_CPHASE": format(late_phase, "032b")}
    step = {"PHASESTEP": [9], "PHASESEL0": ["0"], "PHASESEL1": ["0"]}
    if dynamic:
        first["DPHASE_SOURCE"] = "ENABLED"
    second = {"CLKOP_DIV": format(6, "032b"), "CLKOP_CPHASE": format(5, "032b"),
              "CLKOS2_DIV": format(10, "032b"), "CLKOS2_CPHASE": format(9, "032b")}
    top = {"attributes": {"top": format(1, "032b")},
           "netnames": {"clock_a": {"bits": [2]}, "clock_late": {"bits": [3]}, "clock_b": {"bits": [5]},
                        "clock_c": {"bits": [6]}, "pll_b_output": {"bits": [4]}},
           "cells": {"pll_one": cell("EHXPLLL", dict({"CLKI": [1], "CLKOP": [2], "CLKOS": [3]}, **step), first),
                     "pll_two": cell("EHXPLLL", {"CLKI": [1], "CLKOP": [4], "CLKOS2": [6]}, second),
                     "buffer_b": cell("DCCA", {"CLKI": [4], "CLKO": [5]})}}
    return {"modules": {"DCCA": {"attributes": {}}, "top": top}}


def self_test():
    lpf = ('FREQUENCY NET "clock_a" 150 MHZ;\nFREQUENCY NET "clock_b" 125 MHZ;\n'
           'FREQUENCY PORT "clock_c" 90 MHZ;\nFREQUENCY NET "clock_late" 150 MHZ;\n')
    given = [("clock_b", "clock_c", "4.0"), ("clock_late", "clock_a", "4.5")]
    netlist = sample_netlist()
    # each case passes, or fails with the given part of its last line
    cases = {
        "sample": (sample(), lpf, given, netlist, None),
        "slow crossing": (sample(delay=7.0), lpf, [("clock_b", "clock_c", "9.0"), ("clock_late", "clock_a", "9.0")],
                          netlist, "clock_a -> clock_b: 7.000 ns on clock_a_to_clock_b exceeds 6.667 ns"),
        "over a given bound": (sample(), lpf, [("clock_b", "clock_c", "2.5")] + given[1:], netlist,
                               "clock_b -> clock_c: 3.000 ns on clock_b_to_clock_c exceeds 2.500 ns"),
        "unknown clock": (sample(), lpf.replace("clock_c", "clock_d"), given[1:], netlist,
                          "no frequency for clock_c"),
        "bound on no net": (sample(), lpf, given + [("clock_c", "clock_a", "4.0")], netlist,
                            "clock_c -> clock_a has a bound but no net"),
        "no crossings": (sample(pairs=()), lpf, [], netlist, "no crossing nets"),
        "no detailed timing": ({"fmax": {}}, lpf, [], netlist, "no detailed_net_timings section"),
        "LUT driver": (sample(port="F"), lpf, given, netlist, "is driven by x.F, not a flip-flop"),
        "block RAM driver": (sample(port="DOB7"), lpf, given, netlist, None),
        "phase pair with no bound": (sample(), lpf, given[:1], netlist,
                                     "clock_late -> clock_a: phase-related clocks of pll_one with no bound given"),
        "same phase, other divider": (sample(), lpf, given[:1], sample_netlist(late_phase=5, late_divider=6), None),
        "dynamic phase pair with no bound": (sample(), lpf, given[:1], sample_netlist(dynamic=True, late_phase=3),
                                             "clock_late -> clock_a: phase-related clocks of pll_one"),
        "clock not in the netlist": (sample(pairs=(("clock_b", "clock_d"),)), lpf + 'FREQUENCY NET "clock_d" 10 MHZ;\n',
                                     [], netlist, "no net clock_d"),
        "no netlist": (sample(), lpf, given, None, "no netlist"),
    }
    failures = []
    with tempfile.TemporaryDirectory() as directory:
        for name, (report, constraints, bounds, clocks, expected) in cases.items():
            report_path = os.path.join(directory, "report.json")
            lpf_path = os.path.join(directory, "sample.lpf")
            netlist_path = os.path.join(directory, "netlist.json") if clocks else None
            with open(report_path, "w") as handle:
                json.dump(report, handle)
            with open(lpf_path, "w") as handle:
                handle.write(constraints)
            if clocks:
                with open(netlist_path, "w") as handle:
                    json.dump(clocks, handle)
            arguments = argparse.Namespace(report=report_path, lpf=lpf_path, bound=bounds, nets=False,
                                           netlist=netlist_path)
            text = io.StringIO()
            status = run(arguments, text)
            last = text.getvalue().splitlines()[-1]
            if status != (1 if expected else 0) or (expected and expected not in last):
                failures.append("%s: exit %d, expected %s\n%s" % (name, status, expected or "a pass", text.getvalue()))
            elif expected:
                print("crossing_report self-test: %s refused: %s" % (name, last))
    for failure in failures:
        print("FAIL: crossing_report self-test: %s" % failure)
    if not failures:
        print("crossing_report self-test: %d samples passed, %d broken copies refused"
              % tuple(sum(1 for case in cases.values() if bool(case[-1]) == broken) for broken in (False, True)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="routed delay of every net that crosses between two clocks, "
                                                 "against one period of the faster clock or a given bound")
    parser.add_argument("--lpf", default="constraints/camera.lpf", help="constraints with the clock frequencies")
    parser.add_argument("--bound", nargs=3, action="append", default=[], metavar=("FROM", "TO", "NS"),
                        help="bound of one clock pair in ns, which every phase-related pair needs")
    parser.add_argument("--netlist", help="JSON netlist of the routed design, for the PLL output of each clock")
    parser.add_argument("--nets", action="store_true", help="list every crossing net, not only the worst per pair")
    parser.add_argument("--self-test", action="store_true", help="check the reader on a sample and broken copies")
    parser.add_argument("report", nargs="?", help="nextpnr --report file written with --detailed-timing-report")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.report:
        parser.error("give a report file or --self-test")
    return run(arguments, sys.stdout)


if __name__ == "__main__":
    sys.exit(main())
