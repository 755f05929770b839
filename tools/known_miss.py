#!/usr/bin/env python3
# Run a test and tolerate only the failures that the known-issues list names

import re
import subprocess
import sys

LIST = "tests/known_misses.txt"


def read_list():
    # identifier, failure-line pattern and reason, separated by tabs
    entries = {}
    for number, line in enumerate(open(LIST), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"known_miss: {LIST}:{number}: expected three tab-separated fields")
        entries[fields[0]] = (re.compile(fields[1]), fields[2])
    return entries


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: known_miss.py ID[,ID...] -- COMMAND...")
    entries = read_list()
    names = sys.argv[1].split(",")
    for name in names:
        if name not in entries:
            sys.exit(f"known_miss: {name} is not in {LIST}")

    # run the test and keep its output visible
    process = subprocess.Popen(sys.argv[3:], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    for line in process.stdout:
        sys.stdout.write(line)
        lines.append(line.rstrip("\n"))
    status = process.wait()

    # every failure line must belong to a listed miss, and so must the
    # error lines of the log that a failure line points to
    failures = [l for l in lines if re.search(r"\bFAIL\b|ERROR", l) and not re.search(r"\b0 failed\b", l)]
    for line in list(failures):
        match = re.search(r"\blog (\S+?)\)?$", line)
        if match:
            try:
                failures += [f"{match.group(1)}: {l.rstrip()}" for l in open(match.group(1)) if "ERROR" in l]
            except OSError:
                failures.append(f"unreadable log {match.group(1)}")
    unexplained = [l for l in failures if not any(entries[n][0].search(l) for n in names)]
    seen = {n for n in names if any(entries[n][0].search(l) for l in failures)}
    if unexplained:
        print(f"known_miss: {len(unexplained)} failure line(s) not covered by {','.join(names)}, first: {unexplained[0]}")
        sys.exit(1)
    # a listed miss that no longer shows must come off the list
    stale = [n for n in names if n not in seen]
    if stale:
        print(f"known_miss: {','.join(stale)} listed as failing but no failure line shows it: update {LIST}")
        sys.exit(1)
    if status != 0 and not failures:
        print(f"known_miss: the test failed with status {status} and no failure line")
        sys.exit(1)
    for name in sorted(seen):
        print(f"XFAIL {name}: {entries[name][1]}")
    sys.exit(0)


if __name__ == "__main__":
    main()
