#!/usr/bin/env python3
"""Placed cells by kind

Usage: cells_by_kind.py LAYOUT.def --lef CELLS.lef [--lef MACROS.lef ...] [--csv OUT.csv]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Kinds by instance name, first match wins
KINDS = [
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("clock buffers", lambda name, master: re.match(r"(clkbuf|clkload|sram_clock_buf|cts)", name) is not None),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name) is not None),
    ("slew buffers", lambda name, master: name.startswith("load_slew")),
    ("fanout buffers", lambda name, master: name.startswith("fanout")),
    ("setup repair buffers", lambda name, master: name.startswith("rebuffer")),
    ("setup repair logic", lambda name, master: re.match(r"(remap|clone|split|gate_clone)", name) is not None),
    ("antenna diodes", lambda name, master: "antenna" in master),
    ("synthesis logic", lambda name, master: True),
]


def macro_sizes(paths):
    """Return the width and height of every macro in the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    """Yield the instance and master names of the DEF's components."""
    inside = False
    for line in open(path, encoding="utf-8", errors="replace"):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if match:
            yield match.group(1).replace("\\", ""), match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a DEF by kind.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--csv")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    counts = Counter()
    areas = defaultdict(float)
    fill = 0
    macros = 0
    for name, master in components(args.def_file):
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            fill += 1
            continue
        if master.startswith("RM_IHPSG13"):
            macros += 1
            continue
        if master not in sizes:
            sys.exit(f"cells_by_kind: no LEF size for {master}")
        kind = next(label for label, test in KINDS if test(name, master))
        counts[kind] += 1
        width, height = sizes[master]
        areas[kind] += width * height

    total = sum(counts.values())
    print(f"cells_by_kind: {args.def_file}")
    print(f"{'kind':<24} {'cells':>7} {'area um2':>11}")
    for label, _ in KINDS:
        print(f"{label:<24} {counts[label]:>7} {areas[label]:>11.1f}")
    print(f"{'placed cells':<24} {total:>7} {sum(areas.values()):>11.1f}")
    print(f"macros {macros} and fill cells {fill} are not counted")
    if args.csv:
        with open(args.csv, "w", encoding="utf-8") as handle:
            handle.write("kind,cells,area_um2\n")
            for label, _ in KINDS:
                handle.write(f"{label},{counts[label]},{areas[label]:.1f}\n")


if __name__ == "__main__":
    main()
