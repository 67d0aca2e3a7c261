#!/usr/bin/env python3
"""Floorplan and scan check of the placed Mangerite block."""

import argparse
import math
import re
import sys
from collections import defaultdict

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_(df|dll|dlh)")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
NO_AREA = re.compile(r"^sg13g2_(fill|decap)")
CAPTURE_REACH = 60.0
PIN_SHAPES = {}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def skip(self, name, reason):
        self.skipped += 1
        print(f"SKIP {name}: {reason}")
        sys.stdout.flush()

    def report(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     ... and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        sys.stdout.flush()


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+\{(.*)\}\s*$", line)
                if not match:
                    match = re.match(r"^set\s+(\w+)\s+([-\w.]+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: setting {name} missing from the flow settings")
    return float(settings[name])


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin is not None and (name, pin) not in PIN_SHAPES:
                    PIN_SHAPES[(name, pin)] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def statements(text):
    return [part.strip() for part in re.split(r"\s;\s", " " + text + " ") if part.strip()]


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {keyword} section")
    return match.group(1)


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    ox, oy = origin
    if orient == "N":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orient == "S":
        return (ox - x1, oy - y1, ox - x0, oy - y0)
    if orient == "FN":
        return (ox - x1, oy + y0, ox - x0, oy + y1)
    if orient == "FS":
        return (ox + x0, oy - y1, ox + x1, oy - y0)
    raise SystemExit(f"check_floorplan: pin orientation {orient} is not handled")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    die = list(zip(die[0::2], die[1::2]))
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        status, x, y, orient = (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else ("UNPLACED", 0.0, 0.0, "N")
        components[match.group(1)] = {"master": match.group(2), "status": status, "x": x, "y": y, "orient": orient}

    pins = {}
    for item in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        net = re.search(r"\+\s+NET\s+(\S+)", item).group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        shapes = []
        for port in re.split(r"\+\s+PORT", item):
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            origin = (int(place.group(2)) / units, int(place.group(3)) / units)
            for layer, x0, y0, x1, y1 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                rect = tuple(int(value) / units for value in (x0, y0, x1, y1))
                shapes.append((layer, transform(rect, origin, place.group(4))))
        pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                      "direction": direction.group(1) if direction else "INPUT"}

    nets = {}
    wire_layers = defaultdict(int)
    for item in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        body = match.group(2)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        nets[match.group(1)] = connections
        routing = body.split("+ ROUTED", 1)
        if len(routing) == 2:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "ROUTED " + routing[1]):
                wire_layers[layer] += 1
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wire_layers": wire_layers}


def component_box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def snap_down(value, origin, step):
    return origin + math.floor((value - origin) / step + 1e-6) * step


def snap_up(value, origin, step):
    return origin + math.ceil((value - origin) / step - 1e-6) * step


