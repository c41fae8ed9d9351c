#!/usr/bin/env python3
import argparse
import re
import sys

TRIGGER = re.compile(r"trigger (\d+) at (-?[\d.]+) latency (-?[\d.]+) margin (-?[\d.]+) aligned (-?1|0) group (\S+)$")
UNSAMPLED = re.compile(r"trigger (\d+) at (-?[\d.]+) unsampled group (\S+)$")
END = re.compile(r"end (\S+) (\d+) passed, (\d+) failed$")


def read_run(path, group):
    latencies = []
    margins = []
    unsampled = 0
    flagged = 0
    closing = None
    with open(path) as run:
        for number, line in enumerate(run, 1):
            line = line.rstrip("\n")
            if closing is not None:
                raise ValueError(f"{path}:{number}: line after the end line")
            match = TRIGGER.match(line)
            if match:
                if match.group(6) != group:
                    continue
                if match.group(5) == "0":
                    flagged += 1
                    continue
                latencies.append(float(match.group(3)))
                margins.append(float(match.group(4)))
                continue
            match = UNSAMPLED.match(line)
            if match:
                unsampled += match.group(3) == group
                continue
            match = END.match(line)
            if match:
                closing = match
                continue
            raise ValueError(f"{path}:{number}: cannot parse {line!r}")
    if closing is None:
        raise ValueError(f"{path}: no end line, the run did not finish")
    return latencies, margins, unsampled, flagged, closing


def main():
    parser = argparse.ArgumentParser(description="combine the sensor latencies of several runs")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--limit", type=float, default=3.33, help="spread must stay below this, ns")
    parser.add_argument("--margin", type=float, default=0.3, help="smallest margin from the sampling edge, ns")
    parser.add_argument("--minimum", type=int, default=10, help="aligned triggers needed from each run")
    parser.add_argument("--group", default="-", help="latency group taken from each run")
    options = parser.parse_args()

    everything = []
    margins = []
    problems = []
    print(f"{'run':44} {'triggers':>8} {'flagged':>7} {'lowest':>10} {'highest':>10} {'margin':>7}  closing line")
    for path in options.runs:
        try:
            latencies, run_margins, unsampled, flagged, closing = read_run(path, options.group)
        except (OSError, ValueError) as error:
            print(f"latency_spread: {error}", file=sys.stderr)
            return 2
        if len(latencies) < options.minimum:
            problems.append(f"{path}: {len(latencies)} aligned triggers, {options.minimum} needed")
        if unsampled:
            problems.append(f"{path}: {unsampled} requests never sampled by the sensor")
        if closing.group(3) != "0":
            problems.append(f"{path}: the run itself had {closing.group(3)} failed checks")
        low = min(latencies, default=float("nan"))
        high = max(latencies, default=float("nan"))
        least = min(run_margins, default=float("nan"))
        print(f"{path:44} {len(latencies):8} {flagged:7} {low:10.3f} {high:10.3f} {least:7.3f}  "
              f"{closing.group(2)} passed, {closing.group(3)} failed")
        everything += latencies
        margins += run_margins

    if not everything:
        print("latency_spread: no aligned trigger in any run", file=sys.stderr)
        return 2
    spread = max(everything) - min(everything)
    least = min(margins)
    print(f"all runs: {len(everything)} triggers, latency {min(everything):.3f} to {max(everything):.3f} ns, "
          f"spread {spread:.3f} ns (limit {options.limit} ns), smallest margin {least:.3f} ns "
          f"(limit {options.margin} ns)")
    if spread >= options.limit:
        problems.append(f"spread {spread:.3f} ns is not below {options.limit} ns")
    if least < options.margin:
        problems.append(f"margin {least:.3f} ns is below {options.margin} ns")
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
