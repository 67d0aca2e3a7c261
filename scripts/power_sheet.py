#!/usr/bin/env python3
"""Power sheet of a routed database"""

import argparse
import json
import os
import re
import sys
import tomllib

GROUPS = [("Macro", "macros"), ("Sequential", "registers"), ("Clock", "clock tree"), ("Combinational", "combinational")]
PARTS = ["internal", "switching", "leakage", "total"]
RAILS = ["VDD", "VSS"]
FEEDS = ["ends", "straps"]
JUDGED_FEED = "ends"
SHIFT_ACTIVITIES = ["shift_random", "shift_alternating"]
NOMINAL_VOLTS = 1.2
ACTIVITY_NAMES = {
    "func": "functional window",
    "shift_random": "shift, random fill",
    "shift_alternating": "shift, 0101",
}
SIGNOFF_FIGURES = [
    ("macro_power_mw", "Macro"),
    ("sequential_power_mw", "Sequential"),
    ("clock_power_mw", "Clock"),
    ("combinational_power_mw", "Combinational"),
    ("power_mw", "Total"),
]


class SheetError(Exception):
    pass


def corner_volts(corner):
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        raise SheetError(f"no voltage in the corner name {corner}")
    return float(f"{match.group(1)}.{match.group(2)}")


def unescape(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 6:
                raise SheetError(f"{path}:{number}: cannot parse the chain line {line.strip()!r}")
            chains.append({"number": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                           "scan_in": fields[4], "scan_out": fields[5], "registers": []})
        elif len(fields) == 1 and chains:
            chains[-1]["registers"].append(unescape(fields[0]))
        else:
            raise SheetError(f"{path}:{number}: cannot parse the line {line.strip()!r}")
    if len(chains) != 8:
        raise SheetError(f"{path} lists {len(chains)} chains, not 8")
    for chain in chains:
        if len(chain["registers"]) != chain["length"]:
            raise SheetError(f"{path}: chain {chain['number']} lists {len(chain['registers'])} registers, "
                             f"not its length {chain['length']}")
    return chains


def read_session(directory, corner, activity):
    stem = os.path.join(directory, f"{corner}_{activity}")
    log_path = stem + ".log"
    if not os.path.isfile(log_path):
        raise SheetError(f"no session log {log_path}")
    log = open(log_path, encoding="utf-8", errors="replace").read()
    if "power_corner: done" not in log:
        raise SheetError(f"{log_path} did not finish")

    # Annotation counts
    counts = dict(re.findall(r"^(saif|vcd|unannotated)\s+(\d+)\s*$", log, re.M))
    if "saif" not in counts or "unannotated" not in counts:
        raise SheetError(f"{log_path} has no activity annotation report")
    if int(counts["saif"]) == 0:
        raise SheetError(f"{log_path}: no pin took an activity from the file")
    if int(counts["unannotated"]) != 0:
        raise SheetError(f"{log_path}: {counts['unannotated']} pins have no activity of their own")

    # Power by group
    json_path = stem + ".power.json"
    try:
        groups = json.load(open(json_path, encoding="utf-8"))
    except (OSError, ValueError) as error:
        raise SheetError(f"cannot read {json_path}: {error}")
    power = {}
    for group in [name for name, _ in GROUPS] + ["Pad", "Total"]:
        if group not in groups:
            raise SheetError(f"{json_path} has no group {group}")
        try:
            power[group] = {part: float(groups[group][part]) * 1e3 for part in PARTS}
        except (KeyError, TypeError, ValueError):
            raise SheetError(f"{json_path}: cannot parse group {group}")
    grouped = sum(power[group]["total"] for group, _ in GROUPS) + power["Pad"]["total"]
    if abs(grouped - power["Total"]["total"]) > 0.01 * max(power["Total"]["total"], 1e-6):
        raise SheetError(f"{json_path}: groups sum to {grouped:.4f} mW, not the total {power['Total']['total']:.4f}")

    # IR drop per feed and rail
    drops = {}
    for feed in FEEDS:
        drops[feed] = {}
        for rail in RAILS:
            pattern = rf"^power_corner: IR {activity} {corner} {rail} {feed} worst drop ([0-9.eE+-]+) V"
            match = re.search(pattern, log, re.M)
            if not match:
                raise SheetError(f"{log_path} has no IR drop of {rail} fed at the {feed}")
            drops[feed][rail] = float(match.group(1))
    return {"power": power, "drops": drops, "activity_table": stem + ".activity.tsv", "log": log_path}


def read_activity_table(path):
    if not os.path.isfile(path):
        raise SheetError(f"no activity table {path}")
    pins = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "density", "duty", "source"]:
            raise SheetError(f"{path}: unexpected columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SheetError(f"{path}:{number}: cannot parse the line {line.strip()!r}")
            try:
                pins[unescape(fields[0])] = (float(fields[1]), fields[3].strip())
            except ValueError:
                raise SheetError(f"{path}:{number}: cannot parse the line {line.strip()!r}")
    return pins


# Every chain's ports and registers must toggle in a shift window, with an
# activity read from the file
def check_chains(chains, path, window):
    pins = read_activity_table(path)
    outputs = {}
    for pin, value in pins.items():
        if "/" in pin:
            instance = pin.rsplit("/", 1)[0]
            outputs.setdefault(instance, []).append(value)
    faults = []
    for chain in chains:
        problems = []
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in pins or pins[port][1] != "saif":
                problems.append(f"no activity read for {port}")
            elif pins[port][0] <= 0.0:
                problems.append(f"{port} never toggled")
        missing = [register for register in chain["registers"]
                   if register not in outputs or any(source != "saif" for _, source in outputs[register])]
        idle = [register for register in chain["registers"]
                if register in outputs and max(density for density, _ in outputs[register]) <= 0.0]
        if missing:
            problems.append(f"no activity read for {len(missing)} registers, first {missing[0]}")
        if idle:
            problems.append(f"{len(idle)} of {chain['length']} registers never toggled, first {idle[0]}")
        toggled = chain["length"] - len(missing) - len(idle)
        print(f"power_sheet: {window} chain {chain['number']} ({chain['clock']}): "
              f"{toggled} of {chain['length']} registers toggled" + (f", {'; '.join(problems)}" if problems else ""))
        if problems:
            faults.append(f"chain {chain['number']} in {window}: {'; '.join(problems)}")
    return faults


def build(args):
    chains = read_chains(args.chains)
    print(f"power_sheet: {args.name}: {len(chains)} chains, {sum(c['length'] for c in chains)} scan registers "
          f"from {args.chains}")
    limits = tomllib.load(open(args.limits, "rb"))
    try:
        limit_pct = float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise SheetError(f"{args.limits} has no [limits] ir_drop_pct")

    sessions = {}
    faults = []
    for corner in args.corners:
        for activity in args.activities:
            session = read_session(args.dir, corner, activity)
            sessions[(corner, activity)] = session
            total = session["power"]["Total"]["total"]
            drops = session["drops"]
            print(f"power_sheet: {args.name} {activity} at {corner}: {total:.3f} mW, drop fed at the ends "
                  f"VDD {drops['ends']['VDD'] * 1e3:.3f} mV, VSS {drops['ends']['VSS'] * 1e3:.3f} mV, "
                  f"fed along the straps VDD {drops['straps']['VDD'] * 1e3:.3f} mV, VSS {drops['straps']['VSS'] * 1e3:.3f} mV")
            if activity in SHIFT_ACTIVITIES:
                faults += check_chains(chains, session["activity_table"], f"{activity} at {corner}")
    if faults:
        raise SheetError("a chain has no activity in a shift window:\n  " + "\n  ".join(faults))

    # Worst static drop in shift
    worst = None
    for (corner, activity), session in sessions.items():
        if activity not in SHIFT_ACTIVITIES:
            continue
        for rail in RAILS:
            drop = session["drops"][JUDGED_FEED][rail]
            if worst is None or drop > worst["drop_v"]:
                worst = {"corner": corner, "activity": activity, "rail": rail, "drop_v": drop,
                         "pct_nominal": 100.0 * drop / NOMINAL_VOLTS,
                         "pct_corner": 100.0 * drop / corner_volts(corner),
                         "straps_drop_v": max(session["drops"]["straps"].values())}
    if worst is None:
        raise SheetError("no shift activity was given")

    # Worst static drop in the functional window, on either feed
    functional = None
    for (corner, activity), session in sessions.items():
        if activity != "func":
            continue
        for feed in FEEDS:
            for rail in RAILS:
                drop = session["drops"][feed][rail]
                if functional is None or drop > functional["drop_v"]:
                    functional = {"corner": corner, "feed": feed, "rail": rail, "drop_v": drop,
                                  "pct_nominal": 100.0 * drop / NOMINAL_VOLTS}
    if functional:
        print(f"power_sheet: {args.name} worst functional drop {functional['drop_v'] * 1e3:.3f} mV on "
              f"{functional['rail']}, fed at the {functional['feed']} at {functional['corner']}: "
              f"{functional['pct_nominal']:.3f}% of {NOMINAL_VOLTS} V, limit {limit_pct}%")
    print(f"power_sheet: {args.name} worst shift drop {worst['drop_v'] * 1e3:.3f} mV on {worst['rail']}, "
          f"{worst['activity']} at {worst['corner']}: {worst['pct_nominal']:.3f}% of {NOMINAL_VOLTS} V, "
          f"limit {limit_pct}%")

    # Sign-off's typical-corner figures of the functional window
    comparison = None
    typical = [corner for corner in args.corners if corner.startswith("typ_")]
    if "func" in args.activities and typical:
        try:
            figures = json.load(open(args.signoff, encoding="utf-8"))["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise SheetError(f"cannot read sign-off figures from {args.signoff}: {error}")
        session = sessions[(typical[0], "func")]
        comparison = {"run": os.path.dirname(args.signoff), "rows": []}
        for key, group in SIGNOFF_FIGURES:
            if key not in figures:
                raise SheetError(f"{args.signoff} has no figure {key}")
            comparison["rows"].append([group, figures[key], session["power"][group]["total"]])
        for key in ("leakage_power_mw", "ir_drop_pct"):
            if key not in figures:
                raise SheetError(f"{args.signoff} has no figure {key}")
        comparison["rows"].append(["Leakage", figures["leakage_power_mw"], session["power"]["Total"]["leakage"]])
        comparison["ir"] = [figures["ir_drop_pct"]] + [100.0 * max(session["drops"][feed].values()) / NOMINAL_VOLTS
                                                       for feed in FEEDS]

    sheet = {
        "name": args.name,
        "sessions": [{"corner": corner, "activity": activity, "power_mw": session["power"],
                      "drop_v": session["drops"], "log": session["log"]}
                     for (corner, activity), session in sessions.items()],
        "worst_shift_drop": worst,
        "limit_pct": limit_pct,
        "signoff": comparison,
    }
    sheet["worst_functional_drop"] = functional
    if functional and functional["pct_nominal"] > limit_pct:
        raise SheetError(f"static IR drop in the functional window {functional['pct_nominal']:.3f}% on "
                         f"{functional['rail']} (fed at the {functional['feed']}, {functional['corner']}) is over the "
                         f"{limit_pct}% limit")
    if worst["pct_nominal"] > limit_pct:
        raise SheetError(f"static IR drop in shift {worst['pct_nominal']:.3f}% on {worst['rail']} "
                         f"({worst['activity']} at {worst['corner']}) is over the {limit_pct}% limit")
    json.dump(sheet, open(args.out, "w", encoding="utf-8"), indent=1)
    print(f"power_sheet: {args.name} written to {args.out}")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def combine(args):
    out = []
    for directory in args.combine:
        path = os.path.join(directory, "sheet.json")
        if not os.path.isfile(path):
            raise SheetError(f"no sheet {path}")
        sheet = json.load(open(path, encoding="utf-8"))
        name = sheet["name"]
        print(f"power_sheet: adding {name} from {path}")
        out += [name, "-" * len(name), ""]
        out.append(f"Power in mW, from ``{directory}``.")
        out.append("")
        rows = []
        for session in sheet["sessions"]:
            power = session["power_mw"]
            rows.append([ACTIVITY_NAMES[session["activity"]], session["corner"]]
                        + [f"{power[group]['total']:.3f}" for group, _ in GROUPS]
                        + [f"{power['Total'][part]:.3f}" for part in ["total", "internal", "switching"]]
                        + [f"{power['Total']['leakage'] * 1e3:.1f}"])
        out.append(table(rows, ["Activity", "Corner"] + [label.capitalize() for _, label in GROUPS]
                         + ["Total", "Internal", "Switching", "Leakage (uW)"]))
        out.append("")
        rows = []
        for session in sheet["sessions"]:
            drops = session["drop_v"]
            volts = corner_volts(session["corner"])
            rows.append([ACTIVITY_NAMES[session["activity"]], session["corner"], f"{volts:.2f}"]
                        + [f"{drops[feed][rail] * 1e3:.3f}" for feed in FEEDS for rail in RAILS]
                        + [f"{100.0 * max(drops[JUDGED_FEED].values()) / NOMINAL_VOLTS:.3f}"])
        out.append("Static IR drop in mV, fed at the strap ends on the die edges and along the whole straps:")
        out.append("")
        out.append(table(rows, ["Activity", "Corner", "Supply (V)", "VDD ends", "VSS ends", "VDD straps",
                                "VSS straps", "Worst ends (% of 1.2 V)"]))
        out.append("")
        worst = sheet["worst_shift_drop"]
        out.append(f"Worst drop in shift, fed at the strap ends: {worst['drop_v'] * 1e3:.3f} mV on {worst['rail']}, "
                   f"{ACTIVITY_NAMES[worst['activity']]} at {worst['corner']}, {worst['pct_nominal']:.3f}% of 1.2 V "
                   f"({worst['pct_corner']:.3f}% of the corner's supply), against the limit of {sheet['limit_pct']}%. "
                   f"Fed along the straps, the same session gives {worst['straps_drop_v'] * 1e3:.3f} mV.")
        out.append("")
        if sheet["signoff"]:
            rows = [[group, f"{signoff:.3f}", f"{own:.3f}", f"{own - signoff:+.3f}"]
                    for group, signoff, own in sheet["signoff"]["rows"]]
            signoff_pct, ends_pct, straps_pct = sheet["signoff"]["ir"]
            rows.append(["IR drop, straps (%)", f"{signoff_pct:.3f}", f"{straps_pct:.3f}", f"{straps_pct - signoff_pct:+.3f}"])
            rows.append(["IR drop, ends (%)", f"{signoff_pct:.3f}", f"{ends_pct:.3f}", f"{ends_pct - signoff_pct:+.3f}"])
            out.append(f"Functional window at the typical corner against ``{sheet['signoff']['run']}``:")
            out.append("")
            out.append(table(rows, ["Figure (mW)", "Sign-off", "Sheet", "Difference"]))
            out.append("")
    open(args.out, "w", encoding="utf-8").write("\n".join(out))
    print(f"power_sheet: {len(args.combine)} databases written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Build the power sheet of a routed database, or join the sheets.")
    parser.add_argument("--name")
    parser.add_argument("--dir", help="folder of the database's sessions")
    parser.add_argument("--chains", help="scan chains of the database")
    parser.add_argument("--limits", help="sign-off limits file with [limits] ir_drop_pct")
    parser.add_argument("--signoff", help="report.json of the database's last whole sign-off run")
    parser.add_argument("--corners", nargs="+")
    parser.add_argument("--activities", nargs="+")
    parser.add_argument("--combine", nargs="+", help="database folders whose sheets are joined")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.combine:
            combine(args)
        else:
            for option in ("name", "dir", "chains", "limits", "signoff", "corners", "activities"):
                if not getattr(args, option):
                    parser.error(f"--{option} is needed")
            build(args)
    except SheetError as error:
        sys.exit(f"power_sheet: ERROR {error}")


if __name__ == "__main__":
    main()
