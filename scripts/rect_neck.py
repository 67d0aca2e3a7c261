#!/usr/bin/env python3
# Nets and tracks across the neck between the macro columns

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from route_grid import GridError, RouteGrid
from unit_areas import DumpError, TIE, attribute, classify, macro_group, read_dump, sinks_of, source_of

KINDS = ("clock", "reset", "scan", "stall and enables", "curve results to the 3D address", "E8 result to E9",
         "inks to the output registers", "loader write data and read-back", "other")
NECK_LINE = re.compile(r"^floorplan: neck from x (\S+) to (\S+), (\S+) um wide, between y (\S+) and (\S+)\s*$")
RESET_PORTS = ("px_rst_n", "hresetn")
SCAN_PORTS = re.compile(r"^scan_(en|mode|in|out)(\[\d+\])?$")
STALL = re.compile(r"^u_flow\.(advance|valid\[\d+\])")
ENABLE_PINS = ("GATE", "A_MEN", "A_WEN", "A_REN")


class NeckError(Exception):
    pass


def column_box(design, master):
    boxes = [instance.box for instance in design["instances"].values() if instance.master == master]
    if len(boxes) != 4:
        raise NeckError(f"{len(boxes)} instances of {master}, not the four banks of a column")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def neck_of(design):
    """Neck between the columns, as the floorplan derives it: macro edges and halo."""
    halo = float(design["settings"]["macro_halo"])
    lut3d = column_box(design, design["settings"]["lut3d_master"])
    split = column_box(design, design["settings"]["split_master"])
    neck = (lut3d[2] + halo, split[0] - halo, lut3d[1] - halo, split[3] + halo)
    if neck[0] >= neck[1] or neck[2] >= neck[3]:
        raise NeckError(f"the 3D column {lut3d} and the split column {split} leave no neck")
    return lut3d, split, halo, neck


def check_log(path, neck):
    if not path.is_file():
        raise NeckError(f"no floorplan log {path}")
    found = [line for line in path.read_text().splitlines() if line.startswith("floorplan: neck")]
    if len(found) != 1:
        raise NeckError(f"{path} has {len(found)} lines that start 'floorplan: neck', not one")
    match = NECK_LINE.match(found[0])
    if not match:
        raise NeckError(f"{path}: cannot read this line\n  {found[0]}")
    x0, x1, _, y0, y1 = (float(value) for value in match.groups())
    if max(abs(a - b) for a, b in zip((x0, x1, y0, y1), neck)) > 0.01:
        raise NeckError(f"{path} gives the neck x {x0} to {x1}, y {y0} to {y1}, but the database's macros "
                        f"give x {neck[0]:.2f} to {neck[1]:.2f}, y {neck[2]:.2f} to {neck[3]:.2f}")


def side(x, y, lut3d, split, halo, neck):
    """South, north or inside the neck, a pin in a macro column taken to the column's open side."""
    if x <= lut3d[2] and lut3d[1] - halo <= y <= lut3d[3] + halo:
        x = neck[0]
    elif x >= split[0] and split[1] - halo <= y <= split[3] + halo:
        x = neck[1]
    if y < neck[2]:
        return "south", y
    if y > neck[3]:
        return "north", y
    return "inside", y


def group_of_pin(pin, design):
    if pin.instance.kind == "macro":
        return macro_group(pin.instance, design, "input")
    return pin.instance.group


def groups_of(net, design):
    """Group of the first cell behind a net, and the groups of the cells that it reaches."""
    source, port = source_of(net)
    pins, ports = sinks_of(net)
    if source is None:
        source_group = f"port {port}" if port else "no driver"
    elif source.kind == "macro":
        source_group = macro_group(source, design, "output")
    else:
        source_group = source.group or source.kind
    sink_groups = {str(group_of_pin(pin, design) or pin.instance.kind) for pin in pins} | {f"port {name}" for name in ports}
    return source_group, sink_groups


