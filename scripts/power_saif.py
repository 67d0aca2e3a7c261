#!/usr/bin/env python3
"""Pin activity of a gate netlist from its net activity"""

import argparse
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")
TIMESCALE_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    sys.exit(f"power_saif: {message}")


def saif_name(name):
    # Escape the characters that the reader would take as hierarchy or bus syntax
    return re.sub(r"([.\[\]$\\/])", r"\\\1", name)


def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


TOKEN = re.compile(r"\\\S+|\d+'[bdh][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def read_netlist(path, top):
    text = open(path, encoding="utf-8").read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[text.index(";", start.end()) + 1:text.find("endmodule", start.end())]

    # Split the body into statements and keep the cell instances
    cells = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("input", "output", "inout", "wire"):
            continue
        if tokens[0] == "assign":
            fail(f"{path} has an assign statement, which no pin carries: {statement.strip()[:60]}")
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"cannot parse the statement {statement.strip()[:80]!r} in {path}")
        cell, name = tokens[0], plain_name(tokens[1])
        pins = []
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"cannot parse the pins of {name} in {path}")
            pin = tokens[position + 1]
            close = tokens.index(")", position + 3)
            inside = [token for token in tokens[position + 3:close] if token not in ("{", "}", ",")]
            if len(inside) == 1:
                bits = [(pin, inside[0])]
            else:
                bits = [(f"{pin}[{len(inside) - 1 - index}]", net) for index, net in enumerate(inside)]
            for pin_name, net in bits:
                if not re.match(r"\d+'", net):
                    pins.append((pin_name, plain_name(net)))
            position = close + 1
        cells.append((name, cell, pins))
    if not cells:
        fail(f"no cell instances parsed in {path}")
    return cells


def read_activity(path, scope):
    text = open(path, encoding="utf-8").read()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not timescale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    if timescale.group(2) not in TIMESCALE_UNITS:
        fail(f"{path}: unknown time unit {timescale.group(2)}")
    tick_ns = int(timescale.group(1)) * TIMESCALE_UNITS[timescale.group(2)]

    # The scope's nets, which are the design's, stand in one NET list under the nested instances
    levels = scope.split("/")
    position = 0
    for level in levels:
        found = re.compile(rf"\(INSTANCE\s+{re.escape(level)}\s*\n").search(text, position)
        if not found:
            fail(f"{path} has no instance {level} of scope {scope}")
        position = found.end()
    nets = {}
    entry = re.compile(r"^\((\S+)\s+(\(T0 \d+\)\s*\(T1 \d+\)\s*\(TX \d+\)\s*\(TC \d+\).*)\)$")
    for line in text[position:].splitlines():
        line = line.strip()
        if line in ("(NET", ""):
            continue
        if line == ")":
            break
        match = entry.match(line)
        if not match:
            fail(f"{path}: cannot parse the line {line!r}")
        nets[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if not nets:
        fail(f"{path} holds no nets under {scope}")
    return tick_ns, int(duration.group(1)), timescale.group(0), nets


# The simulator writes the toggle counts of the design's nets only, and the
# layout tool's SAIF reader matches the pins of cell instances. Each net's
# counts are therefore given to every cell pin on that net.
def main():
    parser = argparse.ArgumentParser(description="Give each cell pin the activity of its net.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mangerite")
    parser.add_argument("--activity", required=True, help="net activity from the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the design, with / between levels")
    parser.add_argument("--window-ns", type=float, required=True, help="length the activity must cover")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tick_ns, duration, timescale, nets = read_activity(args.activity, args.scope)
    length_ns = duration * tick_ns
    print(f"power_saif: {args.activity}: {len(nets)} nets over {length_ns:.3f} ns")
    if abs(length_ns - args.window_ns) > tick_ns:
        fail(f"{args.activity} covers {length_ns:.3f} ns, not the window's {args.window_ns:.3f} ns")

    cells = read_netlist(args.netlist, args.top)
    missing = []
    written = 0
    levels = args.scope.split("/")
    with open(args.out, "w", encoding="utf-8") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f'(PROGRAM_NAME "power_saif.py")\n(DIVIDER / )\n{timescale}\n(DURATION {duration})\n')
        for level in levels:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for net, counts in nets.items():
            out.write(f"({saif_name(net)} {counts})\n")
        out.write(")\n")
        for name, cell, pins in cells:
            known = []
            for pin, net in pins:
                if net in nets:
                    known.append((pin, nets[net]))
                else:
                    missing.append(f"{name}/{pin} ({net})")
            if not known:
                continue
            out.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            for pin, counts in known:
                out.write(f"({pin} {counts})\n")
                written += 1
            out.write(")\n)\n")
        for level in levels:
            out.write(")\n")
        out.write(")\n")
    print(f"power_saif: {written} pins of {len(cells)} cells written to {args.out}")
    if missing:
        fail(f"{len(missing)} connected pins have no net activity, first {', '.join(missing[:5])}")


if __name__ == "__main__":
    main()
