#!/usr/bin/env python3
# TopMetal2 lines drawn too close

import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)

# Two 6 um lines 3 um apart over 100 um, between the first two power straps
LINES_UM = [(300.0, 40.14, 400.0, 46.14), (300.0, 49.14, 400.0, 55.14)]


def main():
    parser = argparse.ArgumentParser(description="Draw two wide TopMetal2 lines 3 um apart into a layout, in place.")
    parser.add_argument("gds")
    parser.add_argument("--top", default="mangerite")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"add_tm2_pair: {args.gds} has no cell {args.top}")
    index = layout.layer(*TOP_METAL2)

    # Stop where the lines would touch metal already drawn
    existing = db.Region(top.begin_shapes_rec(index))
    for box in LINES_UM:
        area = db.Region(db.DBox(*box).to_itype(layout.dbu))
        if not existing.interacting(area.sized(int(round(5.0 / layout.dbu)))).is_empty():
            sys.exit(f"add_tm2_pair: TopMetal2 already lies within 5 um of {box}")

    # Draw the pair and write the layout back
    for box in LINES_UM:
        top.shapes(index).insert(db.DBox(*box))
    temporary = os.path.splitext(args.gds)[0] + ".new.gds"
    layout.write(temporary)
    os.replace(temporary, args.gds)
    print(f"add_tm2_pair: {len(LINES_UM)} TopMetal2 lines 6 um wide and 3 um apart drawn in {args.top} of {args.gds}")


if __name__ == "__main__":
    main()
