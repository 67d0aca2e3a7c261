#!/usr/bin/env python3
# Standard-cell area by unit and stage

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

GROUPS = (
    "intake",
    "curve nodes",
    "curves E1-E3",
    "3D address E4",
    "3D capture E5",
    "tetrahedral blend E6-E8",
    "split address E9",
    "split capture E10",
    "bilinear blend E11-E14",
    "ink limit E15",
    "output E16",
    "loader",
    "reset",
)
APART = ("clock tree", "ties", "spare groups", "unattributed")
ORDER = {name: index for index, name in enumerate(GROUPS)}

STAGE = re.compile(r"_e(\d+)(?=[\[.$]|$)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
CLOCK_GATE = re.compile(r"lgcp")
CLOCK_PINS = ("CLK", "A_CLK", "A_BIST_CLK")


class DumpError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "type", "status", "x", "y", "box", "area", "inputs", "outputs",
                 "clocked", "kind", "group")

    def __init__(self, name, master, kind_type, status, x, y, box, area):
        self.name = name
        self.master = master
        self.type = kind_type
        self.status = status
        self.x = x
        self.y = y
        self.box = box
        self.area = area
        self.inputs = []
        self.outputs = []
        self.clocked = False
        self.kind = None
        self.group = None


class Pin:
    __slots__ = ("instance", "name", "direction", "signal", "x", "y")

    def __init__(self, instance, name, direction, signal, x, y):
        self.instance = instance
        self.name = name
        self.direction = direction
        self.signal = signal
        self.x = x
        self.y = y

    @property
    def is_clock(self):
        return self.signal == "CLOCK" or self.name in CLOCK_PINS


class Net:
    __slots__ = ("name", "signal", "driver", "loads", "ports")

    def __init__(self, name, signal):
        self.name = name
        self.signal = signal
        self.driver = None
        self.loads = []
        self.ports = []


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    """Read the netlist dump of flow/mangerite/netlist_dump.tcl."""
    path = Path(path)
    if not path.is_file():
        raise DumpError(f"no netlist dump {path}")
    design = {"instances": {}, "nets": {}, "settings": {}, "path": path}
    net = None
    ended = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                if fields[0] == "iterm" and len(fields) == 7:
                    if net is None:
                        raise DumpError(f"{where}: a pin before any net")
                    instance = design["instances"].get(plain(fields[1]))
                    if instance is None:
                        raise DumpError(f"{where}: pin of an unknown instance {fields[1]}")
                    pin = Pin(instance, fields[2], fields[3], fields[4], float(fields[5]), float(fields[6]))
                    if pin.direction == "OUTPUT":
                        if net.driver is not None:
                            raise DumpError(f"{where}: net {net.name} has a second driver")
                        net.driver = pin
                        instance.outputs.append(net)
                    else:
                        net.loads.append(pin)
                        instance.inputs.append((pin, net))
                        if pin.is_clock:
                            instance.clocked = True
                elif fields[0] == "inst" and len(fields) == 12:
                    name = plain(fields[1])
                    box = tuple(float(value) for value in fields[7:11])
                    design["instances"][name] = Instance(name, fields[2], fields[3], fields[4], float(fields[5]),
                                                         float(fields[6]), box, float(fields[11]))
                elif fields[0] == "net" and len(fields) == 3:
                    net = Net(plain(fields[1]), fields[2])
                    design["nets"][net.name] = net
                elif fields[0] == "bterm" and len(fields) == 5:
                    if net is None:
                        raise DumpError(f"{where}: a port before any net")
                    port = (fields[1], fields[2], float(fields[3]), float(fields[4]))
                    net.ports.append(port)
                elif fields[0] in ("die", "core") and len(fields) == 5:
                    design[fields[0]] = tuple(float(value) for value in fields[1:])
                elif fields[0] == "setting" and len(fields) == 3:
                    design["settings"][fields[1]] = fields[2]
                elif fields[0] == "end" and len(fields) == 4:
                    design["end"] = (int(fields[1]), int(fields[2]), float(fields[3]))
                    ended = True
                elif fields[0].startswith("#") and number == 1:
                    design["source"] = fields[0].partition(": ")[2]
                else:
                    raise DumpError(f"{where}: cannot read this line\n  {line.rstrip()}")
            except ValueError as error:
                raise DumpError(f"{where}: cannot read a number ({error})\n  {line.rstrip()}")
    if not ended:
        raise DumpError(f"{path} has no end line, so the dump is cut short")
    if "die" not in design or "core" not in design:
        raise DumpError(f"{path} gives no die or core")
    count, cells, area = design["end"]
    if count != len(design["instances"]):
        raise DumpError(f"{path} ends with {count} instances but lists {len(design['instances'])}")
    design["stdcell_count"] = cells
    design["stdcell_area"] = area
    return design


