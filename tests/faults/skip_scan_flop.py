#!/usr/bin/env python3
# Scan hop that skips a flop

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif current is not None and line.strip() and not line.startswith("#"):
                chains[current].append(line.strip())
    return chains


def verilog_name(name):
    """Chain list names escape brackets, the netlist escapes the whole name."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def scan_data(text, instance):
    """Span and net of the SCD connection of one instance."""
    start = text.find(f" {instance} (")
    if start < 0:
        start = text.find(f" {instance}(")
    if start < 0:
        sys.exit(f"skip_scan_flop: no instance {instance.strip()} in the netlist")
    end = text.index(";", start)
    match = re.compile(r"\.SCD\(\s*(\\\S+\s|[^\s)]+)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"skip_scan_flop: {instance.strip()} has no SCD connection")
    return match.start(1), match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Feed one scan flop from the hop before its neighbour, in place.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="flop of the chain, counted from scan_in")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = chains.get(args.chain, [])
    if not 1 <= args.position < len(flops):
        sys.exit(f"skip_scan_flop: chain {args.chain} has no flop {args.position} after its first")
    skipped = verilog_name(flops[args.position - 1])
    fed = verilog_name(flops[args.position])

    with open(args.netlist) as handle:
        text = handle.read()

    # Take the scan data of the skipped flop for the next one
    _, _, net = scan_data(text, skipped)
    start, end, old = scan_data(text, fed)
    text = text[:start] + net + text[end:]
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"skip_scan_flop: chain {args.chain}: {fed.strip()}/SCD moved from {old.strip()} to {net.strip()}, "
          f"so {skipped.strip()} leaves the chain, in {args.netlist}")


if __name__ == "__main__":
    main()
