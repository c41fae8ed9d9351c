#!/usr/bin/env python3
"""Per-unit LUT4, flip-flop and block RAM counts from a netlist synthesized with its hierarchy kept."""
import argparse
import json
import re
import sys

# A CCU2C holds two LUT4s and a TRELLIS_DPR16X4 takes the two LUT4s of its slice.
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}
FLIP_FLOPS = {"TRELLIS_FF"}
BLOCK_RAMS = {"DP16KD"}

# Each leaf cell goes to the first unit whose pattern matches its full path, instance names
# joined by '/'. A generate block stays part of its instance name (regions[3].engine).
UNITS = [
    ("sensor receiver", r"sensor/"),
    ("pixel correction", r"(correction|leaf_reset_pixel_correction)/"),
    ("region engines, sequencer and drain side", r"store/regions\[\d\]\."),
    ("region engines, halves beside bank A", r"store/side_a/halves\[\d\]\."),
    ("region engines, halves beside bank B", r"store/side_b/halves\[\d\]\."),
    ("SRAM bank controller A", r"store/side_a/"),
    ("SRAM bank controller B", r"store/side_b/"),
    ("frame writer, buffer manager, region registers", r"store/"),
    ("packet framer with FCS", r"packets/framer/"),
    ("distributor", r"packets/distributor/"),
    ("link buffers and transmitters", r"packets/lane\[\d\]\."),
    ("packet path, FIFOs and registers", r"packets/"),
    ("flash controller", r"uplink/flash/"),
    ("uplink, trigger, time base, management", r"uplink/"),
    ("clocks and resets", r"clocks/"),
    ("top level, pads and the rest", r""),
]

# the budget of the later change covers these units together
BUDGET_UNITS = [
    "region engines, sequencer and drain side",
    "region engines, halves beside bank A",
    "region engines, halves beside bank B",
    "packet framer with FCS",
]


def blackbox(module):
    return str(module.get("attributes", {}).get("blackbox", "0")).strip("0") != ""


def leaf_counts(modules, top):
    counts = {name: {"lut4": 0, "ff": 0, "ebr": 0} for name, _ in UNITS}
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]

    def add(path, kind):
        for name, pattern in patterns:
            if pattern.match(path):
                if kind in LUT_WEIGHT:
                    counts[name]["lut4"] += LUT_WEIGHT[kind]
                elif kind in FLIP_FLOPS:
                    counts[name]["ff"] += 1
                elif kind in BLOCK_RAMS:
                    counts[name]["ebr"] += 1
                return

    def walk(module_name, prefix):
        for cell_name, cell in modules[module_name]["cells"].items():
            path = prefix + cell_name.lstrip("\\")
            if cell["type"] in modules and not blackbox(modules[cell["type"]]):
                walk(cell["type"], path + "/")
            else:
                add(path, cell["type"])

    walk(top, "")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="camera_top")
    parser.add_argument("--output", required=True, help="tab-separated counts")
    parser.add_argument("--baseline", help="counts of the baseline, tab-separated, to compare with")
    parser.add_argument("--limit", type=float, default=10.0, help="budget growth in percent")
    parser.add_argument("--no-budget", action="store_true",
                        help="report the growth of every unit against the baseline without the budget check")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"FAIL: top module {args.top} not in {args.netlist}")

    counts = leaf_counts(modules, args.top)
    for name in BUDGET_UNITS:
        if counts[name]["lut4"] == 0:
            sys.exit(f"FAIL: no cell matched {name}, so the hierarchy names have changed")
    total = {key: sum(c[key] for c in counts.values()) for key in ("lut4", "ff", "ebr")}
    rows = [(name, counts[name]) for name, _ in UNITS] + [("whole design", total)]

    with open(args.output, "w") as handle:
        handle.write("unit\tlut4\tff\tebr\n")
        for name, row in rows:
            handle.write(f"{name}\t{row['lut4']}\t{row['ff']}\t{row['ebr']}\n")
    for name, row in rows:
        print(f"{name:48s} {row['lut4']:7d} LUT4 {row['ff']:7d} FF {row['ebr']:4d} EBR")

    if not args.baseline:
        return
    base = {}
    with open(args.baseline) as handle:
        header = next(handle, "")
        if header.rstrip("\n") != "unit\tlut4\tff\tebr":
            sys.exit(f"FAIL: {args.baseline} has no count header")
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL: unparsed baseline line: {line!r}")
            base[fields[0]] = {"lut4": int(fields[1]), "ff": int(fields[2]), "ebr": int(fields[3])}
    now = dict(rows)
    print()
    for name, _ in rows:
        if name not in base:
            sys.exit(f"FAIL: {name} missing from the baseline")
        before, after = base[name]["lut4"], now[name]["lut4"]
        if before == 0 and after != 0:
            print(f"{name:48s} {before:7d} -> {after:7d} LUT4 (new)     "
                  f"FF {base[name]['ff']} -> {now[name]['ff']}  EBR {base[name]['ebr']} -> {now[name]['ebr']}")
            continue
        growth = 100.0 * (after - before) / before if before else 0.0
        print(f"{name:48s} {before:7d} -> {after:7d} LUT4 ({growth:+5.1f}%)  "
              f"FF {base[name]['ff']} -> {now[name]['ff']}  EBR {base[name]['ebr']} -> {now[name]['ebr']}")
    if args.no_budget:
        return
    before = sum(base[name]["lut4"] for name in BUDGET_UNITS)
    after = sum(now[name]["lut4"] for name in BUDGET_UNITS)
    growth = 100.0 * (after - before) / before
    # block RAM of later changes is not this budget's: the flash controller's
    # belongs to the field update, the sensor receiver's line starts and pixel
    # correction's entry flags to the repairs of release 1.5
    other_ebr = ["flash controller", "sensor receiver", "pixel correction"]
    added_ebr = (now["whole design"]["ebr"] - sum(now[name]["ebr"] for name in other_ebr)) - \
        (base["whole design"]["ebr"] - sum(base[name]["ebr"] for name in other_ebr))
    verdict = "PASS" if growth <= args.limit and added_ebr <= 1 else "FAIL"
    print(f"{verdict}: region engines and packet framer {before} -> {after} LUT4 ({growth:+.2f}%, "
          f"limit {args.limit:+.0f}%), block RAM {added_ebr:+d} (limit +1)")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
