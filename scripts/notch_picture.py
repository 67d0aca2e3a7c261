#!/usr/bin/env python3
# Close view of the notch's inner corner with the ink-out pins

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn layers, the upper ones first: GDS layer, datatype, colour, dither pattern
# TopMetal1 and TopMetal2 carry only the supply grid and stay hidden.
LAYERS = [
    (67, 0, "#a07848", 1), (66, 0, "#a07848", 1),
    (50, 0, "#40c0e0", 5), (49, 0, "#40c0e0", 0),
    (30, 0, "#e04080", 5), (29, 0, "#e04080", 0),
    (10, 0, "#40c040", 5), (19, 0, "#40c040", 0),
    (8, 0, "#304890", 0), (5, 0, "#602020", 0), (1, 0, "#204020", 0),
]

# Spare layers for what the picture adds, and the legend's words by layer
PINS, HALOS, TEXTS, OUTLINE, LEADERS = (1001, 0), (1002, 0), (1003, 0), (1004, 0), (1005, 0)
LEGEND = [(HALOS, "ink-out pins"), ((10, 0), "Metal2"), ((30, 0), "Metal3"), ((50, 0), "Metal4"), ((67, 0), "Metal5")]
LEGEND_STEP = 16

# Labels are drawn in KLayout's screen font at twice its size, one row of the
# staircase every ROW_PX pixels.
RESOLUTION = 0.5
ROW_PX = 24

# DEF orientations of a pin
ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45}


