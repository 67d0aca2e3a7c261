#!/usr/bin/env python3
# Close view of the eco1 gates and their new nets

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the routed layout, drawn dim under the change: GDS layer, datatype, colour
BACKGROUND = [
    (67, 0, "#2c2418"), (50, 0, "#10303a"), (30, 0, "#3a1424"), (10, 0, "#143414"), (8, 0, "#1c2438"),
]

# Spare layers for what the picture adds
# The new wires are drawn on one layer for each metal, in the metal's colour.
WIRE_COLOURS = {"Metal1": "#8090ff", "Metal2": "#40ff40", "Metal3": "#ff4090", "Metal4": "#40e0ff", "Metal5": "#ffb040"}
WIRE_LAYERS = {name: (1100 + number, 0) for number, name in enumerate(WIRE_COLOURS)}
GATES, REGISTERS, TEXTS, OUTLINE = (1001, 0), (1002, 0), (1003, 0), (1004, 0)

# New wires are widened to about two pixels, and gates and registers drawn as
# boxes of at least MARK_UM, so that both show at this scale.
WIRE_PX = 2.2
MARK_UM = 4.0

# Labels are drawn in KLayout's screen font at twice its size, one line
# every LINE_PX pixels.
RESOLUTION = 0.5
LINE_PX = 22

# Output pins of the spare kinds
OUTPUTS = {"Y", "X"}


def fail(message):
    sys.exit(f"eco1_picture: {message}")


def read_lef_sizes(path):
    """Return the width and height of every macro of a LEF, in um."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)}
    if not sizes:
        fail(f"{path} has no MACRO with a SIZE")
    return sizes


def parse_routing(text, scale):
    """Return the wires and vias of a net's ROUTED statement as (layer, box or point, via)."""
    shapes = []
    routed = re.search(r"\+\s*ROUTED\s+(.*)", text, re.S)
    if not routed:
        return shapes
    for part in re.split(r"\s+NEW\s+", routed.group(1)):
        tokens = re.findall(r"\(\s*[^)]*\)|RECT|[^\s()]+", part)
        if not tokens:
            continue
        layer, points, via, rect = tokens[0], [], None, False
        for token in tokens[1:]:
            if token == "RECT":
                rect = True
            elif token.startswith("("):
                values = token.strip("() ").split()
                if rect:
                    rect = False
                    continue
                x = float(values[0]) * scale if values[0] != "*" else points[-1][0]
                y = float(values[1]) * scale if values[1] != "*" else points[-1][1]
                points.append((x, y))
            elif re.match(r"[A-Za-z]", token) and token not in ("+", ";"):
                via = token
        if via and points:
            shapes.append((layer, points[-1], via))
        for start, end in zip(points, points[1:]):
            shapes.append((layer, db.DBox(db.DPoint(*start), db.DPoint(*end)), None))
    return shapes


