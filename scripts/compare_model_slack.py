#!/usr/bin/env python3
"""Port slack of the timing models against the project's."""

import argparse
import re
import sys
from pathlib import Path

from compare_port_slack import CHECKS, TableError, read_table

# A model may time a port up to 5 ps better than flat timing, for the
# interpolation of its tables in slew and load (2.3 ps at most over the five
# shipped folders). It may time one up to 20 ps worse, which costs the top
# margin but hides no miss. With scan_en held high the writer gives one hrdata
# bit an early clock-to-output that times its hold up to 16.6 ps worse than
# any path that flat timing finds.
OPTIMISM_NS = 0.005
PESSIMISM_NS = 0.020

# A setup bound that ignores the clock latency cannot be carried by a model,
# whose setup arc already holds the latency of the capturing tree.
BOUND = re.compile(r"^set_max_delay\s.*-ignore_clock_latency\s.*-from \[get_ports \{?([\w\[\]]+)\}?\]\s*$", re.M)


def bound_ports(sdc):
    if not sdc.is_file():
        raise TableError(f"no block constraints {sdc}")
    return set(BOUND.findall(sdc.read_text()))


def compare(label, project, model, bound):
    """Print the differences of one mode and corner and return (failures, better, worse)."""
    failures = []
    notes = []
    better = (0.0, "none")
    worse = (0.0, "none")
    ports = sorted({port for removal, port in project} | {port for removal, port in model})
    for port in ports:
        reference = project.get(("off", port))
        candidate = model.get(("on", port))
        if reference is None:
            failures.append(f"{port} is missing from the project's table")
            continue
        if candidate is None:
            failures.append(f"{port} is missing from the model's table")
            continue
        if reference[0] != candidate[0]:
            failures.append(f"{port} is an {reference[0]} in one table and an {candidate[0]} in the other")
            continue
        for check, wanted, found in zip(CHECKS, reference[1:], candidate[1:]):
            if wanted is None and found is None:
                continue
            if found is None:
                failures.append(f"{port} {check}: no path in the model, {wanted:.4f} ns in the project's table")
                continue
            if wanted is None:
                failures.append(f"{port} {check}: {found:.4f} ns in the model, no path in the project's table")
                continue
            if check == "setup" and port in bound:
                notes.append(f"{port} setup not compared, as the block constraints bound it without the clock "
                             f"latency: {found:.4f} ns in the model, {wanted:.4f} ns in the project's table")
                continue
            difference = found - wanted
            better = max(better, (difference, f"{port} {check}"))
            worse = max(worse, (-difference, f"{port} {check}"))
            if difference > OPTIMISM_NS or -difference > PESSIMISM_NS:
                failures.append(f"{port} {check}: {found:.4f} ns in the model, {wanted:.4f} ns in the "
                                f"project's table")
            elif -difference > OPTIMISM_NS:
                notes.append(f"{port} {check} is {-difference * 1000:.2f} ps worse in the model "
                             f"({found:.4f} ns) than in the project's table ({wanted:.4f} ns)")
    for note in notes:
        print(f"check_views_models: {label}: {note}")
    for failure in failures[:20]:
        print(f"check_views_models: FAIL {label} {failure}")
    if len(failures) > 20:
        print(f"check_views_models: FAIL {label} and {len(failures) - 20} more")
    state = "FAIL " if failures else ""
    print(f"check_views_models: {state}{label}: {len(ports)} ports, {len(failures)} differ or miss a path, "
          f"the model up to {better[0] * 1000:.2f} ps better ({better[1]}) and {worse[0] * 1000:.2f} ps worse "
          f"({worse[1]})")
    return len(failures), better, worse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, type=Path, help="folder of MODE_CORNER_model.txt tables")
    parser.add_argument("--project", required=True, type=Path, help="folder of MODE_CORNER_project.txt tables")
    parser.add_argument("--sdc", required=True, action="append", help="MODE=FILE, the mode's block constraints")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    sdcs = dict(pair.split("=", 1) for pair in args.sdc)
    failed = 0
    better = (0.0, "none")
    worse = (0.0, "none")
    for mode in args.modes:
        for corner in args.corners:
            label = f"{args.revision} {mode} {corner}"
            try:
                if mode not in sdcs:
                    raise TableError(f"no block constraints named for {mode}")
                bound = bound_ports(Path(sdcs[mode]))
                project = read_table(args.project / f"{mode}_{corner}_project.txt")
                model = read_table(args.models / f"{mode}_{corner}_model.txt")
            except TableError as error:
                print(f"check_views_models: FAIL {label}: {error}")
                failed += 1
                continue
            failures, pair_better, pair_worse = compare(label, project, model, bound)
            failed += failures > 0
            better = max(better, (pair_better[0], f"{mode} {corner} {pair_better[1]}"))
            worse = max(worse, (pair_worse[0], f"{mode} {corner} {pair_worse[1]}"))
    pairs = len(args.modes) * len(args.corners)
    if failed:
        print(f"check_views_models: FAIL {args.revision}: {failed} of {pairs} models miss a path or time a port "
              f"more than {OPTIMISM_NS * 1000:.0f} ps better or {PESSIMISM_NS * 1000:.0f} ps worse than the project")
        sys.exit(1)
    print(f"check_views_models: PASS {args.revision}: {pairs} models time every port within "
          f"{OPTIMISM_NS * 1000:.0f} ps better and {PESSIMISM_NS * 1000:.0f} ps worse than the project, "
          f"at most {better[0] * 1000:.2f} ps better ({better[1]}) and {worse[0] * 1000:.2f} ps worse ({worse[1]})")


if __name__ == "__main__":
    main()