def group_of_name(name):
    """Return the group of a register or clock gate from its hierarchical name, or None."""
    if name.startswith("u_flow."):
        rest = name[len("u_flow."):]
        if rest.startswith(("ink_out_", "second_", "u_gate_head.", "u_gate_second.")):
            return "output E16"
        return "intake"
    if name.startswith("u_curve."):
        if re.match(r"u_curve\.g_channel\[\d+\]\.g_node\[", name):
            return "curve nodes"
        stage = STAGE.search(name)
        if stage and 1 <= int(stage.group(1)) <= 3:
            return "curves E1-E3"
        return None
    if name.startswith(("u_lut3d.", "u_split.", "u_limit.")):
        if re.match(r"u_lut3d\.g_capture\[", name):
            return "3D capture E5"
        if re.match(r"u_split\.g_capture\[", name):
            return "split capture E10"
        stage = STAGE.search(name)
        if not stage:
            return None
        stage = int(stage.group(1))
        unit = name.split(".")[0]
        if unit == "u_lut3d":
            return {4: "3D address E4", 5: "3D capture E5"}.get(stage, "tetrahedral blend E6-E8" if 6 <= stage <= 8 else None)
        if unit == "u_split":
            return {9: "split address E9", 10: "split capture E10"}.get(stage, "bilinear blend E11-E14" if 11 <= stage <= 14 else None)
        return "ink limit E15" if stage == 15 else None
    if name.startswith("u_loader."):
        return "loader"
    if name.startswith("u_reset."):
        return "reset"
    return None


def macro_group(instance, design, side):
    """Group of a macro's inputs (address side) or outputs (read side)."""
    if instance.master == design["settings"].get("lut3d_master"):
        return "3D address E4" if side == "input" else "3D capture E5"
    if instance.master == design["settings"].get("split_master"):
        return "split address E9" if side == "input" else "split capture E10"
    raise DumpError(f"macro {instance.name} of {instance.master} is neither a 3D nor a split bank")


def clock_nets(design):
    """Nets of the clock network: every net into a clock pin, back through buffers and clock gates."""
    found = set()
    work = []
    for net in design["nets"].values():
        driver = net.driver.instance if net.driver else None
        if driver is not None and TIE.match(driver.master):
            continue
        if any(pin.is_clock for pin in net.loads):
            found.add(net.name)
            work.append(net)
    while work:
        net = work.pop()
        if net.driver is None:
            continue
        driver = net.driver.instance
        if BUFFER.match(driver.master) or CLOCK_GATE.search(driver.master):
            for pin, source in driver.inputs:
                if CLOCK_GATE.search(driver.master) and not pin.is_clock:
                    continue
                if source.name not in found:
                    found.add(source.name)
                    work.append(source)
    return found


def classify(design):
    """Give every instance a kind, and the registers, clock gates and macros their group."""
    instances = design["instances"]
    nets = design["nets"]
    clocks = clock_nets(design)
    design["clock_nets"] = clocks
    unnamed = []
    for instance in instances.values():
        if instance.type == "BLOCK":
            instance.kind = "macro"
        elif instance.type == "CORE_SPACER" or instance.master.startswith(("sg13g2_fill", "sg13g2_decap")):
            instance.kind = "fill"
        elif instance.name.startswith("spare_"):
            instance.kind = "spare"
        elif TIE.match(instance.master):
            instance.kind = "tie"
        elif instance.clocked and CLOCK_GATE.search(instance.master):
            instance.kind = "clock gate"
        elif instance.clocked:
            instance.kind = "register"
        elif BUFFER.match(instance.master) and any(net.name in clocks for net in instance.outputs):
            instance.kind = "clock tree"
        else:
            instance.kind = "logic"
        if instance.kind in ("register", "clock gate"):
            instance.group = group_of_name(instance.name)
            if instance.group is None:
                unnamed.append(instance.name)

    # Take spares that a change has wired up as logic
    # A free spare has no output net, so one with a load is in use.
    for instance in instances.values():
        if instance.kind != "spare" or instance.clocked or TIE.match(instance.master):
            continue
        if any(net.ports or net.loads for net in instance.outputs):
            instance.kind = "logic"
    if unnamed:
        raise DumpError(f"{len(unnamed)} registers or clock gates fit no group, such as " + ", ".join(unnamed[:10]))


