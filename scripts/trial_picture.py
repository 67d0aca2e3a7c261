#!/usr/bin/env python3
# Close view of a route trial at the block's ink-out pins

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import trial_check

# Routing layers in the colours of the notch pictures, the upper ones first
LAYERS = [("Metal5", "#a07848", 0), ("Metal4", "#40c0e0", 0), ("Metal3", "#e04080", 0),
          ("Metal2", "#40c040", 0), ("Metal1", "#304890", 0)]
OBSTRUCTION, OUTLINE, PINS, HALOS, LEADERS, TEXTS, BACKING = ((2000 + number, 0) for number in range(7))
ROW_PX = 15
CHAR_PX = 7


def main():
    parser = argparse.ArgumentParser(description="Draw the trial's wires at the block's ink-out pins, from the routed DEF and the abstract.")
    parser.add_argument("trial_dir", help="folder of the trial, with trial.def")
    parser.add_argument("--lef", required=True, help="abstract that the trial placed")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um in the block's own coordinates")
    parser.add_argument("--prefix", default="ink_out")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--title", required=True)
    parser.add_argument("--size", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed host and the abstract
    print(f"trial_picture: reading {args.trial_dir}/trial.def and {args.lef}")
    def_file = f"{args.trial_dir}/trial.def"
    with open(def_file) as handle:
        scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", handle.read(), re.M).group(1))
    widths, vias = trial_check.read_tech(args.tech, scale)
    units, die, components, host_pins, nets = trial_check.read_def(def_file, widths, vias)
    block_pins, blocked = trial_check.read_abstract(args.lef, scale)
    if args.instance not in components:
        sys.exit(f"trial_picture: no component {args.instance} in {def_file}")
    _, _, origin_x, origin_y, _ = components[args.instance]

    # Work in the block's own coordinates, as the notch pictures do
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("trial")
    layer_index = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(reversed(LAYERS))}
    spare = {spec: layout.layer(*spec) for spec in (OBSTRUCTION, OUTLINE, PINS, HALOS, LEADERS, TEXTS, BACKING)}
    shift = db.Trans(-origin_x, -origin_y)
    window = db.DBox(*args.window)
    clip = window.enlarged(20, 20).to_itype(layout.dbu)

    # Draw the wires and vias of every net that crosses the window
    drawn = set()
    for name, (nodes, _) in nets.items():
        for node in nodes:
            for layer, box in node:
                if layer in layer_index:
                    shape = shift * db.Box(*box)
                    if shape.overlaps(clip):
                        top.shapes(layer_index[layer]).insert(shape)
                        drawn.add(name)
    print(f"trial_picture: wires of {len(drawn)} nets drawn")

    # Draw the obstruction and the outline
    region = db.Region()
    for rect in blocked.get("OVERLAP", []):
        region.insert(db.Box(*rect))
    region.merge()
    top.shapes(spare[OBSTRUCTION]).insert(region)
    top.shapes(spare[OUTLINE]).insert(region)

    # Draw and label the pins in the window
    # A pin on an upright edge is labelled beside it inside the block. The pins
    # of a level edge are labelled in a staircase below it, the pin farthest
    # east nearest the edge, so that no leader crosses a label.
    inside = [(name, layer, db.DBox(*(value / units for value in box))) for name, shapes in block_pins.items()
              if name.startswith(args.prefix) for layer, box in shapes
              if window.contains(db.DBox(*(value / units for value in box)).center())]
    if not inside:
        sys.exit(f"trial_picture: no {args.prefix} pin in the window {window}")
    row = ROW_PX * window.width() / args.size
    for name, layer, box in inside:
        top.shapes(spare[PINS]).insert(box)
        top.shapes(spare[HALOS]).insert(box.enlarged(0.6, 0.6))
        centre = box.center()
        upright = box.height() < box.width()
        if upright:
            edge = centre - db.DVector(box.width() / 2 + 0.6, 0)
            turn, anchor = edge, edge - db.DVector(0.6, 0)
            halign = db.HAlign.HAlignRight
        else:
            rank = sum(1 for _, _, other in inside if other.center().x > centre.x)
            edge = centre - db.DVector(0, box.height() / 2 + 0.6)
            turn = db.DPoint(centre.x, edge.y - (1.5 + rank * row))
            anchor = turn + db.DVector(0.6, 0)
            halign = db.HAlign.HAlignLeft
        for start, end in ((edge, turn), (turn, anchor)):
            top.shapes(spare[LEADERS]).insert(db.DBox(start, end).enlarged(0.1, 0.1))
        label = db.DText(name, db.DTrans(anchor.x, anchor.y))
        label.halign, label.valign = halign, db.VAlign.VAlignCenter
        top.shapes(spare[TEXTS]).insert(label)
    layers = " and ".join(sorted({layer for _, layer, _ in inside}))
    print(f"trial_picture: {len(inside)} {args.prefix} pins on {layers} drawn and labelled")

    # Title and legend in the top right corner, on a black ground
    title = (f"{args.title}: {len(inside)} {args.prefix} pins on {layers}, x {window.left:g} to {window.right:g} um, "
             f"y {window.bottom:g} to {window.top:g} um (block)")
    legend = [("#ffff00", "block pins"), ("#707070", "obstruction")] + [
        (colour, name) for name, colour, _ in reversed(LAYERS) if name != "Metal1"]
    char = CHAR_PX * window.width() / args.size
    words = [(TEXTS, title, 0, 2)]
    for number, (colour, word) in enumerate(legend):
        words.append(((3000 + number, 0), word, sum(len(later) + 3 for _, later in legend[number + 1:]) * char, 5))
    unit = window.height() / 300
    ground = db.DBox(window.right - 3 - (len(title) + 4) * char, window.top - 8 * unit, window.right, window.top)
    top.shapes(spare[BACKING]).insert(ground)
    for spec, word, left, down in words:
        text = db.DText(word, db.DTrans(window.right - 2 - left, window.top - down * unit))
        text.halign, text.valign = db.HAlign.HAlignRight, db.VAlign.VAlignTop
        top.shapes(layout.layer(*spec)).insert(text)

    # Draw the window
    view = lay.LayoutView()
    for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                       ("text-visible", "true"), ("text-font", "0"), ("drawing-workers", "4")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()

    def show(spec, colour, dither, width=1):
        node = lay.LayerProperties()
        node.source = f"{spec[0]}/{spec[1]}@1"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(OBSTRUCTION, "#707070", 9)
    for number, (name, colour, dither) in enumerate(reversed(LAYERS)):
        show((number + 1, 0), colour, dither)
    show(OUTLINE, "#ffffff", 1, width=2)
    show(LEADERS, "#909090", 0)
    show(HALOS, "#ffff00", 0)
    show(PINS, "#ff2020", 0)
    show(BACKING, "#000000", 0)
    show(TEXTS, "#ffffff", 0)
    for number, (colour, _) in enumerate(legend):
        show((3000 + number, 0), colour, 0)
    view.max_hier()
    view.save_image_with_options(args.out, args.size, args.size, 0, 1, 1.0, window, False)
    print(f"trial_picture: wrote {args.out}, {args.size} x {args.size} px, {os.path.getsize(args.out) // 1024} kB")


if __name__ == "__main__":
    main()