def read_def(path, prefix):
    """Return the die outline, the placed instances and the new nets of a routed DEF, in um."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not die or not components or not nets:
        fail(f"no UNITS, DIEAREA, COMPONENTS or NETS in {path}")
    scale = 1.0 / int(units.group(1))
    corners = [db.DPoint(int(x) * scale, int(y) * scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    outline = db.DPolygon(db.DBox(*corners)) if len(corners) == 2 else db.DPolygon(corners)
    instances = {}
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components.group(1), re.M):
        instances[name.replace("\\", "")] = (master, int(x) * scale, int(y) * scale)
    new_nets = {}
    for statement in nets.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or not name.group(1).startswith(prefix):
            continue
        head = statement.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        new_nets[name.group(1)] = (pins, parse_routing(statement, scale))
    if not new_nets:
        fail(f"{path} has no net named {prefix}*")
    return outline, instances, new_nets


def main():
    parser = argparse.ArgumentParser(description="Draw the spare gates that eco1 took and the nets that it added.")
    parser.add_argument("--gds", required=True, help="merged GDS of the eco1 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the eco1 layout")
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for the cell sizes")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of the new nets")
    parser.add_argument("--registers", default=r"product_e15\[\d\]|(ink_out|second)_data\[(0|8|16|24|32|40)\]",
                        help="pattern of the register names to mark")
    parser.add_argument("--legend", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="top left corner of the legend in um, in a part of the window that holds no label")
    parser.add_argument("--title", required=True, help="title line, such as the grade and revision")
    parser.add_argument("--width", type=int, default=1400, help="width of the picture in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()
    window = db.DBox(*args.window)
    height = round(args.width * window.height() / window.width())
    um_per_px = window.width() / args.width

    # Find the gates and registers of the change
    print(f"eco1_picture: reading {args.def_file}")
    die, instances, new_nets = read_def(args.def_file, args.prefix)
    sizes = read_lef_sizes(args.lef)
    gates = {}
    for net, (pins, _) in new_nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_") and pin in OUTPUTS:
                gates[inst] = re.sub(r"^ink(\d)_", r"ink \1 ", net[len(args.prefix):]).replace("hrdata8", "hrdata[8]")
    registers = [name for name in instances if re.search(args.registers, name)]
    missing = [name for name in list(gates) + registers if name not in instances]
    if missing:
        fail(f"{len(missing)} cells have no place in {args.def_file}, such as {missing[0]}")
    wires = sum(1 for _, shapes in new_nets.values() for shape in shapes if shape[2] is None)
    print(f"eco1_picture: {len(new_nets)} new nets with {wires} wires, {len(gates)} gates, {len(registers)} registers")
    outside = sorted(name for name in gates if not window.contains(db.DPoint(*instances[name][1:])))
    for name in outside:
        print(f"eco1_picture: {name} ({gates[name]}) lies outside the window")
    if len(outside) == len(gates):
        fail(f"no gate of the change lies in the window {window}")

    # Read the layout
    print(f"eco1_picture: reading {args.gds}")
    if not os.path.isfile(args.gds):
        fail(f"no file {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")

    # Hide the via stacks of the supply grid
    for cell in layout.each_cell():
        if re.match(r"VIA_via\d+_\d+_\d+_\d+_", cell.name):
            cell.clear_shapes()

    # Add the new wires, the gates, the registers and their labels on spare layers
    dbu = layout.dbu
    half = WIRE_PX * um_per_px / 2
    for net, (_, shapes) in new_nets.items():
        for layer, shape, via in shapes:
            if layer not in WIRE_LAYERS:
                fail(f"net {net} has a wire on {layer}, which the picture does not draw")
            target = top.shapes(layout.layer(*WIRE_LAYERS[layer]))
            if via is None:
                target.insert(shape.enlarged(half, half).to_itype(dbu))
            else:
                target.insert(db.DBox(db.DPoint(*shape), db.DPoint(*shape)).enlarged(half, half).to_itype(dbu))

    def mark(name, spec):
        master, x, y = instances[name]
        if master not in sizes:
            fail(f"{args.lef} has no size of {master}")
        width, height_um = sizes[master]
        box = db.DBox(x, y, x + width, y + height_um)
        grow = max(0.0, (MARK_UM - min(width, height_um)) / 2)
        top.shapes(layout.layer(*spec)).insert(box.enlarged(grow, grow).to_itype(dbu))
        return box

    for name in registers:
        mark(name, REGISTERS)

    # Label each spare group once, with its number and the gates taken from it
    # The gates of a group stand a few um apart, too close for a label each.
    line = LINE_PX * um_per_px
    texts = top.shapes(layout.layer(*TEXTS))
    groups = {}
    for name, purpose in gates.items():
        box = mark(name, GATES)
        group = int(re.match(r"spare_(\d+)_", name).group(1))
        groups.setdefault(group, []).append((box, purpose))
    for group, members in sorted(groups.items()):
        right = max(box.right for box, _ in members) + MARK_UM
        middle = sum(box.center().y for box, _ in members) / len(members)
        words = [f"group {group}"] + sorted(purpose for _, purpose in members)
        for number, word in enumerate(words):
            label = db.DText(word, db.DTrans(right, middle + ((len(words) - 1) / 2 - number) * line))
            label.halign, label.valign = db.HAlign.HAlignLeft, db.VAlign.VAlignCenter
            texts.insert(label)
    top.shapes(layout.layer(*OUTLINE)).insert(die.to_itype(dbu))

    # Title, legend and the gates outside the window
    lines = [(TEXTS, args.title),
             (TEXTS, f"eco1: {len(gates)} gates, {len(new_nets)} new nets"),
             (TEXTS, f"x {window.left:g} to {window.right:g}, y {window.bottom:g} to {window.top:g} um"),
             (TEXTS, ""),
             (GATES, "spare gates, by ink and gate:"),
             (GATES, "  n1 to n3, i8, a, c, any, bit0"),
             (REGISTERS, "E15 and bit-0 entry registers"),
             (TEXTS, "new wires:")]
    lines += [(WIRE_LAYERS[name], f"  {name}") for name in WIRE_COLOURS]
    if outside:
        lines += [(TEXTS, ""), (TEXTS, "outside the view:")]
    for name in outside:
        _, x, y = instances[name]
        group = re.match(r"spare_(\d+)_", name).group(1)
        lines.append((TEXTS, f"  {gates[name]}, group {group}, x {x:.0f} y {y:.0f}"))
    legend_x, legend_y = args.legend
    for number, (spec, word) in enumerate(lines):
        if not word:
            continue
        label = db.DText(word, db.DTrans(legend_x, legend_y - number * line))
        label.halign, label.valign = db.HAlign.HAlignLeft, db.VAlign.VAlignTop
        top.shapes(layout.layer(*spec)).insert(label)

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

    for layer, datatype, colour in reversed(BACKGROUND):
        show((layer, datatype), colour, 0)
    show(OUTLINE, "#808080", 1, width=2)
    show(REGISTERS, "#a0a0a0", 1)
    for name, colour in WIRE_COLOURS.items():
        show(WIRE_LAYERS[name], colour, 0)
    show(GATES, "#ffff00", 0)
    show(TEXTS, "#ffffff", 0)
    view.max_hier()
    view.save_image_with_options(args.out, args.width, height, 0, 1, RESOLUTION, window, False)
    print(f"eco1_picture: wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out) // 1024} kB")


if __name__ == "__main__":
    main()
