#!/usr/bin/env python3
"""Ink compare counts of the eco1 bench"""

import argparse
import os
import re
import sys

INKS = ["C", "M", "Y", "K", "light C", "light M"]
COUNT_LINE = re.compile(r"^(LEVEL1 compared|LEVEL1 suppressed|INK ERRORS) ((?:\d+ ){6})total (\d+)$")
OTHER_LINE = re.compile(r"^OTHER ERRORS total (\d+) INFO (\d+)$")


def read_counts(path):
    """Return the model's level-1 counts by run, each a list of six inks."""
    runs = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if len(words) != 9 or words[0] not in ("set", "run"):
                sys.exit(f"bench_counts: {path}: unread line '{line.strip()}'")
            per_ink = [int(w) for w in words[2:8]]
            if sum(per_ink) != int(words[8]):
                sys.exit(f"bench_counts: {path}: the total of '{line.strip()}' is not its sum")
            if words[0] == "run":
                runs[words[1]] = per_ink
    return runs


def read_log(path):
    """Return the count lines, the other errors and the last line of a bench log."""
    counts = {}
    other = None
    last = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip():
                last = line.strip()
            match = COUNT_LINE.match(line)
            if match:
                per_ink = [int(w) for w in match.group(2).split()]
                if sum(per_ink) != int(match.group(3)):
                    sys.exit(f"bench_counts: {path}: the total of '{line}' is not its sum")
                counts[match.group(1)] = per_ink
            match = OTHER_LINE.match(line)
            if match:
                other = (int(match.group(1)), int(match.group(2)))
    return counts, other, last


def judge(name, path, model):
    """Check one run of the patched bench on a base netlist; return its problems."""
    problems = []
    counts, other, last = read_log(path)
    for key in ("LEVEL1 compared", "LEVEL1 suppressed", "INK ERRORS"):
        if key not in counts:
            problems.append(f"no '{key}' line")
    if other is None:
        problems.append("no 'OTHER ERRORS' line")
    if problems:
        return problems
    if not last.startswith("BENCH FAIL") or "stopped:" in last:
        problems.append(f"last line '{last}', expected BENCH FAIL at the end of the run")
    errors = counts["INK ERRORS"]
    compared = counts["LEVEL1 compared"]
    suppressed = counts["LEVEL1 suppressed"]
    for ink, label in enumerate(INKS):
        if errors[ink] != model[ink]:
            problems.append(f"{label}: {errors[ink]} ink compare errors, the model counts {model[ink]} level-1 inks")
        if compared[ink] != model[ink]:
            problems.append(f"{label}: the bench compared {compared[ink]} level-1 inks, the model counts {model[ink]}")
    if sum(suppressed) != 0:
        problems.append(f"{sum(suppressed)} level-1 inks were sent as 0")
    if other[0] != other[1]:
        problems.append(f"{other[0] - other[1]} errors other than ink and INFO compares")

    # Print the figures of the run
    seconds = "?"
    time_path = os.path.splitext(path)[0] + ".seconds"
    if os.path.isfile(time_path):
        with open(time_path) as handle:
            seconds = handle.read().strip().splitlines()[-1]
    print(f"bench_counts: {name}: {seconds} s, last line '{last}'")
    print(f"bench_counts: {name}: {'ink':8} {'model':>6} {'errors':>6} {'compared':>8} {'sent 0':>6}")
    for ink, label in enumerate(INKS):
        print(f"bench_counts: {name}: {label:8} {model[ink]:6} {errors[ink]:6} {compared[ink]:8} {suppressed[ink]:6}")
    print(f"bench_counts: {name}: {'total':8} {sum(model):6} {sum(errors):6} {sum(compared):8} {sum(suppressed):6}")
    print(f"bench_counts: {name}: {other[0]} other errors, {other[1]} of them INFO compares")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Hold the patched bench's ink compare errors on a base netlist "
                                                 "to the model's level-1 counts")
    parser.add_argument("--counts", required=True, help="level1_counts.txt of the patched cases")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG",
                        help="a run of the counts file and the log of its bench run")
    args = parser.parse_args()
    model = read_counts(args.counts)

    failed = 0
    for item in args.run:
        name, _, path = item.partition("=")
        if name not in model:
            print(f"bench_counts: {name}: FAIL, {args.counts} has no run {name}")
            failed += 1
            continue
        if not os.path.isfile(path):
            print(f"bench_counts: {name}: FAIL, no log {path}")
            failed += 1
            continue
        problems = judge(name, path, model[name])
        for problem in problems:
            print(f"bench_counts: {name}: {problem}")
        print(f"bench_counts: {name}: {'FAIL' if problems else 'PASS'}")
        failed += bool(problems)
    print(f"bench_counts: {len(args.run) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
