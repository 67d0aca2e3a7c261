#!/usr/bin/env python3
# Route trial result check

import argparse
import json
import os
import re
import sys

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTS = {"N"}


def fail_read(message):
    sys.exit(f"trial_check: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail_read(f"cannot read {path}: {error}")


def read_tech(path, scale):
    """Return layer widths and via shapes of the technology LEF, in database units."""
    text = read_text(path)
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if re.search(r"TYPE\s+ROUTING", body) and width:
            widths[name] = round(float(width.group(1)) * scale)
    vias = {}
    for name, body in re.findall(r"^via\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
        vias[name] = lef_shapes(body, scale)
    if not widths or not vias:
        fail_read(f"no routing layers or vias in {path}")
    return widths, vias


def lef_shapes(body, scale):
    """Return the (layer, rect) pairs of a LEF section, in database units."""
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(round(float(value) * scale) for value in words[1:5])))
    return shapes


def read_abstract(path, scale):
    """Return the block's signal pin shapes and obstruction rectangles by layer."""
    text = read_text(path)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\S+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in re.findall(r"^\s+PORT\n(.*?)^\s+END\n", body, re.M | re.S):
            shapes += lef_shapes(port, scale)
        pins[name] = shapes
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not pins or not obs:
        fail_read(f"no pins or no OBS in {path}")
    blocked = {}
    for layer, rect in lef_shapes(obs.group(1), scale):
        blocked.setdefault(layer, []).append(rect)
    return pins, blocked


def read_plan(path):
    plan = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["pin"]:
            name, group, host_side, block_side, layer = words[1:6]
            plan[name] = (group, host_side, block_side, layer)
    if not plan:
        fail_read(f"no pins in the plan {path}")
    return plan


