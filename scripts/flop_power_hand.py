#!/usr/bin/env python3
"""Flop internal power by hand"""

import argparse
import itertools
import json
import re
import sys

READINGS = {
    "default_fill": "conditioned groups weighted by their state probability, "
                    "the unconditioned group by the probability that no condition holds",
    "additive": "conditioned groups weighted by their state probability, "
                "the unconditioned group added in full",
    "normalized": "every group weighted by its probability (unconditioned as 1), "
                  "weights scaled to sum to 1",
    "conditioned_only": "conditioned groups weighted by their state probability, "
                        "the unconditioned group dropped where conditioned ones exist",
    "default_only": "the unconditioned group alone, when conditions ignored",
    "activity_weighted": "input pins as additive; each output group weighted by its related pin's "
                         "density times its probability (unconditioned as 0.5), scaled to sum to 1",
}
UNCONDITIONED_OUTPUT_PROBABILITY = 0.5


class LibertyError(Exception):
    pass


# Split Liberty text into tokens
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise LibertyError(f"cannot tokenize near {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            tokens.append(("punct", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3)))
    return tokens


# Parse statements into groups and attributes
def parse_statements(tokens, index, closing):
    group = {"attrs": {}, "complex": {}, "groups": []}
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            if not closing:
                raise LibertyError("unexpected '}'")
            return group, index + 1
        if kind == "punct" and value == ";":
            index += 1
            continue
        if kind != "word":
            raise LibertyError(f"expected a name, found {value!r}")
        name = value
        index += 1
        kind, value = tokens[index]
        if value == ":":
            index += 1
            words = []
            while tokens[index][1] != ";" and tokens[index][1] != "}":
                words.append(tokens[index][1])
                index += 1
            group["attrs"][name] = " ".join(words)
            continue
        if value != "(":
            raise LibertyError(f"expected ':' or '(' after {name}")
        index += 1
        args = []
        while tokens[index][1] != ")":
            if tokens[index][1] != ",":
                args.append(tokens[index][1])
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][1] == "{":
            child, index = parse_statements(tokens, index + 1, True)
            child["type"] = name
            child["args"] = args
            group["groups"].append(child)
        else:
            group["complex"].setdefault(name, []).append(args)
    if closing:
        raise LibertyError("missing '}'")
    return group, index


# Cut one cell and the templates out of the library
def read_library(path, cell_name):
    with open(path) as handle:
        text = handle.read()
    header_end = re.search(r"^\s*cell\s*\(", text, flags=re.M)
    if not header_end:
        raise LibertyError("no cell in library")
    templates = {}
    for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text[:header_end.start()], flags=re.S):
        body, _ = parse_statements(tokenize(match.group(2)), 0, False)
        variables = [body["attrs"].get(f"variable_{number}") for number in (1, 2, 3)]
        templates[match.group(1)] = [variable for variable in variables if variable]
    start = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell_name), text, flags=re.M)
    if not start:
        raise LibertyError(f"no cell {cell_name}")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        raise LibertyError(f"cell {cell_name} not closed")
    body, _ = parse_statements(tokenize(text[start.end():position]), 0, False)
    return templates, body


# Turn a rise_power or fall_power group into a table
def read_table(group, templates, where):
    template = group["args"][0] if group["args"] else ""
    values = [float(item) for row in group["complex"].get("values", [[]]) for line in row for item in line.split(",")]
    if template == "scalar":
        if len(values) != 1:
            raise LibertyError(f"{where}: scalar table with {len(values)} values")
        return {"template": template, "variables": [], "indices": [], "values": values}
    if template not in templates:
        raise LibertyError(f"{where}: unknown template {template!r}")
    variables = templates[template]
    indices = []
    for number in range(1, len(variables) + 1):
        entries = group["complex"].get(f"index_{number}")
        if not entries:
            raise LibertyError(f"{where}: no index_{number}")
        indices.append([float(item) for item in entries[0][0].split(",")])
    expected = 1
    for index in indices:
        expected *= len(index)
    if len(values) != expected or len(variables) > 2:
        raise LibertyError(f"{where}: table {template} has {len(values)} values, expected {expected}")
    return {"template": template, "variables": variables, "indices": indices, "values": values}


