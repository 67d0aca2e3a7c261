#!/usr/bin/env python3
"""Worst port slack by group from a port timing table

Usage: port_groups.py [--revision A|B] [--before TABLE] TABLE
"""

import argparse
import re
import sys

GROUPS = [
    ("px_in_valid", "in", r"px_in_valid$"),
    ("px_in_data", "in", r"px_in_data\["),
    ("px_in_mark", "in", r"px_in_mark\["),
    ("ink_out_ready", "in", r"ink_out_ready$"),
    ("px_in_ready", "out", r"px_in_ready$"),
    ("ink_out_valid", "out", r"ink_out_valid$"),
    ("ink_out_data", "out", r"ink_out_data\["),
    ("ink_out_mark", "out", r"ink_out_mark\["),
    ("AHB inputs", "in", r"h(resetn|sel|addr|trans|write|size|wdata|ready)\b"),
    ("AHB outputs", "out", r"h(readyout|resp|rdata)\b"),
]
COLUMNS = ["port", "dir", "budget_A", "slack_A", "budget_B", "slack_B", "hold_A", "hold_B"]


def read_table(path):
    ports = {}
    header_seen = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["port"]:
                if fields != COLUMNS:
                    sys.exit(f"port_groups: unexpected header in {path}: {line.strip()}")
                header_seen = True
                continue
            if not header_seen or not fields or fields[0] == "Worst":
                continue
            if len(fields) == 3 and fields[2] == "unused":
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"port_groups: unparsed line in {path}: {line.strip()}")
            ports[fields[0]] = dict(zip(COLUMNS, fields))
    if not header_seen or not ports:
        sys.exit(f"port_groups: no port table in {path}")
    return ports


def worst_by_group(ports, revision):
    rows = []
    placed = set()
    for name, direction, pattern in GROUPS:
        members = [port for port in ports if re.match(pattern, port)]
        if not members:
            sys.exit(f"port_groups: no port of group {name}")
        placed.update(members)
        setup = min(members, key=lambda port: float(ports[port][f"slack_{revision}"]))
        hold = min(members, key=lambda port: float(ports[port][f"hold_{revision}"]))
        budget = ports[setup][f"budget_{revision}"]
        rows.append((name, direction, budget, setup, float(ports[setup][f"slack_{revision}"]),
                     hold, float(ports[hold][f"hold_{revision}"])))
    others = sorted(set(ports) - placed)
    if others:
        sys.exit(f"port_groups: ports in no group: {' '.join(others)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each port group.")
    parser.add_argument("table")
    parser.add_argument("--revision", choices=["A", "B"], default="B")
    parser.add_argument("--before", help="an earlier table of the same layout, shown beside")
    args = parser.parse_args()

    after = worst_by_group(read_table(args.table), args.revision)
    before = worst_by_group(read_table(args.before), args.revision) if args.before else None
    print(f"port_groups: {args.table}, revision {args.revision} budgets" +
          (f", against {args.before}" if before else ""))
    for index, (name, direction, budget, setup_port, setup, hold_port, hold) in enumerate(after):
        line = f"{name:<14} {direction:<4} {budget:>6}  setup {setup:7.3f} ({setup_port})  hold {hold:6.3f} ({hold_port})"
        if before:
            old = before[index]
            line += f"  before: setup {old[4]:7.3f} ({old[3]})  hold {old[6]:6.3f} ({old[5]})"
        print(line)


if __name__ == "__main__":
    main()
