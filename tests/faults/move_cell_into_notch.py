#!/usr/bin/env python3
# Cell moved into the notch

import argparse
import re
import sys

OUTLINE_NAMES = ("die_width", "die_height", "notch_width", "notch_height")


def read_outline(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match and match.group(1) in OUTLINE_NAMES:
                figures[match.group(1)] = float(match.group(2))
    missing = [name for name in OUTLINE_NAMES if name not in figures]
    if missing:
        sys.exit(f"move_cell_into_notch: {path} does not set {', '.join(missing)}")
    return [figures[name] for name in OUTLINE_NAMES]


def main():
    parser = argparse.ArgumentParser(description="Move one placed cell of a DEF into the notch, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="layout settings that give the outline")
    parser.add_argument("--cell", help="instance to move; default: the first placed logic cell")
    args = parser.parse_args()

    die_width, die_height, notch_width, notch_height = read_outline(args.settings)
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = round((die_width - notch_width / 2) * units)
    y = round((die_height - notch_height / 2) * units)

    # Find the cell in the components
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    name = re.escape(args.cell) if args.cell else r"_\d+_"
    pattern = re.compile(rf"^(\s*-\s+({name})\s+sg13g2_\S+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.M)
    match = pattern.search(text, start, end)
    if not match:
        sys.exit(f"move_cell_into_notch: no placed cell {args.cell or 'of the logic'} in {args.def_file}")

    # Write the layout back with the cell in the notch
    text = text[:match.start()] + f"{match.group(1)}( {x} {y} )" + text[match.end():]
    with open(args.def_file, "w") as handle:
        handle.write(text)
    print(f"move_cell_into_notch: {match.group(2)} moved to ({x / units:.2f}, {y / units:.2f}) um in {args.def_file}")


if __name__ == "__main__":
    main()
