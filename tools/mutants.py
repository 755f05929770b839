#!/usr/bin/env python3
# Planted-fault table: draw faults and check that the tests catch them

import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

COLUMNS = ["id", "file", "line", "operator", "original", "replacement", "check", "status"]

# fixed operator list, tried in a random order on each drawn line
RTL_OPERATORS = [
    ("relation", [("==", "!="), ("!=", "=="), ("<=", ">"), (">=", "<"), (" < ", " >= "), (" > ", " <= ")]),
    ("arithmetic", [(" + ", " - "), (" - ", " + ")]),
    ("logic", [("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")]),
    ("constant", []),
    ("negation", [("!", "")]),
]
CONSTRAINT_OPERATORS = [
    ("frequency", []),
    ("io_standard", [("IO_TYPE=LVDS ", "IO_TYPE=LVCMOS25 "), ("LVCMOS33", "LVCMOS25")]),
]
SKIP = re.compile(r"^\s*(//|#|\*|/\*|`|import|package|endpackage|module|endmodule|localparam|parameter|typedef|"
                  r"logic|wire|reg|input|output|inout|function|endfunction|task|genvar|int |integer|\)|end\b|begin\b|else\s*$)")


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as table:
        for number, text in enumerate(table, 1):
            if text.startswith("#") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutants: {path}:{number}: expected {len(COLUMNS)} fields, got {len(fields)}")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_rows(path, rows, header):
    new = not os.path.exists(path)
    with open(path, "a") as table:
        if new:
            table.write(header)
            table.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row[c] for c in COLUMNS) + "\n")


def candidate_edits(text, operators, rng):
    # yield (operator, original, replacement) that apply to this line
    order = list(operators)
    rng.shuffle(order)
    for name, pairs in order:
        if name == "constant":
            numbers = [m for m in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", text)]
            if numbers:
                match = rng.choice(numbers)
                value = int(match.group(1))
                yield name, match.group(0), str(value + 1)
            continue
        if name == "frequency":
            match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"?[\w\[\]./]+\"?\s+([\d.]+)", text)
            if match:
                value = float(match.group(2))
                yield name, match.group(2), f"{value / 2:g}"
            continue
        applicable = [(a, b) for a, b in pairs if a in text]
        if name == "relation" and re.match(r"^\s*[\w.\[\]:+\- ]+<=", text):
            # a nonblocking assignment, not a comparison
            applicable = [(a, b) for a, b in applicable if a != "<=" and a != " > "]
        if applicable:
            original, replacement = rng.choice(applicable)
            yield name, original, replacement


def draw(arguments):
    rng = random.Random(arguments.seed)
    existing = read_table(arguments.table)
    used = {(row["file"], row["line"]) for row in existing}
    next_id = 1 + max([int(row["id"][1:]) for row in existing] or [0])
    drawn = []
    for spec in arguments.group:
        pattern, count, check = spec.split(":", 2)
        files = sorted(subprocess.run(["git", "ls-files", pattern], capture_output=True, text=True, check=True).stdout.split())
        if not files:
            sys.exit(f"mutants: no tracked file matches {pattern}")
        operators = CONSTRAINT_OPERATORS if pattern.endswith(".lpf") else RTL_OPERATORS
        lines = []
        for name in files:
            for text in open(name):
                stripped = text.strip()
                if stripped and not SKIP.match(text) and (name, stripped) not in used:
                    lines.append((name, stripped))
        rng.shuffle(lines)
        taken = 0
        for name, stripped in lines:
            if taken == int(count):
                break
            for operator, original, replacement in candidate_edits(stripped, operators, rng):
                drawn.append({"id": f"M{next_id}", "file": name, "line": stripped, "operator": operator,
                              "original": original, "replacement": replacement, "check": check,
                              "status": "active"})
                used.add((name, stripped))
                next_id += 1
                taken += 1
                break
        if taken < int(count):
            sys.exit(f"mutants: only {taken} of {count} faults could be drawn from {pattern}")
    header = ("# Planted faults, drawn by tools/mutants.py (generated rows; never edit a row's fault).\n"
              "# A row leaves only if it does not build or its logic is deleted; an equivalent fault\n"
              "# stays with status 'equivalent' and another is drawn.\n")
    write_rows(arguments.table, drawn, header)
    for row in drawn:
        print(f"{row['id']} {row['file']}: {row['operator']} '{row['original']}' -> '{row['replacement']}'")


def locate(lines, anchor):
    # exact line first, then the closest rewritten line of the same file
    for index, text in enumerate(lines):
        if text.strip() == anchor:
            return index, 1.0
    best, score = None, 0.0
    for index, text in enumerate(lines):
        ratio = difflib.SequenceMatcher(None, text.strip(), anchor).ratio()
        if ratio > score:
            best, score = index, ratio
    return (best, score) if score >= 0.75 else (None, score)


def run(arguments):
    rows = [row for row in read_table(arguments.table) if row["status"] == "active"]
    if not rows:
        sys.exit(f"mutants: no active rows in {arguments.table}")
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only.split(",")]
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    survived, broken, killed = [], [], []
    for row in rows:
        copy = os.path.join(arguments.work, row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        for name in tracked:
            if os.path.exists(name):
                os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
                shutil.copy2(name, os.path.join(copy, name))
        os.makedirs(os.path.join(copy, "build"), exist_ok=True)

        # apply the fault where its line now stands
        path = os.path.join(copy, row["file"])
        if not os.path.exists(path):
            broken.append((row["id"], "file gone"))
            continue
        lines = open(path).read().split("\n")
        index, score = locate(lines, row["line"])
        if index is None or row["original"] not in lines[index]:
            broken.append((row["id"], f"line not found (best match {score:.2f})"))
            continue
        lines[index] = lines[index].replace(row["original"], row["replacement"], 1)
        open(path, "w").write("\n".join(lines))

        # the check must fail on the faulty copy
        print(f"mutants: {row['id']} {row['file']}:{index + 1} {row['operator']} "
              f"'{row['original']}' -> '{row['replacement']}', check: {row['check']}", flush=True)
        start = time.time()
        try:
            result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True, text=True,
                                    timeout=arguments.timeout)
            status = result.returncode
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        except subprocess.TimeoutExpired:
            status, tail = None, ["time-out"]
        elapsed = time.time() - start
        if status is None:
            broken.append((row["id"], "check timed out"))
        elif status == 0:
            survived.append(row["id"])
            print(f"mutants: {row['id']} SURVIVED ({elapsed:.0f} s)")
        else:
            killed.append(row["id"])
            print(f"mutants: {row['id']} caught ({elapsed:.0f} s): {' | '.join(tail)}")
        if not arguments.keep:
            shutil.rmtree(copy, ignore_errors=True)
    for name, reason in broken:
        print(f"mutants: {name} could not run: {reason}")
    print(f"{len(killed)} passed, {len(survived) + len(broken)} failed")
    if survived or broken:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--group", action="append", required=True,
                         help="PATTERN:COUNT:CHECK, e.g. 'rtl/core/*.sv:2:make core-test'")
    running = commands.add_parser("run")
    running.add_argument("table")
    running.add_argument("--work", default="build/mutants")
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--only")
    running.add_argument("--keep", action="store_true")
    arguments = parser.parse_args()
    {"draw": draw, "run": run}[arguments.command](arguments)


if __name__ == "__main__":
    main()