# List every internal_power group of the cell
def internal_power_groups(cell, templates):
    groups = []
    functions = {}
    for pin in cell["groups"]:
        if pin["type"] != "pin":
            continue
        name = pin["args"][0]
        functions[name] = pin["attrs"].get("function", "").strip('"')
        for group in pin["groups"]:
            if group["type"] != "internal_power":
                continue
            where = f"{name} internal_power {len(groups)}"
            known = {"related_pin", "when"}
            unknown = set(group["attrs"]) - known
            if unknown or group["complex"]:
                raise LibertyError(f"{where}: cannot read {sorted(unknown) + sorted(group['complex'])}")
            tables = {}
            for table in group["groups"]:
                if table["type"] not in ("rise_power", "fall_power"):
                    raise LibertyError(f"{where}: cannot read group {table['type']}")
                tables[table["type"]] = read_table(table, templates, where)
            if set(tables) != {"rise_power", "fall_power"}:
                raise LibertyError(f"{where}: needs rise_power and fall_power, has {sorted(tables)}")
            when = group["attrs"].get("when", "").strip('"') or None
            if when:
                parse_expression(when)
            groups.append({
                "pin": name,
                "direction": pin["attrs"].get("direction"),
                "related": group["attrs"].get("related_pin", "").strip('"') or None,
                "when": when,
                "rise": tables["rise_power"],
                "fall": tables["fall_power"],
            })
    return groups, functions


# Evaluate a Liberty boolean expression
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LibertyError(f"cannot parse condition {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            node = ("not", parse_unary())
        elif token == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise LibertyError(f"unbalanced condition {text!r}")
        elif token in ("0", "1"):
            take()
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", take())
        else:
            raise LibertyError(f"cannot parse condition {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError(f"cannot parse condition {text!r}")
    return tree


def evaluate(tree, state):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return state[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], state)
    left, right = evaluate(tree[1], state), evaluate(tree[2], state)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_pins(child) for child in tree[1:]))


# Find the probability that a set of conditions holds
# Pins are taken as independent, each high with its duty.
def probability(conditions, duties, mode):
    trees = [parse_expression(condition) for condition in conditions]
    pins = sorted(set().union(*(expression_pins(tree) for tree in trees)))
    for pin in pins:
        if pin not in duties:
            raise LibertyError(f"no duty for pin {pin} in condition {conditions}")
    total = 0.0
    for values in itertools.product((False, True), repeat=len(pins)):
        state = dict(zip(pins, values))
        weight = 1.0
        for pin, value in state.items():
            weight *= duties[pin] if value else 1.0 - duties[pin]
        holds = [evaluate(tree, state) for tree in trees]
        if (mode == "all" and all(holds)) or (mode == "none" and not any(holds)):
            total += weight
    return total


