#!/usr/bin/env python3
# Clock nets reached by a metal change

import argparse
import collections
import csv
import re
import sys

UNITS = {"FF": 1.0, "PF": 1000.0}


def fail(message):
    sys.exit(f"clock_coupling: {message}")


def read_clock_wiring(path):
    """Return the wiring statement of every net of the DEF that is used as a clock."""
    wiring = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        in_nets = False
        name = None
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            if name is None:
                continue
            lines.append(text)
            if text.endswith(";"):
                statement = " ".join(lines)
                if "+ USE CLOCK" in statement:
                    wiring[name] = statement
                name = None
    if not in_nets:
        fail(f"{path} has no NETS section")
    return wiring


def node_name(field, names):
    """Name a SPEF node by its net (net:number) or by its instance pin (instance:pin)."""
    owner, _, node = field.partition(":")
    owner = names.get(owner, owner.replace("\\", ""))
    return owner if not node or node.isdigit() else f"{owner}/{node}"


def read_spef(path, wanted):
    """Return the total capacitance and the coupling by other net, in fF, of the wanted nets."""
    names = {}
    nets = {}
    scale = None
    current = None
    section = None
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        in_map = False
        for line in handle:
            if scale is None and line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    fail(f"unreadable unit line in {path}: {line.strip()}")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                current = name if name in wanted else None
                if current:
                    nets[current] = {"total": float(fields[2]), "coupling": collections.Counter()}
                    own_pins = set()
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
                if line.startswith("*END"):
                    current = None
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("*I", "*P"):
                    own_pins.add(node_name(fields[1], names))
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    first, second = (node_name(field, names) for field in fields[1:3])
                    other = first if second == current or second in own_pins else second
                    if other == current or other in own_pins:
                        continue
                    nets[current]["coupling"][other] += float(fields[3])
    if scale is None:
        fail(f"{path} has no *C_UNIT line")
    for entry in nets.values():
        entry["total"] *= scale
        for other in entry["coupling"]:
            entry["coupling"][other] *= scale
    return nets


def read_slews(path):
    """Return the worst clock pin slew of each net, in ns, with its pin."""
    worst = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("net", "pin", "clock", "rise", "fall"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in reader:
            if row["clock"] != "1":
                continue
            try:
                slew = max(float(row["rise"]), float(row["fall"]))
            except ValueError:
                fail(f"unreadable slew in {path}: {row}")
            if slew > worst.get(row["net"], (-1.0, ""))[0]:
                worst[row["net"]] = (slew, row["pin"])
    if not worst:
        fail(f"{path} lists no clock pin")
    return worst


def main():
    parser = argparse.ArgumentParser(
        description="Compare every clock net's wires, extracted capacitance and pin slew before and after a metal change.")
    parser.add_argument("--base-def", required=True, help="routed DEF before the change")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF after the change")
    parser.add_argument("--base-spef", required=True, help="sign-off SPEF of the base at the corner of the slews")
    parser.add_argument("--spef", required=True, help="sign-off SPEF after the change at the same corner")
    parser.add_argument("--base-slews", required=True, help="pin slews of the base (slew_dump.tcl)")
    parser.add_argument("--slews", required=True, help="pin slews after the change (slew_dump.tcl)")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of the nets that the change added")
    parser.add_argument("--rows", type=int, default=20, help="clock nets to list, by slew rise")
    parser.add_argument("--out", help="report to write as well")
    args = parser.parse_args()

    # Compare the clock wiring
    print(f"clock_coupling: reading the clock nets of {args.base_def} and {args.def_file}")
    base_wiring = read_clock_wiring(args.base_def)
    wiring = read_clock_wiring(args.def_file)
    if not wiring:
        fail(f"{args.def_file} has no net used as a clock")
    if set(base_wiring) != set(wiring):
        fail(f"the clock nets differ in name: {sorted(set(base_wiring) ^ set(wiring))[:10]}")
    redrawn = sorted(name for name in wiring if wiring[name] != base_wiring[name])

    # Read the capacitance and the slews
    print(f"clock_coupling: reading {args.base_spef} and {args.spef}")
    base_caps = read_spef(args.base_spef, set(wiring))
    caps = read_spef(args.spef, set(wiring))
    missing = sorted(set(wiring) - set(base_caps) | set(wiring) - set(caps))
    if missing:
        fail(f"{len(missing)} clock nets have no parasitics, such as {missing[0]}")
    print(f"clock_coupling: reading {args.base_slews} and {args.slews}")
    base_slews = read_slews(args.base_slews)
    slews = read_slews(args.slews)

    # Rank the clock nets by the rise of their worst pin slew
    rows = []
    for name in wiring:
        if name not in base_slews or name not in slews:
            continue
        added = {other: value - base_caps[name]["coupling"].get(other, 0.0)
                 for other, value in caps[name]["coupling"].items()}
        added = {other: value for other, value in added.items() if value >= 0.05 and other != name}
        rows.append((slews[name][0] - base_slews[name][0], name, added))
    rows.sort(key=lambda row: (-row[0], row[1]))

    lines = []
    base_worst = max((slew, pin, net) for net, (slew, pin) in base_slews.items())
    worst = max((slew, pin, net) for net, (slew, pin) in slews.items())
    lines.append(f"clock nets: {len(wiring)}, with other wires after the change: {len(redrawn)}"
                 + (f" ({', '.join(redrawn)})" if redrawn else ""))
    lines.append(f"worst clock pin slew before: {base_worst[0]:.4f} ns at {base_worst[1]} on {base_worst[2]}")
    lines.append(f"worst clock pin slew after:  {worst[0]:.4f} ns at {worst[1]} on {worst[2]}")
    lines.append("")
    lines.append(f"{'clock net':<28} {'wires':<8} {'slew ns':>7} {'after':>7} {'rise':>7} "
                 f"{'cap fF':>7} {'after':>7}  coupling added by net (fF)")
    for rise, name, added in rows[:args.rows]:
        coupling = ", ".join(f"{other} {value:.2f}" for other, value in sorted(added.items(), key=lambda item: -item[1])[:3])
        lines.append(f"{name:<28} {'changed' if name in redrawn else 'same':<8} {base_slews[name][0]:>7.4f} "
                     f"{slews[name][0]:>7.4f} {rise:>+7.4f} {base_caps[name]['total']:>7.2f} "
                     f"{caps[name]['total']:>7.2f}  {coupling or '-'}")
    for name in redrawn:
        if name not in [row[1] for row in rows[:args.rows]]:
            rise = slews[name][0] - base_slews[name][0]
            lines.append(f"{name:<28} {'changed':<8} {base_slews[name][0]:>7.4f} {slews[name][0]:>7.4f} "
                         f"{rise:>+7.4f} {base_caps[name]['total']:>7.2f} {caps[name]['total']:>7.2f}")
    new_nets = collections.Counter()
    for _, name, added in rows:
        for other, value in added.items():
            if other.startswith(args.prefix):
                new_nets[other] += value
    lines.append("")
    lines.append(f"coupling of the nets named {args.prefix}* to clock nets, the largest first (fF): "
                 + (", ".join(f"{other} {value:.2f}" for other, value in new_nets.most_common(8)) or "none"))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(report)
        print(f"clock_coupling: wrote {args.out}")


if __name__ == "__main__":
    main()
