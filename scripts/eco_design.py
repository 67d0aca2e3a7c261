#!/usr/bin/env python3
"""Design description of a patched copy"""

import argparse
import json
import os
import sys


def in_copy(source, path):
    return os.path.isfile(os.path.join(source, path))


def main():
    parser = argparse.ArgumentParser(description="Write the design description of an ECO's patched copy")
    parser.add_argument("--base", required=True, help="the base design description")
    parser.add_argument("--source", required=True, help="the copy, which holds only the patched files")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    source = os.path.normpath(args.source)
    taken = []

    # Name each patched file in the copy and every other file at its own path
    def pick(path):
        if in_copy(source, path):
            taken.append(path)
            return os.path.join(source, path)
        return path

    design["files"] = [pick(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [pick(path) for path in bench["files"]]
    if design.get("model"):
        design["model"] = pick(design["model"])

    # Search the copy's include folders first, so a patched header wins
    include = []
    for folder in bench.get("inc", []):
        if os.path.isdir(os.path.join(source, folder)):
            include.append(os.path.join(source, folder))
            taken.append(folder + "/")
        include.append(folder)
    bench["inc"] = include

    # Read the cases that the patched generator wrote into the copy
    data = []
    for folder in bench.get("data", []):
        if os.path.isdir(os.path.join(source, folder)):
            data.append(os.path.join(source, folder))
            taken.append(folder + "/")
        else:
            data.append(folder)
    bench["data"] = data

    # Add the runs of the change
    for run in args.run:
        if run in bench["plusargs"]:
            sys.exit(f"eco_design: run '{run}' is already in {args.base}")
        bench["plusargs"].append(run)

    patched = sorted(set(taken))
    if not patched:
        sys.exit(f"eco_design: {source} holds no file that {args.base} names")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.output} from {args.base}, taking from {source}: {' '.join(patched)}")
    for run in args.run:
        print(f"eco_design: added run {run}")


if __name__ == "__main__":
    main()