def attribute(design):
    """Attribute every logic cell to the group of the nearest register or macro input that it feeds."""
    instances = design["instances"]

    def is_free(instance):
        return instance.kind == "logic" and instance.group is None

    def settle(frontier):
        decided = {}
        for instance, votes in frontier.items():
            if instance.group is not None:
                continue
            instance.group = max(votes, key=lambda name: (votes[name], -ORDER[name]))
            decided[instance] = instance.group
        return decided

    # Walk back from every register, clock gate and macro input
    frontier = {}
    for instance in instances.values():
        if instance.kind in ("register", "clock gate"):
            group = instance.group
        elif instance.kind == "macro":
            group = macro_group(instance, design, "input")
        else:
            continue
        for pin, net in instance.inputs:
            if pin.is_clock or net.driver is None:
                continue
            driver = net.driver.instance
            if is_free(driver):
                frontier.setdefault(driver, Counter())[group] += 1
    levels = 0
    while frontier:
        levels += 1
        decided = settle(frontier)
        frontier = {}
        for instance, group in decided.items():
            for pin, net in instance.inputs:
                if net.driver is not None and is_free(net.driver.instance):
                    frontier.setdefault(net.driver.instance, Counter())[group] += 1
    backward = sum(1 for instance in instances.values() if instance.kind == "logic" and instance.group)

    # Walk forward from attributed cells to those that feed no register
    frontier = {}
    for instance in instances.values():
        if instance.kind in ("register", "clock gate", "logic") and instance.group is not None:
            group = instance.group
        elif instance.kind == "macro":
            group = macro_group(instance, design, "output")
        else:
            continue
        for net in instance.outputs:
            for pin in net.loads:
                if is_free(pin.instance) and not pin.is_clock:
                    frontier.setdefault(pin.instance, Counter())[group] += 1
    while frontier:
        decided = settle(frontier)
        frontier = {}
        for instance, group in decided.items():
            for net in instance.outputs:
                for pin in net.loads:
                    if is_free(pin.instance):
                        frontier.setdefault(pin.instance, Counter())[group] += 1
    forward = sum(1 for instance in instances.values() if instance.kind == "logic" and instance.group) - backward
    return levels, backward, forward


def is_buffer(instance):
    return instance.kind == "logic" and BUFFER.match(instance.master)


def source_of(net):
    """The first cell or port behind a net that is no buffer or inverter."""
    seen = set()
    while net.driver is not None and is_buffer(net.driver.instance) and net.name not in seen:
        seen.add(net.name)
        inputs = [source for pin, source in net.driver.instance.inputs]
        if len(inputs) != 1:
            break
        net = inputs[0]
    if net.driver is not None:
        return net.driver.instance, None
    ports = [port[0] for port in net.ports if port[1] == "INPUT"]
    return None, ports[0] if ports else None


def sinks_of(net):
    """Pins and ports reached through buffers and inverters."""
    pins = []
    ports = []
    work = [net]
    seen = {net.name}
    while work:
        current = work.pop()
        ports += [port[0] for port in current.ports if port[1] == "OUTPUT"]
        for pin in current.loads:
            if is_buffer(pin.instance):
                for output in pin.instance.outputs:
                    if output.name not in seen:
                        seen.add(output.name)
                        work.append(output)
            else:
                pins.append(pin)
    return pins, ports


