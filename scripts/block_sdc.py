#!/usr/bin/env python3
"""Block constraints that read on their own."""

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LOCAL_SOURCE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$")
HELPER_CALL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
GUARD = re.compile(r"^if\s+\{!\[info exists \w+\]\}\s+\{\s*error\s+\"[^\"]*\"\s*\}$", re.S)
FORBIDDEN = ("source", "{*}", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "info script", "proc ")


class SdcError(Exception):
    pass


def commands(text):
    """Split Tcl text into comment lines, blank lines and whole commands."""
    pending = []
    depth = 0
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            yield line
            continue
        pending.append(line)
        escaped = False
        for char in line:
            if escaped:
                escaped = False
            elif char == "\\":
                escaped = True
            elif char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
        if depth == 0 and not line.endswith("\\"):
            yield "\n".join(pending)
            pending = []
    if pending:
        raise SdcError(f"unbalanced command at the end: {pending[0]}")


def words(command):
    """Split one Tcl command into its words, keeping braces and brackets whole."""
    found = []
    current = ""
    depth = 0
    for char in command.replace("\\\n", " "):
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
                current = ""
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        current += char
    if current:
        found.append(current)
    return found


def grade_settings(grades_file, grade):
    """Evaluate the speed grade file with tclsh and return its settings in order."""
    script = (f"set ::GRADE {grade}\nsource {grades_file}\n"
              "foreach {name value} [dict get $grade_settings $grade] { puts \"$name $value\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SdcError(f"{grades_file} at grade {grade}: {result.stderr.strip()}")
    settings = [line.split() for line in result.stdout.splitlines() if line.strip()]
    if not settings or any(len(pair) != 2 for pair in settings):
        raise SdcError(f"{grades_file} at grade {grade} gave no settings: {result.stdout!r}")
    return settings


def read_arrivals(pairs):
    """Read the clock arrival files named as CORNER=FILE, in their order."""
    arrivals = {}
    for pair in pairs:
        corner, _, name = pair.partition("=")
        if not name:
            raise SdcError(f"--arrival {pair} is not CORNER=FILE")
        rows = {}
        for number, line in enumerate(Path(name).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 5:
                raise SdcError(f"{name}:{number}: expected clock, pin, early, late and mean, got {line!r}")
            clock, pin, early, late, mean = fields
            rows[clock] = (pin, float(early), float(late), float(mean))
        if not rows:
            raise SdcError(f"{name} lists no clock")
        arrivals[corner] = rows
    clocks = list(next(iter(arrivals.values())))
    for corner, rows in arrivals.items():
        if list(rows) != clocks:
            raise SdcError(f"the clocks at {corner} ({', '.join(rows)}) differ from {', '.join(clocks)}")
    return arrivals, clocks


def arrival_block(arrivals, clocks, default):
    corners = list(arrivals)
    others = [corner for corner in corners if corner != default]
    lines = [
        "# Each pair below is the early and late arrival (ns) of the clock's rising",
        "# edge at the register clock pin nearest the mean arrival of its registers,",
        "# from the routed tree with its extracted wires and with the drive, load and",
        "# derates above. An input's -max delay adds the late figure and its -min the",
        "# early one. An output's -max delay takes off the early figure and its -min",
        "# the late one, which is how a timer counts from a reference pin.",
        f"# The {default} figures are taken unless mangerite_corner is set to",
        f"# {' or '.join(others)} before this file is read.",
        "if {![info exists ::mangerite_corner]} {",
        f"    set ::mangerite_corner {default}",
        "}",
    ]
    for clock in clocks:
        lines.append("")
        lines.append(f"# {clock}")
        for corner in corners:
            pin, early, late, mean = arrivals[corner][clock]
            lines.append(f"# {corner} at {pin}, register mean {mean:.4f}")
        for corner in corners:
            pin, early, late, mean = arrivals[corner][clock]
            lines.append(f"set {clock}_arrival({corner}) {{{early:.4f} {late:.4f}}}")
        lines.append(f"lassign ${clock}_arrival($::mangerite_corner) {clock}_early {clock}_late")
    return lines + [""]


def port_delay(command, references):
    """Rewrite a port delay that counts from a reference pin into one that counts from the figures."""
    parts = words(command)
    reference = [part for part in parts if part.startswith("{*}$")]
    if len(reference) != 1:
        raise SdcError(f"cannot rewrite {command!r}")
    variable = reference[0][4:]
    if variable not in references:
        raise SdcError(f"{variable} in {command!r} is not a clock arrival of the helper")
    clock = references[variable]
    sides = [part for part in parts if part in ("-max", "-min")]
    if len(sides) != 1:
        raise SdcError(f"{command!r} must give exactly one of -max and -min")
    side = sides[0]
    at = parts.index(side)
    delay = parts[at + 1]
    output = parts[0] == "set_output_delay"
    figure = f"${clock}_{'late' if (side == '-max') != output else 'early'}"
    sign = "-" if output else "+"
    if re.fullmatch(r"0(\.0*)?", delay):
        value = f"[expr {{-{figure}}}]" if output else figure
    else:
        value = f"[expr {{{delay} {sign} {figure}}}]"
    parts[at + 1] = value
    parts[parts.index(reference[0])] = f"-clock {clock}"
    return " ".join(parts)


def transform(path, state):
    """Yield the output lines of one constraint file, with its own sourced files in line."""
    text = path.read_text()
    lines = list(commands(text))
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    for item in lines:
        stripped = item.strip()
        if not stripped or stripped.startswith("#"):
            yield item
            continue
        local = LOCAL_SOURCE.match(stripped)
        helper = HELPER_CALL.match(stripped)
        if local:
            name = path.parent / local.group(1)
            if name.resolve() == state["grades"].resolve():
                yield f"# Grade {state['grade']}"
                for name, value in state["settings"]:
                    yield f"set {name} {value}"
            else:
                yield from transform(name, state)
        elif stripped.startswith("source") and Path(words(stripped)[-1]).resolve() == state["helper"].resolve():
            yield from arrival_block(state["arrivals"], state["clocks"], state["default"])
        elif helper:
            variable, clock = helper.groups()
            if clock not in state["clocks"]:
                raise SdcError(f"{path}: no arrival figures of {clock}")
            state["references"][variable] = clock
        elif GUARD.match(stripped):
            continue
        elif stripped.startswith(("set_input_delay", "set_output_delay")) and "{*}$" in stripped:
            yield port_delay(stripped, state["references"])
        elif any(word in stripped for word in FORBIDDEN) or stripped.startswith(("if", "foreach", "proc", "while")):
            raise SdcError(f"{path}: cannot carry {stripped.splitlines()[0]!r} into block constraints")
        else:
            yield item


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=Path, help="the mode's constraints")
    parser.add_argument("--grades", required=True, type=Path, help="the speed grade file")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--helper", required=True, type=Path, help="the sign-off helper that the constraints source")
    parser.add_argument("--arrival", action="append", required=True, help="CORNER=FILE, the first is the default")
    parser.add_argument("--title", required=True)
    parser.add_argument("--target", required=True, help="the make target that writes the file")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        arrivals, clocks = read_arrivals(args.arrival)
        state = {
            "grades": args.grades, "grade": args.grade, "settings": grade_settings(args.grades, args.grade),
            "helper": args.helper, "arrivals": arrivals, "clocks": clocks, "default": next(iter(arrivals)),
            "references": {},
        }
        body = list(transform(args.sdc, state))
    except (SdcError, OSError) as error:
        sys.exit(f"block_sdc: {error}")

    for line in body:
        for word in FORBIDDEN:
            if word in line and not line.lstrip().startswith("#"):
                sys.exit(f"block_sdc: {word!r} left in {line!r}")
    unused = set(clocks) - set(state["references"].values())
    if unused:
        sys.exit(f"block_sdc: {args.sdc} asks for no arrival of {', '.join(sorted(unused))}")

    header = [f"# {args.title}"] + textwrap.wrap(
        f"Generated by '{args.target}' from {args.sdc} and the clock arrivals of the routed database. "
        "It sources nothing, so it reads on its own in any SDC timer. Change the project's "
        "constraints and make the views again rather than edit this file.",
        width=78, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)
    text = "\n".join(header + body) + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"block_sdc: {args.output} from {args.sdc}, {len(clocks)} clocks at {len(arrivals)} corners")


if __name__ == "__main__":
    main()
