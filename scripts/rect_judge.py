#!/usr/bin/env python3
# Floorplan measurements at placement and global route

import argparse
import sys
from collections import Counter
from pathlib import Path

from route_grid import GridError, RouteGrid

CLASSES = ("SRAM address E4", "SRAM address E9", "SRAM read E5", "SRAM read E10", "E10 to E11",
           "blend E6-E8", "blend E11-E14", "curves E1-E3", "ink limit and output", "inputs", "outputs")
SHORT = {"SRAM address E4": "E4", "SRAM address E9": "E9", "SRAM read E5": "read E5", "SRAM read E10": "read E10",
         "E10 to E11": "E10-E11", "blend E6-E8": "E6-E8", "blend E11-E14": "E11-E14", "curves E1-E3": "curves",
         "ink limit and output": "E15-E16", "inputs": "in", "outputs": "out"}
STAGES = ("placement", "global route")
RATIO_FLOOR = 0.5


class JudgeError(Exception):
    pass


def read_design(path):
    if not path.is_file():
        raise JudgeError(f"no design file {path}")
    design = {"macros": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("database", "clocks") and len(fields) == 2:
                design[fields[0]] = fields[1]
            elif fields[0] == "cells" and len(fields) == 3:
                design["cells"] = int(fields[1])
                design["area"] = float(fields[2])
            elif fields[0] == "die" and len(fields) == 5:
                design["die"] = tuple(float(value) for value in fields[1:])
            elif fields[0] == "macro" and len(fields) == 7:
                design["macros"].append((fields[1], fields[2], *(float(value) for value in fields[3:])))
            elif fields[0] == "setting" and len(fields) == 3:
                design[fields[1]] = fields[2]
            elif fields[0] == "route_stopped" and len(fields) == 2:
                design["route_stopped"] = fields[1] == "1"
            else:
                raise JudgeError(f"{path}:{number}: cannot read this line\n  {line}")
        except ValueError:
            raise JudgeError(f"{path}:{number}: cannot read a number\n  {line}")
    for key in ("database", "clocks", "cells", "die", "route_stopped"):
        if key not in design:
            raise JudgeError(f"{path} gives no {key}")
    return design


def read_timing(path):
    if not path.is_file():
        raise JudgeError(f"no timing file {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in STAGES or fields[1] not in CLASSES:
            raise JudgeError(f"{path}:{number}: cannot read this line\n  {line}")
        try:
            slacks[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
        except ValueError:
            raise JudgeError(f"{path}:{number}: cannot read the slack\n  {line}")
    missing = [f"{stage} {name}" for stage in STAGES for name in CLASSES if (stage, name) not in slacks]
    if missing:
        raise JudgeError(f"{path} lacks " + ", ".join(missing))
    return slacks


def layer_figures(grid):
    """Tracks after adjustment, demand, overflow and overflowing edges of each layer."""
    figures = {}
    for layer in grid.layers:
        tracks = demand = overflow = edges = 0
        for _, _, capacity, used in grid.edges(layer):
            tracks += capacity
            demand += used
            if used > capacity:
                overflow += used - capacity
                edges += 1
        figures[layer] = (tracks, demand, overflow, edges)
    return figures


def tiles(grid, die):
    """Usage ratio of each gcell, the larger of its two directions, and whether any layer overflows."""
    found = []
    for y in range(len(grid.grid_y)):
        for x in range(len(grid.grid_x)):
            sums = {"HORIZONTAL": [0, 0], "VERTICAL": [0, 0]}
            over = False
            for layer, direction in grid.layers.items():
                if direction == "HORIZONTAL" and x + 1 >= len(grid.grid_x):
                    continue
                if direction == "VERTICAL" and y + 1 >= len(grid.grid_y):
                    continue
                capacity, demand = grid.edge(layer, x, y)
                sums[direction][0] += capacity
                sums[direction][1] += demand
                over = over or demand > capacity
            ratios = [demand / capacity if capacity else (float("inf") if demand else 0.0)
                      for capacity, demand in sums.values()]
            ratio = max(ratios)
            if over or ratio >= RATIO_FLOOR:
                found.append((*grid.gcell_box(x, y, die), ratio, over))
    return found


def signed(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Summarize the floorplan measurements of flow/mangerite/rect_judge.tcl.")
    parser.add_argument("prefix", help="prefix of the files that the layout script wrote")
    parser.add_argument("--out", required=True, type=Path, help="file for the summary")
    parser.add_argument("--tiles", required=True, type=Path, help="file of congested gcells for the picture")
    options = parser.parse_args()
    prefix = options.prefix

    design = read_design(Path(prefix + ".design"))
    slacks = read_timing(Path(prefix + ".timing"))
    grid = RouteGrid(prefix + ".grid", prefix + ".segments")
    print(f"rect_judge: read {prefix}.grid and {grid.nets} routed nets of {prefix}.segments")
    figures = layer_figures(grid)
    overflow = sum(figure[2] for figure in figures.values())
    edges = sum(figure[3] for figure in figures.values())
    name = "/".join(Path(design["database"]).parts[-2:])

    lines = [f"judge: {design['database']}, clocks {design['clocks']}, global route with the routing stage's settings"]
    if design["route_stopped"]:
        lines.append("judge: the routing stage would stop on this overflow; the figures are of a route with congestion allowed")
    lines.append(f"judge: overflow {overflow} tracks on {edges} gcell edges: "
                 + ", ".join(f"{layer} {figure[2]}" for layer, figure in figures.items()))
    lines.append("judge: tracks after adjustment and demand: "
                 + ", ".join(f"{layer} {figure[1]} of {figure[0]} ({100 * figure[1] / figure[0]:.1f}%)"
                             for layer, figure in figures.items() if figure[0]))
    lines.append(f"judge: global route wire length {grid.wire_length / 1e6:.3f} m over {grid.nets} nets, "
                 + ", ".join(f"{layer} {length / 1e3:.0f} mm" for layer, length in grid.layer_length.items())
                 + f", {grid.vias} vias")
    lines.append(f"judge: {design['cells']} standard cells, {design['area']:.0f} um2")
    lines.append(f"judge: {'class':<22} {'placement':>9} {'global route':>12}  worst path at global route")
    for name_of_class in CLASSES:
        place = slacks[("placement", name_of_class)]
        route = slacks[("global route", name_of_class)]
        lines.append(f"judge: {name_of_class:<22} {signed(place[0]):>9} {signed(route[0]):>12}  {route[1]} to {route[2]}")
    columns = ["database", "overflow", "wire (m)", "cells", "area (um2)"] + [SHORT[name] for name in CLASSES]
    values = [name, str(overflow), f"{grid.wire_length / 1e6:.3f}", str(design["cells"]), f"{design['area']:.0f}"]
    values += [signed(slacks[("global route", name_of_class)][0]) for name_of_class in CLASSES]
    lines.append("digest columns: " + " | ".join(columns) + " (slack in ns after the global route)")
    lines.append("digest: " + " | ".join(values))
    text = "\n".join(lines) + "\n"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    sys.stdout.write(text)

    # Write the congested gcells for the picture
    found = tiles(grid, design["die"])
    with options.tiles.open("w") as handle:
        handle.write(f"# tiles of {prefix}: usage ratio of at least {RATIO_FLOOR}, or overflow\n")
        handle.write("die\t" + "\t".join(f"{value:.3f}" for value in design["die"]) + "\n")
        for macro in design["macros"]:
            handle.write("macro\t" + macro[0] + "\t" + "\t".join(f"{value:.3f}" for value in macro[2:]) + "\n")
        for x0, y0, x1, y1, ratio, over in found:
            handle.write(f"tile\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\t{min(ratio, 9.99):.3f}\t{int(over)}\n")
        handle.write("end\n")
    kinds = Counter(int(over) for *_, over in found)
    print(f"rect_judge: wrote {options.out} and {options.tiles} ({len(found)} gcells at {RATIO_FLOOR:.0%} or more, "
          f"{kinds[1]} of them overflowing)")


if __name__ == "__main__":
    try:
        main()
    except (JudgeError, GridError) as error:
        print(f"rect_judge: FAIL {error}", file=sys.stderr)
        sys.exit(1)
