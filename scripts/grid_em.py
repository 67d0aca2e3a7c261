#!/usr/bin/env python3
"""Electromigration check of the supply grid"""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tomllib

BUCKET = 20000
NODE = re.compile(r"^(ITermNode|Node)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
WORST_PLACES = 5


class CheckError(Exception):
    pass


def buckets(xmin, ymin, xmax, ymax):
    for bx in range(xmin // BUCKET, xmax // BUCKET + 1):
        for by in range(ymin // BUCKET, ymax // BUCKET + 1):
            yield bx, by


# Grid shapes as the layout session wrote them
class Grid:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.viadefs = collections.defaultdict(lambda: {"cuts": [], "pads": []})
        self.vias = []
        self.rects = collections.defaultdict(list)
        self.index = collections.defaultdict(list)
        self.via_index = collections.defaultdict(list)
        self.pins = []
        self.wire_layers = set()
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.add(fields)
                except (ValueError, IndexError, KeyError):
                    raise CheckError(f"{path}:{number}: cannot parse the line {line.strip()!r}")
        if not self.units:
            raise CheckError(f"{path} gives no database units")
        for via in self.vias:
            self.place(via)

    def add(self, fields):
        kind = fields[0]
        if kind == "units":
            self.units = int(fields[1])
        elif kind == "wire":
            rail, layer = fields[1], fields[2]
            box = tuple(int(value) for value in fields[3:7])
            self.add_rect(layer, box, {"class": "wire", "rail": rail, "shape": fields[7]})
            self.wire_layers.add(layer)
        elif kind == "viabox":
            name, part, layer = fields[1], fields[2], fields[3]
            box = tuple(int(value) for value in fields[4:8])
            if part not in ("cut", "pad"):
                raise ValueError(part)
            self.viadefs[name]["cuts" if part == "cut" else "pads"].append((layer, box))
        elif kind == "via":
            rail, name = fields[1], fields[2]
            if name not in self.viadefs:
                raise KeyError(name)
            self.vias.append({"rail": rail, "name": name, "x": int(fields[3]), "y": int(fields[4])})
        elif kind == "pin":
            rail, instance, terminal, layer = fields[1:5]
            box = tuple(int(value) for value in fields[5:9])
            pin = {"class": "pin", "rail": rail, "instance": instance, "terminal": terminal, "layer": layer, "box": box}
            self.pins.append(pin)
            self.add_rect(layer, box, pin)
        else:
            raise ValueError(kind)

    def add_rect(self, layer, box, info):
        entry = (box, info)
        self.rects[layer].append(entry)
        for key in buckets(*box):
            self.index[(layer,) + key].append(entry)

    # Place a via's cuts and pads
    def place(self, via):
        definition = self.viadefs[via["name"]]
        if not definition["cuts"]:
            raise CheckError(f"{self.path}: via {via['name']} has no cuts")
        cut_layers = {layer for layer, _ in definition["cuts"]}
        pad_layers = sorted({layer for layer, _ in definition["pads"]})
        if len(cut_layers) != 1 or len(pad_layers) != 2:
            raise CheckError(f"{self.path}: via {via['name']} has cut layers {cut_layers} and pad layers {pad_layers}")
        via["cut_layer"] = cut_layers.pop()
        via["pad_layers"] = pad_layers
        via["cuts"] = [(box[0] + box[2]) // 2 + via["x"] for _, box in definition["cuts"]], \
            [(box[1] + box[3]) // 2 + via["y"] for _, box in definition["cuts"]]
        xs = [box[0] + via["x"] for _, box in definition["cuts"]] + [box[2] + via["x"] for _, box in definition["cuts"]]
        ys = [box[1] + via["y"] for _, box in definition["cuts"]] + [box[3] + via["y"] for _, box in definition["cuts"]]
        via["cut_box"] = (min(xs), min(ys), max(xs), max(ys))
        via["pads"] = []
        via["resistors"] = []
        for layer, box in definition["pads"]:
            placed = (box[0] + via["x"], box[1] + via["y"], box[2] + via["x"], box[3] + via["y"])
            via["pads"].append((layer, placed))
            self.add_rect(layer, placed, {"class": "pad", "rail": via["rail"], "via": via["name"]})
        boxes = [via["cut_box"]] + [box for _, box in via["pads"]]
        via["box"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))
        for key in buckets(*via["box"]):
            self.via_index[key].append(via)

    def containing(self, layer, x1, y1, x2, y2):
        found = []
        for box, info in self.index.get((layer, x1 // BUCKET, y1 // BUCKET), []):
            if box[0] <= min(x1, x2) and max(x1, x2) <= box[2] and box[1] <= min(y1, y2) and max(y1, y2) <= box[3]:
                found.append((box, info))
        return found

    # Find the via whose shapes hold either end of a via resistor
    # The solver may put one end on the centre line of the strap above or
    # below, outside the via's own shapes.
    def via_at(self, lower, upper, points):
        found = {}
        for x, y in points:
            for via in self.via_index.get((x // BUCKET, y // BUCKET), []):
                box = via["box"]
                if via["pad_layers"] == sorted([lower, upper]) and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    found[id(via)] = via
        return list(found.values())


def node_place(name):
    match = NODE.match(name)
    if not match:
        raise CheckError(f"cannot parse the node name {name}")
    return match.group(1), match.group(2), int(match.group(3)), int(match.group(4))


# Network of one rail as the layout tool wrote it
def read_deck(path):
    resistors, sinks, sources = [], [], []
    sink_owner = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("*"):
                match = re.match(r"^\* Sink for (\S+)/(\S+)$", text)
                sink_owner = match.groups() if match else None
                continue
            fields = text.split()
            if fields[0].upper() in (".OPTION", ".OP", ".SAVE", ".END"):
                continue
            try:
                if fields[0].startswith("R") and len(fields) == 4 and fields[3].startswith("R="):
                    resistors.append((fields[1], fields[2], float(fields[3][2:])))
                elif fields[0].startswith("I") and len(fields) == 5 and "0" in fields[1:3] and fields[3] == "DC":
                    if sink_owner is None or fields[1] == fields[2]:
                        raise ValueError("sink without owner")
                    node, toward = (fields[1], "0") if fields[2] == "0" else (fields[2], fields[1])
                    sinks.append((node, float(fields[4]), sink_owner, toward == "0"))
                    sink_owner = None
                elif fields[0].startswith("V") and len(fields) == 5 and fields[2] == "0" and fields[3] == "DC":
                    sources.append((fields[1], float(fields[4])))
                else:
                    raise ValueError("unknown line")
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse the line {text!r}")
    if not resistors or not sinks or not sources:
        raise CheckError(f"{path} has {len(resistors)} resistors, {len(sinks)} sinks and {len(sources)} sources")
    return resistors, sinks, sources


# Solve the network in the circuit simulator
def solve(deck_path, resistors, sinks, sources, work):
    circuit = os.path.join(work, os.path.basename(deck_path) + ".cir")
    raw = os.path.join(work, os.path.basename(deck_path) + ".raw")
    log = os.path.join(work, os.path.basename(deck_path) + ".ngspice.log")
    with open(circuit, "w", encoding="utf-8") as handle:
        handle.write(f"* supply network of {os.path.basename(deck_path)}\n")
        for index, (first, second, ohms) in enumerate(resistors):
            handle.write(f"R{index} {first} {second} {ohms!r}\n")
        for index, (node, amps, _, into_ground) in enumerate(sinks):
            pins = f"{node} 0" if into_ground else f"0 {node}"
            handle.write(f"I{index} {pins} DC {amps!r}\n")
        for index, (node, volts) in enumerate(sources):
            handle.write(f"V{index} {node} 0 DC {volts!r}\n")
        handle.write(f".options klu\n.control\nset filetype=ascii\nop\nwrite {raw}\n.endc\n.end\n")
    if os.path.exists(raw):
        os.remove(raw)
    with open(log, "w", encoding="utf-8") as handle:
        result = subprocess.run(["ngspice", "-b", circuit], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(raw):
        raise CheckError(f"the solve of {deck_path} failed (exit {result.returncode}), see {log}")
    names, values = [], []
    with open(raw, encoding="utf-8") as handle:
        section = None
        for line in handle:
            if line.startswith("No. Points:") and line.split(":")[1].strip() != "1":
                raise CheckError(f"{raw} holds more than one point")
            if line.startswith("Variables:"):
                section = "variables"
                continue
            if line.startswith("Values:"):
                section = "values"
                continue
            if section == "variables":
                fields = line.split()
                names.append(fields[1])
            elif section == "values":
                fields = line.split()
                if fields:
                    values.append(float(fields[-1]))
    if not names or len(names) != len(values):
        raise CheckError(f"{raw} has {len(names)} variables and {len(values)} values")
    volts = {}
    for name, value in zip(names, values):
        match = re.match(r"^v\((.+)\)$", name)
        if match:
            volts[match.group(1)] = value
    for node, value in sources:
        volts[node.lower()] = value
    os.remove(circuit)
    os.remove(raw)
    return volts


def wire_limit(limits, layer, width_um):
    rule = limits["wire"].get(layer)
    if rule is None:
        raise CheckError(f"no current limit for wire layer {layer}")
    if "wide_um" not in rule or width_um > rule["wide_um"]:
        return rule["ma_per_um"] * width_um
    if width_um >= rule["narrow_um"]:
        return rule["narrow_ma"]
    raise CheckError(f"no current limit for a {width_um:.3f} um wide {layer} wire")


# Judge every resistor of one solved rail
def judge_case(grid, limits, deck_path, work, rail, tool_drop):
    resistors, sinks, sources = read_deck(deck_path)
    volts = solve(deck_path, resistors, sinks, sources, work)
    supply = sources[0][1]
    if any(abs(value - supply) > 1e-9 for _, value in sources):
        raise CheckError(f"{deck_path}: sources at more than one voltage")

    # Compare the worst drop with the layout tool's
    drops = [abs(volts[node.lower()] - supply) for node, _, _, _ in sinks if node.startswith("ITermNode")]
    solved_drop = max(drops)
    if tool_drop is not None and abs(solved_drop - tool_drop) > max(0.02 * tool_drop, 2e-6):
        raise CheckError(f"{deck_path}: the solve gives a worst cell drop of {solved_drop * 1e3:.4f} mV, "
                         f"the layout tool {tool_drop * 1e3:.4f} mV")

    units = grid.units
    segments = []
    taps = {"count": 0, "max_ma": 0.0}
    via_currents = collections.defaultdict(list)
    read_layers = collections.Counter()
    for first, second, ohms in resistors:
        try:
            current = abs(volts[first.lower()] - volts[second.lower()]) / ohms * 1e3
        except KeyError as missing:
            raise CheckError(f"{deck_path}: the solve has no voltage for node {missing}")
        kind1, layer1, x1, y1 = node_place(first)
        kind2, layer2, x2, y2 = node_place(second)

        # Cell taps are the model's links from a rail to a cell's pin
        if "ITermNode" in (kind1, kind2):
            if layer1 != layer2 or ohms > 0.01:
                raise CheckError(f"{deck_path}: unexpected tap {first} {second} of {ohms} ohm")
            taps["count"] += 1
            taps["max_ma"] = max(taps["max_ma"], current)
            continue

        # Vias join two layers within one via's shapes
        if layer1 != layer2:
            found = grid.via_at(layer1, layer2, [(x1, y1), (x2, y2)])
            if len(found) != 1:
                raise CheckError(f"{deck_path}: the via resistor from ({x1 / units}, {y1 / units}) on {layer1} to "
                                 f"({x2 / units}, {y2 / units}) on {layer2} matches {len(found)} vias of the grid")
            upper, lower = (first, second) if limits["_order"][layer1] > limits["_order"][layer2] else (second, first)
            downward = (volts[upper.lower()] - volts[lower.lower()]) / ohms * 1e3
            via_currents[id(found[0])].append((found[0], ohms, current, downward))
            continue

        # Wires lie along one axis
        if x1 != x2 and y1 != y2:
            raise CheckError(f"{deck_path}: the {layer1} resistor {first} {second} is not along an axis")
        found = grid.containing(layer1, x1, y1, x2, y2)
        if not found:
            raise CheckError(f"{deck_path}: the {layer1} resistor from ({x1 / units}, {y1 / units}) to "
                             f"({x2 / units}, {y2 / units}) lies in no shape of the grid")
        horizontal = y1 == y2
        widest = max(found, key=lambda item: (item[0][3] - item[0][1]) if horizontal else (item[0][2] - item[0][0]))
        box, info = widest
        width = ((box[3] - box[1]) if horizontal else (box[2] - box[0])) / units
        limit = wire_limit(limits, layer1, width)
        kind = info["class"] if info["class"] != "pin" else f"pin of {info['instance']}"
        read_layers[layer1] += 1
        segments.append({"layer": layer1, "kind": kind, "place": [layer1, *box], "width_um": width, "current_ma": current,
                         "limit_ma": limit,
                         "share": current / limit, "x": (x1 + x2) / 2 / units, "y": (y1 + y2) / 2 / units,
                         "length_um": (abs(x2 - x1) + abs(y2 - y1)) / units})

    # Count each via's cuts and share them among its resistors
    # The solver may split an array into several resistors. Each resistor's
    # cuts are the per-cut resistance of the technology LEF over its own, and
    # together they must give the cuts that the via's definition draws. The
    # current of a resistor is taken as spread evenly over its cuts.
    vias = []
    for entries in via_currents.values():
        via = entries[0][0]
        drawn_cuts = len(via["cuts"][0])
        rule = limits["via"].get(via["cut_layer"])
        if rule is None:
            raise CheckError(f"no current limit for via layer {via['cut_layer']}")
        per_cut_ohms = limits["_cut_ohms"].get(via["cut_layer"])
        if not per_cut_ohms:
            raise CheckError(f"the technology LEF gives no resistance for {via['cut_layer']}")
        counts = []
        for _, ohms, _, _ in entries:
            ratio = per_cut_ohms / ohms
            cuts = round(ratio)
            if cuts < 1 or abs(ratio / cuts - 1.0) > 0.1:
                raise CheckError(f"{deck_path}: a resistor of via {via['name']} at ({via['x'] / units}, {via['y'] / units}) "
                                 f"has {ohms:.4f} ohm, {ratio:.2f} cuts of {per_cut_ohms} ohm")
            counts.append(cuts)
        if sum(counts) != drawn_cuts:
            raise CheckError(f"{deck_path}: via {via['name']} at ({via['x'] / units}, {via['y'] / units}) draws "
                             f"{drawn_cuts} cuts, its resistors hold {sum(counts)}")
        worst = max(((current / cuts, cuts) for (_, _, current, _), cuts in zip(entries, counts)))
        read_layers[via["cut_layer"]] += 1
        total = sum(entry[2] for entry in entries)
        vias.append({"layer": via["cut_layer"], "via": via["name"], "cuts": drawn_cuts, "resistors": len(entries),
                     "array_ma": total, "downward_ma": sum(entry[3] for entry in entries), "current_ma": worst[0], "cuts_of_worst": worst[1],
                     "limit_ma": rule["ma_per_cut"], "share": worst[0] / rule["ma_per_cut"],
                     "x": via["x"] / units, "y": via["y"] / units, "place": [via["name"], via["x"], via["y"]],
                     "via_ref": via})

    # Current into each macro through the vias on its pins
    macros = {}
    for pin in grid.pins:
        if pin["rail"] != rail:
            continue
        macros.setdefault(pin["instance"], {"pins": [], "vias": {}})["pins"].append(pin)
    for entry in vias:
        via = entry["via_ref"]
        for layer, pad in via["pads"]:
            for instance, macro in macros.items():
                for pin in macro["pins"]:
                    box = pin["box"]
                    if pin["layer"] == layer and pad[0] < box[2] and box[0] < pad[2] and pad[1] < box[3] and box[1] < pad[3]:
                        macro["vias"][id(via)] = entry
    sink_by_macro = collections.Counter()
    for _, amps, (instance, _), _ in sinks:
        if instance in macros:
            sink_by_macro[instance] += amps * 1e3
    macro_rows = []
    for instance, macro in sorted(macros.items()):
        connections = list(macro["vias"].values())
        if not connections:
            raise CheckError(f"{deck_path}: no via of {rail} lands on the pins of {instance}")
        # Count the current that passes along a pin from one via to another once
        into = abs(sum(entry["downward_ma"] for entry in connections))
        drawn = sink_by_macro[instance]
        if abs(into - drawn) > 0.02 * drawn + 1e-6:
            raise CheckError(f"{deck_path}: {into:.4f} mA enters {instance} through its vias, but it draws {drawn:.4f} mA")
        worst = max(connections, key=lambda entry: entry["share"])
        macro_rows.append({"instance": instance, "current_ma": into, "drawn_ma": drawn, "vias": len(connections),
                           "worst_via": {key: worst[key] for key in ("layer", "via", "cuts", "current_ma", "limit_ma",
                                                                     "share", "x", "y")}})
    for entry in vias:
        del entry["via_ref"]
    return {"segments": segments, "vias": vias, "taps": taps, "macros": macro_rows, "read_layers": dict(read_layers),
            "solved_drop_v": solved_drop, "sources": len(sources), "sinks": len(sinks), "resistors": len(resistors),
            "drawn_ma": sum(amps for _, amps, _, _ in sinks) * 1e3}


def read_tech_lef(path):
    values, resistances, order = {}, {}, {}
    layer = None
    for line in open(path, encoding="utf-8"):
        text = line.split("#")[0].strip()
        match = re.match(r"^LAYER\s+(\S+)$", text)
        if match:
            layer = match.group(1)
            order.setdefault(layer, len(order))
            continue
        if layer and re.match(rf"^END\s+{re.escape(layer)}$", text):
            layer = None
            continue
        if layer:
            match = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", text)
            if match:
                values[layer] = float(match.group(1))
            match = re.match(r"^RESISTANCE\s+([0-9.eE+-]+)\s*;", text)
            if match:
                resistances[layer] = float(match.group(1))
    return values, resistances, order


def tool_drop(log_path, activity, corner, rail, feed):
    pattern = rf"^power_corner: IR {activity} {corner} {rail} {feed} worst drop ([0-9.eE+-]+) V"
    match = re.search(pattern, open(log_path, encoding="utf-8", errors="replace").read(), re.M)
    if not match:
        raise CheckError(f"{log_path} has no worst drop of {rail} fed at the {feed}")
    return float(match.group(1))


# Keep the worst resistor of each wire shape or via
def worst_places(items):
    unique, seen = [], set()
    for item in sorted(items, key=lambda item: -item["share"]):
        key = tuple(item["place"])
        if key not in seen:
            seen.add(key)
            unique.append(item)
            if len(unique) == WORST_PLACES:
                break
    return unique


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# Write the record's tables from the reports of the check
def tables(paths):
    for path in paths:
        report = json.load(open(path, encoding="utf-8"))
        title = f"{report['name']} (``{path}``)"
        print(f"{title}\n{'~' * len(title)}\n")
        rows = []
        for layer, item in sorted(report["worst_by_layer"].items(), key=lambda entry: entry[0]):
            size = f"{item['width_um']:.2f} um" if "width_um" in item else f"{item['cuts_of_worst']} of {item['cuts']} cuts"
            rows.append([layer, f"{item['current_ma'] * 1e3:.1f}", size, f"{item['limit_ma']:.3f}",
                         f"{100 * item['share']:.1f}", item["case"], f"{item['x']:.2f}, {item['y']:.2f}"])
        print(rst_table(["Layer", "Current (uA)", "Width or cuts", "Limit (mA)", "Share (%)", "Case", "At (um)"], rows))
        print()
        rows = [[str(rank), item["layer"], f"{item['x']:.2f}, {item['y']:.2f}", f"{item['current_ma'] * 1e3:.1f}",
                 f"{100 * item['share']:.1f}", item["case"]] for rank, item in enumerate(report["worst_places"], 1)]
        print(rst_table(["Place", "Layer", "At (um)", "Current (uA)", "Share (%)", "Case"], rows))
        print()
        rows = []
        for instance in sorted({row["instance"] for row in report["macros"]}):
            entries = [row for row in report["macros"] if row["instance"] == instance]
            most = max(entries, key=lambda row: row["current_ma"])
            worst = max(entries, key=lambda row: row["worst_via"]["share"])
            via = worst["worst_via"]
            rows.append([instance, f"{most['current_ma']:.3f}", most["case"], f"{via['current_ma'] * 1e3:.2f}",
                         via["layer"], f"{via['cuts']}", f"{100 * via['share']:.2f}"])
        print(rst_table(["SRAM", "Current (mA)", "Case", "Worst via (uA a cut)", "Layer", "Cuts", "Share (%)"], rows))
        print()


def main():
    if sys.argv[1:2] == ["--tables"]:
        tables(sys.argv[2:])
        return
    parser = argparse.ArgumentParser(description="Judge the supply grid's currents against the kit's limits.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="folder of the database's power sessions")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--activities", nargs="+", required=True)
    parser.add_argument("--feeds", nargs="+", default=["ends", "straps"])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--match-lef", action="store_true", help="fail where a limit differs from the technology LEF's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        run(args)
    except CheckError as error:
        sys.exit(f"grid_em: FAIL {error}")


def run(args):
    limits = tomllib.load(open(args.limits, "rb"))
    for section in ("wire", "via"):
        if section not in limits:
            raise CheckError(f"{args.limits} has no [{section}] tables")

    # Compare the limits with the technology LEF's
    lef_values, lef_resistances, lef_order = read_tech_lef(args.tech_lef)
    if args.match_lef:
        for section, key in (("wire", "ma_per_um"), ("via", "ma_per_cut")):
            for layer, rule in limits[section].items():
                if layer in lef_values and abs(lef_values[layer] - rule[key]) > 1e-9:
                    raise CheckError(f"{layer}: {rule[key]} in {args.limits}, {lef_values[layer]} in the technology LEF")
        print(f"grid_em: the limits of {args.limits} match the technology LEF's on "
              f"{', '.join(sorted(layer for section in ('wire', 'via') for layer in limits[section] if layer in lef_values))}")
    limits["_cut_ohms"] = lef_resistances
    limits["_order"] = lef_order

    work = os.path.dirname(os.path.abspath(args.out))
    cases = []
    over_count = 0
    worst_by_layer = {}
    places = []
    macros = []
    for activity in args.activities:
        stem = os.path.join(args.dir, f"{args.corner}_{activity}")
        grid = Grid(stem + ".grid.tsv")
        used = set(grid.wire_layers) | {layer for via in grid.vias for layer in via["pad_layers"]} \
            | {via["cut_layer"] for via in grid.vias}
        for layer in sorted(used):
            if layer not in limits["wire"] and layer not in limits["via"]:
                raise CheckError(f"the grid uses {layer}, which has no current limit")
        for feed in args.feeds:
            for rail in args.rails:
                deck = f"{stem}.{feed}.{rail}.sp"
                if not os.path.isfile(deck):
                    raise CheckError(f"no network {deck}")
                drop = tool_drop(stem + ".log", activity, args.corner, rail, feed)
                print(f"grid_em: {args.name} {activity} {feed} {rail}: solving {deck}", flush=True)
                result = judge_case(grid, limits, deck, work, rail, drop)
                rail_used = {layer for layer in used if any(
                    (layer in (via["cut_layer"], *via["pad_layers"])) for via in grid.vias if via["rail"] == rail)
                    or any(info["rail"] == rail for _, info in grid.rects.get(layer, []) if info["class"] == "wire")}
                missing = sorted(layer for layer in rail_used if result["read_layers"].get(layer, 0) == 0)
                if missing:
                    raise CheckError(f"{deck}: no resistor read on {', '.join(missing)}, which the grid of {rail} uses")
                case = f"{activity}/{feed}/{rail}"
                items = result["segments"] + result["vias"]
                for item in items:
                    item["case"] = case
                    key = item["layer"]
                    if key not in worst_by_layer or item["share"] > worst_by_layer[key]["share"]:
                        worst_by_layer[key] = item
                places.extend(worst_places(items))
                over_count += sum(1 for item in items if item["share"] > 1.0)
                for row in result["macros"]:
                    row["case"] = case
                macros.extend(result["macros"])
                worst = max(items, key=lambda item: item["share"])
                print(f"grid_em: {args.name} {case}: {result['resistors']} resistors, {result['sinks']} sinks, "
                      f"{result['sources']} sources, {result['drawn_ma']:.3f} mA drawn, worst cell drop "
                      f"{result['solved_drop_v'] * 1e3:.4f} mV (layout tool {drop * 1e3:.4f} mV), "
                      f"worst share {100 * worst['share']:.1f}% on {worst['layer']} at ({worst['x']:.2f}, {worst['y']:.2f}); "
                      f"taps {result['taps']['count']} up to {result['taps']['max_ma'] * 1e3:.2f} uA, not judged", flush=True)
                cases.append({"case": case, "resistors": result["resistors"], "sinks": result["sinks"],
                              "sources": result["sources"], "drawn_ma": result["drawn_ma"],
                              "solved_drop_v": result["solved_drop_v"], "tool_drop_v": drop,
                              "worst": worst, "taps": result["taps"]})

    unique = worst_places(places)
    worst_share = max(item["share"] for item in worst_by_layer.values())
    report = {"name": args.name, "corner": args.corner, "limits": args.limits, "cases": cases,
              "worst_by_layer": worst_by_layer, "worst_places": unique[:WORST_PLACES],
              "macros": sorted(macros, key=lambda row: (row["instance"], row["case"])), "worst_share": worst_share,
              "derating_allowed": 1.0 / worst_share if worst_share > 0 else math.inf}
    json.dump(report, open(args.out, "w", encoding="utf-8"), indent=1)
    for layer, item in sorted(worst_by_layer.items()):
        size = f"{item['width_um']:.2f} um" if "width_um" in item else f"{item['cuts_of_worst']} of {item['cuts']} cuts"
        print(f"grid_em: {args.name} worst {layer}: {item['current_ma'] * 1e3:.1f} uA on {size} "
              f"({item.get('kind', item.get('via'))}), limit {item['limit_ma']:.3f} mA, {100 * item['share']:.1f}%, "
              f"{item['case']} at ({item['x']:.2f}, {item['y']:.2f})")
    for instance in sorted({row["instance"] for row in macros}):
        rows = [row for row in macros if row["instance"] == instance]
        most = max(rows, key=lambda row: row["current_ma"])
        worst = max(rows, key=lambda row: row["worst_via"]["share"])
        print(f"grid_em: {args.name} {instance}: up to {most['current_ma']:.3f} mA ({most['case']}) through "
              f"{most['vias']} vias, worst via {worst['worst_via']['current_ma'] * 1e3:.1f} uA a cut on "
              f"{worst['worst_via']['layer']}, {100 * worst['worst_via']['share']:.1f}% ({worst['case']})")
    for rank, item in enumerate(unique[:WORST_PLACES], 1):
        print(f"grid_em: {args.name} place {rank}: {item['layer']} at ({item['x']:.2f}, {item['y']:.2f}), "
              f"{item['current_ma'] * 1e3:.1f} uA, {100 * item['share']:.1f}%, {item['case']}")
    over = [item for item in unique if item["share"] > 1.0]
    if over:
        raise CheckError(f"{over_count} resistors in {len(over)} or more places over their limit, "
                         f"worst {100 * over[0]['share']:.1f}% on "
                         f"{over[0]['layer']} at ({over[0]['x']:.2f}, {over[0]['y']:.2f}) in {over[0]['case']}")
    print(f"grid_em: {args.name} pass, worst share {100 * worst_share:.1f}% of the limit at 105 C; the limits may be "
          f"derated by up to {1.0 / worst_share:.2f} times at 125 C before the worst place reaches its limit; "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
