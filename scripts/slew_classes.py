#!/usr/bin/env python3
"""Worst slews by pin class, judged against each class's limit

Usage: slew_classes.py CORNER=SLEWS.tsv [CORNER=SLEWS.tsv ...] [--out REPORT.txt] [--limit-scale S]

Exits 1 when a class's worst slew lies over its limit at any corner.
--limit-scale scales every limit, so that a tighter one shows the check failing.
"""

import argparse
import csv
import sys

# Limits by class and corner, in ns
LIMITS = {
    "clock pins": {"slow": 0.17, "typ": 0.17, "fast": 0.17},
    "SRAM inputs": {"slow": 0.5952, "typ": 0.476, "fast": 0.38},
    "other data pins": {"slow": 1.0, "typ": 1.0, "fast": 1.0},
}


def pin_class(row):
    if row["clock"] == "1":
        return "clock pins"
    if row["cell"].startswith("RM_IHPSG13"):
        return "SRAM inputs"
    return "other data pins"


def main():
    parser = argparse.ArgumentParser(description="Report the worst slew of each pin class at each corner.")
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--limit-scale", type=float, default=1.0)
    args = parser.parse_args()

    failed = 0
    lines = [f"{'class':<16} {'corner':<6} {'pins':>7} {'worst ns':>9} {'limit ns':>9} verdict  pin"]
    for item in args.dumps:
        corner, _, path = item.partition("=")
        if corner not in ("slow", "typ", "fast") or not path:
            sys.exit(f"slew_classes: give CORNER=FILE, not {item}")
        worst = {}
        counts = {}
        with open(path, encoding="utf-8") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for field in ("pin", "direction", "cell", "clock", "rise", "fall"):
                if field not in (reader.fieldnames or []):
                    sys.exit(f"slew_classes: {path} has no column {field}")
            for row in reader:
                if row["direction"] != "input" or row["cell"] == "port":
                    continue
                try:
                    slew = max(float(row["rise"]), float(row["fall"]))
                except ValueError:
                    sys.exit(f"slew_classes: unreadable slew in {path}: {row}")
                label = pin_class(row)
                counts[label] = counts.get(label, 0) + 1
                if slew > worst.get(label, (-1.0, ""))[0]:
                    worst[label] = (slew, row["pin"])
        for label, limits in LIMITS.items():
            if label not in worst:
                sys.exit(f"slew_classes: no {label} in {path}")
            slew, pin = worst[label]
            limit = limits[corner] * args.limit_scale
            verdict = "PASS" if slew <= limit else "FAIL"
            failed += verdict == "FAIL"
            lines.append(f"{label:<16} {corner:<6} {counts[label]:>7} {slew:>9.3f} {limit:>9.4f} {verdict:<7}  {pin}")
    lines.append(f"slew_classes: {len(lines) - 1 - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
