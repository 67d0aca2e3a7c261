#!/usr/bin/env python3
"""Power by group from a sign-off run

Usage: power_by_group.py SIGNOFF_RUN_DIR
"""

import argparse
import json
import os
import sys
from collections import defaultdict

GROUPS = [
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
    ("pad_power_mw", "pads"),
    ("power_mw", "total"),
]


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power by group and macro type.")
    parser.add_argument("run")
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    instances = os.path.join(args.run, "power", "instances.tsv")
    for path in (report, instances):
        if not os.path.isfile(path):
            sys.exit(f"power_by_group: {path} is missing")
    figures = json.load(open(report, encoding="utf-8"))["figures"]

    print(f"power_by_group: {args.run}")
    for key, label in GROUPS:
        if key not in figures:
            sys.exit(f"power_by_group: the run has no figure {key}")
        print(f"{label:<32} {figures[key]:8.3f} mW")

    by_type = defaultdict(float)
    counts = defaultdict(int)
    with open(instances, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_by_group: unexpected columns in {instances}")
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1].startswith("RM_IHPSG13"):
                by_type[fields[1]] += float(fields[total_column]) * 1e3
                counts[fields[1]] += 1
    if not by_type:
        sys.exit(f"power_by_group: no macro in {instances}")
    for cell in sorted(by_type):
        print(f"{cell:<32} {by_type[cell]:8.3f} mW over {counts[cell]} macros")
    macro_sum = sum(by_type.values())
    if abs(macro_sum - figures["macro_power_mw"]) > 0.01 * figures["macro_power_mw"]:
        sys.exit(f"power_by_group: macro instances sum to {macro_sum:.3f} mW, not {figures['macro_power_mw']:.3f}")


if __name__ == "__main__":
    main()
