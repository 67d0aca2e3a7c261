#!/usr/bin/env python3
"""Interpolation error and internal energy over input slew in the cell tables

Usage: python3 scripts/slew_tables.py --lib-dir LIBERTY_DIR [--netlist build/mangerite/final/mangerite.v] [--out build/slew_limits]
"""

import argparse
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_cells import parse_liberty, read_modules  # noqa: E402

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
FAMILIES = ("delay", "transition", "constraint")
CANDIDATES = (0.5952, 0.6408, 0.75, 0.8, 0.9, 1.0, 1.1, 1.263, 1.5, 2.0, 2.5074)
ENERGY_SLEWS = (0.4, 1.2)
ENERGY_LOAD = 0.0234
ENERGY_CELLS = ("sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_a21oi_1", "sg13g2_xnor2_1",
                "sg13g2_mux2_1", "sg13g2_sdfrbpq_1")
PERCENTILE = 95


def numbers(words):
    return [float(value) for word in words for value in word.replace(",", " ").split()]


def read_table(group):
    if "index_1" not in group.attributes or "values" not in group.attributes:
        return None
    index_1 = numbers(group.attributes["index_1"])
    index_2 = numbers(group.attributes.get("index_2", ["0"]))
    values = numbers(group.attributes["values"])
    if len(values) != len(index_1) * len(index_2):
        raise ValueError(f"table {group.kind} holds {len(values)} values for {len(index_1)}x{len(index_2)}")
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def quadratic(points, x):
    total = 0.0
    for i, (xi, yi) in enumerate(points):
        term = yi
        for j, (xj, _) in enumerate(points):
            if i != j:
                term *= (x - xj) / (xi - xj)
        total += term
    return total


def interval_errors(index, column):
    """Per input-slew interval, the gap at its midpoint between the linear and the quadratic estimate."""
    errors = []
    for i in range(len(index) - 1):
        middle = 0.5 * (index[i] + index[i + 1])
        linear = 0.5 * (column[i] + column[i + 1])
        worst = 0.0
        for first in (i - 1, i):
            if first < 0 or first + 2 >= len(index):
                continue
            points = list(zip(index[first:first + 3], column[first:first + 3]))
            curve = quadratic(points, middle)
            if abs(curve - linear) > abs(worst):
                worst = curve - linear
                reference = curve
        share = abs(worst) / abs(reference) if worst and reference else 0.0
        errors.append((abs(worst), share))
    return errors


def cell_tables(cell, kinds):
    for pin in cell.find("pin") + [p for bus in cell.find("bus") for p in bus.find("pin")]:
        for timing in pin.find("timing"):
            for kind in kinds:
                for group in timing.find(kind):
                    table = read_table(group)
                    if table:
                        yield pin.args[0], timing.attributes.get("related_pin", ""), kind, table


def power_tables(cell):
    for pin in cell.find("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        for power in pin.find("internal_power"):
            for kind in ("rise_power", "fall_power"):
                for group in power.find(kind):
                    table = read_table(group)
                    if table and len(table[0]) > 1 and len(table[1]) > 1:
                        yield pin.args[0], power.attributes.get("related_pin", ""), kind, table


def lookup(table, slew, load):
    index_1, index_2, rows = table

    def bracket(index, x):
        for i in range(len(index) - 2):
            if x <= index[i + 1]:
                return i
        return len(index) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    u = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share / 100 * (len(ordered) - 1))))]


