#!/usr/bin/env python3
# Pin order of the rectangular derivative
import argparse

WEST = ["px_rst_n", "px_in_valid", "px_in_ready", "px_in_mark[0]", "px_in_mark[1]"] + \
    [f"px_in_data[{bit}]" for bit in range(36)]
EAST = [f"ink_out_data[{bit}]" for bit in range(48)] + \
    ["ink_out_mark[0]", "ink_out_mark[1]", "ink_out_valid", "ink_out_ready"]
AHB = ["hclk", "hresetn", "hsel", "htrans[0]", "htrans[1]", "hwrite", "hsize[0]", "hsize[1]", "hsize[2]", "hready"] + \
    [f"haddr[{bit}]" for bit in range(16)] + [f"hwdata[{bit}]" for bit in range(32)] + \
    [f"hrdata[{bit}]" for bit in range(32)] + ["hreadyout", "hresp"]
SCAN = ["scan_en", "scan_mode"] + [f"scan_in[{bit}]" for bit in range(8)] + [f"scan_out[{bit}]" for bit in range(8)]

# Edges and layers
# West and east pins sit on the horizontal Metal3 (0.42 um tracks), south
# pins on the vertical Metal2 (0.48 um tracks); 3.36 um is eight and seven
# tracks.
LAYERS = {"west": ("Metal3", 0.42), "east": ("Metal3", 0.42), "south": ("Metal2", 0.48)}
PITCH = 3.36


def row(port, edge, position):
    layer, track = LAYERS[edge]
    snapped = round(position / track) * track
    return f"{port:<18} {edge:<11} {layer:<7} {snapped:9.2f}"


def main():
    parser = argparse.ArgumentParser(description="Write the derivative's pin order file.")
    parser.add_argument("--west-start", type=float, required=True, help="centre of the southmost west pin, um")
    parser.add_argument("--east-start", type=float, required=True, help="centre of the southmost east pin, um")
    parser.add_argument("--south-start", type=float, required=True, help="centre of the westmost south pin, um")
    parser.add_argument("--clock", type=float, required=True, help="centre of the px_clk pin on the south edge, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        "# Mangerite rectangular derivative pin order",
        "# Written by scripts/rect_pins.py; edit its arguments in flow/rect.mk, not this file.",
        "# Position is the pin centre along the edge in um from the die origin, on the",
        "# layer's track grid, 3.36 um apart. West and east pins run from south to",
        "# north, south pins from west to east.",
        "#",
        "# port            edge        layer   position",
    ]
    for index, port in enumerate(WEST):
        lines.append(row(port, "west", args.west_start + index * PITCH))
    for index, port in enumerate(AHB + SCAN):
        lines.append(row(port, "south", args.south_start + index * PITCH))
    lines.append(row("px_clk", "south", args.clock))
    for index, port in enumerate(EAST):
        lines.append(row(port, "east", args.east_start + index * PITCH))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"rect_pins: wrote {len(WEST) + len(AHB) + len(SCAN) + 1 + len(EAST)} pins to {args.out}")


if __name__ == "__main__":
    main()
