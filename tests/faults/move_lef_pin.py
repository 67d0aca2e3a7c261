#!/usr/bin/env python3
# Abstract pin moved off its edge

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move every shape of one pin of a LEF abstract, in place.")
    parser.add_argument("lef")
    parser.add_argument("--pin", default="ink_out_valid")
    parser.add_argument("--dx", type=float, default=-5.0, help="move in x, um")
    parser.add_argument("--dy", type=float, default=0.0, help="move in y, um")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()

    # Find the pin's section
    match = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"move_lef_pin: no PIN {args.pin} in {args.lef}")

    # Shift each rectangle of the pin
    def shifted(rect):
        values = [float(value) for value in rect.group(2).split()]
        values = [value + (args.dx if index % 2 == 0 else args.dy) for index, value in enumerate(values)]
        return rect.group(1) + " ".join(f"{value:g}" for value in values) + " ;"

    section, count = re.subn(r"(RECT\s+)((?:-?[0-9.]+\s+){3}-?[0-9.]+)\s*;", shifted, match.group(0))
    if count == 0:
        sys.exit(f"move_lef_pin: PIN {args.pin} of {args.lef} has no RECT")
    text = text[:match.start()] + section + text[match.end():]
    with open(args.lef, "w") as handle:
        handle.write(text)
    print(f"move_lef_pin: {count} shapes of PIN {args.pin} moved by ({args.dx:g}, {args.dy:g}) um in {args.lef}")


if __name__ == "__main__":
    main()