def row_of(instance):
    """Table row of an instance, or None for macros and fill."""
    if instance.kind in ("macro", "fill"):
        return None
    if instance.kind in ("register", "clock gate", "logic"):
        return instance.group or "unattributed"
    return {"clock tree": "clock tree", "tie": "ties", "spare": "spare groups"}[instance.kind]


def test_buffers(design):
    """Buffers and inverters whose loads, through other buffers, are all scan-enable or all reset pins."""
    counts = Counter()
    areas = Counter()
    for instance in design["instances"].values():
        if not is_buffer(instance):
            continue
        pins = [pin for net in instance.outputs for pin in sinks_of(net)[0]]
        for name, label in (("SCE", "scan enable"), ("RESET_B", "reset")):
            if pins and all(pin.name == name for pin in pins):
                counts[label] += 1
                areas[label] += instance.area
    return counts, areas


def area_table(design):
    cells = Counter()
    registers = Counter()
    area = Counter()
    fill = [0, 0.0]
    for instance in design["instances"].values():
        row = row_of(instance)
        if row is None:
            if instance.kind == "fill":
                fill[0] += 1
                fill[1] += instance.area
            continue
        cells[row] += 1
        area[row] += instance.area
        if instance.kind in ("register", "clock gate"):
            registers[row] += 1
    return cells, registers, area, fill


def format_table(design, cells, registers, area, fill, levels, backward, forward):
    total_cells = sum(cells.values())
    total_area = sum(area.values())
    rule = "========================= ====== ========= ========== ======"
    lines = [f"Standard-cell area by unit and stage group of {design['source']}", "",
             "Registers and clock gates are grouped by name. Every other cell takes the group of the nearest",
             "register, clock gate or macro input that it feeds (backward, clock pins excluded), or else of the",
             "nearest grouped cell or macro output that feeds it (forward). Macro inputs count as the address",
             "stage of their unit, and macro outputs as its capture stage. Shares are of the database's",
             "standard-cell area, without macros and fill.", "",
             rule, "Group                     Cells  Registers Area (um2)  Share", rule]
    for name in GROUPS + APART:
        if name == "unattributed" and cells[name] == 0:
            continue
        lines.append(f"{name:<25} {cells[name]:>6} {registers[name]:>9} {area[name]:>10.1f} {100 * area[name] / total_area:>5.1f}%")
    lines.append(rule)
    lines.append(f"{'total':<25} {total_cells:>6} {sum(registers.values()):>9} {total_area:>10.1f} {100.0:>5.1f}%")
    lines.append(f"{'database':<25} {design['stdcell_count']:>6} {'':>9} {design['stdcell_area']:>10.1f}")
    lines.append(rule)
    counts, areas = test_buffers(design)
    lines += ["", f"Fill, not in the total: {fill[0]} cells, {fill[1]:.1f} um2.",
              f"{backward} cells were attributed backward in {levels} levels and {forward} forward.",
              f"The groups hold the buffers of the scan enable ({counts['scan enable']} cells, "
              f"{areas['scan enable']:.1f} um2) and of the resets ({counts['reset']} cells, {areas['reset']:.1f} um2),",
              "each with the registers that it reaches first."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by unit and stage group of a netlist dump.")
    parser.add_argument("dump", help="netlist dump from flow/mangerite/netlist_dump.tcl")
    parser.add_argument("--out", required=True, type=Path, help="file for the table")
    options = parser.parse_args()

    design = read_dump(options.dump)
    print(f"unit_areas: read {options.dump}, {len(design['instances'])} instances, {len(design['nets'])} nets")
    classify(design)
    levels, backward, forward = attribute(design)
    cells, registers, area, fill = area_table(design)
    total_area = sum(area.values())
    if sum(cells.values()) != design["stdcell_count"] or abs(total_area - design["stdcell_area"]) > 0.01:
        raise DumpError(f"the table holds {sum(cells.values())} cells of {total_area:.3f} um2, the database "
                        f"{design['stdcell_count']} of {design['stdcell_area']:.3f} um2")
    text = format_table(design, cells, registers, area, fill, levels, backward, forward)
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    sys.stdout.write(text)
    print(f"unit_areas: wrote {options.out}")


if __name__ == "__main__":
    try:
        main()
    except DumpError as error:
        print(f"unit_areas: FAIL {error}", file=sys.stderr)
        sys.exit(1)
