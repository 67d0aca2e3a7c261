#!/usr/bin/env python3
# Worst-path excerpt

import argparse
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "slow_1p08V_125C", "max"), ("hold", "fast_1p32V_m40C", "min"))
ROWS = 10
WIDTH = 100

CLASSES = (
    ("crossing bound", "a ``set_max_delay`` bound (path group ``path delay``) between ``px_clk`` and ``hclk``, "
                       "or from ``px_rst_n``"),
    ("scan", "any path in mode shift, or a path into a scan data or enable pin (``SCD``, ``SCE``)"),
    ("SRAM read", "starts at an SRAM (``u_*.u_bank*.u_sram``, from ``A_DOUT``)"),
    ("SRAM address", "ends at an SRAM input (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN``)"),
    ("port", "starts or ends at a top-level port"),
    ("blend", "register to register, both inside ``u_lut3d``, ``u_split``, ``u_curve`` or ``u_limit``"),
    ("control", "register to register with either end in the table loader, the pixel flow or the reset "
                "synchronizers (``u_loader``, ``u_flow``, ``u_reset``)"),
)
SRAM = re.compile(r"^u_\w+\.u_bank\d+\.u_sram$")
SRAM_INPUTS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN")
ARITHMETIC = ("u_lut3d.", "u_split.", "u_curve.", "u_limit.")
CONTROL = ("u_loader.", "u_flow.", "u_reset.")
CLOCKS = ("px_clk", "hclk")

POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
PIN_LINE = re.compile(r"^\s*(?:-?[0-9.]+\s+)*[\^v] (\S+) \((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")
CLOCKED = re.compile(r"(?:clocked by|clock) (\S+)\s*$")


class ReportError(Exception):
    pass


def clock_of(description):
    match = CLOCKED.search(description or "")
    return match.group(1) if match else None


def parse_path(lines, report):
    """Read one path block from Startpoint to slack."""
    path = {"text": "\n".join(lines)}
    index = 0

    # Read the two points, each with its description on the same or the next line
    for key in ("start", "end"):
        while index < len(lines) and not lines[index].strip():
            index += 1
        match = POINT.match(lines[index]) if index < len(lines) else None
        if not match or match.group(1)[:3].lower() != key[:3]:
            raise ReportError(f"{report}: no {key}point line in the path")
        path[key] = match.group(2)
        description = match.group(3)
        index += 1
        if description is None:
            follow = re.match(r"^\s+\((.*)\)\s*$", lines[index]) if index < len(lines) else None
            if not follow:
                raise ReportError(f"{report}: no description of {key}point {path[key]}")
            description = follow.group(1)
            index += 1
        path[key + "_description"] = description

    fields = {}
    for line in lines[index:]:
        match = re.match(r"^(Path Group|Path Type): (.+?)\s*$", line)
        if match:
            fields[match.group(1)] = match.group(2)
    if "Path Group" not in fields or "Path Type" not in fields:
        raise ReportError(f"{report}: no path group or path type for endpoint {path['end']}")
    path["group"] = fields["Path Group"]
    path["type"] = fields["Path Type"]

    # Find the pins of the data path, which ends at the arrival time
    pins = []
    arrival = None
    for number, line in enumerate(lines):
        if re.match(r"^\s+-?[0-9.]+\s+data arrival time\s*$", line):
            arrival = number
            break
        match = PIN_LINE.match(line)
        if match:
            pins.append(match.group(1))
    if arrival is None or not pins:
        raise ReportError(f"{report}: no data arrival time for endpoint {path['end']}")
    path["end_pin"] = pins[-1]
    path["bounded"] = any(re.match(r"^\s+-?[0-9.]+\s+-?[0-9.]+\s+max_delay\s*$", line) for line in lines[arrival:])

    # Take the launching pin, the one after the startpoint's clock pin
    if "port" in path["start_description"]:
        if path["start"] not in pins:
            raise ReportError(f"{report}: port {path['start']} is not on its own path")
        path["start_pin"] = path["start"]
    else:
        run = []
        for pin in pins:
            if pin.startswith(path["start"] + "/"):
                run.append(pin)
            elif run:
                break
        if len(run) < 2:
            raise ReportError(f"{report}: no launching pin of startpoint {path['start']}")
        path["start_pin"] = run[-1]

    match = SLACK.match(lines[-1])
    if not match:
        raise ReportError(f"{report}: no slack for endpoint {path['end']}")
    path["slack"] = float(match.group(1))
    path["met"] = match.group(2) == "MET"
    path["launch"] = clock_of(path["start_description"])
    path["capture"] = clock_of(path["end_description"])
    return path


