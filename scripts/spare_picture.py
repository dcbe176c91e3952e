#!/usr/bin/env python3
"""Picture of a level's spare groups over its cells and macros"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_def, read_lef_sizes

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
GROUP = re.compile(r"^(.*u_spare(?:_apb)?)\.")
TIE = re.compile(r"\.g_metal\[\d+\]\.u_tie\.")

# Layer, fill and frame colours, and whether the layer is drawn filled
LAYERS = {
    "die": (1, 0x000000, 0x808080, False),
    "macro": (2, 0x9fc5e8, 0x3d85c6, True),
    "cell": (3, 0x999999, 0x999999, True),
    "reach": (4, 0xf6b26b, 0xe69138, False),
    "group": (5, 0xcc0000, 0xcc0000, True),
    "tie": (6, 0x6aa84f, 0x38761d, True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the cell and macro sizes")
    parser.add_argument("--reach", type=float, required=True, help="distance limit to the nearest group, um")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Read the layout and the sizes of its cells
    layout = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    scale = 1000
    picture = db.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("level")
    layers = {name: picture.layer(number, 0) for name, (number, *_) in LAYERS.items()}

    def box(x, y, width, height):
        return db.Box(round(x * scale), round(y * scale), round((x + width) * scale), round((y + height) * scale))

    # Draw the die, the macros and the cells, and collect the groups
    x0, y0, x1, y1 = layout["die"]
    top.shapes(layers["die"]).insert(box(x0, y0, x1 - x0, y1 - y0))
    groups = {}
    ties = 0
    for name, (master, location) in layout["components"].items():
        if location is None or master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            print(f"spare-picture: no size for {master}")
            return 1
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        plain = name.replace("\\", "")
        shape = box(location[0], location[1], width, height)
        group = GROUP.match(plain)
        if group:
            groups.setdefault(group.group(1), []).append((location[0] + width / 2, location[1] + height / 2))
        elif TIE.search(plain):
            top.shapes(layers["tie"]).insert(shape.enlarged(1500, 1500))
            ties += 1
        elif width > 10:
            top.shapes(layers["macro"]).insert(shape)
        else:
            top.shapes(layers["cell"]).insert(shape)
    if not groups:
        print(f"spare-picture: no spare group in {args.def_path}")
        return 1

    # Mark each group with a square at its centre and a circle of the distance limit
    for centres in groups.values():
        x = sum(c[0] for c in centres) / len(centres)
        y = sum(c[1] for c in centres) / len(centres)
        mark = 2.0 if args.reach < 40 else 4.0
        top.shapes(layers["group"]).insert(box(x - mark / 2, y - mark / 2, mark, mark))
        circle = db.Polygon.ellipse(db.Box(round((x - args.reach) * scale), round((y - args.reach) * scale),
                                           round((x + args.reach) * scale), round((y + args.reach) * scale)), 64)
        top.shapes(layers["reach"]).insert(circle)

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
        properties.width = 2 if name in ("reach", "die") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(str(args.out), args.width, height)
    print(f"spare-picture: {len(groups)} groups and {ties} revision ties drawn into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
