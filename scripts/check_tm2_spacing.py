#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys
import tempfile

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def check(gds, top_name):
    """Return (passed, failed) for the rule on one layout, printing each item."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"check_tm2_spacing: {gds} has no cell {top_name}")
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        print(f"check_tm2_spacing: FAIL {gds} has no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]}")
        return 0, 1
    dbu = layout.dbu

    # Flatten and merge the layer, macros and power straps included
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"check_tm2_spacing: FAIL {gds} has no TopMetal2 shapes in {top.name}")
        return 0, 1

    # Find the parts wider than 5 um
    # An opening by just over half the width keeps only what is wider.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    wide.merge()
    print(f"check_tm2_spacing: {metal.count()} TopMetal2 shapes in {top.name}, {wide.count()} wider than {WIDE_UM} um")

    # Find spaces under 5 um with over 50 um of parallel run
    # Every such gap of the layer is found first, and a gap counts when one of
    # its two lines is a wide part.
    run = int(round(RUN_UM / dbu)) + 1
    gaps = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None, run, None)
    violations = []
    for pair in gaps.each():
        gap = db.Region(pair.polygon(0))
        if not wide.interacting(gap).is_empty():
            violations.append(pair)

    # Report each wide line
    passed = 0
    failed = 0
    for polygon in wide.each():
        box = polygon.bbox().to_dtype(dbu)
        touching = [pair for pair in violations if db.Region(pair.polygon(0)).interacting(db.Region(polygon)).count()]
        if touching:
            failed += 1
            for pair in touching:
                gap = pair.to_dtype(dbu)
                print(f"check_tm2_spacing: FAIL wide line {box}: {pair.distance() * dbu:.3f} um to a line alongside, {gap.bbox()}")
        else:
            passed += 1
            print(f"check_tm2_spacing: PASS wide line {box}")
    if wide.is_empty():
        passed += 1
        print(f"check_tm2_spacing: PASS no TopMetal2 line is wider than {WIDE_UM} um, so no space is bound by the rule")
    return passed, failed


def self_test():
    """Check hand-drawn cases and compare with the verdict each should get."""
    cases = [
        ("two 6 um lines 3 um apart over 100 um", [(0, 0, 100, 6), (0, 9, 100, 15)], 1),
        ("two 6 um lines 5 um apart over 100 um", [(0, 0, 100, 6), (0, 11, 100, 17)], 0),
        ("a 6 um and a 2 um line 3 um apart over 100 um", [(0, 0, 100, 6), (0, 9, 100, 11)], 1),
        ("two 4.8 um lines 3 um apart over 100 um", [(0, 0, 100, 4.8), (0, 7.8, 100, 12.6)], 0),
        ("two 6 um lines 3 um apart over 40 um", [(0, 0, 40, 6), (0, 9, 40, 15)], 0),
    ]
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, boxes, expected in cases:
            layout = db.Layout()
            layout.dbu = 0.001
            top = layout.create_cell("case")
            index = layout.layer(*TOP_METAL2)
            for box in boxes:
                top.shapes(index).insert(db.DBox(*box))
            path = os.path.join(folder, "case.gds")
            layout.write(path)
            print(f"check_tm2_spacing: self-test case: {name}")
            _, found = check(path, "case")
            if (found > 0) == (expected > 0):
                passed += 1
                print(f"check_tm2_spacing: PASS self-test '{name}' gave {found} failing lines as expected")
            else:
                failed += 1
                print(f"check_tm2_spacing: FAIL self-test '{name}' gave {found} failing lines, expected {expected}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Check TopMetal2 spacing beside lines wider than 5 um.")
    parser.add_argument("gds", nargs="?", help="layout to check")
    parser.add_argument("--top", help="top cell; default: the layout's only top cell")
    parser.add_argument("--self-test", action="store_true", help="check drawn cases instead of a layout")
    args = parser.parse_args()

    if args.self_test:
        passed, failed = self_test()
    else:
        if not args.gds or not os.path.isfile(args.gds):
            sys.exit(f"check_tm2_spacing: no layout {args.gds}")
        passed, failed = check(args.gds, args.top)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
