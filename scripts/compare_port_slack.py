#!/usr/bin/env python3
"""Port slack of block and project constraints."""

import argparse
import sys
from pathlib import Path

TOLERANCE_NS = 0.001
CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(path):
    """Return {(removal, port): (direction, setup, hold)}, with None where no path is timed."""
    if not path.is_file():
        raise TableError(f"no table {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output") or fields[2] not in ("on", "off"):
            raise TableError(f"{path}:{number}: cannot read {line!r}")
        port, direction, removal, setup, hold = fields
        try:
            slacks = tuple(None if value == "none" else float(value) for value in (setup, hold))
        except ValueError:
            raise TableError(f"{path}:{number}: cannot read {line!r}") from None
        if (removal, port) in rows:
            raise TableError(f"{path}:{number}: {port} is listed twice")
        rows[(removal, port)] = (direction,) + slacks
    if not rows:
        raise TableError(f"{path} lists no port")
    return rows


def compare(label, project, block):
    """Print the differences of one mode and corner and return the number of failing slacks."""
    failures = []
    failing = set()
    ports = sorted({port for removal, port in project} | {port for removal, port in block})
    largest = 0.0
    unpathed = []
    credit = (0.0, "")
    for port in ports:
        reference = project.get(("off", port))
        candidate = block.get(("on", port))
        with_removal = project.get(("on", port))
        if reference is None or with_removal is None:
            failures.append(f"{port} is missing from the project's table")
            failing.add(port)
            continue
        if candidate is None:
            failures.append(f"{port} is missing from the block constraints' table")
            failing.add(port)
            continue
        if reference[0] != candidate[0]:
            failures.append(f"{port} is an {reference[0]} in one table and an {candidate[0]} in the other")
            failing.add(port)
            continue
        for check, wanted, found, credited in zip(CHECKS, reference[1:], candidate[1:], with_removal[1:]):
            if wanted is None and found is None:
                unpathed.append(f"{port} {check}")
                continue
            if wanted is None or found is None:
                failures.append(f"{port} {check}: {format_slack(wanted)} with the project's constraints, "
                                f"{format_slack(found)} with the block constraints")
                failing.add(f"{port} {check}")
                continue
            difference = abs(found - wanted)
            largest = max(largest, difference)
            if difference > TOLERANCE_NS:
                failures.append(f"{port} {check}: {wanted:.4f} ns with the project's constraints, "
                                f"{found:.4f} ns with the block constraints")
                failing.add(f"{port} {check}")
            if credited is not None:
                credit = max(credit, (credited - wanted, f"{port} {check}"))
                if found > credited + TOLERANCE_NS:
                    failures.append(f"{port} {check}: {found:.4f} ns with the block constraints is above "
                                    f"{credited:.4f} ns, the project's with pessimism removal")
                    failing.add(f"{port} {check}")
    for failure in failures[:20]:
        print(f"check_views_constraints: FAIL {label} {failure}")
    if len(failures) > 20:
        print(f"check_views_constraints: FAIL {label} and {len(failures) - 20} more")
    if failures:
        print(f"check_views_constraints: FAIL {label}: {len(failing)} port slacks differ from the project's "
              f"by more than 1 ps or are missing")
    else:
        print(f"check_views_constraints: {label}: {len(ports)} ports agree, largest difference "
              f"{largest * 1000:.2f} ps; pessimism removal adds up to {credit[0] * 1000:.1f} ps "
              f"to the project's slacks ({credit[1]})")
        if unpathed:
            print(f"check_views_constraints: {label}: no path in either: {', '.join(unpathed)}")
    return len(failing)


def format_slack(value):
    return "no path" if value is None else f"{value:.4f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="folder of MODE_CORNER_SET.txt tables")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            label = f"{args.revision} {mode} {corner}"
            try:
                project = read_table(args.folder / f"{mode}_{corner}_project.txt")
                block = read_table(args.folder / f"{mode}_{corner}_block.txt")
            except TableError as error:
                print(f"check_views_constraints: FAIL {label}: {error}")
                failed += 1
                continue
            failed += compare(label, project, block) > 0
    pairs = len(args.modes) * len(args.corners)
    if failed:
        print(f"check_views_constraints: FAIL {args.revision}: {failed} of {pairs} modes and corners differ")
        sys.exit(1)
    print(f"check_views_constraints: PASS {args.revision}: block and project constraints give the same port "
          f"slacks within 1 ps in {pairs} modes and corners")


if __name__ == "__main__":
    main()