def accepted(limit, index, per_interval):
    """Largest error over the lookups up to a limit, scaled inside the interval that holds it."""
    worst = 0.0
    for i, error in enumerate(per_interval):
        low, high = index[i], index[i + 1]
        if limit <= low:
            break
        if limit >= 0.5 * (low + high):
            worst = max(worst, error)
        else:
            worst = max(worst, error * 4 * (limit - low) * (high - limit) / (high - low) ** 2)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="routed netlist, to keep to the cells it uses")
    parser.add_argument("--top", default="mangerite")
    parser.add_argument("--lib-dir", type=Path, required=True, help="folder of the standard cell Liberty files")
    parser.add_argument("--out", type=Path, default=Path("build/slew_limits"))
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    # Collect the cells in use
    used = None
    if options.netlist:
        print(f"slew_tables: reading {options.netlist}", file=sys.stderr)
        modules = read_modules(options.netlist)
        if options.top not in modules:
            sys.exit(f"slew_tables: no module {options.top} in {options.netlist}")
        used = Counter(modules[options.top])

    # Measure the interpolation error by corner and interval
    lines = []
    summary = {}
    power_libraries = {}
    for corner in CORNERS:
        path = options.lib_dir / f"sg13g2_stdcell_{corner}.lib"
        print(f"slew_tables: reading {path}", file=sys.stderr)
        library = parse_liberty(path).find("library")[0]
        cells = [cell for cell in library.find("cell") if used is None or cell.args[0] in used]
        if used is not None:
            missing = sorted(name for name in used if name.startswith("sg13g2_")
                             and name not in {cell.args[0] for cell in cells})
            if missing:
                sys.exit(f"slew_tables: cells missing from {path}: {', '.join(missing)}")
        power_libraries[corner] = cells
        samples = defaultdict(list)
        index_seen = defaultdict(Counter)
        skipped = 0
        for cell in cells:
            for _, _, kind, (index_1, index_2, rows) in cell_tables(cell, TABLES):
                if len(index_1) < 3:
                    skipped += 1
                    continue
                family = "delay" if kind.startswith("cell_") else kind.split("_")[1]
                index_seen[family][tuple(index_1)] += 1
                for column in range(len(index_2)):
                    values = [row[column] for row in rows]
                    for interval, (error, share) in enumerate(interval_errors(index_1, values)):
                        samples[(family, interval)].append((error, share))
        indices = {}
        for family in FAMILIES:
            if len(index_seen[family]) != 1:
                sys.exit(f"slew_tables: {corner} {family} tables use {len(index_seen[family])} slew indices, expected one")
            indices[family] = next(iter(index_seen[family]))
        tables = sum(sum(counts.values()) for counts in index_seen.values())
        print(f"slew_tables: {corner}: {len(cells)} cells, {tables} tables, "
              f"{skipped} skipped for fewer than three slew points", file=sys.stderr)
        summary[corner] = (indices, samples)

    # Report the errors per interval
    lines.append("Linear interpolation error at the interval midpoint against a quadratic through three")
    lines.append("neighbouring slew points, larger of the two quadratics, every load column of every")
    lines.append("cell_rise, cell_fall, rise_transition and fall_transition table, and along the")
    lines.append("constrained pin's slew of every setup, hold, recovery and removal table")
    lines.append(f"({'cells of ' + options.netlist if options.netlist else 'all cells'}).")
    lines.append("")
    header = (f"{'corner':<17}{'table':<12}{'interval ns':<17}{'samples':>8}"
              f"{'worst ps':>10}{'p95 ps':>9}{'worst %':>9}{'p95 %':>8}")
    lines.append(header)
    lines.append("-" * len(header))
    limits = defaultdict(dict)
    for corner in CORNERS:
        indices, samples = summary[corner]
        for family in FAMILIES:
            index = indices[family]
            worst_ps, high_ps, worst_share, high_share = [], [], [], []
            for interval in range(len(index) - 1):
                entries = samples[(family, interval)]
                errors = [1000 * error for error, _ in entries]
                shares = [100 * share for _, share in entries]
                worst_ps.append(max(errors))
                high_ps.append(percentile(errors, PERCENTILE))
                worst_share.append(max(shares))
                high_share.append(percentile(shares, PERCENTILE))
                span = f"{index[interval]:.4g}-{index[interval + 1]:.4g}"
                lines.append(f"{corner:<17}{family:<12}{span:<17}{len(entries):>8}"
                             f"{worst_ps[-1]:>10.1f}{high_ps[-1]:>9.1f}{worst_share[-1]:>9.1f}{high_share[-1]:>8.1f}")
            for limit in CANDIDATES:
                limits[(corner, family)][limit] = tuple(
                    accepted(limit, index, figures) for figures in (worst_ps, high_ps, worst_share, high_share))
        lines.append("")

    # Report the error that each candidate limit accepts
    lines.append("Error accepted by a data limit: the largest over the intervals that lookups up to the")
    lines.append("limit reach, scaled by the parabola inside the interval that holds the limit.")
    lines.append("")
    header = f"{'limit ns':<10}{'corner':<17}{'table':<12}{'worst ps':>10}{'p95 ps':>9}{'worst %':>9}{'p95 %':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    for limit in CANDIDATES:
        for corner in CORNERS:
            for family in FAMILIES:
                figures = limits[(corner, family)][limit]
                lines.append(f"{limit:<10.4g}{corner:<17}{family:<12}" + "".join(
                    f"{value:>{width}.1f}" for value, width in zip(figures, (10, 9, 9, 8))))
        lines.append("")

    # Compare the internal energy of slow and fast input edges
    corner = "typ_1p20V_25C"
    low, high = ENERGY_SLEWS
    lines.append(f"Internal energy per output edge at {corner}, load {ENERGY_LOAD} pF, input slew {low} and "
                 f"{high} ns, mean of rise and fall over the arcs of each cell.")
    lines.append("")
    header = f"{'cell':<22}{'instances':>10}{f'E({low}) fJ':>12}{f'E({high}) fJ':>12}{'ratio':>8}{'extra fJ':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    ratios = []
    weights = []
    extra_total = 0.0
    edges_total = 0
    for cell in power_libraries[corner]:
        tables = list(power_tables(cell))
        if not tables:
            continue
        energy_low = statistics.mean(lookup(table, low, ENERGY_LOAD) for *_, table in tables)
        energy_high = statistics.mean(lookup(table, high, ENERGY_LOAD) for *_, table in tables)
        if energy_low <= 0:
            continue
        count = used[cell.args[0]] if used else 1
        ratios.append(energy_high / energy_low)
        weights.append(count)
        extra_total += count * (energy_high - energy_low)
        edges_total += count
        if cell.args[0] in ENERGY_CELLS:
            lines.append(f"{cell.args[0]:<22}{count:>10}{1000 * energy_low:>12.2f}{1000 * energy_high:>12.2f}"
                         f"{energy_high / energy_low:>8.2f}{1000 * (energy_high - energy_low):>10.2f}")
    pairs = sorted(zip(ratios, weights))
    running = 0
    median = pairs[-1][0]
    for ratio, weight in pairs:
        running += weight
        if running >= sum(weights) / 2:
            median = ratio
            break
    lines.append("")
    lines.append(f"Over {len(ratios)} cells with output power tables, weighted by instances: median ratio "
                 f"{median:.2f}, range {min(ratios):.2f} to {max(ratios):.2f}, mean extra "
                 f"{1000 * extra_total / edges_total:.2f} fJ per edge.")
    load_energy = 0.5 * ENERGY_LOAD * 1.2 ** 2
    lines.append(f"For scale, charging {ENERGY_LOAD} pF at 1.2 V takes {1000 * load_energy:.2f} fJ per edge.")

    report = options.out / "slew_tables.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"slew_tables: report written to {report}", file=sys.stderr)


if __name__ == "__main__":
    main()
