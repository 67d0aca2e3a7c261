#!/usr/bin/env python3
"""Failing endpoints by path class and pipeline stage

Usage: python3 scripts/endpoint_classes.py NAME=REPORT ... [--out FILE]

Each REPORT is a list of failing endpoints from flow/mangerite/endpoints.tcl
for one revision, mode and check, named for the table's first column.
"""

import argparse
import re
import sys
from collections import defaultdict

SRAM = re.compile(r"^u_(lut3d|split)\.u_bank\d\.u_sram/")
STAGE = re.compile(r"_e(\d+)(\[\d+\])*\$")
CAPTURE = re.compile(r"^u_(lut3d|split)\.g_capture\[\d\]\.word")
BLEND = re.compile(r"^u_(lut3d|split|limit)\.")
SRAM_STAGE = {("address", "lut3d"): "E4", ("address", "split"): "E9",
              ("read", "lut3d"): "E5", ("read", "split"): "E10"}


def is_port(name):
    return "/" not in name


def classify(mode, start, end):
    """Return the path class and the pipeline stage of one endpoint."""
    if mode == "shift":
        return "scan", stage_of(end)
    if is_port(start) or is_port(end):
        return "port", stage_of(end) if not is_port(end) else "-"
    match = SRAM.match(end)
    if match:
        unit = match.group(1)
        return f"SRAM address {SRAM_STAGE[('address', unit)]}", SRAM_STAGE[("address", unit)]
    match = SRAM.match(start)
    if match:
        return "SRAM read", SRAM_STAGE[("read", match.group(1))]
    if BLEND.match(end):
        return "blend and limit", stage_of(end)
    if end.startswith("u_loader."):
        return "table loader", "-"
    return "curve", stage_of(end)


def stage_of(pin):
    match = CAPTURE.match(pin)
    if match:
        return SRAM_STAGE[("read", match.group(1))]
    match = STAGE.search(pin)
    return f"E{match.group(1)}" if match else "-"


def stage_key(stage):
    return int(stage[1:]) if stage.startswith("E") else 99


def read_report(path):
    """Return the failing endpoints and the worst line of each class."""
    endpoints = []
    worst = []
    mode = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# endpoints:"):
                match = re.search(r"mode (\w+)", line)
                mode = match.group(1) if match else None
            elif line.startswith("# worst\t"):
                worst.append(line.split("\t")[1:])
            elif line.startswith("# end of report"):
                ended = True
            elif line.startswith("#") or line.startswith("slack\t"):
                continue
            else:
                fields = line.split("\t")
                if len(fields) != 5:
                    sys.exit(f"endpoint_classes: {path}:{number}: cannot read '{line}'")
                endpoints.append((float(fields[0]), fields[1], fields[2]))
    if mode is None or not ended:
        sys.exit(f"endpoint_classes: {path} has no header or no end line")
    return mode, endpoints, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="NAME=REPORT")
    parser.add_argument("--out", help="file for the tables (default: standard output)")
    options = parser.parse_args()

    rows = []
    worst_rows = []
    for item in options.reports:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"endpoint_classes: give NAME=REPORT, not '{item}'")
        mode, endpoints, worst = read_report(path)
        print(f"endpoint_classes: {name}: {len(endpoints)} endpoints listed in {path}", file=sys.stderr)
        groups = defaultdict(list)
        for slack, start, end in endpoints:
            groups[classify(mode, start, end)].append(slack)
        for (kind, stage), slacks in sorted(groups.items(), key=lambda item: (item[0][0], stage_key(item[0][1]))):
            rows.append((name, kind, stage, len(slacks), min(slacks), sum(slacks)))
        if not endpoints:
            rows.append((name, "none", "-", 0, None, 0.0))
        for label, slack, start, end in worst:
            worst_rows.append((name, label, slack, start, end))

    lines = ["Endpoints by class and stage (failing, or under the slack that the run names)", "",
             "=================== ==================== ===== ===== ========= =========",
             "Run                 Class                Stage Count WNS (ns)  TNS (ns)",
             "=================== ==================== ===== ===== ========= ========="]
    for name, kind, stage, count, wns, tns in rows:
        wns_text = f"{wns:9.3f}" if wns is not None else "        -"
        lines.append(f"{name:<19} {kind:<20} {stage:<5} {count:>5} {wns_text} {tns:9.3f}")
    lines.append(lines[2])
    rule = "=================== ========================== ========= =================================================="
    lines += ["", "Worst path of each SRAM and port class", "",
              rule,
              "Run                 Class                      Slack     Endpoint",
              rule]
    for name, label, slack, start, end in worst_rows:
        slack_text = f"{float(slack):9.3f}" if slack != "none" else "     none"
        lines.append(f"{name:<19} {label:<26} {slack_text} {end}")
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
        print(f"endpoint_classes: wrote {options.out}", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