def kind_of(net, design):
    """The first kind that fits, in the order of KINDS."""
    if net.name in design["clock_nets"]:
        return "clock"
    source, port = source_of(net)
    pins, ports = sinks_of(net)
    tied = source is not None and TIE.match(source.master)
    if (any(pin.name == "RESET_B" for pin in pins) and not tied) or port in RESET_PORTS:
        return "reset"
    if (port and SCAN_PORTS.match(port)) or any(SCAN_PORTS.match(name) for name in ports) \
            or (pins and all(pin.name in ("SCD", "SCE") for pin in pins)):
        return "scan"
    if (source is not None and STALL.match(source.name)) or any(pin.name in ENABLE_PINS for pin in pins):
        return "stall and enables"
    # Take a net inside the address or rounding logic as part of the transfer into it
    source_group, groups = groups_of(net, design)
    if source_group in ("curves E1-E3", "3D address E4") and "3D address E4" in groups:
        return "curve results to the 3D address"
    if source_group in ("tetrahedral blend E6-E8", "split address E9") and "split address E9" in groups:
        return "E8 result to E9"
    if source_group in ("ink limit E15", "output E16") and "output E16" in groups:
        return "inks to the output registers"
    if source_group == "loader" or "loader" in groups:
        return "loader write data and read-back"
    return "other"


def narrowest(grid, layers, cuts, spans, vertical):
    """Cut with the fewest tracks over the given layers, with each layer's tracks and demand there."""
    best = None
    for cut in cuts:
        figures = {}
        for layer in layers:
            tracks = demand = over = 0
            for span in spans:
                x, y = (span, cut - 1) if vertical else (cut - 1, span)
                capacity, used = grid.edge(layer, x, y)
                tracks += capacity
                demand += used
                over += max(0, used - capacity)
            figures[layer] = (tracks, demand, over)
        total = sum(figure[0] for figure in figures.values())
        if best is None or total < best[0]:
            best = (total, cut, figures)
    if best is None:
        raise NeckError("the neck holds no gcell boundary to cut at")
    return best