def read_report(file):
    """Read every path of a timing report and the header lines of the session that wrote it."""
    if not file.is_file():
        raise ReportError(f"missing report {file}")
    header = {}
    paths = []
    block = None
    ended = False
    for number, line in enumerate(file.read_text().splitlines(), 1):
        if block is not None:
            block.append(line)
            if SLACK.match(line):
                paths.append(parse_path(block, f"{file}:{number}"))
                block = None
            elif line.startswith("Startpoint:"):
                raise ReportError(f"{file}:{number}: a path starts before the last one ends")
            continue
        if line.startswith("Startpoint:"):
            block = [line]
        elif line.startswith("# end of report"):
            ended = True
        elif match := re.match(r"^# ([\w ]+): (.*)$", line):
            header[match.group(1)] = match.group(2)
        elif line.strip() and not line.startswith("[WARNING") and line.strip() != "No paths found.":
            raise ReportError(f"{file}:{number}: cannot parse this line\n  {line}")
    if block is not None:
        raise ReportError(f"{file}: the last path has no slack, so the report is cut short\n" + "\n".join(block[:3]))
    if header and not ended:
        raise ReportError(f"{file}: no end line, so the report is cut short")
    return header, paths


def classify(path, mode):
    """Name the class of a path, or None where no class fits."""
    start, end_pin = path["start"], path["end_pin"]
    end_instance, _, end_port = end_pin.rpartition("/")
    start_port = "port" in path["start_description"]
    end_is_port = "port" in path["end_description"]
    if path["group"] == "path delay" or path["bounded"]:
        crossing = {path["launch"], path["capture"]} == set(CLOCKS)
        if crossing or start == "px_rst_n":
            return "crossing bound"
        return None
    if mode == "shift" or end_port in ("SCD", "SCE"):
        return "scan"
    if SRAM.match(start):
        return "SRAM read"
    if SRAM.match(end_instance):
        return "SRAM address" if re.sub(r"\[\d+\]$", "", end_port) in SRAM_INPUTS else None
    if start_port or end_is_port:
        return "port"
    if start.startswith(ARITHMETIC) and end_instance.startswith(ARITHMETIC):
        return "blend"
    if start.startswith(CONTROL) or end_instance.startswith(CONTROL):
        return "control"
    return None


def worst_per_endpoint(paths):
    worst = {}
    for path in paths:
        kept = worst.get(path["end_pin"])
        if kept is None or path["slack"] < kept["slack"]:
            worst[path["end_pin"]] = path
    return sorted(worst.values(), key=lambda path: (path["slack"], path["end_pin"]))


def group_counts(paths):
    counts = {}
    for path in paths:
        counts[path["group"]] = counts.get(path["group"], 0) + 1
    return counts


