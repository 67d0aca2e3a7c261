#!/usr/bin/env python3
"""Activity window of a simulation run"""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser(description="Print a window's start in simulator ticks, its length and end in ns.")
    parser.add_argument("--log", required=True, help="log of the whole run, with the FIGURE lines")
    parser.add_argument("--activity", required=True, help="activity of the whole run, for its time unit")
    parser.add_argument("--window", required=True, help="figure stem, such as stream or shift_random")
    args = parser.parse_args()

    # Read the window's figures
    figures = {}
    for line in open(args.log, encoding="utf-8", errors="replace"):
        match = re.match(r"FIGURE (\S+) ([-0-9.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    try:
        start, end = figures[f"{args.window}_start_ns"], figures[f"{args.window}_end_ns"]
    except KeyError:
        sys.exit(f"power_window: {args.log} has no FIGURE {args.window}_start_ns and _end_ns")
    if end <= start:
        sys.exit(f"power_window: window {args.window} from {start} to {end} ns is empty")

    # Convert the start to the ticks of the simulator's time unit
    match = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", open(args.activity, encoding="utf-8").read(4096))
    if not match or match.group(2) not in UNITS:
        sys.exit(f"power_window: no time unit in {args.activity}")
    tick_ns = int(match.group(1)) * UNITS[match.group(2)]
    ticks = round(start / tick_ns)
    if abs(ticks * tick_ns - start) > 1e-6:
        sys.exit(f"power_window: start {start} ns is no whole number of {tick_ns} ns ticks")
    print(f"{ticks} {end - start:.3f} {end:.3f}")


if __name__ == "__main__":
    main()
