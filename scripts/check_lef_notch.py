#!/usr/bin/env python3
"""Notch check of a block abstract."""

import argparse
import re
import sys

EPSILON = 1e-6
OUTLINE_NAMES = ("die_width", "die_height", "notch_width", "notch_height")


def read_outline(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
                if match and match.group(1) in OUTLINE_NAMES:
                    figures[match.group(1)] = float(match.group(2))
    missing = [name for name in OUTLINE_NAMES if name not in figures]
    if missing:
        raise ValueError(f"{' and '.join(paths)} do not set {', '.join(missing)}")
    return [figures[name] for name in OUTLINE_NAMES]


def read_pin_order(path):
    """Edge, layer and centre of each port, as the pin order file gives them."""
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise ValueError(f"line {number} of {path} is unreadable")
            try:
                pins[words[0]] = (words[1], words[2], float(words[3]))
            except ValueError:
                raise ValueError(f"line {number} of {path} is unreadable") from None
    if not pins:
        raise ValueError(f"{path} lists no port")
    return pins


def edge_problems(shapes, uses, pins, width, height):
    """Signal pins of the abstract that are missing or stand off their edge of the pin order."""
    problems = []
    found = {}
    for owner, layer, kind, values, line in shapes:
        if owner.startswith("PIN ") and kind == "RECT" and uses.get(owner[4:]) not in ("POWER", "GROUND"):
            found.setdefault(owner[4:], []).append((layer, values, line))
    touches = {
        "west": lambda left, bottom, right, top: abs(left) < EPSILON,
        "east": lambda left, bottom, right, top: abs(right - width) < EPSILON,
        "south": lambda left, bottom, right, top: abs(bottom) < EPSILON,
        "north": lambda left, bottom, right, top: abs(top - height) < EPSILON,
    }
    for name, (edge, layer, position) in sorted(pins.items()):
        if edge not in touches:
            problems.append(f"PIN {name}: the pin order puts it on an edge '{edge}' that a rectangle has not")
            continue
        if name not in found:
            problems.append(f"PIN {name} has no shape in the abstract")
            continue
        on_edge = False
        for shape_layer, values, line in found[name]:
            left, right = sorted(values[0::2])
            bottom, top = sorted(values[1::2])
            centre = (left + right) / 2 if edge in ("south", "north") else (bottom + top) / 2
            if shape_layer == layer and touches[edge](left, bottom, right, top) and abs(centre - position) < 0.005:
                on_edge = True
        if not on_edge:
            layer_found, values, line = found[name][0]
            coordinates = " ".join(f"{value:g}" for value in values)
            problems.append(f"line {line}: PIN {name} {layer_found} RECT {coordinates} is not on the {edge} edge "
                            f"at {position:g} um on {layer}")
    problems += [f"PIN {name} of the abstract is not in the pin order" for name in sorted(set(found) - set(pins))]
    return problems


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield number, word


def statement(stream):
    words = []
    for number, word in stream:
        if word == ";":
            return number, words
        words.append(word)
    raise ValueError("the file ends inside a statement")


def numbers(words, line):
    if words[:1] == ["ITERATE"]:
        raise ValueError(f"line {line}: ITERATE shapes are not read")
    if words[:1] == ["MASK"]:
        words = words[2:]
    try:
        return [float(word) for word in words]
    except ValueError:
        raise ValueError(f"line {line}: no coordinates in '{' '.join(words)}'") from None


def read_macro(path, macro):
    """Shapes of the macro as (owner, layer, kind, coordinates, line), its size and the use of each pin."""
    shapes = []
    uses = {}
    size = None
    stream = tokens(path)
    inside = False
    pin = None
    section = None
    layer = None
    for line, word in stream:
        if not inside:
            if word == "MACRO" and next(stream)[1] == macro:
                inside = True
            continue
        if word == "PIN":
            pin = next(stream)[1]
        elif word in ("PORT", "OBS"):
            section = word
            layer = None
        elif word == "END":
            if section:
                section = None
            elif pin:
                name = next(stream)[1]
                if name != pin:
                    raise ValueError(f"line {line}: END {name} inside PIN {pin}")
                pin = None
            else:
                name = next(stream)[1]
                if name != macro:
                    raise ValueError(f"line {line}: END {name} inside MACRO {macro}")
                return shapes, size, uses
        elif word == "SIZE":
            _, words = statement(stream)
            if len(words) != 3 or words[1] != "BY":
                raise ValueError(f"line {line}: cannot read SIZE {' '.join(words)}")
            size = (float(words[0]), float(words[2]))
        elif pin and not section and word == "USE":
            _, words = statement(stream)
            uses[pin] = words[0] if words else ""
        elif section and word == "LAYER":
            _, words = statement(stream)
            layer = words[0]
        elif section and word in ("RECT", "POLYGON", "VIA"):
            _, words = statement(stream)
            owner = f"PIN {pin}" if section == "PORT" else "OBS"
            if word == "VIA":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                shapes.append((owner, words[2] if len(words) > 2 else "?", "VIA", numbers(words[:2], line), line))
            else:
                values = numbers(words, line)
                if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    raise ValueError(f"line {line}: cannot read {word} {' '.join(words)}")
                shapes.append((owner, layer, word, values, line))
        else:
            statement(stream)
    raise ValueError(f"no MACRO {macro} in {path}" if not inside else f"MACRO {macro} has no END")


def clip(points, notch):
    """The polygon clipped to the notch rectangle (Sutherland and Hodgman)."""
    x0, y0, x1, y1 = notch
    edges = [
        lambda p: p[0] >= x0, lambda p: p[0] <= x1,
        lambda p: p[1] >= y0, lambda p: p[1] <= y1,
    ]
    bounds = [("x", x0), ("x", x1), ("y", y0), ("y", y1)]
    for keep, (axis, value) in zip(edges, bounds):
        result = []
        for index, current in enumerate(points):
            previous = points[index - 1]
            if keep(current) != keep(previous):
                a, b = (0, 1) if axis == "x" else (1, 0)
                share = (value - previous[a]) / (current[a] - previous[a])
                crossing = [0.0, 0.0]
                crossing[a] = value
                crossing[b] = previous[b] + share * (current[b] - previous[b])
                result.append(tuple(crossing))
            if keep(current):
                result.append(current)
        points = result
        if not points:
            break
    return points


def area(points):
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def inside_notch(kind, values, notch):
    x0, y0, x1, y1 = notch
    if kind == "VIA":
        x, y = values
        return x0 + EPSILON < x < x1 - EPSILON and y0 + EPSILON < y < y1 - EPSILON
    if kind == "RECT":
        left, right = sorted(values[0::2])
        bottom, top = sorted(values[1::2])
        return min(right, x1) - max(left, x0) > EPSILON and min(top, y1) - max(bottom, y0) > EPSILON
    points = list(zip(values[0::2], values[1::2]))
    return area(clip(points, notch)) > EPSILON


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="mangerite")
    parser.add_argument("--settings", nargs="+",
                        help="layout settings that set die_width, die_height, notch_width and notch_height, "
                        "each file read over the ones before it")
    parser.add_argument("--pins", help="pin order file; every signal pin must then lie on its edge at its place")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--notch", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    try:
        if args.die and args.notch:
            die_width, die_height = args.die
            notch_width, notch_height = args.notch
        elif args.settings:
            die_width, die_height, notch_width, notch_height = read_outline(args.settings)
        else:
            parser.error("give --settings, or both --die and --notch")
        notch = (die_width - notch_width, die_height - notch_height, die_width, die_height)
        if notch_width == 0 and notch_height == 0:
            print(f"check_lef_notch: {args.lef}, MACRO {args.macro}, a rectangle with no notch")
        else:
            print(f"check_lef_notch: {args.lef}, MACRO {args.macro}, notch ({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f})")
        pin_order = read_pin_order(args.pins) if args.pins else None
        shapes, size, uses = read_macro(args.lef, args.macro)
    except (OSError, ValueError, StopIteration) as error:
        print(f"check_lef_notch: FAIL, cannot check: {str(error) or 'the file ends early'}")
        return 1

    problems = []
    if size is None:
        problems.append("the MACRO has no SIZE")
    elif abs(size[0] - die_width) > EPSILON or abs(size[1] - die_height) > EPSILON:
        problems.append(f"SIZE {size[0]:g} BY {size[1]:g} is not the die {die_width:g} by {die_height:g}")
    pins = sum(1 for owner, *_ in shapes if owner != "OBS")
    obstructions = len(shapes) - pins
    if not pins:
        problems.append("no pin shapes were read")
    for owner, layer, kind, values, line in shapes:
        if inside_notch(kind, values, notch):
            coordinates = " ".join(f"{value:g}" for value in values)
            problems.append(f"line {line}: {owner} {layer} {kind} {coordinates} lies inside the notch")

    if pin_order is not None:
        problems += edge_problems(shapes, uses, pin_order, die_width, die_height)

    print(f"check_lef_notch: read {pins} pin shapes and {obstructions} obstruction shapes")
    for problem in problems:
        print(f"check_lef_notch: FAIL {problem}")
    if problems:
        print(f"check_lef_notch: FAIL, {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        return 1
    if pin_order is not None:
        outline = "" if notch_width == 0 and notch_height == 0 else ", and no shape inside the notch"
        print(f"check_lef_notch: pass, {len(pin_order)} pins on their edges as {args.pins} gives{outline}")
    else:
        print("check_lef_notch: pass, no shape inside the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
