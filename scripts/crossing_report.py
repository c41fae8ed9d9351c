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

    bounds = {(source, target): float(value) for source, target, value in arguments.bound}
    errors = []
    print("%-20s %-20s %5s %8s %8s  worst net" % ("from", "to", "nets", "max ns", "bound"), file=out)
    for (source, target), entries in sorted(pairs.items()):
        entries.sort(reverse=True)
        worst = entries[0]
        bound = bounds.get((source, target))
        if bound is None:
            missing = [name for name in (source, target) if name not in periods]
            if missing:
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


def sample(delay=3.0, pairs=(("clock_a", "clock_b"), ("clock_b", "clock_c")), port="Q"):
    nets = []
    for source, target in pairs:
        nets.append({"driver": "x", "event": "posedge %s" % source, "net": "%s_to_%s" % (source, target), "port": port,
                     "endpoints": [{"cell": "y", "port": "M", "event": "posedge $glbnet$%s" % target,
                                    "delay": [delay - 0.1, delay]}]})
    nets.append({"driver": "pad", "event": "<async>", "net": "pad", "port": "O",
                 "endpoints": [{"cell": "z", "port": "M", "event": "posedge clock_a", "delay": [9.0, 9.0]}]})
    return {"detailed_net_timings": nets}


def self_test():
    lpf = ('FREQUENCY NET "clock_a" 150 MHZ;\nFREQUENCY NET "clock_b" 125 MHZ;\n'
           'FREQUENCY PORT "clock_c" 90 MHZ;\n')
    cases = {
        "sample": (sample(), lpf, [("clock_b", "clock_c", "4.0")], 0),
        "slow crossing": (sample(delay=7.0), lpf, [("clock_b", "clock_c", "9.0")], 1),
        "over a given bound": (sample(), lpf, [("clock_b", "clock_c", "2.5")], 1),
        "unknown clock": (sample(), lpf.replace("clock_c", "clock_d"), [], 1),
        "bound on no net": (sample(), lpf, [("clock_c", "clock_a", "4.0")], 1),
        "no crossings": (sample(pairs=()), lpf, [], 1),
        "no detailed timing": ({"fmax": {}}, lpf, [], 1),
        "LUT driver": (sample(port="F"), lpf, [("clock_b", "clock_c", "4.0")], 1),
        "block RAM driver": (sample(port="DOB7"), lpf, [("clock_b", "clock_c", "4.0")], 0),
    }
    failures = []
    with tempfile.TemporaryDirectory() as directory:
        for name, (report, constraints, bounds, expected) in cases.items():
            report_path = os.path.join(directory, "report.json")
            lpf_path = os.path.join(directory, "sample.lpf")
            with open(report_path, "w") as handle:
                json.dump(report, handle)
            with open(lpf_path, "w") as handle:
                handle.write(constraints)
            arguments = argparse.Namespace(report=report_path, lpf=lpf_path, bound=bounds, nets=False)
            text = io.StringIO()
            status = run(arguments, text)
            if status != expected:
                failures.append("%s: exit %d, expected %d\n%s" % (name, status, expected, text.getvalue()))
            elif expected:
                print("crossing_report self-test: %s refused: %s" % (name, text.getvalue().splitlines()[-1]))
    for failure in failures:
        print("FAIL: crossing_report self-test: %s" % failure)
    if not failures:
        print("crossing_report self-test: sample passed, %d broken copies refused" % (len(cases) - 1))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="routed delay of every net that crosses between two clocks, "
                                                 "against one period of the faster clock or a given bound")
    parser.add_argument("--lpf", default="constraints/camera.lpf", help="constraints with the clock frequencies")
    parser.add_argument("--bound", nargs=3, action="append", default=[], metavar=("FROM", "TO", "NS"),
                        help="bound of one clock pair in ns, for phase-related clocks")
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
