#!/usr/bin/env python3
"""Host netlist of one timing model."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r'^  cell \("?(\w+)"?\) \{$', re.M)
TYPE = re.compile(r'^  type \("?(\w+)"?\) \{(.*?)^  \}', re.M | re.S)
BUS = re.compile(r'^    bus\("?(\w+)"?\) \{\s*\n\s*bus_type : (\w+);\s*\n\s*direction : (\w+);', re.M)
PIN = re.compile(r'^    pin\("?([\w\[\]]+)"?\) \{\s*\n\s*direction : (\w+);', re.M)


def ports(text, cell):
    """Return [(name, direction, range)] of the cell's signal pins, a bus once with its range."""
    found = CELL.findall(text)
    if found != [cell]:
        raise ValueError(f"the library holds cells {found}, not {cell} alone")
    types = {}
    for name, body in TYPE.findall(text):
        bits = dict(re.findall(r"(bit_from|bit_to) : (\d+);", body))
        if len(bits) != 2:
            raise ValueError(f"bus type {name} gives no bit_from and bit_to")
        types[name] = f"[{bits['bit_from']}:{bits['bit_to']}]"
    listed = []
    for name, kind, direction in BUS.findall(text):
        if kind not in types:
            raise ValueError(f"bus {name} has the unknown type {kind}")
        listed.append((name, direction, types[kind]))
    buses = {name for name, _, _ in listed}
    for name, direction in PIN.findall(text):
        if "[" in name:
            if name.split("[")[0] not in buses:
                raise ValueError(f"pin {name} belongs to no bus")
            continue
        listed.append((name, direction, ""))
    if not listed:
        raise ValueError("no pin found")
    for name, direction, _ in listed:
        if direction not in ("input", "output"):
            raise ValueError(f"pin {name} is an {direction}, which the host does not carry")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        listed = ports(args.liberty.read_text(), args.cell)
    except (OSError, ValueError) as error:
        sys.exit(f"model_wrapper: {args.liberty}: {error}")

    names = [name for name, _, _ in listed]
    lines = [f"// Host of one {args.cell} model, written by scripts/model_wrapper.py from {args.liberty}",
             f"module {args.top} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in listed]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.cell} block (\n    {connections});", "endmodule", ""]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print(f"model_wrapper: {args.output} holds one {args.cell} with {len(listed)} ports")


if __name__ == "__main__":
    main()
