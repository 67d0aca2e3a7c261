#!/usr/bin/env python3
"""Base layout figures for eco1"""

import argparse
import re
import sys
from collections import defaultdict

INKS = ["C", "M", "Y", "K", "light C", "light M"]
ENTRIES = ["ink_out_data", "second_data"]
GATE_KINDS = ["inv_2", "buf_2", "buf_4", "nand2_2", "nor2_2", "mux2_2", "sdfrbpq_1"]
GROUP_MIX = {"inv_2": 2, "buf_2": 1, "buf_4": 1, "nand2_2": 1, "nor2_2": 1, "mux2_2": 1, "sdfrbpq_1": 1}
TIE_KINDS = {"tielo", "tiehi", "tielow", "tiehigh"}
LOADER_TARGETS = ["ending_ok", "read_data_8", "hrdata_4_driver"]
LOADER_LABELS = {"ending_ok": "ending_ok", "read_data_8": "read_data[8]", "hrdata_4_driver": "hrdata[4] driver"}
EXPECTED_GROUPS = 42
INK_NEAREST = 8
LOADER_NEAREST = 4
HEADER = re.compile(r"^# eco1_measure: layout (\S+), grade (\d+), mode (\w+), check (\w+), corner (\S+)$")


def fail(message):
    sys.exit(f"eco1_measure: {message}")


def slack(text, where):
    if text == "none":
        fail(f"{where}: no constrained path")
    return float(text)


