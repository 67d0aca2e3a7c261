#!/usr/bin/env python3
# Route trial host netlist and pin plan

import argparse
import math
import re
import sys

# Host plan by port group, first match wins: name pattern, group, host side
PLAN = [
    (r"^px_in_", "pixel in", "west"),
    (r"^ink_out_", "ink out", None),
    (r"(rst|reset)", "resets", "south"),
    (r"clk$", "clocks", "south"),
    (r"^scan_", "scan", "south"),
    (r"^h", "AHB-Lite", "south"),
]
SIDES = ("west", "south", "east", "north")
UPRIGHT = {"west", "east"}

# Edge steps that land on a track of both directions (0.48 um in x, 0.42 um in y)
GRID = 3.36


def read_lef(path):
    """Return the block's size, signal pins and obstructions from its LEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"trial_host: cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"trial_host: no MACRO in {path}")
    size = re.search(r"^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(2), re.M)
    if not size:
        sys.exit(f"trial_host: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        if not direction:
            sys.exit(f"trial_host: PIN {match.group(1)} of {path} has no DIRECTION")
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in re.findall(r"^\s+PORT\n(.*?)^\s+END\n", body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            sys.exit(f"trial_host: PIN {match.group(1)} of {path} has no RECT")
        pins[match.group(1)] = (direction.group(1), shapes)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(2), re.M | re.S)
    if not obs:
        sys.exit(f"trial_host: no OBS in {path}")
    outline = []
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "OVERLAP":
            outline.append(tuple(float(value) for value in words[1:5]))
    if not outline:
        sys.exit(f"trial_host: no OVERLAP rectangle in the OBS of {path}")
    return (float(size.group(1)), float(size.group(2))), pins, outline


def facing(box, outline):
    """Return the side of the outline that a pin shape faces, or None."""
    x0, y0, x1, y1 = box
    probes = {"west": (x0 - 0.5, (y0 + y1) / 2), "east": (x1 + 0.5, (y0 + y1) / 2),
              "south": ((x0 + x1) / 2, y0 - 0.5), "north": ((x0 + x1) / 2, y1 + 0.5)}
    free = [side for side, (x, y) in probes.items()
            if not any(a <= x <= c and b <= y <= d for a, b, c, d in outline)]
    return free[0] if len(free) == 1 else None


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description="Write the route trial's host netlist and host pin plan for a block abstract.")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--ink-side", choices=SIDES, required=True, help="host side of the ink-out pins")
    parser.add_argument("--margin", type=float, required=True, help="free margin around the block, um")
    parser.add_argument("--cell", default="mangerite", help="block master")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--track-x", type=float, default=0.48)
    parser.add_argument("--track-y", type=float, default=0.42)
    parser.add_argument("--pin-depth", type=float, default=1.0)
    parser.add_argument("--pin-width", type=float, default=0.2)
    parser.add_argument("--verilog", required=True, help="host netlist to write")
    parser.add_argument("--plan", required=True, help="host pin plan to write")
    args = parser.parse_args()
    if not on_grid(args.margin, GRID):
        sys.exit(f"trial_host: the margin {args.margin:g} um is no multiple of {GRID} um, so block pins miss the host tracks")

    print(f"trial_host: reading {args.lef}")
    (width, height), pins, outline = read_lef(args.lef)
    host_width, host_height = width + 2 * args.margin, height + 2 * args.margin
    print(f"trial_host: block {width:g} x {height:g} um, {len(pins)} signal pins, "
          f"host {host_width:g} x {host_height:g} um with {args.margin:g} um margin")

    # Take each pin's side from the plan
    rows = []
    unnamed = []
    turned = []
    buried = []
    labels = {}
    for name in sorted(pins, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
        direction, shapes = pins[name]
        layer, box = shapes[0]
        side = facing(box, outline)
        group, host_side = next(((group, host_side or args.ink_side) for pattern, group, host_side in PLAN
                                 if re.search(pattern, name)), (None, side))
        if group is None:
            unnamed.append(name)
        if side is None:
            buried.append(name)
            side = host_side
        if side is None:
            sys.exit(f"trial_host: {name} faces no free side of the outline and the plan names none")
        rows.append([name, direction, layer, box, side, host_side, group or "unnamed"])
        labels[name] = "none" if name in buried else side

    # Place each host pin on its side
    # A pin that faces its host side gets its host pin straight across the
    # margin on the same layer and track, and so does a pin that faces no free
    # side, which the check then fails. A pin that faces another side gets
    # one on its host side in the corner of the margin between the two, half a
    # margin in from the edge that the block pin faces.
    edge_layers = {}
    for name, direction, layer, box, side, host_side, group in rows:
        if side == host_side:
            edge_layers.setdefault(host_side, layer)
    plan = []
    corner_count = {}
    for name, direction, layer, box, side, host_side, group in rows:
        x0, y0, x1, y1 = (value + args.margin for value in box)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if side != host_side:
            layer = edge_layers.get(host_side, layer)
            rank = corner_count.setdefault((side, host_side), 0)
            corner_count[(side, host_side)] += 1
            step = 6 * (args.track_x if host_side in ("south", "north") else args.track_y)
            depth = args.margin / 2 + rank * step
            along = {"west": depth, "east": host_width - depth, "south": depth, "north": host_height - depth}[side]
            pitch = args.track_x if host_side in ("south", "north") else args.track_y
            along = math.floor(along / pitch + 1e-9) * pitch
            if host_side in ("south", "north"):
                centre_x = along
            else:
                centre_y = along
            turned.append(f"{name} ({side} edge of the block, {host_side} side of the host)")
        half = args.pin_depth / 2
        location = {"west": (half, centre_y), "east": (host_width - half, centre_y),
                    "south": (centre_x, half), "north": (centre_x, host_height - half)}[host_side]
        size = (args.pin_depth, args.pin_width) if host_side in UPRIGHT else (args.pin_width, args.pin_depth)
        along, pitch = (location[1], args.track_y) if host_side in UPRIGHT else (location[0], args.track_x)
        if not on_grid(along, pitch):
            sys.exit(f"trial_host: host pin {name} at {along:g} um is off the {pitch} um track grid")
        plan.append((name, group, host_side, labels[name], layer, location, size))

    # Write the netlist
    buses = {}
    for name, direction, *_ in rows:
        base, index = re.match(r"^(.*?)(?:\[(\d+)\])?$", name).groups()
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            sys.exit(f"trial_host: bus {base} mixes directions")
        if index is not None:
            entry[1].append(int(index))
    keywords = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    lines = [f"// Route trial host of {args.lef}, written by scripts/trial_host.py", "",
             f"module host ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        if direction not in keywords:
            sys.exit(f"trial_host: {base} has direction {direction}")
        if indices and sorted(indices) != list(range(max(indices) + 1)):
            sys.exit(f"trial_host: bus {base} has gaps in {sorted(indices)}")
        width_text = f"[{max(indices)}:0] " if indices else ""
        lines.append(f"  {keywords[direction]} {width_text}{base};")
    lines.append("")
    connections = [f"    .{base}({base})" for base in buses]
    lines.append(f"  {args.cell} {args.instance} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"trial_host: wrote {args.verilog}, {len(buses)} ports for {len(rows)} pins")

    # Write the pin plan
    with open(args.plan, "w") as handle:
        handle.write(f"# Route trial host pin plan of {args.lef}, written by scripts/trial_host.py\n")
        handle.write(f"die {host_width:.3f} {host_height:.3f}\n")
        handle.write(f"block {args.instance} {args.cell} {args.margin:.3f} {args.margin:.3f}\n")
        handle.write("# pin group host_side block_side layer x y width height\n")
        for name, group, host_side, side, layer, (x, y), (w, h) in plan:
            handle.write(f"pin {name} {group.replace(' ', '_')} {host_side} {side} {layer} {x:.3f} {y:.3f} {w:.3f} {h:.3f}\n")
    counts = {}
    for _, group, host_side, *_ in plan:
        counts[(group, host_side)] = counts.get((group, host_side), 0) + 1
    for (group, host_side), count in sorted(counts.items()):
        print(f"trial_host: {count:4d} {group} pins on the host's {host_side} side")
    print(f"trial_host: pins the plan does not name: {', '.join(unnamed) if unnamed else 'none'}")
    print(f"trial_host: pins whose host side differs from their block edge: {', '.join(turned) if turned else 'none'}")
    print(f"trial_host: pins that face no free side of the outline: {', '.join(buried) if buried else 'none'}")
    print(f"trial_host: wrote {args.plan}")


if __name__ == "__main__":
    main()
