#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import argparse
import re
import sys
from collections import Counter

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')
VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "specify",
    "endspecify", "defparam", "genvar",
}
CLASSES = ["macro", "flop", "latch", "clock gate", "logic", "buffer", "tie", "physical"]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_liberty(path):
    """Return the library group as a tree of groups and attributes."""
    tokens = liberty_tokens(open(path, encoding="utf-8", errors="replace").read())
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1].attributes[token] = value
            position += 3
            continue
        if following == "(":
            close = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, args)
            continue
        position += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def all_pins(cell):
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin") or [bus])
    return pins


def classify(cell):
    if cell.find("memory"):
        return "macro"
    if "clock_gating_integrated_cell" in cell.attributes:
        return "clock gate"
    if cell.find("ff") or cell.find("ff_bank"):
        return "flop"
    if cell.find("latch") or cell.find("latch_bank"):
        return "latch"
    pins = all_pins(cell)
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    if not outputs:
        return "physical"
    functions = [pin.attributes.get("function", "").replace(" ", "") for pin in outputs]
    if not inputs and all(function in ("0", "1") for function in functions):
        return "tie"
    if not all(functions):
        return "macro"
    if len(inputs) == 1 and len(outputs) == 1 and functions[0] in (inputs[0].args[0], f"({inputs[0].args[0]})"):
        return "buffer"
    return "logic"


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).find("library"):
            for cell in library.find("cell"):
                name = cell.args[0]
                if name not in cells:
                    cells[name] = (classify(cell), float(cell.attributes.get("area", 0.0)))
    return cells


def read_modules(path):
    """Return {module: [cell type of each instance]} of a structural netlist."""
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        instances = []
        body = match.group(2).split(";", 1)[-1]
        for statement in body.split(";"):
            words = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if words and words.group(1) not in VERILOG_KEYWORDS:
                instances.append(words.group(1).lstrip("\\"))
        modules[name] = instances
    return modules


def count(modules, top, cells):
    totals = Counter()
    areas = Counter()
    unknown = set()

    def walk(module, weight):
        for cell_type in modules[module]:
            if cell_type in modules:
                walk(cell_type, weight)
            elif cell_type in cells:
                kind, area = cells[cell_type]
                totals[(kind, cell_type)] += weight
                areas[kind] += weight * area
            else:
                unknown.add(cell_type)

    walk(top, 1)
    return totals, areas, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--by-cell", action="store_true", help="also list every cell type")
    options = parser.parse_args()

    print(f"count_cells: reading {len(options.lib)} libraries", file=sys.stderr)
    cells = read_cells(options.lib)
    print(f"count_cells: reading {options.netlist}", file=sys.stderr)
    modules = read_modules(options.netlist)
    if options.top not in modules:
        sys.exit(f"count_cells: no module {options.top} in {options.netlist}")
    totals, areas, unknown = count(modules, options.top, cells)
    if unknown:
        sys.exit(f"count_cells: cells missing from the libraries: {', '.join(sorted(unknown))}")

    by_class = Counter()
    for (kind, _), number in totals.items():
        by_class[kind] += number
    everything = sum(by_class.values())
    logic = everything - by_class["buffer"] - by_class["tie"]
    cell_area = sum(area for kind, area in areas.items() if kind != "macro")

    print(f"{'class':<34}{'cells':>10}{'area um2':>14}")
    for kind in CLASSES:
        print(f"{kind:<34}{by_class[kind]:>10}{areas[kind]:>14.1f}")
    print(f"{'all cells':<34}{everything:>10}{cell_area + areas['macro']:>14.1f}")
    print(f"{'logic cells (no buffers or ties)':<34}{logic:>10}")
    print(f"{'standard cells':<34}{everything - by_class['macro']:>10}{cell_area:>14.1f}")
    if options.by_cell:
        print()
        for (kind, cell_type), number in sorted(totals.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1])):
            print(f"{cell_type:<34}{number:>10}  {kind}")


if __name__ == "__main__":
    main()
