#!/usr/bin/env python3
# Idle cells that overfill the core

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Add unconnected copies of a placed cell to a DEF, in place, so that its utilization rises.")
    parser.add_argument("def_file")
    parser.add_argument("--master", default="sg13g2_buf_16", help="master of the copies")
    parser.add_argument("--copies", type=int, default=2000)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    # Find the first placed cell of the master
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("\nEND COMPONENTS", header.end()) if header else -1
    if end < 0:
        sys.exit(f"add_idle_cells: {args.def_file} has no COMPONENTS section")
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(args.master)}\s.*?\+\s+PLACED\s+(\(\s*-?\d+\s+-?\d+\s*\)\s+\S+)", re.M)
    match = pattern.search(text, header.end(), end)
    if not match:
        sys.exit(f"add_idle_cells: no placed {args.master} in {args.def_file}")

    # Stack the copies on its place, with no net
    lines = "".join(f"\n    - idle_{index} {args.master} + PLACED {match.group(2)} ;" for index in range(args.copies))
    count = int(header.group(1)) + args.copies
    text = text[:header.start()] + f"COMPONENTS {count} ;" + text[header.end():end] + lines + text[end:]
    with open(args.def_file, "w") as handle:
        handle.write(text)
    print(f"add_idle_cells: {args.copies} copies of {args.master} placed on {match.group(1)} in {args.def_file}")


if __name__ == "__main__":
    main()
