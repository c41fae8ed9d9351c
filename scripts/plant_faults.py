#!/usr/bin/env python3

import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults.tsv")
COLUMNS = ["id", "file", "operator", "original", "check", "note"]

# fault operators, in a fixed order
OPERATORS = [
    "invert-condition",
    "swap-and-or",
    "constant-plus-one",
    "swap-plus-minus",
    "equality-flip",
    "assign-zero",
    "frequency-halve",
    "io-type-change",
]


def mutate(operator, line):
    """Return the mutated line, or None when the operator does not apply."""
    if operator == "invert-condition":
        match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", line)
        if not match:
            return None
        return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]
    if operator == "swap-and-or":
        for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
            if old in line:
                return line.replace(old, new, 1)
        return None
    if operator == "constant-plus-one":
        if line.lstrip().startswith(("module", "input", "output", "parameter", "localparam")):
            return None
        # a sized literal changes its value, never its width
        match = re.search(r"\b\d+'([bdh])([0-9a-fA-F_]+)\b|(?<!['\w])(\d+)\b", line)
        if not match:
            return None
        if match.group(1):
            base = {"b": 2, "d": 10, "h": 16}[match.group(1)]
            digits = match.group(2).replace("_", "")
            value = int(digits, base) + 1
            text = {2: format(value, "b"), 10: str(value), 16: format(value, "x")}[base]
            return line[:match.start(2)] + text + line[match.end(2):]
        value = int(match.group(3)) + 1
        return line[:match.start(3)] + str(value) + line[match.end(3):]
    if operator == "swap-plus-minus":
        match = re.search(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(])", line)
        if not match:
            return None
        swapped = "-" if match.group(1) == "+" else "+"
        return line[:match.start(1)] + swapped + line[match.end(1):]
    if operator == "equality-flip":
        for old, new in (("==", "!="), ("!=", "==")):
            if old in line:
                return line.replace(old, new, 1)
        return None
    if operator == "assign-zero":
        match = re.match(r"^(\s*[\w\[\]:\.]+\s*<=\s*)(.+);\s*$", line)
        if not match or match.group(2).strip() in ("0", "1'b0"):
            return None
        return match.group(1) + "0;"
    if operator == "frequency-halve":
        match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\S+\s+([\d.]+)\s*MHZ", line, re.IGNORECASE)
        if not match:
            return None
        value = float(match.group(2)) / 2
        return line[:match.start(2)] + ("%g" % value) + line[match.end(2):]
    if operator == "io-type-change":
        for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
                         ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")):
            if old in line:
                return line.replace(old, new, 1)
        return None
    raise ValueError("unknown operator " + operator)


def is_code(line, path):
    stripped = line.strip()
    if not stripped or stripped.startswith(("//", "#", "`")):
        return False
    if path.endswith(".v"):
        return not stripped.startswith(("module", "endmodule", "input", "output", "inout", "wire", "reg",
                                        "parameter", "localparam", "integer", "genvar", "end", "begin",
                                        "always", "initial", "default"))
    return True


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, text in enumerate(handle, 1):
            if number == 1 or not text.strip() or text.startswith("#"):
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) == len(COLUMNS) - 1:
                fields.append("")
            if len(fields) != len(COLUMNS):
                sys.exit("faults.tsv line %d: expected %d fields, found %d" % (number, len(COLUMNS), len(fields)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def draw(arguments):
    rows = read_table()
    taken = {(row["file"], row["original"]) for row in rows}
    next_id = max([int(row["id"][1:]) for row in rows] or [0]) + 1
    generator = random.Random(arguments.seed * 7919 + next_id)
    added = 0
    attempts = 0
    while added < arguments.count:
        attempts += 1
        if attempts > 10000:
            sys.exit("could not draw %d faults from the files given" % arguments.count)
        path = generator.choice(arguments.files)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        candidates = [text for text in lines if is_code(text, path)]
        if not candidates:
            continue
        original = generator.choice(candidates)
        if (path, original.strip()) in taken or lines.count(original) != 1:
            continue
        operators = [name for name in OPERATORS if mutate(name, original) is not None]
        if not operators:
            continue
        operator = generator.choice(operators)
        rows.append({"id": "F%02d" % next_id, "file": path, "operator": operator,
                     "original": original.strip(), "check": arguments.check, "note": ""})
        taken.add((path, original.strip()))
        next_id += 1
        added += 1
    write_table(rows)
    for row in rows[-added:]:
        print("\t".join(row[column] for column in COLUMNS))


def locate(row, lines):
    stripped = [text.strip() for text in lines]
    if stripped.count(row["original"]) == 1:
        return stripped.index(row["original"])
    if stripped.count(row["original"]) > 1:
        return None
    # the line was rewritten or renamed: follow the closest line that the operator still applies to
    best, best_ratio = None, 0.0
    for index, text in enumerate(stripped):
        if mutate(row["operator"], lines[index]) is None:
            continue
        ratio = difflib.SequenceMatcher(None, row["original"], text).ratio()
        if ratio > best_ratio:
            best, best_ratio = index, ratio
    return best if best_ratio >= 0.6 else None


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                           check=True, capture_output=True, text=True).stdout.split("\n")
    for name in files:
        if not name or name.startswith("build/") or not os.path.isfile(os.path.join(ROOT, name)):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate(row, lines)
    if index is None:
        return None
    mutated = mutate(row["operator"], lines[index])
    if mutated is None:
        return None
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return index + 1, mutated.strip()


def run(arguments):
    rows = read_table()
    if not rows:
        sys.exit("no faults in tests/faults.tsv")
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only]
    failures = 0
    equivalent = 0
    work = os.path.join(ROOT, "build", "faults")
    for row in rows:
        # an equivalent fault stays listed with its reason and is not run
        if row["note"].startswith("equivalent"):
            print("%s listed as %s" % (row["id"], row["note"]))
            equivalent += 1
            continue
        tree = os.path.join(work, row["id"])
        copy_tree(tree)
        placed = apply(row, tree)
        if placed is None:
            print("%s MISSING line not found in %s: %s" % (row["id"], row["file"], row["original"]))
            failures += 1
            continue
        start = time.time()
        try:
            result = subprocess.run(row["check"], shell=True, cwd=tree, capture_output=True, text=True,
                                    timeout=arguments.timeout)
            caught = result.returncode != 0
            outcome = "caught" if caught else "NOT CAUGHT"
        except subprocess.TimeoutExpired:
            caught = False
            outcome = "TIMEOUT"
        print("%s %s %s:%d %s [%s] (%.0f s)" % (row["id"], outcome, row["file"], placed[0], row["operator"],
                                                placed[1], time.time() - start))
        if not caught:
            failures += 1
            if outcome == "NOT CAUGHT":
                print("\n".join(result.stdout.splitlines()[-10:]))
    print("%d passed, %d failed, %d skipped" % (len(rows) - failures - equivalent, failures, equivalent))
    return 1 if failures else 0


def show(arguments):
    for row in read_table():
        if row["id"] == arguments.id:
            print(row["original"])
            print(mutate(row["operator"], row["original"]))
            return 0
    sys.exit("no fault " + arguments.id)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--seed", type=int, default=2026)
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    showing = commands.add_parser("show")
    showing.add_argument("id")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    if arguments.command == "run":
        return run(arguments)
    return show(arguments)


if __name__ == "__main__":
    sys.exit(main())