def main():
    parser = argparse.ArgumentParser(description="Count the nets that cross the neck and the tracks that it offers.")
    parser.add_argument("--netlist", required=True, help="netlist dump of the placed database")
    parser.add_argument("--route", required=True, help="prefix of the global route files of the same database")
    parser.add_argument("--log", required=True, type=Path, help="floorplan log of the database")
    parser.add_argument("--out", required=True, type=Path, help="file for the summary")
    parser.add_argument("--nets", required=True, type=Path, help="file for the list of crossing nets")
    options = parser.parse_args()

    design = read_dump(options.netlist)
    print(f"rect_neck: read {options.netlist}, {len(design['instances'])} instances, {len(design['nets'])} nets")
    classify(design)
    attribute(design)
    lut3d, split, halo, neck = neck_of(design)
    check_log(options.log, neck)
    grid = RouteGrid(options.route + ".grid", options.route + ".segments")
    print(f"rect_neck: read {options.route}.grid and {grid.nets} routed nets of {options.route}.segments")

    # Find the narrowest cuts across the neck
    # Vertical layers are cut along gcell boundaries at each y inside the
    # neck, over the gcells between the columns; horizontal layers at each x.
    vertical = [layer for layer, direction in grid.layers.items() if direction == "VERTICAL"]
    horizontal = [layer for layer, direction in grid.layers.items() if direction == "HORIZONTAL"]
    dbu = grid.dbu
    rows_cut = [k for k in range(1, len(grid.grid_y)) if neck[2] <= grid.grid_y[k] / dbu <= neck[3]]
    columns_between = [x for x in range(len(grid.grid_x))
                       if grid.grid_x[x] / dbu < split[0] and grid.gcell_box(x, 0, design["die"])[2] > lut3d[2]]
    columns_cut = [k for k in range(1, len(grid.grid_x)) if neck[0] <= grid.grid_x[k] / dbu <= neck[1]]
    rows_between = [y for y in range(len(grid.grid_y))
                    if grid.grid_y[y] / dbu < split[3] and grid.gcell_box(0, y, design["die"])[3] > lut3d[1]]
    vertical_cut = narrowest(grid, vertical, rows_cut, columns_between, True)
    horizontal_cut = narrowest(grid, horizontal, columns_cut, rows_between, False)
    cut_y = grid.grid_y[vertical_cut[1]] / dbu

    # Count the crossing nets by kind
    crossing = []
    for net in design["nets"].values():
        places = [side(pin.x, pin.y, lut3d, split, halo, neck) for pin in [net.driver] + net.loads if pin is not None]
        places += [side(port[2], port[3], lut3d, split, halo, neck) for port in net.ports]
        sides = {place for place, _ in places}
        if ("south" in sides and "north" in sides) or ("inside" in sides and sides & {"south", "north"}):
            below = any(y < cut_y for _, y in places)
            above = any(y > cut_y for _, y in places)
            source_group, sink_groups = groups_of(net, design)
            crossing.append((net.name, kind_of(net, design), "/".join(sorted(sides)), below and above,
                             source_group, ", ".join(sorted(sink_groups))))
    kinds = Counter(item[1] for item in crossing)
    through_cut = sum(1 for item in crossing if item[3])
    others = Counter((item[4], item[5]) for item in crossing if item[1] == "other")

    x0 = grid.grid_x[columns_between[0]] / dbu
    x1 = grid.gcell_box(columns_between[-1], 0, design["die"])[2]
    y0 = grid.grid_y[rows_between[0]] / dbu
    y1 = grid.gcell_box(0, rows_between[-1], design["die"])[3]
    vertical_tracks = sum(figure[0] for figure in vertical_cut[2].values())
    vertical_demand = sum(figure[1] for figure in vertical_cut[2].values())
    lines = [f"neck: {design['source']}",
             f"neck: x {neck[0]:.2f} to {neck[1]:.2f}, y {neck[2]:.2f} to {neck[3]:.2f}, from the macros and a halo of "
             f"{halo:g} um, as the floorplan log says",
             f"neck: {len(crossing)} nets cross the neck, {through_cut} of them with pins on both sides of the narrowest cut",
             *(f"neck:   {kinds[kind]:>5}  {kind}" for kind in KINDS),
             "neck: each net is counted under the first kind that fits, in this order; the most common of the others:",
             *(f"neck:   {count:>5}  from {source} to {sinks}" for (source, sinks), count in others.most_common(5)),
             f"neck: vertical layers across the narrowest cut, y {cut_y:.2f} from x {x0:.2f} to {x1:.2f}:",
             *(f"neck:   {layer:<8} {figure[1]:>5} of {figure[0]:>5} tracks used, {figure[2]} over"
               for layer, figure in vertical_cut[2].items()),
             f"neck:   {'both':<8} {vertical_demand:>5} of {vertical_tracks:>5} tracks used, against {len(crossing)} "
             f"crossing nets",
             f"neck: horizontal layers across the narrowest cut, x {grid.grid_x[horizontal_cut[1]] / dbu:.2f} from "
             f"y {y0:.2f} to {y1:.2f}:",
             *(f"neck:   {layer:<8} {figure[1]:>5} of {figure[0]:>5} tracks used, {figure[2]} over"
               for layer, figure in horizontal_cut[2].items())]
    text = "\n".join(lines) + "\n"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    sys.stdout.write(text)
    with options.nets.open("w") as handle:
        handle.write("net\tkind\tsides\tacross_narrowest_cut\tsource\tsinks\n")
        for name, kind, sides, cut, source, sinks in sorted(crossing, key=lambda item: (KINDS.index(item[1]), item[0])):
            handle.write(f"{name}\t{kind}\t{sides}\t{'yes' if cut else 'no'}\t{source}\t{sinks}\n")
    print(f"rect_neck: wrote {options.out} and {options.nets}")


if __name__ == "__main__":
    try:
        main()
    except (NeckError, DumpError, GridError) as error:
        print(f"rect_neck: FAIL {error}", file=sys.stderr)
        sys.exit(1)
