#!/usr/bin/env python3
# Wrong clock arrival in block constraints

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Move one clock arrival figure of block constraints, in place.")
    parser.add_argument("sdc", type=Path)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--figure", choices=("early", "late"), required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to the figure")
    args = parser.parse_args()

    # Find the clock's row of the corner
    row = re.compile(rf"^(set {re.escape(args.clock)}_arrival\({re.escape(args.corner)}\) \{{)(\S+) (\S+)(\}})$", re.M)
    text = args.sdc.read_text()
    found = list(row.finditer(text))
    if len(found) != 1:
        sys.exit(f"shift_arrival_figure: {len(found)} rows of {args.clock} at {args.corner} in {args.sdc}, not one")

    # Write the moved figure back
    head, early, late, tail = found[0].groups()
    if args.figure == "early":
        early = f"{float(early) + args.shift:.4f}"
    else:
        late = f"{float(late) + args.shift:.4f}"
    args.sdc.write_text(text[:found[0].start()] + f"{head}{early} {late}{tail}" + text[found[0].end():])
    print(f"shift_arrival_figure: {args.clock} {args.figure} arrival at {args.corner} moved by {args.shift} ns "
          f"in {args.sdc}, now {{{early} {late}}}")


if __name__ == "__main__":
    main()
