#!/usr/bin/env python3
# Global route congestion picture

import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Usage bins: lower bound of the ratio, layer, colour and legend text
BINS = ((0.5, 10, 0xfff2a8, "50-70%"), (0.7, 11, 0xffc04d, "70-85%"), (0.85, 12, 0xff7f00, "85-100%"),
        (1.0, 13, 0xb35900, "100%"))
OVERFLOW = (14, 0xe00000, "overflow")
DIE = (1, 0x000000)
MACRO = (2, 0x9aa7b8)
TEXT = (3, 0x000000)
WIDTH = 1000


class PictureError(Exception):
    pass


def read_tiles(path):
    if not path.is_file():
        raise PictureError(f"no tile file {path}")
    die = None
    macros = []
    tiles = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "tile" and len(fields) == 7:
                tiles.append((*(float(value) for value in fields[1:6]), fields[6] == "1"))
            elif fields[0] == "macro" and len(fields) == 6:
                macros.append((fields[1], *(float(value) for value in fields[2:])))
            elif fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            elif line.startswith("#"):
                continue
            else:
                raise PictureError(f"{path}:{number}: cannot read this line\n  {line}")
        except ValueError:
            raise PictureError(f"{path}:{number}: cannot read a number\n  {line}")
    if die is None or not ended:
        raise PictureError(f"{path} has no die or no end line")
    return die, macros, tiles


def box(layout, x0, y0, x1, y1):
    return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


def main():
    parser = argparse.ArgumentParser(description="Draw the congested gcells of a global route over the die and macros.")
    parser.add_argument("tiles", type=Path, help="tile file from scripts/rect_judge.py")
    parser.add_argument("--title", required=True, help="text under the picture")
    parser.add_argument("--out", required=True, type=Path, help="PNG file")
    options = parser.parse_args()
    die, macros, tiles = read_tiles(options.tiles)

    # Draw the die, macros, tiles and legend as shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layer = {number: layout.layer(number, 0) for number in (DIE[0], MACRO[0], TEXT[0], OVERFLOW[0], *(b[1] for b in BINS))}
    width = die[2] - die[0]
    height = die[3] - die[1]
    frame = 0.004 * width
    outer = box(layout, die[0], die[1], die[2], die[3])
    inner = box(layout, die[0] + frame, die[1] + frame, die[2] - frame, die[3] - frame)
    top.shapes(layer[DIE[0]]).insert(db.Region(outer) - db.Region(inner))
    for name, x0, y0, x1, y1 in macros:
        top.shapes(layer[MACRO[0]]).insert(box(layout, x0, y0, x1, y1))
    # Mark an overflowing gcell three times its size, so that it shows at this scale
    counts = {}
    for x0, y0, x1, y1, ratio, over in tiles:
        if over:
            number = OVERFLOW[0]
            grow_x = x1 - x0
            grow_y = y1 - y0
            x0, y0, x1, y1 = x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y
        else:
            number = [b[1] for b in BINS if ratio >= b[0]][-1]
        counts[number] = counts.get(number, 0) + 1
        top.shapes(layer[number]).insert(box(layout, x0, y0, x1, y1))
    # Put the legend and the title under the die
    band = 0.12 * height
    key = band * 0.25
    x = die[0]
    y = die[1] - band * 0.4
    for number, label in [(b[1], b[3]) for b in BINS] + [(OVERFLOW[0], OVERFLOW[2])]:
        top.shapes(layer[number]).insert(box(layout, x, y, x + key, y + key))
        top.shapes(layer[TEXT[0]]).insert(db.Text(f"{label}: {counts.get(number, 0)}",
                                                  db.Trans(round((x + key * 1.3) / layout.dbu), round(y / layout.dbu))))
        x += width * 0.19
    title = f"{options.title}: gcells by the use of their adjusted tracks, the busier direction"
    top.shapes(layer[TEXT[0]]).insert(db.Text(title, db.Trans(round(die[0] / layout.dbu),
                                                                       round((y - key * 1.6) / layout.dbu))))

    # Render the shapes in the layout viewer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{key * 0.9:.3f}")
    with tempfile.TemporaryDirectory() as folder:
        gds = Path(folder) / "congestion.gds"
        layout.write(str(gds))
        view.load_layout(str(gds), False)
        view.clear_layers()
        styles = [(DIE[0], DIE[1], 0), (MACRO[0], MACRO[1], 0), (TEXT[0], TEXT[1], 0)]
        styles += [(b[1], b[2], 0) for b in BINS] + [(OVERFLOW[0], OVERFLOW[1], 0)]
        for number, colour, pattern in styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        margin = 0.01 * width
        target = db.DBox(die[0] - margin, die[1] - band - margin, die[2] + margin, die[3] + margin)
        pixels_high = round(WIDTH * target.height() / target.width())
        options.out.parent.mkdir(parents=True, exist_ok=True)
        view.save_image_with_options(str(options.out), WIDTH, pixels_high, 0, 0, 0, target, False)
    size = options.out.stat().st_size
    print(f"congestion_picture: wrote {options.out}, {WIDTH} x {pixels_high} px, {size // 1024} kB, "
          f"{len(tiles)} gcells drawn")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"congestion_picture: FAIL {error}", file=sys.stderr)
        sys.exit(1)