def literal(name):
    return "``" + name + "``"


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Startpoint", "     - Endpoint",
             "     - Slack (ns)", "     - Class"]
    for row in rows:
        lines += [f"   * - {literal(row['start_pin'])}", f"     - {literal(row['end_pin'])}",
                  f"     - {row['slack']:.4f}", f"     - {row['class']}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the worst setup and hold paths of a sign-off run as reStructuredText.")
    parser.add_argument("--run", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--reports", type=Path, help="folder of the worst-path reports (default: the run's own timing folder)")
    parser.add_argument("--command", required=True, help="command named on the first line of the excerpt")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()
    reports = args.reports or args.run / "timing"

    sections = []
    read = []
    unclassified = []
    for mode in MODES:
        for check, corner, side in CHECKS:
            file = reports / mode / corner / f"{check}.rpt"
            header, paths = read_report(file)
            print(f"worst_paths: read {file}, {len(paths)} paths")

            # Check that the report is the one asked for
            types = {path["type"] for path in paths}
            if types - {side}:
                raise ReportError(f"{file}: path type {', '.join(sorted(types))} where {side} was expected")
            if header:
                expected = {"worst_paths": check, "mode": mode, "corner": corner}
                for key, value in expected.items():
                    if header.get(key) != value:
                        raise ReportError(f"{file}: header {key} is {header.get(key)}, not {value}")
                spef = Path(header.get("spef", ""))
                if spef.resolve() != (args.run / "parasitics" / f"{corner}.spef").resolve():
                    raise ReportError(f"{file}: timed with {spef}, not with the parasitics of {args.run}")

            # Compare with the run's own report
            # Every path that sign-off lists must come out of this session with the same slack, or the
            # session did not time the run's layout as sign-off did.
            own = args.run / "timing" / mode / corner / f"{check}.rpt"
            _, own_paths = read_report(own)
            own_counts = group_counts(own_paths)
            if header:
                mine = {(path["group"], path["end_pin"]): path["slack"] for path in paths}
                for path in own_paths:
                    slack = mine.get((path["group"], path["end_pin"]))
                    if slack is None or abs(slack - path["slack"]) > 0.00015:
                        found = "no path" if slack is None else f"slack {slack:.4f}"
                        raise ReportError(f"{file}: {found} at {path['end_pin']} in group {path['group']}, "
                                          f"where {own} has slack {path['slack']:.4f}")
                print(f"worst_paths: the {len(own_paths)} paths of {own} agree")

            rows = worst_per_endpoint(paths)[:ROWS]
            for row in rows:
                row["class"] = classify(row, mode)
                if row["class"] is None:
                    unclassified.append((file, row))
            counts = group_counts(paths)
            read.append((file, header, counts, own, own_counts))
            sections.append((mode, check, corner, rows, counts, header))

    if unclassified:
        for file, path in unclassified:
            print(f"worst_paths: no class for a path in {file}\n{path['text']}\n", file=sys.stderr)
        raise ReportError(f"{len(unclassified)} paths fit no class")

    write(args, read, sections)
    print(f"worst_paths: wrote {args.output}")


def paragraph(text, indent=""):
    return textwrap.fill(text, WIDTH, subsequent_indent=indent, break_long_words=False,
                         break_on_hyphens=False).splitlines() + [""]


def write(args, read, sections):
    title = f"Worst paths of {args.run.name}"
    lines = [f".. Generated by ``{args.command}`` (scripts/worst_paths.py), do not edit.", "",
             title, "=" * len(title), ""]

    lines += paragraph(f"These are the worst setup paths at the slow corner and the worst hold paths at the fast "
                       f"corner of the sign-off run in {args.run}, for each mode. Each row is the worst path of one "
                       f"endpoint pin, and the rows are sorted by slack. Endpoints are pins, so the D and SCD pins "
                       f"of one register are two endpoints.")

    made = [entry for entry in read if entry[1]]
    if made:
        sample = made[0][1]
        lines += paragraph(f"The reports were written by flow/mangerite/worst_paths.tcl, which times the layout "
                           f"{sample['def']} with the run's own parasitics ({args.run}/parasitics) and the mode's "
                           f"constraints, ten paths to a path group and one path to an endpoint. The run's own "
                           f"setup.rpt and hold.rpt list fewer paths to a group, so some of the ten worst endpoints "
                           f"can be missing from them. Every path that they list was found in these reports with "
                           f"the same slack.")
    lines += ["Reports read:", ""]
    for file, header, counts, own, own_counts in read:
        groups = ", ".join(f"{group} {count}" for group, count in sorted(counts.items()))
        own_groups = ", ".join(f"{group} {count}" for group, count in sorted(own_counts.items()))
        text = f"- {file} ({groups})"
        if header:
            text += f", beside the run's own {own} ({own_groups})"
        lines += paragraph(text, "  ")[:-1]
    lines.append("")

    lines += ["Each row takes the first class that fits, in this order:", ""]
    for name, rule in CLASSES:
        lines += paragraph(f"#. {name}: {rule}", "   ")[:-1]
    lines.append("")
    lines += paragraph("Every path of a report is read, and only the rows are classified. A path that cannot be "
                       "read, or a row that fits no class, stops the script.")

    for mode in MODES:
        heading = f"Mode {mode}"
        lines += [heading, "-" * len(heading), ""]
        for section_mode, check, corner, rows, counts, header in sections:
            if section_mode != mode:
                continue
            heading = f"{check.capitalize()} in {mode} at {corner}"
            lines += [heading, "~" * len(heading), ""]
            if not rows:
                lines += ["The report holds no path.", ""]
                continue
            lines += table(rows) + [""]

            # Sum up the rows
            notes = []
            tally = {}
            for row in rows:
                tally[row["class"]] = tally.get(row["class"], 0) + 1
            notes.append("Classes of these rows: "
                         + ", ".join(f"{name} {tally[name]}" for name, _ in CLASSES if name in tally) + ".")
            if mode == "shift":
                tally = {}
                for row in rows:
                    name = classify(row, "func") or "no class"
                    tally[name] = tally.get(name, 0) + 1
                names = [name for name, _ in CLASSES] + ["no class"]
                notes.append("Without the rule for mode shift they would be: "
                             + ", ".join(f"{name} {tally[name]}" for name in names if name in tally) + ".")
            if len(rows) < ROWS:
                notes.append(f"The report holds only {len(rows)} endpoints.")
            if header:
                short = [f"{group} ({count})" for group, count in sorted(counts.items()) if count < ROWS]
                if short:
                    notes.append("These path groups hold fewer than ten paths, which is all of their endpoints: "
                                 + ", ".join(short) + ".")
            elif max(counts.values()) < ROWS:
                notes.append(f"The report lists at most {max(counts.values())} paths to a path group, so worse "
                             f"endpoints of a group can be missing from these rows.")
            violated = [row for row in rows if not row["met"]]
            if violated:
                notes.append(f"{len(violated)} of these rows are violated.")
            lines += paragraph(" ".join(notes))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        sys.exit(1)