def expected_macros(settings, geometry, lef, rectangle):
    lut3d_width, lut3d_height = lef[settings["lut3d_master"]]["size"]
    split_width, split_height = lef[settings["split_master"]]["size"]
    channel = number(settings, "macro_channel")
    core_x0, core_y0, core_x1, core_y1 = geometry["core_box"]
    y3 = snap_down(core_y1 - lut3d_height, core_y0, ROW_HEIGHT)
    y2 = snap_down(y3 - channel - lut3d_height, core_y0, ROW_HEIGHT)
    y1 = snap_down(y2 - number(settings, "lut3d_pair_gap") - lut3d_height, core_y0, ROW_HEIGHT)
    y0 = snap_down(y1 - channel - lut3d_height, core_y0, ROW_HEIGHT)
    x_east = snap_down(core_x1 - split_width, core_x0, SITE_WIDTH)
    lut3d = {("lut3d", "0"): (core_x0, y0, "FS"), ("lut3d", "1"): (core_x0, y1, "N"),
             ("lut3d", "2"): (core_x0, y2, "FS"), ("lut3d", "3"): (core_x0, y3, "N")}
    if rectangle:
        # Stack the split pairs in one column against the east and south core edges
        s0 = core_y0
        s1 = snap_up(s0 + split_height + channel, core_y0, ROW_HEIGHT)
        s2 = snap_up(s1 + split_height + number(settings, "split_pair_gap"), core_y0, ROW_HEIGHT)
        s3 = snap_up(s2 + split_height + channel, core_y0, ROW_HEIGHT)
        return {**lut3d,
                ("split", "0"): (x_east, s0, "FS"), ("split", "1"): (x_east, s1, "N"),
                ("split", "2"): (x_east, s2, "FS"), ("split", "3"): (x_east, s3, "N")}
    x_west = snap_down(x_east - number(settings, "split_pair_gap") - split_width, core_x0, SITE_WIDTH)
    y_high = snap_up(core_y0 + split_height + channel, core_y0, ROW_HEIGHT)
    return {
        ("lut3d", "0"): (core_x0, y0, "FS"), ("lut3d", "1"): (core_x0, y1, "N"),
        ("lut3d", "2"): (core_x0, y2, "FS"), ("lut3d", "3"): (core_x0, y3, "N"),
        ("split", "0"): (x_west, core_y0, "FS"), ("split", "1"): (x_west, y_high, "N"),
        ("split", "2"): (x_east, core_y0, "FS"), ("split", "3"): (x_east, y_high, "N"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow settings, each file read over the ones before it")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is a routed layout, whose utilisation is reported but not held to the placement target")
    parser.add_argument("--band-cells", nargs="*", default=[],
                        help="cells that an ECO placed in the revision B bands, admitted there by name")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    print(f"check_floorplan: reading {args.def_file}")
    sys.stdout.flush()
    design = read_def(args.def_file)
    components = design["components"]
    pin_net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net_of[(instance, pin)] = net
    results = Results()

    # Outline
    # A notch of zero width and height makes the outline a plain rectangle,
    # which has no inner edges, bands or output corner.
    width, height = number(settings, "die_width"), number(settings, "die_height")
    notch_width, notch_height = number(settings, "notch_width"), number(settings, "notch_height")
    if (notch_width > 0) != (notch_height > 0):
        raise SystemExit(f"check_floorplan: the settings give a notch of {notch_width} x {notch_height} um")
    rectangle = notch_width == 0
    inner_x = width - notch_width
    inner_y = height - notch_height
    margin_x, margin_y = number(settings, "core_margin_x"), number(settings, "core_margin_y")
    wanted = {(0.0, 0.0), (width, 0.0), (width, inner_y), (inner_x, inner_y), (inner_x, height), (0.0, height)}
    found = {(round(x, 3), round(y, 3)) for x, y in design["die"]}
    wanted = {(round(x, 3), round(y, 3)) for x, y in wanted}
    if rectangle:
        problems = [] if found == wanted and len(design["die"]) == 4 else [
            f"die polygon {sorted(found)} is not the rectangle {sorted(wanted)}"]
        results.report("outline", problems, f"rectangle of {width} x {height} um")
    else:
        problems = [] if found == wanted else [f"die polygon {sorted(found)} is not the L {sorted(wanted)}"]
        results.report("outline", problems, f"L of {width} x {height} um, inner corner ({inner_x:.2f}, {inner_y:.2f})")

    core_x0, core_y0 = margin_x, margin_y
    core_x1, core_y1 = width - margin_x, height - margin_y
    core_inner_x, core_inner_y = inner_x - margin_x, inner_y - margin_y
    core_area = (core_x1 - core_x0) * (core_inner_y - core_y0) + (core_inner_x - core_x0) * (core_y1 - core_inner_y)
    geometry = {"core_box": (core_x0, core_y0, core_x1, core_y1)}

    # Utilisation
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for component in components.values():
        if component["master"] not in lef or NO_AREA.match(component["master"]):
            continue
        w, h = lef[component["master"]]["size"]
        if lef[component["master"]]["class"] == "BLOCK":
            macro_area += w * h
        else:
            cell_area += w * h
            cells += 1
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    target, tolerance = number(settings, "utilisation_target"), number(settings, "utilisation_tolerance")
    problems = [f"master {name} has no LEF" for name in unknown]
    if abs(utilisation - target) > tolerance:
        problems.append(f"utilisation {utilisation:.2f}% is outside {target} +- {tolerance}%")
    detail = (f"{utilisation:.2f}% ({cells} cells, {cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, "
              f"{core_area:.0f} um2 of core), target {target} +- {tolerance}%")
    if args.routed and not unknown:
        results.skip("utilisation", f"{detail} holds at the first placement, and this routed layout is only reported")
    else:
        results.report("utilisation", problems, detail)

    # Keep-outs
    notch = (inner_x, inner_y, width, height)
    band_width, band_length = number(settings, "eco_band_width"), number(settings, "eco_band_length")
    bands = [(core_inner_x - band_width, core_inner_y - band_width, core_inner_x, core_inner_y + band_length),
             (core_inner_x, core_inner_y - band_width, core_inner_x + band_length, core_inner_y)]
    if rectangle:
        bands = []
    halo = number(settings, "macro_halo")
    halos = []
    for name, component in components.items():
        if component["master"] in lef and lef[component["master"]]["class"] == "BLOCK":
            x0, y0, x1, y1 = component_box(component, lef)
            halos.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    problems = []
    admitted = set(args.band_cells)
    in_bands = set()
    for name, component in components.items():
        if component["master"] not in lef or lef[component["master"]]["class"] == "BLOCK":
            continue
        if component["status"] == "UNPLACED":
            problems.append(f"{name} is not placed")
            continue
        box = component_box(component, lef)
        if overlap(box, notch):
            problems.append(f"{name} lies in the notch")
        if any(overlap(box, band) for band in bands):
            in_bands.add(name)
            if name not in admitted:
                problems.append(f"{name} lies in the revision B band at the inner corner")
        for macro, area in halos:
            if overlap(box, area):
                problems.append(f"{name} lies in the halo of {macro}")
    problems += [f"admitted band cell {name} is not in a band" for name in sorted(admitted - in_bands)]
    detail = f"notch, {len(bands)} inner-edge bands and {len(halos)} macro halos are free of cells"
    if rectangle:
        detail = f"{len(halos)} macro halos are free of cells"
    if admitted:
        detail += f", but for {len(admitted)} admitted band cells ({', '.join(sorted(admitted))})"
    results.report("keep-outs", problems, detail)

    # Output corner, or the rectangle's output box
    # The rectangle's box stands against the east core edge and spans the
    # ink-out pins with the margin of the settings, but ends below at the
    # split column's halo, as the floorplan draws it.
    if rectangle:
        box_width, box_margin = number(settings, "output_box_width"), number(settings, "output_box_margin")
        centres = [(box[1] + box[3]) / 2 for name, pin in design["pins"].items()
                   if name.startswith("ink_out_") for _, box in pin["shapes"]]
        if not centres:
            raise SystemExit("check_floorplan: no ink-out pin is placed in the DEF")
        split_top = (expected_macros(settings, geometry, lef, rectangle)[("split", "3")][1]
                     + lef[settings["split_master"]]["size"][1] + number(settings, "macro_halo"))
        corner_boxes = [(core_x1 - box_width, max(min(centres) - box_margin, split_top),
                         core_x1, max(centres) + box_margin)]
        box_name = "output box"
        box_text = (f"in ({corner_boxes[0][0]:.2f}, {corner_boxes[0][1]:.2f}) to "
                    f"({corner_boxes[0][2]:.2f}, {corner_boxes[0][3]:.2f}) at the ink-out pins")
    else:
        reach = number(settings, "output_corner_size")
        corner_boxes = [(core_inner_x - reach, core_inner_y - reach, core_inner_x, core_inner_y + reach)]
        box_name = "output corner"
        box_text = f"within {reach} um of the inner corner"
    pattern = settings.get("output_registers", "")
    problems = []
    found = 0
    for name, component in components.items():
        if not (pattern and re.search(pattern, name) and SCAN_FLOP.match(component["master"])):
            continue
        found += 1
        x0, y0, x1, y1 = component_box(component, lef)
        if not any(b[0] - 1e-6 <= x0 and x1 <= b[2] + 1e-6 and b[1] - 1e-6 <= y0 and y1 <= b[3] + 1e-6 for b in corner_boxes):
            if rectangle:
                problems.append(f"output register {name} at ({x0:.1f}, {y0:.1f}) is outside the output box")
            else:
                problems.append(f"output register {name} at ({x0:.1f}, {y0:.1f}) is outside the {reach} um corner box")
    if found == 0:
        problems.append(f"no flop matches the output register pattern {pattern}")
    results.report(box_name, problems, f"{found} output registers {box_text}")

    # Capture flops
    problems = []
    reaches = []
    for name, component in components.items():
        master = component["master"]
        if master not in lef or lef[master]["class"] != "BLOCK":
            continue
        macro_height = lef[master]["size"][1]
        for pin in lef[master]["pins"]:
            if not pin.startswith("A_DOUT"):
                continue
            net = pin_net_of.get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} is on no net")
                continue
            loads = [(i, p) for i, p in design["nets"][net] if (i, p) != (name, pin)]
            if len(loads) != 1 or loads[0][1] != "D" or not SCAN_FLOP.match(components[loads[0][0]]["master"]):
                problems.append(f"{name}/{pin} drives {loads}, not one capture flop alone")
                continue
            x0, y0, x1, y1 = PIN_SHAPES[(master, pin)]
            pin_x = component["x"] + (x0 + x1) / 2
            pin_y = component["y"] + ((y0 + y1) / 2 if component["orient"] == "N" else macro_height - (y0 + y1) / 2)
            box = component_box(components[loads[0][0]], lef)
            reach = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
            reaches.append(reach)
            if reach > CAPTURE_REACH:
                problems.append(f"capture flop {loads[0][0]} is {reach:.1f} um from {name}/{pin}")
    detail = f"{len(reaches)} capture flops, farthest {max(reaches):.1f} um from its pin" if reaches else ""
    results.report("capture flops", problems, detail)

    # Pin sides
    problems = []
    listed = {}
    with open(args.pins) as handle:
        for number_of_line, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4:
                problems.append(f"line {number_of_line} of {args.pins} is unreadable")
                continue
            listed[words[0]] = (words[1], words[2], float(words[3]))
    edges = {
        "west": lambda b: abs(b[0]) < 1e-6 and 0 < b[1] and b[3] < height,
        "south": lambda b: abs(b[1]) < 1e-6 and 0 < b[0] and b[2] < width,
        "east": lambda b: abs(b[2] - width) < 1e-6 and 0 < b[1] and b[3] < inner_y,
        "inner_east": lambda b: abs(b[2] - inner_x) < 1e-6 and inner_y < b[1] and b[3] < height,
        "inner_north": lambda b: abs(b[3] - inner_y) < 1e-6 and inner_x < b[0] and b[2] < width,
    }
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in listed:
            problems.append(f"port {name} is not in the pin order")
            continue
        edge, layer, position = listed[name]
        if len(pin["shapes"]) != 1:
            problems.append(f"port {name} has {len(pin['shapes'])} placed shapes")
            continue
        shape_layer, box = pin["shapes"][0]
        centre = (box[0] + box[2]) / 2 if edge in ("south", "inner_north") else (box[1] + box[3]) / 2
        if edge not in edges or not edges[edge](box):
            problems.append(f"port {name} at {box} is not on the {edge} edge")
        elif abs(centre - position) > 0.005:
            problems.append(f"port {name} is at {centre:.3f} um, not at {position:.3f} um")
        if shape_layer != layer:
            problems.append(f"port {name} is on {shape_layer}, not on {layer}")
    for name in listed:
        if name not in design["pins"]:
            problems.append(f"pin order names {name}, which is no port")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    results.report("pin sides", problems, f"{signal_pins} pins on their edges as {args.pins} gives")

    # Macro places
    problems = []
    expected = expected_macros(settings, geometry, lef, rectangle)
    seen = set()
    for name, component in components.items():
        if component["master"] not in lef or lef[component["master"]]["class"] != "BLOCK":
            continue
        key = None
        for unit in ("lut3d", "split"):
            match = re.search(settings[f"{unit}_path"], name)
            if component["master"] == settings[f"{unit}_master"] and match:
                key = (unit, match.group(1))
        if key is None or key in seen:
            problems.append(f"macro {name} ({component['master']}) is no single bank of the plan")
            continue
        seen.add(key)
        x, y, orient = expected[key]
        if abs(component["x"] - x) > 0.001 or abs(component["y"] - y) > 0.001 or component["orient"] != orient:
            problems.append(f"{name} is at ({component['x']:.2f}, {component['y']:.2f}) {component['orient']}, "
                            f"not at ({x:.2f}, {y:.2f}) {orient}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            problems.append(f"{name} is {component['status']}, not fixed")
    for key in sorted(set(expected) - seen):
        problems.append(f"no macro for {key[0]} bank {key[1]}")
    results.report("macro places", problems, f"{len(seen)} banks at their places, lower bank of each pair mirrored")

    # Scan chains
    problems = []
    chains = []
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain"):
                words = line.split()
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.strip())
            else:
                problems.append(f"unreadable line in {args.chains}: {line.strip()}")
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    net_loads = design["nets"]

    def driver(net):
        for instance, pin in net_loads.get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif instance in components:
                master = lef.get(components[instance]["master"], {"pins": {}})
                if master["pins"].get(pin) == "OUTPUT":
                    return (instance, pin)
        return None

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master == "sg13g2_slgcp_1":
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"^sg13g2_(buf|inv)_", master):
                net = pin_net.get((source[0], "A"))
            else:
                return None
        return None

    reset_ports = set()
    for (instance, pin), net in pin_net.items():
        if pin in ("RESET_B", "SET_B") and instance != "PIN":
            for _ in range(64):
                source = driver(net)
                if source is None:
                    break
                if source[0] == "PIN":
                    reset_ports.add(source[1])
                    break
                if not re.match(r"^sg13g2_(buf|inv)_", components[source[0]]["master"]):
                    break
                net = pin_net.get((source[0], "A"))

    def first_stage(instance, clock):
        net = pin_net.get((instance, "D"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return False
            if source[0] == "PIN":
                return source[1] in reset_ports
            master = components[source[0]]["master"]
            if master.startswith("sg13g2_tie"):
                return True
            if SCAN_FLOP.match(master):
                return clock_of(source[0]) != clock
            if not re.match(r"^sg13g2_(buf|inv)_", master):
                return False
            net = pin_net.get((source[0], "A"))
        return False

    def fed_by(net, wanted):
        # Follow buffers and inverters back; an even number of inversions keeps the data
        inverted = False
        for _ in range(64):
            if net is None:
                return False
            if net == wanted and not inverted:
                return True
            source = driver(net)
            if source is None or source[0] == "PIN":
                return False
            master = components[source[0]]["master"]
            if re.match(r"^sg13g2_inv_", master):
                inverted = not inverted
            elif not BUFFER.match(master):
                return False
            net = pin_net.get((source[0], "A"))
        return False

    # Spare flops stay out of the chains until an ECO puts them to use
    scan_flops = {name for name, c in components.items()
                  if SCAN_FLOP.match(c["master"]) and not name.startswith("spare_")}
    plain = sorted(name for name, c in components.items() if PLAIN_FLOP.match(c["master"]))
    problems += [f"{name} ({components[name]['master']}) is no scan flop" for name in plain]
    expected_clocks = ["px_clk"] * int(number(settings, "scan_chains_px")) + ["hclk"] * int(number(settings, "scan_chains_hclk"))
    if [chain["clock"] for chain in sorted(chains, key=lambda c: c["index"])] != expected_clocks:
        problems.append(f"chains are {[c['clock'] for c in chains]}, not {expected_clocks}")
    stitched = defaultdict(int)
    for chain in chains:
        index = chain["index"]
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
        previous = pin_net.get(("PIN", chain["scan_in"]))
        for flop in chain["flops"]:
            stitched[flop] += 1
            if flop not in components:
                problems.append(f"chain {index}: {flop} is not in the layout")
                previous = None
                continue
            if previous is None or not fed_by(pin_net.get((flop, "SCD")), previous):
                problems.append(f"chain {index}: {flop}/SCD is not fed by the step before")
            clock = clock_of(flop)
            if clock != chain["clock"]:
                problems.append(f"chain {index} on {chain['clock']}: {flop} is clocked by {clock}")
            previous = pin_net.get((flop, "Q"))
        if chain["flops"] and not fed_by(pin_net.get(("PIN", chain["scan_out"])), previous):
            problems.append(f"chain {index}: {chain['scan_out']} is not driven by the last flop")
        if chain["flops"] and first_stage(chain["flops"][-1], chain["clock"]):
            problems.append(f"chain {index} ends on the synchronizer first stage {chain['flops'][-1]}")
    problems += [f"{flop} is in {count} chains" for flop, count in stitched.items() if count > 1]
    problems += [f"{flop} is in no chain" for flop in sorted(scan_flops - set(stitched))]
    px_lengths = [c["length"] for c in chains if c["clock"] == "px_clk"]
    if px_lengths and max(px_lengths) - min(px_lengths) > 1:
        problems.append(f"px_clk chains are unbalanced: {px_lengths}")
    lengths = ", ".join(f"{c['index']}:{c['clock']}:{c['length']}" for c in chains)
    results.report("scan chains", problems, f"{len(chains)} chains ({lengths})")

    # Routing layers
    problems = []
    layer_range = (settings.get("signal_layer_min"), settings.get("signal_layer_max"))
    if layer_range[0] not in SIGNAL_LAYERS or layer_range[1] not in SIGNAL_LAYERS:
        problems.append(f"signal layers {layer_range[0]} to {layer_range[1]} leave Metal1 to Metal5")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != "TopMetal2" for layer, _ in pin["shapes"]):
                problems.append(f"supply pin {name} is not on TopMetal2")
        elif any(layer not in SIGNAL_LAYERS for layer, _ in pin["shapes"]):
            problems.append(f"pin {name} is on a layer above Metal5")
    for layer, count in design["wire_layers"].items():
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{count} signal wires on {layer}")
    results.report("routing layers", problems,
                   f"signals on {layer_range[0]} to {layer_range[1]}, {sum(design['wire_layers'].values())} routed segments seen")

    print(f"{results.passed} passed, {results.failed} failed" + (f", {results.skipped} skipped" if results.skipped else ""))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