# Interpolate a table, extrapolating linearly off its ends
def lookup(table, slew, load):
    if not table["variables"]:
        return table["values"][0]
    points = []
    for variable in table["variables"]:
        if variable in ("input_transition_time", "input_net_transition"):
            points.append(slew)
        elif variable == "total_output_net_capacitance":
            if load is None:
                raise LibertyError(f"table {table['template']} needs a load on an input pin")
            points.append(load)
        else:
            raise LibertyError(f"cannot index table by {variable}")

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(index) - 1 and value > index[upper]:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    if len(points) == 1:
        lower, upper, share = bracket(table["indices"][0], points[0])
        values = table["values"]
        return values[lower] + share * (values[upper] - values[lower])
    row_low, row_high, row_share = bracket(table["indices"][0], points[0])
    column_low, column_high, column_share = bracket(table["indices"][1], points[1])
    columns = len(table["indices"][1])

    def at(row, column):
        return table["values"][row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


# Weight each group of one pin and related pin under a reading
def group_weights(members, duties, reading):
    conditioned = [group for group in members if group["when"]]
    default = [group for group in members if not group["when"]]
    if len(default) > 1:
        raise LibertyError(f"pin {members[0]['pin']} has {len(default)} unconditioned groups for one related pin")
    weights = []
    for group in members:
        if group["when"]:
            state = probability([group["when"]], duties, "all")
            if reading == "default_only" and default:
                weight = 0.0
            elif reading == "default_only":
                weight = 1.0 / len(conditioned)
            else:
                weight = state
        else:
            state = 1.0
            if reading == "default_fill":
                weight = probability([member["when"] for member in conditioned], duties, "none") if conditioned else 1.0
            elif reading == "conditioned_only":
                weight = 0.0 if conditioned else 1.0
            else:
                weight = 1.0
        weights.append([group, state, weight])
    if reading == "activity_weighted":
        for entry in weights:
            entry[2] = entry[1] if entry[0]["when"] else 1.0
    if reading == "normalized":
        total = sum(state for _, state, _ in weights)
        for entry in weights:
            entry[2] = entry[1] / total if total > 0 else 0.0
    return weights


# Work out every term of one reading
def work_reading(groups, pins, reading):
    duties = {name: values["duty"] for name, values in pins.items()}
    terms = []
    sets = {}
    for group in groups:
        sets.setdefault((group["pin"], group["related"]), []).append(group)
    for (pin, related), members in sets.items():
        if pin not in pins:
            raise LibertyError(f"no activity for pin {pin}")
        activity = pins[pin]
        output = members[0]["direction"] == "output"
        share = 1.0
        if output:
            if related is None or related not in pins:
                raise LibertyError(f"no activity for related pin {related} of {pin}")
            related_total = sum(pins[name]["density"] for (other, name) in sets if other == pin)
            share = pins[related]["density"] / related_total if related_total > 0 else 0.0
            if "load_rise" not in activity or "load_fall" not in activity:
                raise LibertyError(f"no load for output pin {pin}")
            # Take the related pin's rising slew for both tables, since the
            # clock's rising edge (and a reset, whose rate is zero here) drives Q.
            slew_rise = slew_fall = pins[related]["slew_rise"]
            load_rise, load_fall = activity["load_rise"], activity["load_fall"]
        else:
            slew_rise, slew_fall = activity["slew_rise"], activity["slew_fall"]
            load_rise = load_fall = None
        weights = group_weights(members, duties, reading)
        if output and reading == "activity_weighted":
            # Weight against every group of the output pin, whatever its related pin
            def density_times_state(group, state):
                return pins[group["related"]]["density"] * (state if group["when"] else UNCONDITIONED_OUTPUT_PROBABILITY)
            pin_total = sum(density_times_state(group, state)
                            for (other, name), others in sets.items() if other == pin
                            for group, state, _ in group_weights(others, duties, reading))
            share = 1.0
            for entry in weights:
                entry[2] = density_times_state(entry[0], entry[1]) / pin_total if pin_total > 0 else 0.0
        for group, state, weight in weights:
            rise = lookup(group["rise"], slew_rise, load_rise)
            fall = lookup(group["fall"], slew_fall, load_fall)
            energy = (rise + fall) / 2.0
            rate = activity["density"] * share
            terms.append({
                "pin": pin, "related": related or "-", "when": group["when"] or "(none)",
                "probability": state, "weight": weight, "rate": rate,
                "rise_pj": rise, "fall_pj": fall, "energy_pj": energy,
                "power_w": weight * rate * energy * 1e-12,
            })
    return terms


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--inputs", required=True, help="JSON of each tool's pin activity, slews, load and figure")
    parser.add_argument("--terms", action="store_true", help="print every term of every reading")
    args = parser.parse_args()

    with open(args.inputs) as handle:
        inputs = json.load(handle)
    cell_name = inputs["cell"]
    print(f"flop_power_hand: reading {cell_name} from {args.liberty}")
    try:
        templates, cell = read_library(args.liberty, cell_name)
        groups, functions = internal_power_groups(cell, templates)
    except LibertyError as error:
        sys.exit(f"flop_power_hand: ERROR {error}")
    if not groups:
        sys.exit(f"flop_power_hand: ERROR no internal_power group in {cell_name}")

    # List the groups
    print(f"flop_power_hand: {len(groups)} internal_power groups")
    for name, function in functions.items():
        if function:
            print(f"  pin {name} function {function}")
    print(f"  {'pin':<8}{'related':<9}{'when':<28}{'rise table':<24}{'fall table':<24}")
    for group in groups:
        print(f"  {group['pin']:<8}{group['related'] or '-':<9}{group['when'] or '(none)':<28}"
              f"{group['rise']['template']:<24}{group['fall']['template']:<24}")

    # Work each reading for each tool's activity
    figures = {tool: values["internal_w"] for tool, values in inputs["tools"].items()}
    results = {}
    for tool, values in inputs["tools"].items():
        pins = values["pins"]
        for pin in {group["pin"] for group in groups} | {group["related"] for group in groups if group["related"]}:
            if pin not in pins:
                sys.exit(f"flop_power_hand: ERROR no activity for pin {pin} from {tool}")
            for key in ("density", "duty", "slew_rise", "slew_fall"):
                if key not in pins[pin]:
                    sys.exit(f"flop_power_hand: ERROR no {key} for pin {pin} from {tool}")
        print(f"\nflop_power_hand: {tool} activity ({values['source']})")
        for reading in READINGS:
            try:
                terms = work_reading(groups, pins, reading)
            except LibertyError as error:
                sys.exit(f"flop_power_hand: ERROR {error}")
            total = sum(term["power_w"] for term in terms)
            results[(tool, reading)] = total
            if args.terms:
                print(f"  reading {reading}: {READINGS[reading]}")
                print(f"    {'pin':<8}{'related':<9}{'when':<28}{'prob':>7}{'weight':>8}{'rate/s':>11}"
                      f"{'rise pJ':>10}{'fall pJ':>10}{'energy pJ':>11}{'power uW':>10}")
                for term in terms:
                    print(f"    {term['pin']:<8}{term['related']:<9}{term['when']:<28}{term['probability']:>7.4f}"
                          f"{term['weight']:>8.4f}{term['rate']:>11.4e}{term['rise_pj']:>10.6f}{term['fall_pj']:>10.6f}"
                          f"{term['energy_pj']:>11.6f}{term['power_w'] * 1e6:>10.4f}")
            print(f"  {reading:<18} total {total * 1e6:8.4f} uW")

    # Compare with the tools
    print("\nflop_power_hand: totals against each tool's own figure (uW)")
    tools = list(inputs["tools"])
    print(f"  {'reading':<18}" + "".join(f"{tool + ' hand':>16}{tool + ' tool':>16}{'diff %':>9}" for tool in tools))
    matches = {}
    for reading in READINGS:
        row = f"  {reading:<18}"
        for tool in tools:
            hand = results[(tool, reading)]
            difference = (hand - figures[tool]) / figures[tool] * 100.0
            row += f"{hand * 1e6:>16.4f}{figures[tool] * 1e6:>16.4f}{difference:>9.2f}"
            if abs(difference) < 0.5:
                matches.setdefault(tool, []).append(reading)
        print(row)
    for tool in tools:
        found = ", ".join(matches.get(tool, [])) or "none within 0.5%"
        print(f"flop_power_hand: {tool} matches {found}")


if __name__ == "__main__":
    main()