def read_def(path, widths, tech_vias):
    """Return the die, components, pins and routed shapes of the nets of a DEF."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        fail_read(f"no UNITS or rectangular DIEAREA in {path}")
    vias = dict(tech_vias)
    section = re.search(r"^VIAS \d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rects:
            fail_read(f"via {name.group(1)} of {path} is not given by RECT, which this check does not read")
        vias[name.group(1)] = [(layer, tuple(int(value) for value in box)) for layer, *box in rects]
    components = {}
    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, status, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", section.group(1)):
        components[name] = (master, status, int(x), int(y), orient)
    pins = {}
    section = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not shape or not place:
            fail_read(f"pin {name.group(1)} of {path} has no shape or no place")
        if place.group(3) != "N":
            fail_read(f"pin {name.group(1)} of {path} has orientation {place.group(3)}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        box = tuple(int(value) for value in shape.groups()[1:])
        pins[name.group(1)] = (shape.group(1), (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    nets = {}
    section = re.search(r"^NETS \d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail_read(f"no NETS in {path}")
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        nets[name.group(1)] = net_shapes(name.group(1), statement, widths, vias)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), components, pins, nets


def net_shapes(net, statement, widths, vias):
    """Return the wires and vias of a net's routing as nodes of (layer, rect) shapes, and its wire length."""
    nodes = []
    length = {}
    routed = re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]
    for path in routed:
        path = re.sub(r"\+\s*(USE|SOURCE|WEIGHT|PROPERTY)\b.*$", "", path, flags=re.S)
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            fail_read(f"net {net} is routed on {layer}, which is no routing layer")
        half = widths[layer] // 2
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) not in (2, 3):
                    fail_read(f"net {net}: unread point {token}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else half
                points.append((x, y, extension))
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 1].strip("()").split()]
                x, y, _ = points[-1]
                nodes.append([(layer, (x + values[0], y + values[1], x + values[2], y + values[3]))])
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token in ("TAPER", "VIRTUAL"):
                fail_read(f"net {net}: {token} in its routing, which this check does not read")
            elif token in vias:
                x, y, _ = points[-1]
                nodes.append([(shape_layer, (x + a, y + b, x + c, y + d)) for shape_layer, (a, b, c, d) in vias[token]])
            else:
                fail_read(f"net {net}: unread word '{token}' in its routing")
            index += 1
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                fail_read(f"net {net}: diagonal wire ({x0}, {y0}) to ({x1}, {y1})")
            if x0 == x1:
                low, high = sorted(((y0, e0), (y1, e1)))
                rect = (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
            else:
                low, high = sorted(((x0, e0), (x1, e1)))
                rect = (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
            nodes.append([(layer, rect)])
            length[layer] = length.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
    return nodes, length


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def union_area(rects):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def components_of(nodes):
    """Group the nodes of a net into connected sets by shared layer and touching shapes."""
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if any(layer_a == layer_b and touch(box_a, box_b)
                   for layer_a, box_a in nodes[first] for layer_b, box_b in nodes[second]):
                parent[root(first)] = root(second)
    return [root(index) for index in range(len(nodes))]


def read_markers(path, size=3):
    """Return the markers of a router report, as kind, sources, box and layer."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"cannot read the router report {path}: {error}"
    markers = []
    for index in range(0, len(lines), size):
        group = lines[index:index + size]
        kind = re.match(r"^violation type: (\S.*)$", group[0])
        sources = re.match(r"^\s+srcs:(.*)$", group[1]) if len(group) > 1 else None
        comment = size == 3 or (len(group) > 2 and re.match(r"^\s+comment: ", group[2]))
        box = re.match(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$",
                       group[-1]) if len(group) == size else None
        if not kind or not sources or not comment or not box:
            return None, f"unread entry at line {index + 1} of {path}: {group}"
        markers.append({"kind": kind.group(1), "sources": sources.group(1).split(),
                        "box": [float(value) for value in box.groups()[:4]], "layer": box.group(5)})
    return markers, None


def main():
    parser = argparse.ArgumentParser(description="Check a route trial: pins reached, router markers and wires inside the block's obstruction.")
    parser.add_argument("trial_dir", help="folder of the trial, with trial.def, host.plan, router.txt and route_drc.rpt")
    parser.add_argument("--lef", required=True, help="abstract that the trial placed")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--name", required=True, help="outline name for the result line")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--json", required=True, help="result file to write")
    args = parser.parse_args()
    folder = args.trial_dir
    failures = []

    def fail(check, text, net=None):
        failures.append({"check": check, "net": net, "text": f"{net}: {text}" if net else text})

    # Read the trial's files
    print(f"trial_check: {args.name}: reading {folder}/trial.def")
    text = read_text(f"{folder}/trial.def")
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths, tech_vias = read_tech(args.tech, scale)
    units, die, components, host_pins, nets = read_def(f"{folder}/trial.def", widths, tech_vias)
    block_pins, blocked = read_abstract(args.lef, scale)
    plan = read_plan(f"{folder}/host.plan")
    print(f"trial_check: {args.name}: {len(nets)} nets, {len(host_pins)} host pins, {len(block_pins)} block signal pins, "
          f"obstructions on {', '.join(layer for layer in ROUTING if layer in blocked)}")

    # Place the block's pins and obstructions
    if args.instance not in components:
        fail_read(f"no component {args.instance} in {folder}/trial.def")
    master, status, origin_x, origin_y, orient = components[args.instance]
    if status != "FIXED" or orient not in ORIENTS:
        fail("host", f"{args.instance} is {status} {orient}, not FIXED N")
    block_pins = {name: [(layer, (a + origin_x, b + origin_y, c + origin_x, d + origin_y)) for layer, (a, b, c, d) in shapes]
                  for name, shapes in block_pins.items()}
    blocked = {layer: [(a + origin_x, b + origin_y, c + origin_x, d + origin_y) for a, b, c, d in rects]
               for layer, rects in blocked.items()}
    missing = [layer for layer in ROUTING if layer not in blocked]
    if missing:
        fail("abstract", f"the abstract has no obstruction on {', '.join(missing)}")

    # Check the host pins against the plan
    die_edges = {"west": lambda box: box[0] == die[0], "east": lambda box: box[2] == die[2],
                 "south": lambda box: box[1] == die[1], "north": lambda box: box[3] == die[3]}
    for name, (group, host_side, block_side, layer) in plan.items():
        if name not in host_pins:
            fail("host", "no host pin", name)
        elif host_pins[name][0] != layer or not die_edges[host_side](host_pins[name][1]):
            fail("host", f"host pin {host_pins[name]} is not on {layer} at the {host_side} edge", name)
    if set(plan) != set(block_pins):
        fail("host", f"plan and abstract differ in {sorted(set(plan) ^ set(block_pins))}")

    # Check that each net joins its host pin to its block pin
    # A pin is reached when its shapes touch a routed shape of its net, and the
    # net is whole when its host pin, its block pin and every routed shape
    # form one connected set.
    print(f"trial_check: {args.name}: tracing the routed shapes of every net")
    reached = []
    unreached = {}
    length = {}
    via_count = 0
    for name in sorted(block_pins):
        nodes, net_length = nets.get(name, ([], {}))
        for layer, value in net_length.items():
            length[layer] = length.get(layer, 0) + value
        via_count += sum(1 for node in nodes if len(node) > 1)
        if name not in nets:
            unreached[name] = "no net"
            continue
        if not nodes:
            unreached[name] = "no routed shape"
            continue
        bad_layers = sorted({layer for node in nodes for layer, _ in node
                             if layer in widths and layer not in ROUTING})
        if bad_layers:
            fail("layers", f"routed on {', '.join(bad_layers)}, outside Metal1 to Metal5", name)
        host = [host_pins[name]] if name in host_pins else []
        graph = nodes + [host, block_pins[name]]
        roots = components_of(graph)
        host_root, block_root = roots[-2], roots[-1]
        if not host:
            unreached[name] = "no host pin"
        elif host_root != block_root:
            touching = any(touch(box, pin_box) for node in nodes for layer, box in node
                           for pin_layer, pin_box in block_pins[name] if layer == pin_layer)
            unreached[name] = ("routed shapes touch the block pin but not the host pin" if touching
                               else "no routed shape of the net touches the block pin")
        elif len(set(roots)) > 1:
            unreached[name] = f"partial: {len(set(roots)) - 1} loose pieces besides the joined route"
        else:
            reached.append(name)
    extra = sorted(set(nets) - set(block_pins))
    if extra:
        fail("host", f"nets without a block pin: {', '.join(extra)}")
    for name, reason in sorted(unreached.items()):
        fail("reached", f"not reached, {reason}", name)
    print(f"trial_check: {args.name}: {len(reached)} of {len(block_pins)} pins reached")

    # Check for routing inside the obstruction
    # A routed shape fails when it covers area inside the union of the block's
    # obstruction rectangles on its layer, outside the shapes of its own net's
    # block pin on that layer. Touching the obstruction along an edge covers no
    # area, so a wire may run up to the outline and end on the pin.
    print(f"trial_check: {args.name}: checking every routed shape against the obstruction")
    inside = {}
    for name in sorted(nets):
        nodes, _ = nets[name]
        pins_here = block_pins.get(name, [])
        for node in nodes:
            for layer, box in node:
                parts = [part for rect in blocked.get(layer, []) if (part := clip(box, rect))]
                if not parts:
                    continue
                allowed = [cut for part in parts for pin_layer, pin_box in pins_here
                           if pin_layer == layer and (cut := clip(part, pin_box))]
                area = union_area(parts) - (union_area(allowed) if allowed else 0)
                if area > 0:
                    inside.setdefault(name, []).append((layer, [value / units for value in box], area / units / units))
    for name, shapes in sorted(inside.items()):
        layer, box, area = shapes[0]
        fail("obstruction", f"{len(shapes)} routed shapes inside the obstruction, first on {layer} at "
             f"{', '.join(f'{value:g}' for value in box)} um, {area:g} um2 inside", name)
    print(f"trial_check: {args.name}: {sum(len(shapes) for shapes in inside.values())} routed shapes of "
          f"{len(inside)} nets inside the obstruction")

    # Count the router's markers
    markers, error = read_markers(f"{folder}/route_drc.rpt")
    kinds = {}
    if error:
        fail("markers", error)
    else:
        for marker in markers:
            kinds[marker["kind"]] = kinds.get(marker["kind"], 0) + 1
        for kind, count in sorted(kinds.items()):
            fail("markers", f"{count} router markers of kind {kind}")
    print(f"trial_check: {args.name}: router markers "
          f"{'unread' if error else (', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())) or 'none')}")

    # Read the router's own reports
    router = {}
    for line in read_text(f"{folder}/router.txt").splitlines():
        words = line.split()
        if len(words) == 2:
            router[words[0]] = words[1]
    for key in ("routed", "wiring_faults", "route_seconds", "session_seconds"):
        if key not in router:
            fail("router", f"router.txt gives no {key}")
    if router.get("routed") != "1":
        fail("router", f"the router reports the design as not routed ({router.get('routed')})")
    if router.get("wiring_faults") != "0":
        fail("router", f"the router's wiring check reports {router.get('wiring_faults')} faults")
    print(f"trial_check: {args.name}: router says routed {router.get('routed')}, wiring faults {router.get('wiring_faults')}")

    # Count the global route's overflow
    # The router writes its congestion report only where it found overflow.
    congestion = []
    overflow = router.get("global_overflow")
    if overflow not in ("0", "1"):
        fail("congestion", f"router.txt gives global_overflow {overflow}")
    elif overflow == "1" or os.path.exists(f"{folder}/congestion.rpt"):
        congestion, congestion_error = read_markers(f"{folder}/congestion.rpt", 4)
        if congestion_error:
            fail("congestion", congestion_error)
        elif not congestion:
            fail("congestion", "the global route overflowed, but its congestion report lists no place")
        else:
            fail("congestion", f"{len(congestion)} places of global route overflow")
    print(f"trial_check: {args.name}: global route overflow at {len(congestion)} places"
          f"{' on ' + ', '.join(sorted({source for entry in congestion for source in entry['sources']})) if congestion else ''}")

    # Report
    total = sum(length.values()) / units
    result = {
        "outline": args.name, "abstract": args.lef,
        "pins": len(block_pins), "reached": len(reached), "unreached": unreached,
        "markers": None if error else len(markers), "marker_kinds": kinds,
        "marker_list": [] if error else markers,
        "congestion": congestion or [],
        "inside_obstruction": {name: len(shapes) for name, shapes in inside.items()},
        "wire_length_um": round(total, 2),
        "wire_length_by_layer_um": {layer: round(value / units, 2) for layer, value in sorted(length.items())},
        "vias": via_count,
        "route_seconds": float(router.get("route_seconds", "nan")),
        "session_seconds": float(router.get("session_seconds", "nan")),
        "failures": failures, "pass": not failures,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=2)
    layers = ", ".join(f"{layer} {value:.0f}" for layer, value in result["wire_length_by_layer_um"].items())
    print(f"trial_check: {args.name}: wire length {total:.1f} um ({layers}), {via_count} vias, "
          f"route {result['route_seconds']:.2f} s, session {result['session_seconds']:.1f} s")
    for failure in failures[:40]:
        print(f"trial_check: {args.name}: FAIL {failure['text']}")
    if len(failures) > 40:
        print(f"trial_check: {args.name}: and {len(failures) - 40} more failures, listed in {args.json}")
    print(f"trial_check: {args.name}: {'PASS' if not failures else 'FAIL'}, {len(reached)} of {len(block_pins)} pins reached, "
          f"{result['markers'] if result['markers'] is not None else 'unread'} markers, "
          f"{sum(result['inside_obstruction'].values())} shapes inside the obstruction")
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
