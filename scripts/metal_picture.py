#!/usr/bin/env python3
"""Picture of a metal revision's wires over the level it changed"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_def, read_lef_sizes

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Layer, fill and frame colours, and whether the layer is drawn filled
LAYERS = {
    "die": (1, 0x000000, 0x808080, False),
    "macro": (2, 0xcfe2f3, 0x9fc5e8, True),
    "cell": (3, 0xcccccc, 0xcccccc, True),
    "lower": (4, 0xe69138, 0xe69138, True),
    "upper": (5, 0xcc0000, 0xcc0000, True),
    "used": (6, 0x6aa84f, 0x274e13, True),
}
UPPER = ("M5", "M6", "M7")


def routed_segments(def_path, names):
    """Each wire segment of the named nets as (layer, x0, y0, x1, y1) in DEF units"""
    text = Path(def_path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    segments = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        name = match.group(1).replace("\\", "")
        segments[name] = []

        # Follow each ROUTED or NEW statement: a layer, then points, a star keeping the last coordinate
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.split()
            layer = words[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                segments[name].append((layer, *start, *end))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the changed level")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the cell and macro sizes")
    parser.add_argument("--nets", required=True, type=Path, help="the nets that the change rerouted, one a line")
    parser.add_argument("--spares", required=True, type=Path, help="the spare cells that the change used, one a line")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Read the layout, the sizes of its cells, and the change's nets and spares
    layout = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    names = {line.strip() for line in args.nets.read_text().splitlines() if line.strip() and not line.startswith("#")}
    spares = {line.strip() for line in args.spares.read_text().splitlines() if line.strip() and not line.startswith("#")}
    print(f"metal-picture: {len(names)} nets and {len(spares)} spare cells from {args.nets} and {args.spares}")
    scale = 1000
    picture = db.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("level")
    layers = {name: picture.layer(number, 0) for name, (number, *_) in LAYERS.items()}

    def box(x, y, width, height):
        return db.Box(round(x * scale), round(y * scale), round((x + width) * scale), round((y + height) * scale))

    # Draw the die, the macros and the cells, the used spares enlarged so that they show
    x0, y0, x1, y1 = layout["die"]
    top.shapes(layers["die"]).insert(box(x0, y0, x1 - x0, y1 - y0))
    found = set()
    for name, (master, location) in layout["components"].items():
        if location is None or master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            print(f"metal-picture: no size for {master}")
            return 1
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = box(location[0], location[1], width, height)
        plain = name.replace("\\", "")
        if plain in spares:
            top.shapes(layers["used"]).insert(shape.enlarged(1500, 1500))
            found.add(plain)
        elif width > 10:
            top.shapes(layers["macro"]).insert(shape)
        else:
            top.shapes(layers["cell"]).insert(shape)
    missing = sorted(spares - found)
    if missing:
        print(f"metal-picture: spare cell {missing[0]} is not in {args.def_path}")
        return 1

    # Draw the change's wires, widened, the lower layers apart from the upper ones
    segments = routed_segments(args.def_path, names)
    unrouted = sorted(names - set(segments))
    if unrouted:
        print(f"metal-picture: net {unrouted[0]} has no routing in {args.def_path}")
        return 1
    lengths = {}
    half = round(0.6 * scale)
    dbu = layout["dbu"]
    for name, pieces in segments.items():
        for layer, xa, ya, xb, yb in pieces:
            shape = db.Box(round(min(xa, xb) / dbu * scale) - half, round(min(ya, yb) / dbu * scale) - half,
                           round(max(xa, xb) / dbu * scale) + half, round(max(ya, yb) / dbu * scale) + half)
            top.shapes(layers["upper" if layer in UPPER else "lower"]).insert(shape)
            lengths[layer] = lengths.get(layer, 0.0) + (abs(xb - xa) + abs(yb - ya)) / dbu
    print("metal-picture: wire lengths " + ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(lengths.items())))

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for name, (number, fill, frame, filled) in LAYERS.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if filled else 1
        properties.width = 2 if name == "die" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(str(args.out), args.width, height)
    print(f"metal-picture: {sum(len(pieces) for pieces in segments.values())} wire segments of {len(segments)} nets "
          f"and {len(found)} spare cells drawn into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
