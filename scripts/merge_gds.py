#!/usr/bin/env python3
# Routed block to GDS

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
    parser.add_argument("--map", required=True, help="layer map from LEF and DEF layers to GDS layers")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    # Name every input by its full path
    # The LEF/DEF reader would otherwise count relative names from the DEF's
    # folder, and a DEF streamed from elsewhere loses its vias with only a warning.
    for path in [args.def_file, args.map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")
    lefs = [os.path.abspath(path) for path in args.lef]
    layouts = [os.path.abspath(path) for path in args.gds]

    # Set up the reader
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = layouts
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    config.produce_obstructions = False

    # Read the routed design with the cell layouts in place
    print(f"merge_gds: reading {args.def_file} with {len(lefs)} LEF and {len(layouts)} GDS files")
    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Check that every placed cell came with its layout
    # A cell from a LEF alone holds pins and no devices, which no deck would
    # notice as a missing cell.
    library_cells = set()
    for path in layouts:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    prefix = config.via_cellname_prefix
    missing = sorted(name for name in placed if name not in library_cells and not name.startswith(prefix))
    vias = sum(count for name, count in placed.items() if name.startswith(prefix))
    cells = sum(count for name, count in placed.items() if name in library_cells)
    print(f"merge_gds: {cells} cell instances of {len(placed)} masters, {vias} via instances")
    if missing:
        sys.exit(f"merge_gds: {len(missing)} masters have no layout: {', '.join(missing[:10])}")

    # Draw the boundary as the die area's outline
    # The DEF reader draws the bounding box of the die, which would cover the
    # notch of an L, so the boundary is replaced by the DIEAREA polygon.
    with open(args.def_file) as handle:
        text = handle.read()
    match = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match or not units_match:
        sys.exit(f"merge_gds: no DIEAREA or no distance units in {args.def_file}")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    units = 1.0 / (int(units_match.group(1)) * layout.dbu)
    boundary = layout.layer(189, 4)
    top.shapes(boundary).clear()
    top.shapes(boundary).insert(db.Polygon([db.Point(round(x * units), round(y * units)) for x, y in corners]))
    print(f"merge_gds: boundary drawn as a polygon of {len(corners)} corners")

    # Count the pin shapes and labels of the ports
    pins = 0
    labels = 0
    for info in layout.layer_infos():
        index = layout.find_layer(info)
        shapes = top.shapes(index)
        if info.datatype == 2:
            pins += shapes.size()
        elif info.datatype == 25:
            labels += sum(1 for shape in shapes.each() if shape.is_text())
    print(f"merge_gds: {pins} pin shapes and {labels} labels in {args.top}")
    if pins == 0 or labels == 0:
        sys.exit("merge_gds: the top cell has no pin shapes or no labels")

    # Write without time stamps, so that the same DEF gives the same file
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out}, {layout.cells()} cells, bounding box {top.dbbox()}")


if __name__ == "__main__":
    main()
