#!/usr/bin/env python3
"""Planted-bug draws and runs.

draw: pick lines at random from the named files, pick an operator from the
fixed list that applies to each line, and append rows to the table.
run: apply every row to a fresh copy of the repository and require that the
row's check target fails on it.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "table.csv")
FIELDS = ["id", "file", "occurrence", "operator", "check", "line"]


def invert_condition(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", line)
    if not match or match.group(1).count("(") != match.group(1).count(")"):
        return None
    start, end = match.span(1)
    return line[:start] + "!(" + match.group(1) + ")" + line[end:]


def swap_equality(line):
    if "==" in line and "===" not in line:
        return line.replace("==", "!=", 1)
    if "!=" in line and "!==" not in line:
        return line.replace("!=", "==", 1)
    return None


def constant_plus_one(line):
    match = re.search(r"(\d+'[dh])([0-9a-fA-F_]+)\b", line)
    if match:
        base = 16 if match.group(1).endswith("h") else 10
        value = int(match.group(2).replace("_", ""), base) + 1
        digits = format(value, "x" if base == 16 else "d")
        return line[:match.start(2)] + digits + line[match.end(2):]
    match = re.search(r"(?<![\w'.\[:])(\d+)(?![\w'.])", line)
    if match and not line.lstrip().startswith(("`", "//")):
        return line[:match.start(1)] + str(int(match.group(1)) + 1) + line[match.end(1):]
    return None


def and_to_or(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    match = re.search(r"(?<![&|~^])&(?![&=])", line)
    if match:
        return line[:match.start()] + "|" + line[match.end():]
    return None


def xor_to_or(line):
    match = re.search(r"(?<![~])\^(?![~=])", line)
    if match:
        return line[:match.start()] + "|" + line[match.end():]
    return None


def io_type_change(line):
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def frequency_change(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([0-9.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + ("%g" % value) + line[match.end(2):]


def locate_change(line):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(")', line)
    if not match:
        return None
    return line[:match.start(2)] + match.group(2) + str(int(match.group(3)) + 1) + line[match.end(3):]


OPERATORS = {
    "invert_condition": invert_condition,
    "swap_equality": swap_equality,
    "constant_plus_one": constant_plus_one,
    "and_to_or": and_to_or,
    "xor_to_or": xor_to_or,
    "io_type_change": io_type_change,
    "frequency_change": frequency_change,
    "locate_change": locate_change,
}


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return [row for row in csv.DictReader(handle) if not row["id"].startswith("#")]


def is_code(line):
    stripped = line.strip()
    return stripped and not stripped.startswith(("//", "#", "*", "/*"))


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    candidates = []
    for path in args.files:
        with open(path) as handle:
            lines = handle.read().split("\n")
        seen = {}
        for text in lines:
            seen[text] = seen.get(text, 0) + 1
            if not is_code(text):
                continue
            for name in args.operators:
                if OPERATORS[name](text) is not None:
                    candidates.append((path, seen[text] - 1, name, text))
    if len(candidates) < args.count:
        sys.exit("draw: only %d candidate lines" % len(candidates))
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    picked = generator.sample(candidates, args.count)
    with open(TABLE, "a", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        if not rows and handle.tell() == 0:
            writer.writeheader()
        for path, occurrence, name, text in picked:
            writer.writerow({"id": next_id, "file": path, "occurrence": occurrence,
                             "operator": name, "check": args.check, "line": text})
            print("row %d: %s %s: %s" % (next_id, path, name, text.strip()))
            next_id += 1


def apply_row(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return "gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, text in enumerate(lines) if text == row["line"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        return "gone"
    index = hits[occurrence]
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None or mutated == lines[index]:
        return "gone"
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return "applied"


def run(args):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("run: the table has %d rows, at least 3 are needed" % len(rows))
    repository = os.path.abspath(args.repository)
    caught = missed = gone = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        work = tempfile.mkdtemp(prefix="mutant%s_" % row["id"], dir=args.scratch)
        shutil.rmtree(work)
        shutil.copytree(repository, work, symlinks=True,
                        ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
        try:
            state = apply_row(work, row)
            if state == "gone":
                print("row %s: line gone, %s" % (row["id"], row["file"]))
                gone += 1
                continue
            build = os.path.join(work, "build")
            log = os.path.join(args.scratch, "mutant%s.log" % row["id"])
            with open(log, "w") as handle:
                result = subprocess.run(["make", "-C", work, "BUILD=" + build, row["check"]],
                                        stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            if result.returncode != 0:
                print("row %s: caught by %s (%s in %s)" % (row["id"], row["check"],
                                                           row["operator"], row["file"]))
                caught += 1
            else:
                print("row %s: MISSED by %s (%s in %s: %s)" % (row["id"], row["check"],
                                                               row["operator"], row["file"],
                                                               row["line"].strip()))
                missed += 1
        except subprocess.TimeoutExpired:
            print("row %s: check timed out, counted as missed" % row["id"])
            missed += 1
        finally:
            shutil.rmtree(work, ignore_errors=True)
    print("planted bugs: %d caught, %d missed, %d gone" % (caught, missed, gone))
    if missed or caught < 3:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--operators", nargs="+", default=list(OPERATORS),
                             choices=list(OPERATORS))
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--repository", default=".")
    run_parser.add_argument("--scratch", default=tempfile.gettempdir())
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
