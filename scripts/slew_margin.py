#!/usr/bin/env python3
"""Sign-off slew against global-route slew by net length

Usage: python3 scripts/slew_margin.py GLOBAL_ROUTE.tsv SIGNOFF.tsv LENGTHS.csv [--out build/slew_limits/slew_margin.txt]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BINS = ((0, 50), (50, 100), (100, 200), (200, 400), (400, float("inf")))
NEAR = 0.3
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
PERCENTILE = 95
LISTED = 15


def read_slews(path):
    nets = defaultdict(dict)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slew = max(float(row["rise"]), float(row["fall"]))
            nets[row["net"]][row["pin"]] = (row["direction"], row["cell"], row["clock"] == "1", slew)
    if not nets:
        sys.exit(f"slew_margin: no pins in {path}")
    return nets


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "drt:":
                lengths[words[1].replace("\\", "")] = float(words[2])
    if not lengths:
        sys.exit(f"slew_margin: no net lengths in {path}")
    return lengths


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share / 100 * (len(ordered) - 1))))]


def bin_label(low, high):
    return f">{low:.0f}" if high == float("inf") else f"{low:.0f}-{high:.0f}"


def table(title, samples):
    lines = [title, ""]
    header = f"{'length um':<12}{'pins':>8}{'median':>9}{f'p{PERCENTILE}':>9}{'max':>9}{'margin for max %':>18}"
    lines.append(header)
    lines.append("-" * len(header))
    for low, high in BINS + ((0, float("inf")),):
        ratios = [ratio for length, ratio, *_ in samples if low <= length < high]
        label = "all" if (low, high) == (0, float("inf")) else bin_label(low, high)
        if not ratios:
            lines.append(f"{label:<12}{0:>8}")
            continue
        worst = max(ratios)
        margin = 100 * (1 - 1 / worst) if worst > 1 else 0.0
        lines.append(f"{label:<12}{len(ratios):>8}{percentile(ratios, 50):>9.3f}"
                     f"{percentile(ratios, PERCENTILE):>9.3f}{worst:>9.3f}{margin:>18.1f}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("global_route")
    parser.add_argument("signoff")
    parser.add_argument("lengths")
    parser.add_argument("--out", type=Path, default=Path("build/slew_limits/slew_margin.txt"))
    options = parser.parse_args()

    # Read both layouts
    print(f"slew_margin: reading {options.global_route} and {options.signoff}", file=sys.stderr)
    early = read_slews(options.global_route)
    late = read_slews(options.signoff)
    lengths = read_lengths(options.lengths)

    # Match the nets by name and members
    # A net whose pins or cells differ between the two layouts was rebuilt or
    # resized after global route, so its slews are not comparable and it is skipped.
    samples = []
    skipped = defaultdict(list)
    for name, pins in early.items():
        if name not in late:
            skipped["missing from sign-off"].append(name)
            continue
        if set(pins) != set(late[name]):
            skipped["pins differ"].append(name)
            continue
        if any(pins[pin][1] != late[name][pin][1] for pin in pins):
            skipped["cells differ"].append(name)
            continue
        if any(direction == "output" and TIE.match(cell) for direction, cell, *_ in pins.values()):
            skipped["held by a tie cell"].append(name)
            continue
        if name not in lengths:
            skipped["no routed length"].append(name)
            continue
        for pin, (direction, cell, clock, slew) in pins.items():
            if direction != "input" or slew <= 0:
                continue
            final = late[name][pin][3]
            samples.append((lengths[name], final / slew, slew, final, clock, name, pin, cell))
    for name in late:
        if name not in early:
            skipped["missing from global route"].append(name)
    compared = len({sample[5] for sample in samples})
    print(f"slew_margin: {compared} nets and {len(samples)} load pins compared", file=sys.stderr)

    # Report the ratios by length
    lines = [f"Slow corner slews, max of rise and fall at every load pin: {options.global_route} (global",
             f"routes) against {options.signoff} (sign-off extraction). Routed length from {options.lengths}.",
             "", f"Nets compared: {compared}, load pins: {len(samples)}."]
    for reason, names in sorted(skipped.items()):
        lines.append(f"Nets skipped, {reason}: {len(names)} ({', '.join(sorted(names)[:8])}"
                     f"{', ...' if len(names) > 8 else ''})")
    lines.append("")
    data = [sample for sample in samples if not sample[4]]
    clocks = [sample for sample in samples if sample[4]]
    lines += table("Ratio sign-off / global route, data pins", data)
    lines += table(f"Ratio sign-off / global route, data pins whose global-route slew is at least {NEAR} ns",
                   [sample for sample in data if sample[2] >= NEAR])
    lines += table("Ratio sign-off / global route, clock pins", clocks)
    lines += table("Ratio sign-off / global route, clock pins whose global-route slew is at least 0.1 ns",
                   [sample for sample in clocks if sample[2] >= 0.1])
    lines.append(f"Highest ratios among pins whose global-route slew is at least {NEAR / 2} ns")
    lines.append("")
    header = f"{'ratio':>7}{'length':>9}{'global':>8}{'signoff':>9}  {'pin':<50}{'cell'}"
    lines.append(header)
    lines.append("-" * len(header))
    for length, ratio, slew, final, clock, name, pin, cell in sorted(
            (sample for sample in samples if sample[2] >= NEAR / 2), key=lambda sample: -sample[1])[:LISTED]:
        lines.append(f"{ratio:>7.3f}{length:>9.1f}{slew:>8.3f}{final:>9.3f}  {pin:<50}{cell}")
    lines.append("")
    lines.append("Highest sign-off slews at data pins")
    lines.append("")
    lines.append(header)
    lines.append("-" * len(header))
    for length, ratio, slew, final, clock, name, pin, cell in sorted(data, key=lambda sample: -sample[3])[:LISTED]:
        lines.append(f"{ratio:>7.3f}{length:>9.1f}{slew:>8.3f}{final:>9.3f}  {pin:<50}{cell}")

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"slew_margin: report written to {options.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