def read_report(path):
    """Return the figures of one session."""
    session = {"path": path, "endpoint": {}, "from_e15": {}, "port": {}, "e15": [], "e16": {},
               "rounded": {}, "loader": {}, "spares": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            match = HEADER.match(line)
            if match:
                session.update(layout=match.group(1), grade=match.group(2), mode=match.group(3),
                               check=match.group(4), corner=match.group(5))
                continue
            if line.startswith("# run: "):
                session["run"] = line[len("# run: "):]
                continue
            if line == "# end of report":
                ended = True
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind in ("endpoint", "from_e15") and len(fields) == 7:
                entry, bit, ink, pin, value, start = fields[1:]
                session[kind][(entry, int(bit))] = (int(ink), pin, slack(value, where), start)
            elif kind == "port" and len(fields) == 4:
                session["port"][fields[1]] = (slack(fields[2], where), fields[3])
            elif kind == "register" and fields[1:2] == ["e15"] and len(fields) == 7:
                session["e15"].append((int(fields[2]), int(fields[3]), fields[4], float(fields[5]), float(fields[6])))
            elif kind == "register" and fields[1:2] == ["e16"] and len(fields) == 7:
                session["e16"][(int(fields[2]), fields[3])] = (fields[4], float(fields[5]), float(fields[6]))
            elif kind == "register" and fields[1:2] == ["rounded"] and len(fields) == 8:
                session["rounded"][int(fields[2])] = (fields[3], float(fields[4]), float(fields[5]), fields[6],
                                                      int(fields[7]))
            elif kind == "register" and fields[1:2] == ["loader"] and len(fields) in (6, 7):
                session["loader"][fields[2]] = (fields[3], float(fields[4]), float(fields[5]),
                                                fields[6] if len(fields) == 7 else "")
            elif kind == "spare" and len(fields) == 10:
                group, spare_kind, index, name, master, x, y, state, net = fields[1:]
                if state not in ("free", "used"):
                    fail(f"{where}: cannot read the spare state '{state}'")
                session["spares"].append((int(group), spare_kind, int(index), name, master,
                                          float(x), float(y), state, net))
            else:
                fail(f"{where}: cannot read '{line}'")
    if "layout" not in session or "run" not in session or not ended:
        fail(f"{path} has no header, no run line or no end line")
    if session["mode"] != "func":
        fail(f"{path} is mode {session['mode']}, not func")
    for key in ("endpoint", "from_e15"):
        if len(session[key]) != 96:
            fail(f"{path}: {len(session[key])} E16 {key} lines, not 96")
    if len(session["port"]) != 32:
        fail(f"{path}: {len(session['port'])} hrdata ports, not 32")
    if sorted(session["rounded"]) != list(range(6)):
        fail(f"{path}: rounded bit-0 drivers of inks {sorted(session['rounded'])}, not 0 to 5")
    if len(session["e16"]) != 12:
        fail(f"{path}: {len(session['e16'])} bit-0 E16 register places, not 12")
    for role in LOADER_TARGETS + ["hrdata_8_driver"]:
        if role not in session["loader"]:
            fail(f"{path}: no loader cell {role}")
    return session


def place_facts(session):
    """Return what a session found of the layout itself, which both corners must share."""
    return (sorted(session["e15"]), sorted(session["e16"].items()), sorted(session["rounded"].items()),
            sorted(session["loader"].items()),
            sorted(session["spares"]))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def build_layout(sessions):
    """Join the setup and hold sessions of one layout."""
    checks = {session["check"]: session for session in sessions}
    if sorted(checks) != ["hold", "setup"] or len(sessions) != 2:
        fail(f"layout {sessions[0]['layout']} needs one setup and one hold session, has "
             f"{[session['check'] for session in sessions]}")
    setup, hold = checks["setup"], checks["hold"]
    if setup["corner"] != "slow_1p08V_125C" or hold["corner"] != "fast_1p32V_m40C":
        fail(f"layout {setup['layout']}: setup at {setup['corner']} and hold at {hold['corner']}")
    if setup["run"] != hold["run"]:
        fail(f"layout {setup['layout']}: sessions from {setup['run']} and {hold['run']}")
    if place_facts(setup) != place_facts(hold):
        fail(f"layout {setup['layout']}: the two sessions found other registers or spares")
    notes = []

    e15 = defaultdict(list)
    for ink, bit, name, x, y in setup["e15"]:
        e15[ink].append((bit, name, x, y))
    centroids = {}
    for ink in range(6):
        registers = e15.get(ink, [])
        if not registers:
            fail(f"layout {setup['layout']}: no E15 product register of ink {ink}")
        if sorted(bit for bit, *_ in registers) != list(range(9)):
            notes.append(f"ink {INKS[ink]} has E15 product register bits "
                         f"{sorted(bit for bit, *_ in registers)}, not 0 to 8")
        x = sum(register[2] for register in registers) / len(registers)
        y = sum(register[3] for register in registers) / len(registers)
        spread = max(manhattan((x, y), register[2:]) for register in registers)
        centroids[ink] = (x, y, len(registers), spread)

    groups = defaultdict(list)
    for spare in setup["spares"]:
        groups[spare[0]].append(spare)
    if len(groups) != EXPECTED_GROUPS:
        notes.append(f"{len(groups)} spare groups, not {EXPECTED_GROUPS}")
    tie_names = sorted({spare[1] for spare in setup["spares"] if spare[1] in TIE_KINDS})
    free = defaultdict(int)
    total = defaultdict(int)
    used = []
    group_rows = []
    for group in sorted(groups):
        members = groups[group]
        gates = [spare for spare in members if spare[1] in GATE_KINDS]
        kinds = defaultdict(int)
        for spare in gates:
            kinds[spare[1]] += 1
            total[spare[1]] += 1
            if spare[7] == "free":
                free[spare[1]] += 1
            else:
                used.append((spare[3], spare[8]))
        if dict(kinds) != GROUP_MIX:
            notes.append(f"spare group {group} holds {dict(kinds)}")
        x = sum(spare[5] for spare in gates) / len(gates)
        y = sum(spare[6] for spare in gates) / len(gates)
        spread = max(manhattan((x, y), spare[5:7]) for spare in members)
        ink_distance = [min(manhattan((x, y), register[2:]) for register in e15[ink]) for ink in range(6)]
        ink_farthest = [max(manhattan((x, y), register[2:]) for register in e15[ink]) for ink in range(6)]
        loader_distance = [manhattan((x, y), setup["loader"][role][1:3]) for role in LOADER_TARGETS]
        group_free = sum(1 for spare in gates if spare[7] == "free")
        group_rows.append({"group": group, "x": x, "y": y, "spread": spread, "free": group_free,
                           "gates": len(gates), "ink": ink_distance, "ink_farthest": ink_farthest,
                           "loader": loader_distance})
    for kind in GATE_KINDS:
        if kind not in total:
            notes.append(f"no spare of kind {kind}")

    def worst(session, key, entries=ENTRIES, bits=None, inks=None):
        items = [(value[2], entry, bit, value) for (entry, bit), value in session[key].items()
                 if entry in entries and (bits is None or bit % 8 in bits) and (inks is None or value[0] in inks)]
        return min(items, key=lambda item: item[0])

    bit0 = []
    for ink in range(6):
        for entry in ENTRIES:
            key = (entry, 8 * ink)
            bit0.append({"ink": ink, "entry": entry, "bit": 8 * ink,
                         "setup": setup["endpoint"][key], "hold": hold["endpoint"][key],
                         "setup_e15": setup["from_e15"][key], "hold_e15": hold["from_e15"][key]})
    return {"name": setup["layout"], "grade": setup["grade"], "run": setup["run"], "setup": setup, "hold": hold,
            "bit0": bit0, "worst": worst, "centroids": centroids, "groups": group_rows, "free": free,
            "total": total, "used": used, "tie_names": tie_names, "notes": notes, "loader": setup["loader"],
            "e16": setup["e16"], "rounded": setup["rounded"]}


def table(header, rows):
    """Return a reStructuredText simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    if any(len(row) != len(header) for row in cells):
        fail(f"a row of the table '{header[0]}' has not {len(header)} cells")
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ns(value):
    return f"{value:.3f}"


def um(value):
    return f"{value:.1f}"


def layout_title(layout):
    grade, revision = layout["name"].split("-")
    return f"grade {grade}, revision {revision[-1].upper()}"


def nearest(rows, key, count):
    ranked = sorted(rows, key=lambda row: (key(row), row["group"]))
    return ranked[:count]


def place_key(layout):
    """Return the places and distances of a layout, to find a revision that shares them."""
    return (layout["centroids"], layout["rounded"], layout["e16"], layout["loader"], layout["groups"],
            dict(layout["free"]), dict(layout["total"]))


def layout_sections(layout, same_places=None):
    lines = []
    title = f"{layout_title(layout)} ({layout['run']})"
    lines += [title, "-" * len(title), ""]

    lines += ["E16 bit 0 in mode func, setup at slow_1p08V_125C and hold at fast_1p32V_m40C (ns). "
              "The E15 columns give the worst path from the ink's own product registers.", ""]
    rows = []
    for item in layout["bit0"]:
        pin = item["setup"][1].replace("$_DFF_P_/D", "")
        rows.append([INKS[item["ink"]], pin, ns(item["setup"][2]), item["setup"][3].split("/")[0],
                     ns(item["setup_e15"][2]), ns(item["hold"][2]), item["hold"][3].split("/")[0],
                     ns(item["hold_e15"][2])])
    lines += table(["Ink", "Register", "Setup", "Setup start", "Setup E15", "Hold", "Hold start", "Hold E15"], rows)
    lines.append("")

    worst = layout["worst"]
    rows = []
    for label, entries in (("ink_out_data", ["ink_out_data"]), ("second_data", ["second_data"]), ("both", ENTRIES)):
        for key, keyname in (("endpoint", "any start"), ("from_e15", "from E15")):
            setup = worst(layout["setup"], key, entries)
            hold = worst(layout["hold"], key, entries)
            rows.append([label, keyname, ns(setup[0]), setup[3][1].replace("$_DFF_P_/D", ""),
                         ns(hold[0]), hold[3][1].replace("$_DFF_P_/D", "")])
    lines += ["Worst of all 96 E16 bits (ns)", ""]
    lines += table(["Entry", "Paths", "Setup", "Setup endpoint", "Hold", "Hold endpoint"], rows)
    lines.append("")

    rows = []
    for port in ("hrdata[8]", "hrdata[4]"):
        setup, hold = layout["setup"]["port"][port], layout["hold"]["port"][port]
        rows.append([port, ns(setup[0]), setup[1].split("/")[0], ns(hold[0]), hold[1].split("/")[0]])
    setup_port = min(layout["setup"]["port"].items(), key=lambda item: item[1][0])
    hold_port = min(layout["hold"]["port"].items(), key=lambda item: item[1][0])
    rows.append(["hrdata[31:0] worst", f"{ns(setup_port[1][0])} ({setup_port[0]})", setup_port[1][1].split("/")[0],
                 f"{ns(hold_port[1][0])} ({hold_port[0]})", hold_port[1][1].split("/")[0]])
    lines += ["AHB read data in mode func (ns)", ""]
    lines += table(["Port", "Setup", "Setup start", "Hold", "Hold start"], rows)
    lines.append("")

    if same_places:
        lines += [f"The spare gates, the register and spare places and every distance are exactly those of "
                  f"{layout_title(same_places)}, so their tables are not repeated.", ""]
        return lines

    rows = [[kind, layout["total"].get(kind, 0), layout["free"].get(kind, 0)] for kind in GATE_KINDS]
    lines += ["Spare gates", ""]
    lines += table(["Kind", "Placed", "Free"], rows)
    lines.append("")

    rows = []
    for ink in range(6):
        name, x, y, master, loads = layout["rounded"][ink]
        rows.append([INKS[ink], name, master, loads, um(x), um(y),
                     um(manhattan((x, y), layout["centroids"][ink][:2]))])
    lines += ["Driver of each ink's rounded bit 0, the cell that drives the D pin of second_data bit 0 (um; the "
              "distance is from the ink's E15 centroid)", ""]
    lines += table(["Ink", "Cell", "Master", "Loads", "x", "y", "Distance"], rows)
    lines.append("")

    rows = []
    for ink in range(6):
        x, y, count, spread = layout["centroids"][ink]
        row = [INKS[ink], count, um(x), um(y), um(spread)]
        for entry in ENTRIES:
            _, ex, ey = layout["e16"][(ink, entry)]
            row += [f"{um(ex)}, {um(ey)}", um(manhattan((x, y), (ex, ey)))]
        rows.append(row)
    lines += ["Centroid of each ink's E15 product registers and its bit-0 E16 registers (um). The spread is the "
              "farthest E15 register's Manhattan distance from the centroid, and each E16 register's distance is "
              "from the centroid too.", ""]
    lines += table(["Ink", "Registers", "x", "y", "Spread", "ink_out_data bit 0", "Distance",
                    "second_data bit 0", "Distance"], rows)
    lines.append("")

    rows = []
    for role in LOADER_TARGETS + ["hrdata_8_driver"]:
        name, x, y, master = layout["loader"][role]
        rows.append([LOADER_LABELS.get(role, "hrdata[8] driver"), name, master or "-", um(x), um(y)])
    lines += ["Loader register decode (um)", ""]
    lines += table(["Role", "Cell", "Master", "x", "y"], rows)
    lines.append("")

    rows = []
    for row in layout["groups"]:
        rows.append([row["group"], um(row["x"]), um(row["y"]), um(row["spread"]), f"{row['free']}/{row['gates']}"]
                    + [um(value) for value in row["ink"]] + [um(value) for value in row["loader"]]
                    + [um(sum(row["loader"]))])
    lines += ["Spare groups: place (centroid of the group's gates), spread (farthest member cell), free gates, and "
              "Manhattan distance (um) from the place to the nearest E15 product register of each ink "
              "and to each loader cell", ""]
    lines += table(["Group", "x", "y", "Spread", "Free"] + INKS + ["ending_ok", "read_data[8]", "hrdata[4] drv", "Loader sum"],
                   rows)
    lines.append("")

    rows = []
    for ink in range(6):
        ranked = nearest(layout["groups"], lambda row: row["ink"][ink], INK_NEAREST)
        rows.append([INKS[ink]] + [f"{row['group']} ({um(row['ink'][ink])})" for row in ranked])
    ranked = nearest(layout["groups"], lambda row: sum(row["loader"]), LOADER_NEAREST)
    rows.append(["loader"] + [f"{row['group']} ({um(sum(row['loader']))})" for row in ranked]
                + ["-"] * (INK_NEAREST - LOADER_NEAREST))
    lines += [f"Nearest spare groups, group (um): the {INK_NEAREST} nearest to each ink's E15 registers, and the "
              f"{LOADER_NEAREST} with the least sum of distances to the three loader cells", ""]
    lines += table(["Target"] + [str(rank) for rank in range(1, INK_NEAREST + 1)], rows)
    lines.append("")

    rows = []
    for ink in range(6):
        row = nearest(layout["groups"], lambda row: row["ink"][ink], 1)[0]
        x, y = layout["centroids"][ink][:2]
        place = (row["x"], row["y"])
        rows.append([INKS[ink], row["group"], um(row["ink"][ink]), um(row["ink_farthest"][ink]),
                     um(manhattan(place, (x, y))), um(manhattan(place, layout["rounded"][ink][1:3]))]
                    + [um(manhattan(place, layout["e16"][(ink, entry)][1:3])) for entry in ENTRIES])
    lines += ["Reach of each ink's nearest group (um): the nearest and farthest of the ink's nine E15 registers, "
              "their centroid, the rounded bit-0 driver and the ink's bit-0 E16 registers", ""]
    lines += table(["Ink", "Group", "Nearest E15", "Farthest E15", "E15 centroid", "Bit-0 driver", "ink_out_data bit 0",
                    "second_data bit 0"], rows)
    lines.append("")

    if layout["used"]:
        lines += ["Spare gates in use: " + ", ".join(f"{name} (drives {net})" for name, net in layout["used"]), ""]
    return lines


def summary(layouts):
    rows = []
    header = ["Figure"] + [layout_title(layout) for layout in layouts]

    def add(label, values):
        rows.append([label] + values)

    add("E16 bit 0 worst setup (ns)", [ns(min(item["setup"][2] for item in layout["bit0"])) for layout in layouts])
    add("E16 bit 0 worst hold (ns)", [ns(min(item["hold"][2] for item in layout["bit0"])) for layout in layouts])
    add("E16 bit 0 worst setup from E15 (ns)",
        [ns(min(item["setup_e15"][2] for item in layout["bit0"])) for layout in layouts])
    add("E16 bit 0 worst hold from E15 (ns)",
        [ns(min(item["hold_e15"][2] for item in layout["bit0"])) for layout in layouts])
    add("hrdata[8] setup (ns)", [ns(layout["setup"]["port"]["hrdata[8]"][0]) for layout in layouts])
    add("hrdata[8] hold (ns)", [ns(layout["hold"]["port"]["hrdata[8]"][0]) for layout in layouts])
    for kind in GATE_KINDS:
        add(f"free {kind}", [f"{layout['free'].get(kind, 0)} of {layout['total'].get(kind, 0)}" for layout in layouts])
    for ink in range(6):
        values = []
        for layout in layouts:
            row = nearest(layout["groups"], lambda row: row["ink"][ink], 1)[0]
            values.append(f"{um(row['ink'][ink])} (group {row['group']})")
        add(f"nearest group to {INKS[ink]} (um)", values)
    values = []
    for layout in layouts:
        row = nearest(layout["groups"], lambda row: sum(row["loader"]), 1)[0]
        values.append(f"{um(sum(row['loader']))} (group {row['group']})")
    add("nearest group to the loader, sum (um)", values)
    lines = ["Summary", "-------", ""]
    lines += ["Runs: " + "; ".join(f"{layout_title(layout)} from {layout['run']}" for layout in layouts), ""]
    lines += table(header, rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="session reports of flow/mangerite/eco1_measure.tcl")
    parser.add_argument("--out", help="file for the tables (default: standard output)")
    options = parser.parse_args()

    by_layout = defaultdict(list)
    for path in options.reports:
        session = read_report(path)
        print(f"eco1_measure: read {path}: {session['layout']} {session['check']} at {session['corner']}",
              file=sys.stderr)
        by_layout[session["layout"]].append(session)
    order = sorted(by_layout, key=lambda name: (int(name.split("-")[0]), name))
    layouts = [build_layout(by_layout[name]) for name in order]

    lines = summary(layouts)
    first_of_grade = {}
    for layout in layouts:
        first = first_of_grade.setdefault(layout["grade"], layout)
        same = first if first is not layout and place_key(first) == place_key(layout) else None
        lines += layout_sections(layout, same)
    notes = []
    for layout in layouts:
        notes += [f"{layout_title(layout)}: {note}" for note in layout["notes"]]
        notes.append(f"{layout_title(layout)}: tie cells are named {', '.join(layout['tie_names'])}")
    lines += ["Notes", "-----", ""] + [f"- {note}" for note in notes] + [""]
    text = "\n".join(lines)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
        print(f"eco1_measure: wrote {options.out}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    for note in notes:
        print(f"eco1_measure: note: {note}", file=sys.stderr)


if __name__ == "__main__":
    main()