def read_def(path):
    """Return the die outline and the pins of a DEF, in um."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"notch_picture: cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    section = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"notch_picture: no UNITS, DIEAREA or PINS in {path}")
    scale = 1.0 / int(units.group(1))
    corners = [db.DPoint(int(x) * scale, int(y) * scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    outline = db.DPolygon(db.DBox(*corners)) if len(corners) == 2 else db.DPolygon(corners)
    pins = []
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        for (layer, *box), (x, y, orient) in zip(shapes, places):
            trans = db.DTrans(ORIENTS[orient], int(x) * scale, int(y) * scale)
            box = db.DBox(*(int(value) * scale for value in box))
            pins.append((name.group(1), layer, trans * box))
    return outline, pins


def outward(die, box):
    """Return the unit step from a pin towards the outside of the die."""
    for dx, dy in ((1, 0), (0, 1), (-1, 0), (0, -1)):
        point = box.center() + db.DVector(dx * (box.width() / 2 + 0.5), dy * (box.height() / 2 + 0.5))
        if not die.inside(point):
            return dx, dy
    return 1, 0


def main():
    parser = argparse.ArgumentParser(
        description="Draw the routed layout around the notch's inner corner with the ink-out pins labelled.")
    parser.add_argument("--gds", required=True, help="merged GDS of the routed block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the pins and the die outline")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--prefix", default="ink_out", help="start of the names of the pins to label")
    parser.add_argument("--title", required=True, help="start of the title line, such as the revision")
    parser.add_argument("--size", type=int, default=2800, help="width and height of the picture in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()
    window = db.DBox(*args.window)

    # Find the pins in the window
    print(f"notch_picture: reading pins from {args.def_file}")
    die, pins = read_def(args.def_file)
    named = [pin for pin in pins if pin[0].startswith(args.prefix)]
    inside = [pin for pin in named if window.contains(pin[2].center())]
    print(f"notch_picture: {len(inside)} of {len(named)} {args.prefix} pins in the window {window}")
    if not inside:
        sys.exit(f"notch_picture: no {args.prefix} pin in the window {window} of {args.def_file}")
    if len(inside) < len(named):
        print(f"notch_picture: warning, {len(named) - len(inside)} {args.prefix} pins lie outside the window")

    # Read the layout
    print(f"notch_picture: reading {args.gds}")
    if not os.path.isfile(args.gds):
        sys.exit(f"notch_picture: no file {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"notch_picture: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"notch_picture: {args.gds} has no cell {args.top}")

    # Hide the via stacks of the supply grid
    # The grid generator names them by their layers and size, as via4_5_4000_440_...,
    # and the router's vias keep the kit's names, as Via4_YX.
    stacks = [cell for cell in layout.each_cell() if re.match(r"VIA_via\d+_\d+_\d+_\d+_", cell.name)]
    for cell in stacks:
        cell.clear_shapes()
    print(f"notch_picture: {len(stacks)} via stacks of the supply grid hidden")

    # Add the die outline, the pins and their labels on spare layers
    # A pin on an upright edge is labelled beside it. The pins of a level edge
    # are labelled in a staircase of rows, each at the end of a leader, the
    # pin farthest east nearest the edge, so that no leader crosses a label.
    dbu = layout.dbu
    pin_layer, halo_layer, text_layer, outline_layer, leader_layer = (
        layout.layer(*spec) for spec in (PINS, HALOS, TEXTS, OUTLINE, LEADERS))
    top.shapes(outline_layer).insert(die.to_itype(dbu))
    row = ROW_PX * window.width() / args.size
    for name, layer, box in inside:
        top.shapes(pin_layer).insert(box.to_itype(dbu))
        top.shapes(halo_layer).insert(box.enlarged(0.6, 0.6).to_itype(dbu))
        dx, dy = outward(die, box)
        centre = box.center()
        if dx:
            edge = centre + db.DVector(dx * (box.width() / 2 + 0.6), 0)
            anchor = edge + db.DVector(dx * 0.6, 0)
            turn = edge
        else:
            rank = sum(1 for other in inside if outward(die, other[2]) == (0, dy) and other[2].center().x > centre.x)
            edge = centre + db.DVector(0, dy * (box.height() / 2 + 0.6))
            turn = db.DPoint(centre.x, edge.y + dy * (1.5 + rank * row))
            anchor = turn + db.DVector(0.6, 0)
        for start, end in ((edge, turn), (turn, anchor)):
            top.shapes(leader_layer).insert(db.DBox(start, end).enlarged(0.1, 0.1).to_itype(dbu))
        label = db.DText(name, db.DTrans(anchor.x, anchor.y))
        label.halign = db.HAlign.HAlignRight if dx < 0 else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    print(f"notch_picture: {len(inside)} pins drawn and labelled")

    # Title in the top right corner, and below it the legend, each word in its layer's colour
    layers = " and ".join(sorted({layer for _, layer, _ in inside}))
    title = (f"{args.title}: {len(inside)} {args.prefix} pins on {layers}, "
             f"x {window.left:g} to {window.right:g} um, y {window.bottom:g} to {window.top:g} um")
    words = [(TEXTS, title, 0, 2)] + [(spec, word, (len(LEGEND) - 1 - number) * LEGEND_STEP, 6)
                                      for number, (spec, word) in enumerate(LEGEND)]
    for spec, word, left, down in words:
        label = db.DText(word, db.DTrans(window.right - 2 - left, window.top - down))
        label.halign, label.valign = db.HAlign.HAlignRight, db.VAlign.VAlignTop
        top.shapes(layout.layer(*spec)).insert(label)

    # Draw the window
    view = lay.LayoutView()
    for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                       ("text-visible", "true"), ("text-font", "0"), ("drawing-workers", "4")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()

    # Each layer is drawn over the ones shown before it
    def show(layer, datatype, colour, dither, width=1):
        node = lay.LayerProperties()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for spec in reversed(LAYERS):
        show(*spec)
    show(*OUTLINE, "#ffffff", 1, width=2)
    show(*LEADERS, "#909090", 0)
    show(*HALOS, "#ffff00", 0)
    show(*PINS, "#ff2020", 0)
    show(*TEXTS, "#ffffff", 0)
    view.max_hier()
    view.save_image_with_options(args.out, args.size, args.size, 0, 1, RESOLUTION, window, False)
    print(f"notch_picture: wrote {args.out}, {args.size} x {args.size} px, {os.path.getsize(args.out) // 1024} kB")


if __name__ == "__main__":
    main()
